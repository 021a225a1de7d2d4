Sabie-C2C integration notes
===========================

Sabie-C2C is delivered as one hard block, ``sabie_c2c``, used four times on the die, one copy toward each neighbor. This note gives what chip integration needs beyond the interface document: placement, outline, pins, clocks, power, the reserved M7 tracks and the limits on the PHY path. Figures come from the floorplan of the run named in the README.

Placement and outline
---------------------

A copy may be placed in R0, MX, MY or R180, and never turned by 90 degrees, because its M7 reservation and its M8 and M9 grid must keep their directions under the chip's wiring. The outline is a rectangle with its long edges west and east. Each of the four copies takes the orientation that turns its PHY edge toward its neighbor's link and its ring and test edge toward the ring's route.

.. list-table:: Edges of a placed copy
   :header-rows: 1

   * - orientation
     - PHY edge
     - AXI edge
     - ring and test edge
     - TX half of the PHY edge
   * - R0
     - east
     - west
     - north
     - north
   * - MX
     - east
     - west
     - south
     - south
   * - MY
     - west
     - east
     - north
     - north
   * - R180
     - west
     - east
     - south
     - south

A neighbor die to the east is served by a copy in R0 or MX, and one to the west by a copy in MY or R180. A neighbor to the north or south is reached from a copy whose PHY edge faces the package route to it, since the block cannot be turned. The chip's own floorplan decides which of each pair is used. Coordinates in this note are in the R0 frame, from the block's south-west corner, and the chip transforms them with the orientation.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 95.968 um by 153.548 um
   * - core
     - 93.960 um by 151.470 um, inset 1.026 um west and east and 1.080 um south and north
   * - starting utilization
     - 54.0%
   * - signal layers
     - M2 to M7
   * - supply layers
     - M8 and M9, block pins on M9

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``core_clk``, ``core_rst_n``, AXI AW and W (north part), AR (middle), R and B (south part), ``mbox_irq``
   * - east, north half
     - ``link_clk``, ``link_rst_n``, ``phy_tx_data[127:0]``
   * - east, south half
     - ``rx_clk``, ``rx_rst_n``, ``phy_rx_data[127:0]``
   * - north
     - ``ring_clk``, ``ring_rst_n``, ring ports, ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

West and east pins are on M4 and north pins on M5. The exact positions are in the block's LEF.

Reserved M7 tracks
------------------

A third of the M7 tracks is left to the chip's mesh wiring over the block. The block carries 16 vertical M7 routing blockages, 2.048 um (32 tracks) wide at a 6.144 um pitch over the full height, placed symmetrically about the vertical center line (x = 47.984 um), so a mirrored copy offers the same tracks. They cover 512 of the 1,500 M7 tracks (34.1%). No block wire or via lies in them.

The LEF obstructs M1 to M6 over the whole block except around its pins, obstructs M7 only between the bands, and leaves M9 to the supply pins, so the chip's router sees each band open over the full height.

.. list-table:: Bands, x in um from the west die edge in R0
   :header-rows: 1

   * - band
     - from
     - to
   * - 0
     - 0.880
     - 2.928
   * - 1
     - 7.024
     - 9.072
   * - 2
     - 13.168
     - 15.216
   * - 3
     - 19.312
     - 21.360
   * - 4
     - 25.456
     - 27.504
   * - 5
     - 31.600
     - 33.648
   * - 6
     - 37.744
     - 39.792
   * - 7
     - 43.888
     - 45.936
   * - 8
     - 50.032
     - 52.080
   * - 9
     - 56.176
     - 58.224
   * - 10
     - 62.320
     - 64.368
   * - 11
     - 68.464
     - 70.512
   * - 12
     - 74.608
     - 76.656
   * - 13
     - 80.752
     - 82.800
   * - 14
     - 86.896
     - 88.944
   * - 15
     - 93.040
     - 95.088

Clocks
------

The five clocks are asynchronous to each other. The insertion delay of each clock leg is measured from the clock pin to every register and macro clock pin, through the OCC or test mux, midway between the early and late arrival, which with the symmetric 5% derate is the delay without derate (Sabie-C2C plan, Clock trees). The chip balances ``core_clk`` with the mesh routers against these figures. A leg is the clock's path in one mode: ``_func`` in functional operation, ``_pulse`` for the OCC's capture pulses, ``_shift`` and ``_test`` on ``scan_clk`` in test mode.

.. list-table:: Insertion delay and skew of the final layout, ps (runs signoff-1 and signoff-3, ``make check-clocks``)
   :header-rows: 1

   * - leg
     - sinks
     - insertion SS
     - late arrival SS, derated
     - skew SS
     - insertion FF
     - skew FF
   * - ``core_clk_func``
     - 6,726
     - 271.2
     - 291.2
     - 55.9
     - 175.1
     - 40.0
   * - ``core_clk_pulse``
     - 6,726
     - 308.2
     - 331.0
     - 55.9
     - 196.8
     - 40.0
   * - ``core_clk_shift``
     - 6,726
     - 310.3
     - 333.1
     - 55.9
     - 199.9
     - 40.0
   * - ``link_clk_func``
     - 471
     - 168.6
     - 182.6
     - 34.1
     - 108.8
     - 24.3
   * - ``link_clk_pulse``
     - 471
     - 203.1
     - 219.7
     - 34.1
     - 129.0
     - 24.3
   * - ``link_clk_shift``
     - 471
     - 303.4
     - 326.0
     - 34.1
     - 183.4
     - 24.3
   * - ``rx_clk_func``
     - 918
     - 152.8
     - 164.0
     - 19.3
     - 97.7
     - 13.7
   * - ``rx_clk_test``
     - 918
     - 305.6
     - 326.6
     - 19.3
     - 183.8
     - 13.7
   * - ``ring_clk_func``
     - 165
     - 150.8
     - 163.7
     - 39.9
     - 99.0
     - 29.1
   * - ``ring_clk_test``
     - 165
     - 328.6
     - 352.8
     - 39.9
     - 193.7
     - 29.1

The OCCs' own seven flops on each functional clock are not in the table (59.5 ps on ``core_clk`` and 36.2 ps on ``link_clk`` at SS).

The timing models of the hand-off carry each clock pin's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, measured from the pin without a driver in front of it, so they read lower than the table above, which includes the ``BUFx4_ASAP7_75t_R`` that the constraints put on each clock port. The model writer does not count the RX FIFO macros' write clock pins as sinks, so the ``rx_clk`` maximum in the models is 11.5 ps (SS) and 5.8 ps (FF) short. Rising edge, ps, run models-1:

.. list-table::
   :header-rows: 1

   * - model
     - clock pin
     - SS min / max
     - FF min / max
   * - func
     - ``core_clk``
     - 32.3 / 252.4
     - 24.7 / 170.1
   * - func
     - ``link_clk``
     - 21.6 / 160.9
     - 15.3 / 106.1
   * - func
     - ``rx_clk``
     - 115.6 / 132.5
     - 76.3 / 87.9
   * - func
     - ``ring_clk``
     - 94.5 / 143.0
     - 62.7 / 96.8
   * - shift
     - ``scan_clk``
     - 55.4 / 285.3
     - 38.7 / 176.6
   * - capture
     - ``core_clk``
     - 32.3 / 289.8
     - 24.7 / 191.9
   * - capture
     - ``link_clk``
     - 21.6 / 195.7
     - 15.3 / 126.4
   * - capture
     - ``scan_clk``
     - 55.4 / 314.2
     - 38.7 / 189.3

The models differ from flat timing of the layout by more than 5 ps at most ports (run models-1): the model writer leaves out the 5% OCV derate in its setup and hold arcs, folds the clock tree into the bounds that the constraints set without clock latency (resets and held ports), and writes no arc for a bound that has no capture clock. The chip should therefore time the block flat, from the netlist, the SPEF and the SDC of each mode, and use the models only for early planning.

Port budgets
------------

The block meets these budgets at SS and FF in each mode. The chip must deliver inputs and take outputs within the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - budget inside the block
     - counted from
   * - ``s_axi_*`` inputs and outputs, ``mbox_irq``
     - functional, capture
     - 355 ps in, 355 ps out of the 888.9 ps cycle
     - the mean ``core_clk`` arrival at the block's port registers
   * - ``phy_tx_data[127:0]``
     - functional, capture
     - 350 ps of the 1,000 ps cycle
     - ``link_clk`` at the block's pin
   * - ``phy_rx_data[127:0]``
     - functional
     - 350 ps of the 1,000 ps cycle
     - ``rx_clk`` at the block's pin
   * - ``ring_in_*``, ``ring_out_*``
     - functional
     - 2.2 ns in, 2.2 ns out of the 4 ns cycle
     - the mean ``ring_clk`` arrival at the block's port registers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift
     - 3.0 ns in, 3.0 ns out of the 10 ns cycle
     - the mean ``scan_clk`` arrival at the chain's flops

The hold budgets are zero: an input may change at the clock edge that counts it, and an output holds until that edge. The block is timed with a ``BUFx4_ASAP7_75t_R`` driving each input, 10 fF on each AXI, ring and scan output and 5 fF on each PHY output. In capture, the rx and ring domains run on ``scan_clk``, and the tester holds ``phy_rx_data`` and the ring inputs steady across the capture edge.

Resets
------

The resets are active low, asynchronous in assertion and released on their own clocks through two-flop synchronizers. Each must be held for at least 16 ns with its clocks running. They may be asserted and released in any order, alone or together, so the chip needs no sequence among them. At power-up the chip holds all four low until every clock runs, and then releases them. ``core_rst_n`` clears the AXI side, so the mesh's AXI master must be reset with it. The AXI ready outputs stay low for 259 core cycles after ``core_rst_n`` rises, while the window table is cleared. The link trains again after any reset, and it comes up only when both dies' link, rx and core domains are out of reset.

PHY path
--------

The PHY abuts the block's east edge in R0. Its 128 TX and 128 RX data pins and its two clocks meet the block's pins on that edge, TX and ``link_clk`` in the north half and RX and ``rx_clk`` in the south half, so no chip wiring or buffering lies on the path, and the 350 ps budgets above are the block's whole share. A link end locks after 64 TRAIN flits. The link protocol stays correct only while that is longer than the round trip plus the longest packet (five flits), so the round trip from this block's ``phy_tx_data`` through the far die's receiver, its link-down handling and its transmitter back to ``phy_rx_data`` must stay at or below 59 link cycles. Lane skew at ``phy_rx_data`` must stay within three link cycles. A simulation model of the far end must not shorten the lock below this bound.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. The grid uses M1 and M2 followpins, M5 and M6 straps, and M8 and M9 as the top mesh, with the M6 to M8 via stacks outside the reserved M7 bands. The block has seven ``VDD`` and eight ``VSS`` straps on M9, 1.6 um wide at a 12.288 um pitch, running north to south over the full height. The chip must feed every M9 strap at five points or more, evenly spaced from its north end to its south end (37.65 um apart), as a bump or redistribution grid of about 40 um pitch does. The drop is judged with those 75 points. Fed at the strap ends alone, an earlier grid with half the M8 and M9 straps dropped 13% (run ir-1), so feed points inside the outline are required. Static IR drop is judged at SS (0.63 V, 100 C), where the 3% limit is 18.9 mV, with 2.0 mW for each 256x64 macro and 1.5 mW for each 128x64 macro, and the drop counted here is the block's own share of that limit.

.. list-table:: M9 feed points in the R0 frame, um (five on each strap, at y = 1.50, 39.15, 76.80, 114.45, 152.10)
   :header-rows: 1

   * - net
     - straps
     - strap center x
   * - ``VDD``
     - 7
     - 9.680, 21.968, 34.256, 46.544, 58.832, 71.120, 83.408
   * - ``VSS``
     - 8
     - 6.080, 18.368, 30.656, 42.944, 55.232, 67.520, 79.808, 92.096

Under MY and R180 a strap center moves to 95.968 um minus x, and under MX and R180 a point moves to 153.548 um minus y. The mirrored straps do not fall on the R0 positions, so each copy's feed points follow its own orientation. The drop of runs signoff-1 and signoff-3 with these 75 points is 2.21% (13.9 mV) at SS.

Typical-only SRAM views
-----------------------

The kit has only a typical Liberty view of each SRAM macro, so every figure that passes through a macro is an estimate. The constraints derate the macros' delays by 10% early and late at SS and FF to cover part of that, and the table gives the margin that each kind of path has. Figures are from ``make macro-margins`` on the final database of run signoff-2 (the layout of signoff-1 and signoff-3) with the flow's own extraction, worst over the modes, and they equal signoff's own at the worst hold path.

.. list-table:: Margins of paths through the SRAM macros, ps
   :header-rows: 1

   * - macro
     - into, setup (SS)
     - into, hold (FF)
     - out of, setup (SS)
     - out of, hold
   * - window table, read (``u_remap.u_remap_rd``)
     - 316.6
     - 5.6
     - 522.0
     - 199.8
   * - window table, write (``u_remap.u_remap_wr``)
     - 195.2
     - 9.5
     - 532.6
     - 204.2
   * - return buffer, low (``u_return_buffer.u_retbuf_lo``)
     - 36.8
     - 11.5
     - 565.5
     - 139.3
   * - return buffer, high (``u_return_buffer.u_retbuf_hi``)
     - 50.5
     - 10.8
     - 541.7
     - 148.7
   * - RX FIFO (``u_rxfifo_lo``, ``u_rxfifo_hi``)
     - 396.7
     - 11.5
     - 595.9
     - 146.8
   * - TX FIFO (``u_txfifo_lo``, ``u_txfifo_hi``)
     - 381.7
     - 9.6
     - 690.5
     - 147.3

The hold paths into the window table macros (5.6 ps and 9.5 ps at FF) have the least margin. They rest on the typical view's 50 ps hold time and its pin capacitance, so a real macro with a longer hold time at FF would need hold buffers there. Also estimates: the power figure (55.2 mW of the 66.7 mW in runs signoff-1 and signoff-3 is macro power, from the typical views' Liberty power and the stated 13 mW), the clock tree figures at the macros' clock pins (the typical view's pin capacitance), and the timing models' arcs through the macros. The IR drop uses the stated 13 mW for the eight macros, not their views.

Test
----

The test programming note gives the scan and capture sequences. ``test_mode`` must be held at 0 in functional operation, and ``scan_en`` at 0 whenever ``test_mode`` is 0.

Views
-----

``make handoff`` writes the views into ``build/handoff/``, each from the final database, and ``make signoff`` checks each by use.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - checked by
   * - ``sabie_c2c.lef``
     - abstract: outline, 878 signal pins, ``VDD`` and ``VSS`` on M9, obstructions
     - ``make check-lef``: size, pin edges and layers, obstructions against the floorplan's reports, bands open
   * - ``6_final.gds``
     - layout, top cell ``sabie_c2c``
     - ``make check-views``: top cell, outline, layers up to M9, no shape in a band
   * - ``6_final.v``, ``sabie_c2c_SS.spef``, ``sabie_c2c_FF.spef``
     - netlist with fill and tap cells, and the parasitics of each corner
     - ``make check-views``: linked and annotated in OpenSTA
   * - ``sabie_c2c_func.sdc``, ``sabie_c2c_shift.sdc``, ``sabie_c2c_capture.sdc``
     - constraints of each mode, with no sourced file
     - ``make check-sdc``: read in OpenSTA with the netlist and SPEF, compared with the flow's own timing
   * - ``sabie_c2c_MODE_SS.lib``, ``sabie_c2c_MODE_FF.lib``
     - timing model of each mode and corner
     - ``make check-model``: timed alone against flat timing
   * - ``sabie_c2c_scan_chains.txt``
     - scan chains and the cells outside them
     - ``make scan-sim``, which shifts through every chain from this file

