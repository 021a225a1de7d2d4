synth-1: first synthesis and the choice of READ_TAGS
====================================================

The first synthesis of the whole RTL at ``READ_TAGS`` = 32 (``make synth``, commit 3683ee6) gave these figures in ``reports/synth_stat.txt``:

.. code-block:: text

   cells                    25308   (25300 standard, 8 macros)
   flops                     8281   (8256 DFFHQNx1)
   clock gates                 92
   LVT / RVT / SLVT         33.7% / 59.3% / 7.1%
   area                    7017.6 um2

The requirements size the block at about 50,000 placed cells and let the architects choose 16 to 32 read tags after this count. The design is well under that size at the largest value, and the first placement holds 30,562 cells, so ``READ_TAGS`` stays at 32, the value nearest 50,000 cells. Fewer tags would only shorten the round trip that keeps the link full (32 x 5 ns = 160 ns). No logic was added to reach a size.

The smaller size also shrinks the outline. At 54% starting utilization the die is 95.968 um by 153.548 um (core 93.906 um by 151.470 um), against the plan's estimate of about 113 um by 181 um. The four west macros no longer fit in one column, so the return buffer pair stands side by side in the south-west corner.
