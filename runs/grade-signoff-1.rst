grade-signoff-1: the grade's sign-off on the layout of run grade-3
===================================================================

``make grade-signoff BACKEND_THREADS=12 BACKEND_CPUS=0-11 SIGNOFF_JOBS=12 SIGNOFF_RECORD=`` ran the hand-off views, ``signoff run signoff/sabie_c2c_1p25g.toml`` without ``--record`` and the project's own checks on the layout of run grade-3 (the grade's flow at commit dea901c). The grade is not recorded, since it is not closed.

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 98 s
           fail hold/func/FF: -0.008098 ns (at least 0), phy_rx_data[29] to u_rx_align.history[0][29]_reg/D; 120 of 17606 endpoints miss, by 0.5571 ns in all
   OPEN  bench        18 of 19 items passed, 675 s
   ERROR coverage     1 of 2 items passed, 557 s
   ERROR mutants      0 of 1 items passed, 704 s
   FAIL  gatesim      22 of 24 items passed, 821 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL sabie_c2c_1p25g (not signed off): 24 passed; failed: coverage, mutants, gatesim, slack, record; open: bench; not applicable: frozen, antenna, rebuilt, levels

Coverage, mutants and gatesim fail on the csr test of the locked bench, by the race of run grade-bench-1: each needs that test to pass on the RTL or on a netlist. The slack check fails on hold at FF in functional mode only, on the PHY receive inputs (run grade-3). Every item that failed now stands in tb/pending with its figure, and a run of ``--only slack,record`` afterwards gave SIGNOFF PARTIAL with both open.

Main figures:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, func and capture
     - +3.5 ps
     - +252.0 ps
   * - setup, shift
     - +125.6 ps
     - +252.0 ps
   * - hold, func
     - +28.9 ps
     - -8.1 ps
   * - hold, capture and shift
     - +29.3 and +20.0 ps
     - +8.4 ps
   * - ``core_clk`` legs, func / pulse / shift (check-clocks)
     - 263.8 / 302.8 / 313.8 ps
     - 172.3 / 194.5 / 203.8 ps
   * - mean ``core_clk`` arrival at the port registers, func / capture
     - 241.2 / 279.9 ps
     - 151.9 / 173.9 ps
   * - skew, largest over the domains
     - 53.2 ps
     - 41.0 ps

Insertion is at most 316.4 ps (ring_clk test leg, SS), no port register lies more than 27.3 ps from the mean, and SLVT is 9.38% of the logic cells. IR drop is 2.44% (15.4 mV) with the scaled macro power, power 72.5 mW on the workload (60.0 mW the macros, an estimate), placed cells 33,898, wire length 225,566 um. DRC, LVS, routing, equivalence, the RTL comparison, crossings, the SDC and exception checks, goals and faults pass.

Own checks: check-clocks, scan-sim, occ-sim, reset4-sim, credit-probe, cdc-fifo, cdc-flush, cdc-fifo-gap, check-model, check-sdc and their bad cases passed at 800 ps. cdc-flush-bad failed, as in its own runs at 800 ps (the planted fault is not reached). check-floorplan-final and check-lef failed in this run for a reason outside the design: a flow script edited during the run, and then a make call at the default thread count, restarted back-end stages under the checks, which were stopped; the stages' databases were restored from the same run's copies, and those two checks and the ones after them ran again one at a time on the same final database: check-floorplan-final, check-lef and -bad, check-views and -bad, macro-margins and -bad (SRAM hold at FF +18.3 ps, return buffer setup +27.9 ps), check-spares and -bad, revision-trial, check-lef-frozen and -bad all passed. The grade's LEF is release 2.0's file.
