signoff-8: the link-down mend laid out, gatesim fails on the bench's ring check in test mode
===========================================================================================

``make finish BACKEND_THREADS=8 BACKEND_CPUS=7-14`` built the mended RTL from synthesis to GDS on commit 4dcffc0's flow and RTL, in release 2.0's outline, pins and constraints, and ``make signoff BACKEND_THREADS=8 BACKEND_CPUS=7-14 SIGNOFF_JOBS=8`` then ran on commit b5895ad with no back-end stage rebuilt. The flow's own figures, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (``core_clk_func``)
     - hold at FF
   * - placement
     - +6.4 ps
     - ideal clocks
   * - clock trees
     - +15.8 ps
     - +9.8 ps after repair
   * - global route
     - +11.1 ps, no overflow
     - not timed
   * - detailed route
     - +9.3 ps after repair, 0 violations
     - not timed
   * - eco, setup round at SS
     - +14.8 ps
     - +2.0 ps before the hold round
   * - eco, hold round at FF
     - +16.2 ps
     - +7.5 ps, 481 nets changed, 0 router violations

The verdict was SIGNOFF FAIL with 28 checks passed, and gatesim failed on one of 24 items:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 716 s
           fail final/test=reset_link: fails from seed1, seed2, seed3, ones: BENCH FAIL at 50725.00 ns: ring word fde8cf7dffcfdfad left the node with no request outstanding
   SIGNOFF FAIL sabie_c2c (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, record

The failing session is the bench's new test-mode case (run linkdown-1), which enters test mode with ``ring_rst_n`` high. On the final netlist the ring node's flops sit on scan chain 15, so in shift the chain's data reaches ``ring_out_valid`` and ``ring_out_data``, and the bench's ring master judged those words as responses. All 13 failures of the run are such words. The synthesized netlist, which has no chains, and the RTL pass the same run. The bench's first test-mode session holds the ring in reset, so it never met this. The ring master now leaves the node's output unjudged while the bench holds a test-mode session (commit 81dfffa), as the first session already does for ``phy_tx_data``, and run signoff-9 repeats the sign-off on the same layout.

Every other check passed: slack 63 of 63, crossings 16 of 16 with the narrowed waivers on the final layout, faults 5 of 5, bench 19 of 19 on the RTL, coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20, equiv and rtl 6 of 6, and DRC, LVS, routing, power and IR. Its figures are those of signoff-9, which rewrote ``runs/signoff.csv``.
