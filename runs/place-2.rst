place-2: setup repair at placement closes core_clk
==================================================

``repair_timing -setup`` after detailed placement (commit a4918d5) repaired the 165 endpoints that it found failing with 118 threshold swaps, 10 upsizes and 13 buffers:

.. code-block:: text

       final |       1 |     128 |       13 |      0 |     1 |    +0.0% |    2.596 |    -5325.0 |        0.0 |      0 | u_tag_tracker.head_wide\[20\]_reg/D
   [INFO RSZ-0051] Resized 128 instances: 10 up, 0 up match, 0 down, 118 VT

.. list-table::
   :header-rows: 1

   * - clock
     - place-1 WNS (ps)
     - place-2 WNS (ps)
   * - core_clk
     - -91.7
     - +5.3
   * - link_clk
     - +188.1
     - +151.8
   * - rx_clk
     - +242.2
     - +229.2
   * - ring_clk
     - +1,326.5
     - +1,351.2

SLVT rose from 2.4% to 2.8% of cells, against the 28% limit. The same run mirrors the second return buffer macro so that its pins face east into the core rather than into a 4 um channel between the pair. The clock trees and routing had not been built, so these figures rest on ideal clocks and placement parasitics, and the macros' typical-only timing with a 10% derate makes every path through them an estimate.
