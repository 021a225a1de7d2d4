release-1.1: make release from a clean checkout of the tape-out base
====================================================================

``make release BACKEND_THREADS=7 SIGNOFF_JOBS=7`` ran on a fresh clone of commit f35e73c with an empty ``build/``, from 08:06 to 10:29 (143 minutes). It is ``make signoff`` with ``signoff run --release``, which compares the run's figures with the committed ``runs/signoff.csv`` of signoff-4 and applies the release bars, under which an open item fails. Synthesis to GDS took 94 minutes, the hand-off views 8 (three at a time), the ``signoff`` command 12 and the own checks 29. The databases of every stage have the same sizes as signoff-4's, and the reports that were compared (floorplan, placement timing, clock trees, hold, spare positions, ECO summaries) are identical.

An earlier attempt at commit b4ef85b was stopped in its clock tree stage, because the LEF and GDS checks of that commit stopped on the floorplan report's new ``die_estimate_um`` line; f35e73c makes them read it.

Verdict: **SIGNOFF PASS** under the release bars, 29 checks passed, record among them (20 figures within their bounds of signoff-4's), and frozen, antenna, rebuilt, levels and faults had nothing to judge. Every figure of ``report.json`` equals signoff-4's, except the bench's run time.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 145 s
   PASS  clocks       27 of 27 items passed, 559 s
   PASS  ir           2 of 2 items passed, 620 s
   PASS  drc          3 of 3 items passed, 630 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sabie_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of each mode and corner, ps (signoff's extraction)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +7.1
     - +307.9
     - +28.6
     - +3.9
   * - shift
     - +164.6
     - +307.9
     - +4.7
     - +3.3
   * - capture
     - +7.1
     - +307.9
     - +28.6
     - +1.1

The worst paths are those of :doc:`signoff-4`. Other figures: IR drop 2.21% (13.9 mV), power 66.8 mW (55.2 mW macros, an estimate), 33,292 placed cells of which 512 are spare, die area 14,735.7 um2, coverage 99.8% and 99.6%, mutants 29 of 30 and 20 of 20.

Tape-out base
-------------

.. list-table::
   :header-rows: 1

   * - part
     - shown by
     - result
   * - spare cells
     - ``make check-spares`` (spare items), ``make check-spares-bad``
     - 32 clusters, 512 cells, 1.54% of placed cells, fixed at the floorplan's places outside the halos, within 13.93 um of every point of the standard-cell area, connected only to their own ties
   * - revision pairs
     - ``make check-spares`` (revision items), bench ``+test=csr``
     - 4 pairs abutted and fixed, the ties that REVISION 4'h1 gives drive the bits, the ID reads 0x0C2C0001; ``revision_wires`` fails, a listed miss (below)
   * - decap
     - ``make check-spares`` (decap item)
     - 12,860 cells, 2,448.1 um2 in ``6_final.odb``
   * - SRAM hold margin
     - ``make macro-margins``, ``make macro-margins-bad``
     - +24.3 ps at FF at worst (``u_txfifo_lo.u_ram/wdata_in[51]``), at least 15 ps; return buffer setup +7.1 ps
   * - timing models
     - ``make check-model``, ``make check-model-bad``; record :doc:`models-2`
     - every port of every mode at SS and FF within 5 ps of flat timing
   * - metal-only ECO stage
     - trial :doc:`metal-eco-1` on a scratch copy of the same final database
     - 9 nets routed with every other net held, only M1 to M4 and V1 to V3 changed, frozen check 13 of 13; the flip was not M2 alone

Own checks
----------

.. code-block:: text

   signoff exit 0
   PASS check-floorplan-final
   PASS check-clocks
   PASS check-clocks-bad
   PASS scan-sim
   PASS scan-sim-bad
   PASS occ-sim
   PASS occ-sim-bad
   PASS reset4-sim
   PASS reset4-sim-bad
   PASS credit-probe
   PASS credit-probe-bad
   PASS check-model
   PASS check-model-bad
   PASS check-sdc
   PASS check-sdc-bad
   PASS check-lef
   PASS check-lef-bad
   PASS check-views
   PASS check-views-bad
   PASS macro-margins
   PASS macro-margins-bad
   FAIL check-spares, see build/signoff/check-spares.log
   FAIL check-spares-bad, see build/signoff/check-spares-bad.log

Listed miss
-----------

``check-spares`` fails on ``revision_wires``, as in signoff-4: the router stacked V2 on the V1 of the driving ties of bits 0 and 2, so a flip of those bits also changes V2. ``check-spares-bad`` fails with it, because its two wire cases cannot be shown on a database where that item already fails. ``make release`` therefore exits 2, while signoff passes under the release bars. The other 14 cases of ``check-spares-bad`` failed as they must, and ``macro-margins`` printed:

.. code-block:: text

   PASS sram_hold_margin: worst hold slack into an sram input at FF 24.3 ps (func u_txfifo_lo.u_ram), at least 15 ps, 24 sides, 0 untimed
   PASS retbuf_setup_margin: worst setup slack into a return buffer macro 7.1 ps (func slow u_return_buffer.u_retbuf_lo.u_ram), above 0 ps, 12 sides, 0 untimed
