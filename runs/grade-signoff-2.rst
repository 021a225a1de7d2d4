grade-signoff-2: the grade's sign-off on grade-4's layout
========================================================

``make grade-signoff BACKEND_CPUS=0-11 SIGNOFF_JOBS=10`` at commit cd4b98e, on the layout of run grade-4 and with the mended bench, with ``--record``. The make file found every back-end stage up to date (``make finish`` printed nothing), wrote the hand-off views, and ran signoff beside the project's own checks. No flow file was edited and no other make call ran on the grade's build folders while it ran.

.. code-block:: text

   PASS  bench        19 of 19 items passed, 489 s
   PASS  coverage     4 of 4 items passed, 693 s
   PASS  gatesim      24 of 24 items passed, 747 s
   PASS  mutants      2 of 2 items passed, 774 s
   FAIL  slack        61 of 64 items passed, 103 s
           fail setup/func/SS: -0.0036 ns (at least 0), u_tag_tracker.head_wide[1]_reg/QN to u_tag_tracker.head_wide[17]_reg/D; 2 of 17753 endpoints miss
           fail setup/capture/SS: -0.003599 ns (at least 0), the same path
           fail pending/hold/func/FF: nothing fails under the pending row sabie_c2c_1p25g:slack:hold/func/FF: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row sabie_c2c_1p25g:record:run: remove the row
           note: 18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sabie_c2c_1p25g (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels

Lock, placement, grid, size, structure, design, equivalence, parasitics, electrical, corners, LVS, crossings, routing, power, clocks, exceptions, constrained, sdc, IR, macros, DRC, the RTL comparison, goals and faults (5 of 5) pass. The hold row and the record row of ``tb/pending`` were removed after the run, since nothing fails under them, and the two setup misses and the shift leg took their place. With that list, ``signoff run signoff/sabie_c2c_1p25g.toml --only slack,record`` on the same layout read slack OPEN (the two setup rows) and record PASS (4 of 4 against the grade's new rows). A whole run with it was not made.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup, func and capture
     - -3.6 ps (2 endpoints, 3.8 ps in all)
     - +244.4 ps
   * - setup, shift
     - +116.8 ps
     - +248.7 ps
   * - hold, func and capture
     - +27.1 ps
     - +4.7 ps
   * - hold, shift
     - +1.4 ps, ``scan_in[14]`` to ``u_rx_fifo.commit_pointer[7]_reg/SI``
     - +4.7 ps
   * - ``core_clk`` legs, func / pulse / shift (check-clocks)
     - 264.3 / 304.0 / 310.5 ps
     - 170.4 / 193.0 / 200.0 ps
   * - mean ``core_clk`` arrival at the port registers, func / capture
     - 243.9 / 283.2 ps
     - 153.2 / 175.4 ps
   * - largest distance of a port register from the mean, ``core_clk``
     - 22.9 ps
     - 15.5 ps
   * - skew, largest over the domains
     - 51.6 ps
     - 38.0 ps

Against release 2.0 (signoff-7) the func and pulse legs moved by -3.0 and -2.6 ps at SS and -3.5 and -3.2 ps at FF, and the mean arrivals by +2.0 and +2.4 ps at SS and +0.3 and +0.5 ps at FF. The shift leg moved by -5.8 ps at SS, past the 5 ps bar, and by -4.2 ps at FF.

Insertion is at most 319.2 ps (ring_clk test leg, SS), and SLVT is 8.86% of the logic cells (2,997 of 33,843). IR drop is 2.45% (15.4 mV) with the scaled macro power, and power on the workload 72.4 mW, 60.0 mW of it the macros (an estimate). Placed cells 33,843, wire length 225,404 um, DRC 0 judged markers (34,698 of the 18 stock rules), no router violation. Throughput is 5.00 link cycles per 64-byte write and 5.00 per read, credit return 9.8 link cycles at the ports and 3.8 from the pop (credit-probe). Coverage is 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20.

Own checks
----------

All 31 passed, made by make on the grade's database in the same run:

.. code-block:: text

   PASS check-floorplan-final, check-clocks, check-clocks-bad, scan-sim, scan-sim-bad, occ-sim, occ-sim-bad,
        reset4-sim, reset4-sim-bad, credit-probe, credit-probe-bad, cdc-fifo, cdc-fifo-bad, cdc-flush,
        cdc-flush-bad, cdc-fifo-gap, check-model, check-model-bad, check-sdc, check-sdc-bad, check-lef,
        check-lef-bad, check-views, check-views-bad, macro-margins, macro-margins-bad, check-spares,
        check-spares-bad, revision-trial, check-lef-frozen, check-lef-frozen-bad
   SCAN SIM PASS: 16 chains of 161 to 559 cells, 623 shifts in each load, shift, capture and shift
   credit probe: 3.8 link cycles from the RX FIFO pop, limit 10.0
   tx fifo: 2135316 commits ... 7137048 flits checked; rx fifo: 2446520 commits ... 8318196 flits checked
   cdc-flush: tx fifo 24, rx fifo 5 flushes held by the settle wait alone; cdc-flush-bad: the sweep failed as it must
   PASS sram_hold_margin: worst hold slack into an sram input at FF 19.9 ps (func u_return_buffer.u_retbuf_lo.u_ram)
   PASS retbuf_setup_margin: worst setup slack into a return buffer macro 32.2 ps
   PASS decap: 12698 decap cells, 2445.74 um2
   check-sdc, capture  SS  setup  -3.599  -3.599  0.000   (the hand-off SDC against the flow's timing, ps)
   check-sdc, capture  FF  hold    4.666   4.666  0.000

The OCC simulation at 800 ps gave the figures of the grade's test programming note again (trigger to first pulse 1.600 to 2.400 ns on core_clk and 2.001 to 2.996 ns on link_clk over the three seeds), so the note is unchanged.
