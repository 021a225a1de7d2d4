signoff-10: the report-count mend laid out from synthesis
=========================================================

The report-count mend (commits ad12452 to 0d8416f, run resets-1) changes link control and the transmitter, so the block was laid out again from synthesis with the flow at 8 threads (``make finish BACKEND_THREADS=8 BACKEND_CPUS=7-14`` at commit 0d8416f), and ``make signoff BACKEND_THREADS=8 BACKEND_CPUS=7-14 SIGNOFF_JOBS=10`` followed on that layout with no stage rebuilt. Two earlier layouts of the same session, on the RTL of 73c897f and 7ba86bf, were stopped in routing and in the eco when the RTL changed again, and were not signed off.

The flow's own figures for the ``core_clk`` legs, worst setup at SS: +15.7 ps after the clock tree, +12.0 ps after detailed routing and after the eco, with hold at FF +5.4 ps after the eco. The eco's slow round had nothing to mend, and its fast round took 28 minutes.

.. code-block:: text

   FAIL  slack        62 of 63 items passed, 90 s
           fail hold/shift/FF: -0.001652 ns (at least 0), scan_in[10] to u_burst_split.slots[0].strobe[10]_reg/SI; 1 of 17397 endpoints miss, by 0.001652 ns in all
   PASS  crossings    16 of 16 items passed, 101 s
   PASS  bench        19 of 19 items passed, 686 s
   PASS  gatesim      24 of 24 items passed, 758 s
   PASS  mutants      2 of 2 items passed, 838 s
   PASS  faults       5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL sabie_c2c (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, record

The one miss is a scan input in shift at FF. The shift constraints launch ``scan_in`` from the mean arrival of ``scan_clk`` over all scan flops (a reference pin at 167.0 ps at FF in this layout), while the flow constraints launch each chain's inputs from the mean arrival of its own shift leg, about 10 ps later for the core chains. The flow's eco therefore saw this path with hold slack to spare and left it. It stands in ``tb/pending`` with its figure. A delay buffer ahead of the SI pin in the eco's hold round is the mend; it was not part of this run, and run signoff-11 signed it off.

The ``core_clk`` legs moved more than the 5 ps that a chip balanced to release 2.0 allows. The tree was built again on the new netlist, and its latest sink, ``u_axi_slave.u_ar_skid.skid_data[31]_reg``, now arrives earlier.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (signoff-7)
     - signoff-9
     - signoff-10
   * - setup at SS, func and capture
     - +1.5 ps
     - +16.2 ps
     - +11.5 ps, ``u_tag_tracker.head_wide[11]_reg`` to ``read_id[4]_reg``
   * - setup at SS, shift
     - +88.3 ps
     - +168.6 ps
     - +116.1 ps, ``core_rst_n`` to ``u_csr.protocol_step[6]_reg``
   * - hold at FF, func and capture
     - +7.1 ps
     - +7.5 ps
     - +5.4 ps, ``read_packet_address[44]_reg`` to ``u_tag_tracker.tag_fields[25].id[0]_reg``
   * - hold at FF, shift
     - +0.7 ps
     - +7.5 ps
     - -1.7 ps, ``scan_in[10]`` to ``u_burst_split.slots[0].strobe[10]_reg`` (SI)
   * - hold at SS, shift
     - +0.7 ps
     - +4.7 ps
     - +5.8 ps, ``scan_in[14]`` to ``rxf_mem_write_address[0]_reg`` (SI)
   * - ``core_clk`` legs at SS, func / pulse / shift
     - 267.3 / 306.6 / 316.3 ps
     - 269.0 / 308.2 / 313.6 ps
     - 257.1 / 294.4 / 308.1 ps
   * - ``core_clk`` legs at FF, func / pulse / shift
     - 173.9 / 196.2 / 204.2 ps
     - 176.4 / 199.0 / 204.2 ps
     - 167.9 / 189.2 / 199.3 ps
   * - mean ``core_clk`` arrival at the port registers, func SS / FF
     - 241.9 / 152.9 ps
     - 243.8 / 154.6 ps
     - 237.1 / 150.2 ps
   * - the same in capture, SS / FF
     - 280.8 / 174.9 ps
     - 282.7 / 176.9 ps
     - 273.9 / 171.2 ps
   * - insertion at most, skew SS / FF
     - 318.9 ps, 54.5 / 40.2 ps
     - 320.2 ps, 57.8 / 44.5 ps
     - 326.1 ps (``link_clk`` shift leg), 55.9 / 41.6 ps
   * - cells in the synthesized netlist, placed cells
     - 25,852, 33,227
     - 26,292, 34,098
     - 26,202, 33,919
   * - wire length
     - 223,380 um
     - 232,301 um
     - 228,668 um
   * - SLVT share
     - 6.80%
     - 6.53%
     - 6.66% (2,260 cells)
   * - power on the workload, macros of it
     - 66.73 mW, 55.2 mW
     - 66.80 mW, 55.2 mW
     - 66.89 mW, 55.2 mW (estimate)
   * - static IR drop
     - 2.21%
     - 2.21%
     - 2.21% (13.95 mV)
   * - coverage, mutants
     - 99.8% and 99.6%, 29 of 30 and 20 of 20
     - the same
     - 99.8% and 99.6%, 29 of 30 and 19 of 20
   * - throughput, credit return at the ports
     - 5.00, 5.01, 10.8 link cycles
     - the same
     - 5.00, 5.01, 10.8 link cycles

The second surviving mutant is ``txf_read_valid`` stuck at 1 in the update of ``packet_sent``, which is equivalent to the design (run resets-1).

Own checks on the final database, beside ``signoff``:

All 33 passed (``build/signoff/summary.txt``), and ``make signoff`` exited 2 because signoff did not pass.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``, ``check-lef``, ``check-lef-frozen``, ``check-views``, ``check-sdc``, ``check-model``
     - pass, each ``-bad`` form caught; the LEF is release 1.2's file
   * - ``check-clocks``
     - insertion at most 326.1 ps (``link_clk`` shift leg, SS), skew 55.9 ps at SS and 41.6 ps at FF, SLVT 2,260 of 33,919 cells (6.66%); ``core_clk`` legs 257.1, 294.4 and 308.1 ps at SS and 167.9, 189.2 and 199.3 ps at FF
   * - ``check-scan-enable``
     - setup +1402.8 ps at SS and +1602.6 ps at FF (a clock gate of ``u_tx_packetizer``), hold +1323.4 and +1212.3 ps (OCC B's scan mux); 8,284 scan flops, 630 clock gates and 2 scan muxes timed
   * - ``scan-sim``
     - 16 chains of 161 to 562 cells, load, shift, capture and shift pass
   * - ``occ-sim``, ``reset4-sim``
     - pass, and their bad cases fail (``reset4_tx_phase`` redrawn on the new transmitter)
   * - ``credit-probe``
     - 3.9 link cycles from the RX FIFO pop; the late-pop case reads 10.9 and fails
   * - ``cdc-fifo``, ``cdc-fifo-gap``
     - 2,059,444 TX and 2,444,196 RX commits, 43,962 and 111,296 in the window, 15.2 million flits checked; revision 2 fails on a flit
   * - ``cdc-flush``, ``cdc-flush-bad``
     - 847 trials pass, with 124 cut WRITEs and 35 whole WRITEs just ahead of an unlocked TRAIN counted in the TX trials; the settle fault is caught
   * - ``macro-margins``
     - hold into an SRAM at FF at least +21.8 ps (return buffer, high), setup into the return buffer +40.8 ps (estimates on the typical view)
   * - ``check-spares``
     - 512 spares of 33,919 placed cells (1.51%), every point within 13.93 um of a cluster, revision 4'h3 through the ties, 12,957 decap cells (2,432.9 um2)
   * - ``revision-trial``
     - bits flipped 3 to C read 4'hC, 8 polygons (0.0052 um2) changed, all on M2; the kit's deck finds no new marker around the bits

Not run here: ``make release`` and the release fault ``cdc_flushed_binary``.
