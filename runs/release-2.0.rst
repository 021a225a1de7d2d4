release-2.0: make release from a clean checkout of revision 3
============================================================

``make release BACKEND_THREADS=14 SIGNOFF_JOBS=14 BACKEND_CPUS=0-13`` ran on a fresh clone of commit da9a493 with an empty ``build/``, from 20:06 to 21:48 (102 minutes). It is ``make signoff`` with ``signoff run --release``, which compares the run's figures with the committed ``runs/signoff.csv`` (run signoff-7) and applies the release bars, under which an open item fails, and it runs the project's own checks beside it. The flow from synthesis to GDS took 57 minutes (route 15, the two ECO rounds 30), the hand-off views 4, ``signoff`` 17, and the own checks 41, started with ``signoff``.

Verdict: **SIGNOFF PASS** under the release bars, and ``make release`` exited 0.

.. code-block:: text

   PASS  faults       5 of 5 items passed, 124 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sabie_c2c: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   make release exit 0

Every figure of ``report.json`` equals signoff-7's, the simulation time aside, and the final netlist is signoff-7's file (``cmp``): setup +1.5 ps at SS (func and capture) and +88.3 ps in shift, hold +0.7 ps (shift, SS and FF) and +7.1 ps at FF (func and capture), IR drop 2.21%, power 66.73 mW, wire length 223,380 um.

.. list-table:: Checks of signoff
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, structure, placement, grid, macros, parasitics, corners
     - pass
   * - bench, coverage, mutants, gatesim, faults
     - pass: 12 runs with every crossing assertion on, coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20, every run on the synthesized and the final netlist, the five bad patches caught (three by the bench on STATUS bit 4 and the revision, one by the bench on ``commit_word_stable``, one by ``make cdc-fifo`` on a flit)
   * - equiv, rtl
     - pass, 6 of 6 each
   * - crossings, constrained, exceptions, sdc, electrical, clocks, slack
     - pass, in the functional, shift and capture modes at SS, TT and FF; crossings 16 of 16 with the commit words as qualified crossings
   * - routing, drc, lvs
     - pass: 0 opens, shorts and rule violations; no judged DRC marker; LVS pins and nets match
   * - power, ir
     - pass: 66.73 mW on the workload at SS, 2.21% drop
   * - goals, record
     - pass: record 20 of 20 against signoff-7's rows
   * - frozen, antenna, rebuilt, levels
     - not applicable: no frozen start (a new tape-out), the kit has no antenna rules, no committed view is listed, no hardened block

.. list-table:: Own checks of make release
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``
     - pass
   * - ``check-clocks``, ``check-clocks-bad``
     - pass: insertion 318.9 ps at most, skew 54.5 ps at SS and 40.2 ps at FF, SLVT 6.80%; the bad cases fail as they must
   * - ``scan-sim``, ``scan-sim-bad``
     - pass: 16 chains of 161 to 559 flops, 8,228 in all, loaded, shifted, captured and unloaded on the final netlist
   * - ``occ-sim``, ``reset4-sim`` and their bad cases
     - pass
   * - ``credit-probe``, ``credit-probe-bad``
     - pass: 3.9 link cycles from the RX FIFO pop
   * - ``cdc-fifo``, ``cdc-fifo-bad``, ``cdc-flush``, ``cdc-flush-bad``
     - pass, as in run cdc-1
   * - ``cdc-fifo-gap``
     - pass: revision 2 failed on a flit with the failing case of run cdc-gap-1
   * - ``check-model``, ``check-sdc``, ``check-lef``, ``check-views`` and their bad cases
     - pass
   * - ``macro-margins``, ``macro-margins-bad``
     - pass: SRAM hold at FF +21.6 ps, return buffer setup +38.0 ps
   * - ``check-spares``
     - pass in full: every spare item, ``revision_value`` (REVISION 4'h3, ties give 0=1 1=1 2=0 3=0) and ``revision_wires`` (four bits with V1 on both tie pins and the driver's input on one M2 track, a bridge, a stub and a clear gap)
   * - ``check-spares-bad``
     - pass: 18 of 18 cases fail as they must; the four cases of spare connections need an ECO setup that uses spares and did not run
   * - ``revision-trial``
     - pass: 3 to C read back through the ties; GDS XOR 8 polygons (0.0052 um2) on M2 and none on any other layer; the router's checker 0 markers in the base and the trial; the kit's deck 3 markers in each (2 ACTIVE.LUP.1 from the clip's edge, 1 V1.S.4 in the row below), none on the revision wiring
   * - ``check-lef-frozen``, ``check-lef-frozen-bad``
     - pass: the LEF is release 1.2's file

Hand-off views
--------------

The LEF is release 1.2's file (``cmp``), so the outline and pins stand. The three mode SDCs differ from release 1.2's: the AXI budgets now count from ``u_mailbox.inbound_bank[10].value[40]_reg``, the register nearest the new mean ``core_clk`` arrival, and the crossing bounds include the RX FIFO's acknowledge from ``core_clk`` to ``rx_clk``. The netlist, GDS, SPEF, the twelve timing models and the scan chain description are new and pass the checks above.

Not met
-------

The ``core_clk`` functional leg is 8.7 ps later than release 1.2's at SS (267.3 against 258.6 ps), more than 5 ps; at FF it is 4.6 ps later. The pulse and shift legs (+4.9 and +1.3 ps at SS, +2.9 and +0.4 at FF) and signoff's mean ``core_clk`` arrival at the port registers (+3.8 ps at SS, +2.4 at FF) are within 5 ps. It is a listed miss, and the integration notes give the new figures.
