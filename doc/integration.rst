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

.. list-table:: Insertion delay and skew of the final layout, ps (run signoff-11, ``make check-clocks``)
   :header-rows: 1

   * - leg
     - sinks
     - insertion SS
     - late arrival SS, derated
     - skew SS
     - insertion FF
     - skew FF
   * - ``core_clk_func``
     - 6,753
     - 256.7
     - 276.2
     - 55.5
     - 167.5
     - 41.2
   * - ``core_clk_pulse``
     - 6,753
     - 293.6
     - 315.8
     - 55.5
     - 188.7
     - 41.2
   * - ``core_clk_shift``
     - 6,753
     - 307.3
     - 329.9
     - 55.5
     - 198.7
     - 41.2
   * - ``link_clk_func``
     - 481
     - 168.4
     - 182.2
     - 37.3
     - 107.7
     - 24.8
   * - ``link_clk_pulse``
     - 481
     - 198.8
     - 214.8
     - 37.3
     - 126.0
     - 24.8
   * - ``link_clk_shift``
     - 481
     - 326.1
     - 349.9
     - 37.3
     - 194.8
     - 24.8
   * - ``rx_clk_func``
     - 925
     - 157.0
     - 169.7
     - 20.5
     - 102.7
     - 17.4
   * - ``rx_clk_test``
     - 925
     - 297.3
     - 319.0
     - 20.5
     - 180.0
     - 17.4
   * - ``ring_clk_func``
     - 165
     - 148.6
     - 160.9
     - 35.2
     - 95.9
     - 24.6
   * - ``ring_clk_test``
     - 165
     - 314.6
     - 337.6
     - 35.2
     - 184.9
     - 24.6

The OCCs' own seven flops on each functional clock are not in the table (49.3 ps on ``core_clk`` and 36.0 ps on ``link_clk`` at SS).

Release 1.2's ``core_clk`` legs were 258.6 ps (func), 301.7 ps (pulse) and 315.0 ps (shift) at SS, and 169.3, 193.3 and 203.8 ps at FF. Release 2.0's were 267.3, 306.6 and 316.3 ps at SS and 173.9, 196.2 and 204.2 ps at FF, with its functional leg 8.7 ps later than release 1.2's at SS. The link-down mend's legs, laid out again with the report counts (run signoff-11), are earlier than release 2.0's by more than 5 ps: the functional leg by 10.6 ps at SS and 6.4 ps at FF, the pulse leg by 13.0 and 7.5 ps, and the shift leg by 9.0 and 5.5 ps. The mean ``core_clk`` arrival at the port registers, which the AXI budgets count from, is 237.0 ps at SS and 150.1 ps at FF in functional operation (release 2.0: 241.9 and 152.9), and 273.5 and 170.9 ps in capture (280.8 and 174.9), and no AXI port register is more than 28.7 ps from that mean (run signoff-11). A chip balanced to release 2.0 sees the block's core registers up to 13.0 ps earlier at SS, and must take these figures into its balance.

1.25 GHz grade
~~~~~~~~~~~~~~

The 1.25 GHz grade (``sabie_c2c_1p25g``, not signed off) is built in release 2.0's outline with release 2.0's pins and LEF, and ``make grade-handoff`` writes its views under the same names into ``build/handoff_1p25g/``. Its ``core_clk`` legs and mean arrivals are those below. Each is within 5 ps of release 2.0's except the shift leg at SS, which is 5.8 ps earlier, so a chip balanced to release 2.0 sees the grade's core registers 5.8 ps earlier in shift at SS:

.. list-table:: ``core_clk`` of the grade's layout, ps (run grade-signoff-2, ``make grade-check-clocks``), with release 2.0's in parentheses
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk_func`` insertion
     - 264.3 (267.3)
     - 170.4 (173.9)
   * - ``core_clk_pulse`` insertion
     - 304.0 (306.6)
     - 193.0 (196.2)
   * - ``core_clk_shift`` insertion
     - 310.5 (316.3)
     - 200.0 (204.2)
   * - mean arrival at the port registers, functional
     - 243.9 (241.9)
     - 153.2 (152.9)
   * - mean arrival at the port registers, capture
     - 283.2 (280.8)
     - 175.4 (174.9)
   * - skew
     - 51.6 (54.5)
     - 38.0 (40.2)

No AXI port register of the grade lies more than 22.9 ps from the mean. The grade's constraints bound crossings launched on ``core_clk`` at 600 ps and the other crossings, the reset ports and the held ports at 700 ps, and its timing models carry those bounds. Its test programming note is doc/test_programming_1p25g.rst.

Timing models
-------------

The hand-off holds two Liberty views of ``sabie_c2c`` for each mode and corner, ``sabie_c2c_MODE_CORNER.lib`` for the late analysis and ``sabie_c2c_MODE_CORNER_early.lib`` for the early one. Both are written from the block's own timing of the final layout in OpenSTA, one corner a session, with that corner's SPEF and the mode's constraints, port drivers, loads and budgets. Every arc is the worst path of the layout behind its pin, with the 5% OCV derate and the macros' 10% derate already applied. Liberty holds one delay per arc, so the clock-to-output arcs are late in the one view and early in the other, while the checks are the same in both.

A reduced interface netlist was not chosen. It would keep the port registers with their clock trees and parasitics, so the chip would time most of the block's clock network again, and the installed tools have no writer for one. The Liberty views give the block's flat slack at every port with one cell.

The chip reads the late view for setup and the early view for hold, loads one mode's pair at a time with that mode's constraints and propagated clocks, and keeps its own derate off each copy of the block, since the arcs already carry the block's. In OpenSTA, for a copy ``u_c2c_east`` in functional operation at SS:

.. code-block:: tcl

   read_liberty -max sabie_c2c_func_SS.lib
   read_liberty -min sabie_c2c_func_SS_early.lib
   set_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_c2c_east]
   set_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_c2c_east]

.. list-table:: Arcs of the views
   :header-rows: 1

   * - arc
     - from, to
     - content
   * - ``setup_rising``, ``recovery_rising``
     - clock pin, input pin
     - late data path from the pin and the setup or recovery time, less the early capture tree from the clock pin
   * - ``hold_rising``, ``removal_rising``
     - clock pin, input pin
     - hold or removal time and the late capture tree, less the early data path
   * - ``rising_edge``
     - clock pin, output pin
     - launch tree, clock to output and the path to the pin, late in the late view and early in the early view
   * - ``min_clock_tree_path``, ``max_clock_tree_path``
     - clock pin
     - insertion to the earliest and the latest register or macro clock pin, midway between early and late arrival

Where a mode's constraints bound a path with ``-ignore_clock_latency`` (the resets in every mode, the held ports of each mode and the crossings between clocks), the arc leaves out the clock trees, as the bound does. The chip must therefore apply those bounds with ``-ignore_clock_latency``, as the hand-off SDC does, and a view is valid only with its own mode's constraints. In shift, the clock gates pass only the falling edge of ``scan_clk`` to the registers behind them, so 324 inputs end at registers without a capture clock, among them the 274 that had no arc in run models-1. Their setup arcs are related to ``scan_clk``, and under the 800 ps bound the chip's timer reads them without the clock, exactly as the block's own timing does.

The arcs start at the pins. The capacitance of an input pin is that of the routed net behind it, wire and cell pins together, and its arcs count from the arrival that a ``BUFx4_ASAP7_75t_R`` driving that capacitance gives at the pin, so the block's wire to its first cell is inside the arcs. The arcs are scalar. The checks hold for the slew of that driver, and the clock-to-output arcs for the loads given under Port budgets, so a chip that drives or loads a pin differently must allow for the difference. Where the block has no early path to an output (bounds without hold), the early view repeats the late arc.

Timed alone with the budgets under Port budgets, each pair gives the flat slack at every port within 0.01 ps and the insertion within 0.1 ps (run models-2 on release 1.0's layout, and again in run release-1.1), where ``make check-model`` allows 5 ps. In functional operation, 18 ends on the four reset inputs lie behind pins that the case analysis blocks. The reset bound times them, no clock reaches them, and the views have no arc for them. None is the worst end at its pin, so no port's slack changes. The views have no arc from an input to an output, and the writer stops if the layout ever has such a path.

The clock tree paths count from the arrival at the pin, so they read lower than the insertion table under Clocks, which starts at the driver's input, by that arrival (22.0 ps on ``core_clk`` and 8.5 to 15.2 ps on the other clocks at SS in run models-2). Rising edge, ps, from the views of run release-1.1:

.. list-table::
   :header-rows: 1

   * - views
     - clock pin
     - SS min / max
     - FF min / max
   * - func
     - ``core_clk``
     - 32.8 / 243.4
     - 20.6 / 162.3
   * - func
     - ``link_clk``
     - 26.8 / 160.4
     - 16.9 / 102.6
   * - func
     - ``rx_clk``
     - 125.3 / 142.7
     - 81.2 / 92.7
   * - func
     - ``ring_clk``
     - 104.6 / 141.4
     - 67.2 / 93.8
   * - shift
     - ``scan_clk``
     - 63.8 / 288.2
     - 41.5 / 181.5
   * - capture
     - ``core_clk``
     - 32.8 / 286.1
     - 20.6 / 186.0
   * - capture
     - ``link_clk``
     - 26.8 / 192.2
     - 16.9 / 121.0
   * - capture
     - ``scan_clk``
     - 63.8 / 311.0
     - 41.5 / 184.5

Port budgets
------------

The table gives the share of each cycle that lies outside the block, in the mesh router, the PHY or the tester, as the external input and output delay. The block meets the rest of the cycle at SS and FF in each mode: 533.9 ps on the AXI ports, 650 ps on the PHY ports, 1.8 ns on the ring and 7 ns on scan, counted from the same reference.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - share outside the block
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

The PHY abuts the block's east edge in R0. Its 128 TX and 128 RX data pins and its two clocks meet the block's pins on that edge, TX and ``link_clk`` in the north half and RX and ``rx_clk`` in the south half, so no chip wiring or buffering lies on the path, and the 350 ps above is the PHY's share. A link end locks after 64 TRAIN flits. The link protocol stays correct only while that is longer than the round trip plus the longest packet (five flits), so the round trip from this block's ``phy_tx_data`` through the far die's receiver, its link-down handling and its transmitter back to ``phy_rx_data`` must stay at or below 59 link cycles. Lane skew at ``phy_rx_data`` must stay within three link cycles. A simulation model of the far end must not shorten the lock below this bound.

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

Under MY and R180 a strap center moves to 95.968 um minus x, and under MX and R180 a point moves to 153.548 um minus y. The mirrored straps do not fall on the R0 positions, so each copy's feed points follow its own orientation. The drop of runs signoff-1, signoff-3, signoff-4, signoff-7, signoff-9, signoff-10 and signoff-11 with these 75 points is 2.21% (13.9 mV) at SS.

Typical-only SRAM views
-----------------------

The kit has only a typical Liberty view of each SRAM macro, so every figure that passes through a macro is an estimate. The constraints derate the macros' delays by 10% early and late at SS and FF to cover part of that. The view's hold time is 50 ps at every corner, so the flow repairs the macros' inputs against 25 ps of hold uncertainty, 15 ps more than the registers get, and ``make macro-margins`` fails if less than 15 ps of hold slack remains at FF at any macro input in any mode, or if setup into the return buffer is not positive. The table gives the margin of each kind of path, from ``make macro-margins`` on the final database of run signoff-11, worst over the modes. In run release-2.0 signoff's own parasitics gave the same figures at the worst paths, and that comparison was not repeated on this layout.

.. list-table:: Margins of paths through the SRAM macros, ps
   :header-rows: 1

   * - macro
     - into, setup (SS)
     - into, hold (FF)
     - out of, setup (SS)
     - out of, hold
   * - window table, read (``u_remap.u_remap_rd``)
     - 190.2
     - 31.5
     - 536.3
     - 188.3
   * - window table, write (``u_remap.u_remap_wr``)
     - 155.4
     - 46.1
     - 532.5
     - 193.0
   * - return buffer, low (``u_return_buffer.u_retbuf_lo``)
     - 41.8
     - 24.8
     - 567.3
     - 136.1
   * - return buffer, high (``u_return_buffer.u_retbuf_hi``)
     - 45.4
     - 21.6
     - 544.9
     - 142.2
   * - RX FIFO (``u_rxfifo_lo``, ``u_rxfifo_hi``)
     - 371.8
     - 27.2
     - 595.9
     - 144.1
   * - TX FIFO (``u_txfifo_lo``, ``u_txfifo_hi``)
     - 321.2
     - 25.2
     - 706.4
     - 147.0

The setup paths into the return buffer's read address (41.8 ps and 45.4 ps at SS) have the least setup margin into a macro, and they rest on the typical view's setup time and pin capacitance. The flow repairs every macro input against 15 ps more setup uncertainty than the registers get, because its extraction gave these paths 11 to 25 ps more slack than sign-off's in earlier builds. Every hold path into a macro keeps at least 21.6 ps at FF, so a real macro whose hold time at FF is up to 21 ps longer than the typical view's 50 ps still meets it. Also estimates: the power figure (55.2 mW of the 66.9 mW in run signoff-11 is macro power, from the typical views' Liberty power and the stated 13 mW), the clock tree figures at the macros' clock pins (the typical view's pin capacitance), and the timing models' arcs through the macros. The IR drop uses the stated 13 mW for the eight macros, not their views.

Erratum of releases 1.0, 1.1 and 1.2
------------------------------------

Releases 1.0, 1.1 and 1.2 (ID 0x0C2C0001 and 0x0C2C0002) carry a fault in the commit pointer crossing of both two-clock FIFOs, the TX FIFO from ``core_clk`` to ``link_clk`` and the RX FIFO from ``rx_clk`` to ``core_clk``. Release 2.0 (ID 0x0C2C0003) corrects it.

* Where: each FIFO publishes its commit pointer to the reader as a Gray count through a two-flop synchronizer, and a commit moves it by a whole packet, five entries for a WRITE or a READ_RESP.
* When: a commit whose change of several bits reaches the reader's first synchronizer stage inside that flop's setup and hold window. The bits can then resolve differently, so the reader takes a value that the pointer never held. In run cdc-gap-1, with a 40 ps window and drifting clocks, 104 of 2,955 TX commits and 147 of 3,576 RX commits crossed inside the window, and the TX FIFO first failed after 15.7 us.
* What it does: a value below the reader's own pointer empties the FIFO inside a packet, and the transmitter, which sends a packet's flits without waiting, sends a flit twice in place of the next. In cdc-gap-1 a commit from 82 to 87 was taken as 81, and flit 4 of a WRITE left as a copy of flit 3, so the far side writes wrong data with no error. A value above the commit would let a reader fetch entries that hold no committed flit. That case was not seen in cdc-gap-1, nor did the RX FIFO fail there.
* Why no metal-only fix: the fix needs new flops on both sides of each FIFO's crossing, close to its logic. The spare clusters hold two flops each, spread over the block, and clocking one would mean editing a clock net routed on M4 to M7. Release 2.0 is therefore a new set of base layers in the same outline and pins.

Erratum of release 2.0
----------------------

Release 2.0 loses three kinds of packet at a link down without a trace in any counter or status bit, and its counters can miss events just before a link or rx reset. The link-down mend (runs signoff-8 and signoff-11) keeps or counts each, as the interface gives it (Sabie-C2C interface, Link down and Resets).

* An outbound doorbell leaves the queue when the packetizer takes it. One that the flush then discards from the TX FIFO, or whose DOORBELL is followed directly by the block's own unlocked TRAIN, which the far side discards, never reaches the far mailbox, and MBOX_OUT_STATUS no longer shows it.
* A DOORBELL from the far side that was received whole just before a link down can be discarded with the rest of the RX FIFO and never reach the inbound mailbox. It takes a DOORBELL whose commit crosses behind another commit (run linkdown-1).
* A WRITE whose last flit leaves in the last link cycle before the block's own unlocked TRAIN is discarded by the far side and not counted in DROPPED_WRITES.
* A ``link_rst_n`` or ``rx_rst_n`` clears the counts of WRITEs discarded and of protocol errors received in the few nanoseconds before it, so DROPPED_WRITES and PROTOCOL_ERRORS can miss them. Release 2.0's interface lists the lost write count as a limit. A WRITE cut off by a ``link_rst_n`` while it leaves is not counted either.

Software on release 2.0 cannot tell which doorbells were lost, so after a link down it can only send again those whose effect it cannot confirm by other means. The mended layout reads the same ID as release 2.0 (0x0C2C0003), so software cannot tell the two apart by the ID register.

Spare cells, metal revision and decap
-------------------------------------

The block carries 32 spare clusters of 16 kit cells, 512 cells or 1.5% of the placed cells, fixed on a grid that puts every point of the standard-cell area within 14 um of a cluster (``make check-spares``, runs signoff-4, signoff-7, signoff-9 and signoff-11). The plan gives their contents and positions. A metal-only revision of the block connects spare cells and changes only wiring and vias, so its GDS replaces the block's without a change to the chip's floorplan, pins or grid, and the chip's checks of the block's abstract stand.

Bits 3:0 of the ID register (CSR 0x000) give the metal revision, set by tie connections. The base layer set of release 1.1 reads 0x0C2C0001, revision 1, and release 1.2 is revision 2 (0x0C2C0002), a metal-only change of that base that adds STATUS bit 4 from nine spare gates. Release 2.0 is a new base layer set, revision 3 (0x0C2C0003), with STATUS bit 4 in its RTL and the commit pointer crossing corrected (see the erratum of releases 1.0 to 1.2). The link-down mend is a further base layer set in the same outline and pins, and it keeps the ID 0x0C2C0003. Software that needs bit 4 reads the ID first, since revision 1 reads bit 4 as 0.

In release 2.0 each revision bit can flip by an edit of M2 alone: its driver's input is joined to one of two ties by an M2 bridge on one track, and a revision moves the bridge to the other tie (Sabie-C2C plan, Metal revision). A trial that flipped all four bits on a copy of the final database changed only M2 (``make revision-trial``).

The views of the link-down mend replace those of release 2.0, as release 2.0's replaced release 1.2's. The LEF is the same file as release 1.2's (``make check-lef-frozen``), so the chip's floorplan, pins and grid stand. The netlist, GDS, SPEF, timing models, SDCs and the scan chain description are new, since the layout is new.

The row gaps hold 12,957 decap cells (2,433 um2, run signoff-11) and filler in the gaps too narrow for decap. The kit's Liberty has no decap cell, so the power and IR figures of this note include neither their leakage nor the charge that they hold.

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
   * - ``sabie_c2c_MODE_SS.lib``, ``sabie_c2c_MODE_FF.lib``, ``sabie_c2c_MODE_SS_early.lib``, ``sabie_c2c_MODE_FF_early.lib``
     - late and early timing views of each mode and corner (Timing models)
     - ``make check-model``: timed alone against flat timing, within 5 ps at every port
   * - ``sabie_c2c_scan_chains.txt``
     - scan chains and the cells outside them
     - ``make scan-sim``, which shifts through every chain from this file

