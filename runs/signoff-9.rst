signoff-9: the link-down mend, signed off and recorded
=======================================================

``make signoff BACKEND_THREADS=8 BACKEND_CPUS=7-14 SIGNOFF_JOBS=10`` ran on commit 81dfffa, the bench mend that followed run signoff-8, on the layout that signoff-8's flow built (commit 4dcffc0's RTL and flow). Its log shows no flow stage or hand-off view rebuilt, since every stamp matched. ``signoff`` took 15 minutes, and the own checks beside it 45 minutes. ``make signoff`` exited 0.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 130 s
   PASS  crossings    16 of 16 items passed, 283 s
   PASS  bench        19 of 19 items passed, 534 s
   PASS  gatesim      24 of 24 items passed, 571 s
   PASS  mutants      2 of 2 items passed, 600 s
   PASS  faults       5 of 5 items passed, 247 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sabie_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run rewrote eight rows of ``runs/signoff.csv``. Against signoff-7 (release 2.0):

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
     - signoff-9
   * - setup at SS, func and capture
     - +1.5 ps, ``u_tag_tracker.seq_active_reg`` to ``tag_linked[31]_reg``
     - +16.2 ps, ``u_tag_tracker.tag_complete[1]_reg`` to ``read_rlast_reg``
   * - setup at SS, shift
     - +88.3 ps
     - +168.6 ps, ``core_rst_n`` to ``u_tag_tracker.rotate_mask[2]_reg``
   * - hold at FF, every mode
     - +7.1 ps (func and capture), +0.7 ps (shift)
     - +7.5 ps, ``u_burst_split.slots[1].value[53]_reg`` to ``u_tx_packetizer.held_data[181]_reg``
   * - hold at SS, shift
     - +0.7 ps, ``scan_in[5]``
     - +4.7 ps, ``scan_in[12]`` to ``u_link_ctrl.enable_level_reg`` (SI)
   * - cells in the synthesized netlist, placed cells
     - 25,852, 33,227
     - 26,292, 34,098
   * - wire length
     - 223,380 um
     - 232,301 um
   * - power on the workload, macros of it
     - 66.73 mW, 55.2 mW
     - 66.80 mW, 55.2 mW (estimate)
   * - static IR drop
     - 2.21% (13.9 mV)
     - 2.21% (13.9 mV)
   * - mean ``core_clk`` arrival at the port registers, func SS / FF
     - 241.9 / 152.9 ps
     - 243.8 / 154.6 ps
   * - the same in capture, SS / FF
     - 280.8 / 174.9 ps
     - 282.7 / 176.9 ps
   * - coverage, mutants
     - 99.8% and 99.6%, 29 of 30 and 20 of 20
     - 99.8% and 99.6%, 29 of 30 and 20 of 20
   * - write and read throughput, credit return at the ports
     - 5.00, 5.01, 10.8 link cycles
     - 5.00, 5.01, 10.8 link cycles

The bench's 12 runs include the link-down cases of run linkdown-1, on the RTL and on the synthesized and final netlists (gatesim, four initial states each). Crossings passed on the final layout with each binary count beside a Gray count listed by its top bit alone, and the surviving mutant is the clock gate wrapper's, as before. The fault ``cdc_flushed_binary`` is for release runs and did not run here.

Own checks on the final database, beside ``signoff``:

All 33 passed (``build/signoff/summary.txt``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``, ``check-lef``, ``check-lef-frozen``, ``check-views``, ``check-sdc``, ``check-model``
     - pass, each ``-bad`` form caught; the LEF is release 1.2's file
   * - ``check-clocks``
     - insertion at most 320.2 ps (``link_clk`` shift leg, SS), skew 57.8 ps at SS and 44.5 ps at FF, SLVT 2,228 of 34,098 cells (6.53%); ``core_clk`` legs 269.0, 308.2 and 313.6 ps at SS and 176.4, 199.0 and 204.2 ps at FF
   * - ``check-scan-enable``
     - setup +1381.9 ps at SS and +1623.1 ps at FF (a clock gate of ``u_mailbox.inbound_bank[12]``), hold +1316.8 and +1195.6 ps (OCC B's scan mux); 8,282 scan flops, 634 clock gates and 2 scan muxes timed; the bad window fails at -616.6 ps
   * - ``scan-sim``
     - 16 chains of 161 to 562 cells, 8,282 scan flops, load, shift, capture and shift pass
   * - ``occ-sim``, ``reset4-sim``
     - pass, and their bad cases fail
   * - ``credit-probe``
     - 3.9 link cycles from the RX FIFO pop, 10.8 at the ports; the late-pop case reads 10.9 and fails
   * - ``cdc-fifo``, ``cdc-fifo-gap``
     - 2,059,444 TX and 2,444,196 RX commits, 43,962 and 111,296 in the window, 15.2 million flits checked; revision 2 fails on a flit
   * - ``cdc-flush``, ``cdc-flush-bad``
     - 847 trials pass, 25 TX and 4 RX flushes held by the settle wait alone; the settle fault is caught
   * - ``macro-margins``
     - hold into an SRAM at FF at least +24.4 ps (return buffer, high), setup into the return buffer +47.2 ps (estimates on the typical view)
   * - ``check-spares``
     - 512 spares of 34,098 placed cells (1.50%), every point within 13.93 um of a cluster, revision 4'h3 through the ties, 13,050 decap cells
   * - ``revision-trial``
     - bits flipped 3 to C read 4'hC, 8 polygons (0.0052 um2) changed, all on M2; the kit's deck finds no new marker around the bits

Not run here: ``make release`` and the release fault ``cdc_flushed_binary``.

