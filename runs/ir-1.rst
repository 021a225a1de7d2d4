ir-1: static IR drop and the feed points
========================================

The first ``signoff run`` of the ir check was made on the routed database of an earlier back-end pass (the database of route-1's scripts, before the scan_en buffers were renamed, with the renaming done on a copy so that the netlist readers could load it). Power is signoff's, from the bench workload on the final netlist at SS: 65.3 mW in all, of which 55.2 mW are the eight macros. That macro figure is the Liberty internal power of the kit's fake SRAMs plus the 2.0 mW and 1.5 mW that the limits add to each, so the drop below rests on a pessimistic macro load and on typical-only macro views, and is an estimate.

The integration notes had not said where the chip feeds the grid. Three sets of feed points were tried on the same database and grid, and then a denser grid.

.. list-table::
   :header-rows: 1

   * - grid
     - feed points on the M9 straps
     - worst drop, VDD
     - place
   * - M8 pair every 21.6 um, M9 pair every 24.576 um, M7 pairs in every other gap
     - north and south ends of each strap, 8 per net
     - 13.0% (81.9 mV)
     - ``u_txfifo_lo``, middle of the east column
   * - same
     - five per strap from end to end (37.65 um apart), 20 per net
     - 5.9% (37.4 mV)
     - ``u_retbuf_lo``, south-west
   * - same
     - the whole length of every strap (signoff's default, for comparison only)
     - 2.9% (18.5 mV)
     -
   * - M8 pair every 10.8 um, M9 pair every 12.288 um, M7 pairs in every gap
     - five per strap from end to end, 35 for VDD and 40 for VSS
     - 2.2% (13.9 mV)
     -

With the end feeds the drop is carried by the 1.6 um M9 straps over half the block's height (0.401 ohm per square). With five points a strap, the drop map still rose from 6 mV in the north to 25 to 37 mV in the south, where the core logic and the return buffer draw most, which put the rest of the drop in M8 and below. Doubling the M8 and M9 straps and filling every M7 gap took it to 2.2% with the same feed spacing. The last grid was built on a copy of the routed database by running the new ``pdn.tcl`` over it, so its signal wiring was not checked against the new M7 straps; the full flow with the denser grid is run in signoff-1.

The integration notes now require the chip to feed every M9 strap at five or more points from end to end, and ``signoff/sabie_c2c.toml`` lists those 75 points under ``power.sources``.
