Sabie-C2C integration notes
===========================

Sabie-C2C is delivered as one hard block, ``sabie_c2c``, used four times on the die, one copy toward each neighbor. This note gives what chip integration needs beyond the interface document: placement, outline, pins, clocks, power, the reserved M7 tracks and the limits on the PHY path. Figures come from the floorplan of the run named in the README.

Placement and outline
---------------------

A copy may be placed in R0, MX, MY or R180, and never turned by 90 degrees, because its M7 reservation and its M8 and M9 grid must keep their directions under the chip's wiring. The outline is a rectangle with its long edges west and east.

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

West and east pins are on horizontal layers and north pins on vertical ones. The exact positions are in the block's LEF.

Reserved M7 tracks
------------------

A third of the M7 tracks is left to the chip's mesh wiring over the block. The block carries 16 vertical M7 routing blockages, 2.048 um (32 tracks) wide at a 6.144 um pitch over the full height, placed symmetrically about the vertical center line (x = 47.984 um), so a mirrored copy offers the same tracks. They cover 512 of the 1,500 M7 tracks (34.1%). No block wire or via lies in them.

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

Clocks and resets
-----------------

The five clocks are asynchronous to each other. The block's insertion delay, from each clock pin to every sink with the OCC included, is budgeted at 350 ps or less at SS and FF, so that the chip can balance ``core_clk`` with the mesh routers. The AXI budgets (355 ps in and out) count from the mean clock arrival at the block's port registers. The PHY budgets (350 ps) count from the clock at the block's pin, since the PHY's clocks are not balanced with the block's trees. The resets are asynchronous and may be driven from any source. Each must be held for at least 16 ns with its clocks running.

PHY path
--------

A link end locks after 64 TRAIN flits. The link protocol stays correct only while that is longer than the round trip plus the longest packet (five flits), so the round trip from this block's ``phy_tx_data`` through the far die's receiver, its link-down handling and its transmitter back to ``phy_rx_data`` must stay at or below 59 link cycles. Lane skew at ``phy_rx_data`` must stay within three link cycles. A simulation model of the far end must not shorten the lock below this bound.

Power
-----

The block's supplies are ``VDD`` and ``VSS``. The grid uses M1 and M2 followpins, M5 and M6 straps, and M8 and M9 as the top mesh, with the M6 to M8 via stacks outside the reserved M7 bands. The block has seven ``VDD`` and eight ``VSS`` straps on M9, 1.6 um wide at a 12.288 um pitch, running north to south over the full height. The chip must feed every M9 strap at five points or more, evenly spaced from its north end to its south end (37.65 um apart), as a bump or redistribution grid of about 40 um pitch does. The drop is judged with those 75 points. Fed at the strap ends alone, an earlier grid with half the M8 and M9 straps dropped 13% (run ir-1), so feed points inside the outline are required. Static IR drop is judged at SS (0.63 V, 100 C), where the 3% limit is 18.9 mV, with 2.0 mW for each 256x64 macro and 1.5 mW for each 128x64 macro, and the drop counted here is the block's own share of that limit.

Test
----

The test programming note gives the scan and capture sequences. ``test_mode`` must be held at 0 in functional operation, and ``scan_en`` at 0 whenever ``test_mode`` is 0.
