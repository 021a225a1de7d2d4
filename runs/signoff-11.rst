signoff-11: a hold buffer ahead of one scan input, signed off
=============================================================

Run signoff-10 missed hold in shift at FF by 1.7 ps on one endpoint, ``scan_in[10]`` to the SI pin of ``u_burst_split.slots[0].strobe[10]_reg``. The shift constraints launch ``scan_in`` from the mean ``scan_clk`` arrival over all scan flops, a reference about 10 ps earlier than the core shift leg's mean that the flow constraints use for the core chains, so the flow's eco saw the path with slack to spare. The eco's hold round at the fast corner now puts a ``BUFx2_ASAP7_75t_R`` ahead of each SI pin that it lists, here the one pin, with a written reason (``flow/sabie_c2c/eco.tcl``).

``make signoff BACKEND_THREADS=8 BACKEND_CPUS=7-14 SIGNOFF_JOBS=10`` ran in a checkout of commit 1aea970 (0d8416f's RTL and flow) with that change to ``flow/sabie_c2c/eco.tcl``, the one the head carries, in a build folder that held signoff-10's stages up to detailed routing. Its log shows the eco stage and every later stage rebuilt and nothing before it. The eco's fast round repaired 305 hold endpoints with 292 buffers, as in signoff-10, added the listed buffer, and routed the block again with no router violation.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 109 s
   PASS  crossings    16 of 16 items passed, 97 s
   PASS  bench        19 of 19 items passed, 660 s
   PASS  coverage     4 of 4 items passed, 665 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sabie_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-10
     - signoff-11
   * - setup at SS, func and capture
     - +11.5 ps
     - +11.3 ps, ``u_tag_tracker.head_wide[11]_reg`` to ``read_id[4]_reg``
   * - setup at SS, shift
     - +116.1 ps
     - +115.2 ps, ``core_rst_n`` to ``u_csr.protocol_step[5]_reg``
   * - hold at FF, every mode
     - +5.4 ps (func and capture), -1.7 ps (shift)
     - +5.4 ps, ``read_packet_address[44]_reg`` to ``u_tag_tracker.tag_fields[25].id[0]_reg``
   * - hold at SS, shift
     - +5.8 ps
     - +6.0 ps, ``scan_in[14]`` to ``rxf_mem_write_address[0]_reg`` (SI)
   * - ``core_clk`` legs at SS, func / pulse / shift
     - 257.1 / 294.4 / 308.1 ps
     - 256.7 / 293.6 / 307.3 ps
   * - ``core_clk`` legs at FF, func / pulse / shift
     - 167.9 / 189.2 / 199.3 ps
     - 167.5 / 188.7 / 198.7 ps
   * - mean ``core_clk`` arrival at the port registers, func SS / FF, capture SS / FF
     - 237.1 / 150.2, 273.9 / 171.2 ps
     - 237.0 / 150.1, 273.5 / 170.9 ps
   * - placed cells, wire length
     - 33,919, 228,668 um
     - 33,920, 228,634 um
   * - power, IR drop
     - 66.89 mW, 2.21%
     - 66.89 mW, 2.21%

The ``core_clk`` legs stay up to 13.0 ps earlier than release 2.0's at SS, as in signoff-10, and that miss stands in ``tb/pending``.

Own checks on the final database, beside ``signoff``:

All 33 passed (``build/signoff/summary.txt``), and ``make signoff`` exited 0.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``check-floorplan-final``, ``check-lef``, ``check-lef-frozen``, ``check-views``, ``check-sdc``, ``check-model``
     - pass, each ``-bad`` form caught; the LEF is release 1.2's file
   * - ``check-clocks``
     - insertion at most 326.1 ps (``link_clk`` shift leg, SS), skew 55.5 ps at SS and 41.2 ps at FF, SLVT 2,260 of 33,920 cells (6.66%); ``core_clk`` legs 256.7, 293.6 and 307.3 ps at SS and 167.5, 188.7 and 198.7 ps at FF
   * - ``check-scan-enable``
     - setup +1403.6 ps at SS and +1604.1 ps at FF, hold +1320.9 and +1209.8 ps (OCC B's scan mux); 8,284 scan flops, 630 clock gates and 2 scan muxes timed
   * - ``scan-sim``
     - 16 chains of 161 to 562 cells, load, shift, capture and shift pass
   * - ``occ-sim``, ``reset4-sim``
     - pass, and their bad cases fail
   * - ``credit-probe``
     - 3.9 link cycles from the RX FIFO pop; the late-pop case fails
   * - ``cdc-fifo``, ``cdc-fifo-gap``
     - 2,059,444 TX and 2,444,196 RX commits, 43,962 and 111,296 in the window, 15.2 million flits checked; revision 2 fails on a flit
   * - ``cdc-flush``, ``cdc-flush-bad``
     - 847 trials pass; the settle fault is caught
   * - ``macro-margins``
     - hold into an SRAM at FF at least +21.6 ps (return buffer, high), setup into the return buffer +41.8 ps (estimates on the typical view)
   * - ``check-spares``
     - 512 spares of 33,920 placed cells (1.51%), every point within 13.93 um of a cluster, revision 4'h3 through the ties, 12,957 decap cells
   * - ``revision-trial``
     - bits flipped 3 to C read 4'hC, 8 polygons (0.0052 um2) changed, all on M2; the kit's deck finds no new marker around the bits

Not run here: ``make release`` and the release fault ``cdc_flushed_binary``.
