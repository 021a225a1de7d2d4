signoff-1: make signoff from a clean checkout
=============================================

``make signoff BACKEND_THREADS=7 SIGNOFF_JOBS=7`` ran on a fresh clone with an empty ``build/``. It started at commit 939c865. Before it reached the project's own checks, the clone was advanced to 93ca6fd, which changes only ``tests/`` and documents, so no flow stage was affected. The run took 4,929 s: synthesis to GDS in about 58 minutes, the hand-off views in 2, the ``signoff`` command in 11 and the own checks in 11.

Verdict: **SIGNOFF OPEN**. 27 checks passed, and the only item that failed is the goal ``bench_credit_return_link_cycles`` (10.8 against at most 10), which ``signoff/pending`` lists. Frozen, antenna, rebuilt, levels and faults had nothing to judge. Record wrote 18 figures to ``runs/signoff.csv``. Every one of the project's own checks passed: check-floorplan-final, check-clocks, check-clocks-bad, scan-sim, scan-sim-bad, occ-sim, occ-sim-bad, reset4-sim, reset4-sim-bad. ``make signoff`` exits with an error, because only SIGNOFF PASS is signed off.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, placement
     - 16, 24, 126
     - 25,310 cells synthesized; 54.00% starting utilization
   * - clock tree, hold
     - 247, 102
     - tree as in route-2
   * - route
     - 1,492
     - global route: -8.5 ps on core_clk before repair, +10.5 ps after (15 ps margin); 0 overflow; 0 router and antenna violations
   * - ECO at SS
     - 72
     - +14.2 ps setup and +10.9 ps hold on extracted parasitics, above the 10 ps margin, so nothing changed
   * - ECO at FF
     - 1,439
     - hold +3.4 ps to +5.6 ps, 428 nets changed, every net routed again, 0 router violations
   * - finish
     - 84, 70, 72
     - GDS, DEF, netlist and SPEF; 8,703 um2 of cells and macros, 61%

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, SS (func and capture)
     - +11.0 ps, ``u_tag_tracker.head_wide[0]_reg`` to ``u_tag_tracker.read_id[3]_reg``
   * - worst hold, FF (all modes)
     - +5.6 ps, ``table_index[1]_reg`` to ``u_remap.u_remap_rd.u_ram``
   * - worst hold, SS
     - +28.7 ps (func, capture), +9.9 ps (shift, ``scan_in[14]`` to ``u_rx_fifo.commit_gray[0]_reg``)
   * - shift setup, SS
     - +192.8 ps
   * - power at SS, workload
     - 66.7 mW, of which 55.2 mW macros (Liberty of the fake SRAMs plus the stated 13 mW)
   * - static IR drop, SS
     - 2.21% (13.9 mV) at 75 feed points
   * - cells
     - 32,805 placed, 5,515.0 um2 of standard cells, 3,089.9 um2 of macros, 61.2% of the core
   * - wire
     - 226,053 um, 344,617 vias, 1,192 um on M7
   * - DRC
     - 0 in the judged rules; 34,773 markers in rules that stock blocks also break, which signoff does not judge
   * - coverage, mutants
     - 99.8% of lines, 99.6% of branches; 96.7% of 30 and 100% of 20 control mutants caught
   * - clock-pin slew
     - the clocks check passed its 60 ps limit at TT (its figure ``clock_slew_ps`` is 28.4); the flow's own report gives 53.0 ps worst at TT, 52.3 ps at FF and 62.8 ps on one pin at SS

Worst path of each mode, from ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``:

.. code-block:: text

   func     SS setup     11.0 ps  u_tag_tracker.head_wide[0]_reg -> u_tag_tracker.read_id[3]_reg
   func     SS hold      28.7 ps  u_burst_split.slots[0].value[55]_reg -> u_burst_split.slots[1].value[58]_reg
   func     FF setup    305.7 ps  s_axi_araddr[24] -> ar_addr[24]_reg
   func     FF hold       5.6 ps  table_index[1]_reg -> u_remap.u_remap_rd.u_ram
   shift    SS setup    192.8 ps  core_rst_n -> u_burst_split.slots[2].strobe[12]_reg
   shift    SS hold       9.9 ps  scan_in[14] -> u_rx_fifo.commit_gray[0]_reg
   shift    FF setup    311.0 ps  u_occ_a.test_mode_synced_reg -> u_occ_a.mode_select_reg
   shift    FF hold       5.6 ps  table_index[1]_reg -> u_remap.u_remap_rd.u_ram
   capture  SS setup     11.0 ps  u_tag_tracker.head_wide[0]_reg -> u_tag_tracker.read_id[3]_reg
   capture  SS hold      28.7 ps  u_burst_split.slots[0].value[55]_reg -> u_burst_split.slots[1].value[58]_reg
   capture  FF setup    302.9 ps  s_axi_araddr[24] -> ar_addr[24]_reg
   capture  FF hold       5.6 ps  table_index[1]_reg -> u_remap.u_remap_rd.u_ram

Paths into and out of the SRAM macros rest on typical-only views with a 10% derate, so those figures are estimates.

Clock trees (tests/clocks)
--------------------------

Insertion is the delay from the clock port to each sink without the 5% derate, midway between the early and late arrival; the derated late arrival is given beside it. Skew is the spread of that delay over the leg's sinks.

.. list-table::
   :header-rows: 1

   * - leg (mode)
     - SS insertion / late (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - core_clk_func (func)
     - 271.2 / 291.2
     - 55.9
     - 175.1
     - 40.0
   * - core_clk_pulse (capture)
     - 308.2 / 331.0
     - 55.9
     - 196.8
     - 40.0
   * - core_clk_shift (shift)
     - 310.3 / 333.1
     - 55.9
     - 199.9
     - 40.0
   * - link_clk_func
     - 168.6 / 182.6
     - 34.1
     - 108.8
     - 24.3
   * - link_clk_pulse
     - 203.1 / 219.7
     - 34.1
     - 129.0
     - 24.3
   * - link_clk_shift
     - 303.4 / 326.0
     - 34.1
     - 183.4
     - 24.3
   * - rx_clk_func
     - 152.8 / 164.0
     - 19.3
     - 97.7
     - 13.7
   * - rx_clk_test (shift and capture)
     - 305.6 / 326.6
     - 19.3
     - 183.8
     - 13.7
   * - ring_clk_func
     - 150.8 / 163.7
     - 39.9
     - 99.0
     - 29.1
   * - ring_clk_test (shift and capture)
     - 328.6 / 352.8
     - 39.9
     - 193.7
     - 29.1

Every leg is within 350 ps and 80 ps at both corners. The ring test leg's derated late arrival, 352.8 ps, is over 350 ps. SLVT is 7.06% of the 32,805 logic cells.

Hand-off views written by ``make handoff``: ``sabie_c2c.lef``, ``sabie_c2c_{func,shift,capture}_{SS,FF}.lib``, ``sabie_c2c_{func,shift,capture}.sdc``, ``sabie_c2c_{SS,FF}.spef``, ``6_final.v``, ``6_final.gds`` and ``sabie_c2c_scan_chains.txt``. The LEF (880 pins, 95.968 um by 153.548 um) and the six timing models (905 pins each, buses included) were read back into OpenROAD after the run; nothing was timed against them.
