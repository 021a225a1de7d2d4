grade-1: the grade's first layout, and the hold round that undid its setup
=========================================================================

The grade's flow at commit 9a59aa4 (the base's stage scripts, the grade's constraints at 800 ps, the SRAM clock pins with their own setup uncertainty) ran from synthesis to GDS with ``make grade-finish BACKEND_THREADS=12 BACKEND_CPUS=0-11``. Slack is the flow's own at SS, with the flow constraints, 5% OCV and the targets' uncertainty, on the functional and pulse legs of core_clk.

.. list-table::
   :header-rows: 1

   * - stage
     - core_clk setup at SS
     - other figures
   * - synthesis
     -
     - 25,852 standard cells, as release 2.0; 6.88% SLVT
   * - placement, setup repair (ideal clocks)
     - +1.2 ps, no failing endpoint in any group, the 600 and 700 ps bounds included
     - 57% utilization, 3.75% SLVT; +2.1 ps in a first placement under release 2.0's SRAM section
   * - clock tree, setup repair
     - -94.8 ps before the repair, +7.2 ps after
     - hold at FF +9.6 ps after 4,344 hold buffers (release 2.0: 4,096)
   * - global route, setup repair
     - -4.0 ps, 1 endpoint
     - no overflow
   * - detailed route, extracted
     - -2.5 ps, 1 endpoint
     - 0 router violations
   * - eco at SS (sizing only)
     - +2.7 ps after the repair, -7.4 ps after the eco's full reroute (2 endpoints)
     - the sizing moves ran out on ``u_tag_tracker.head_wide[17]``
   * - eco at FF (hold)
     - setup at FF +158 ps
     - hold at FF -21.0 to +1.0 ps, 376 hold buffers, 749 nets changed
   * - finish, extracted
     - **-86.5 ps, 68 endpoints, -1,870 ps in all**
     - the tag tracker loop (66 endpoints) and the return buffer address (2)

The placement reached the target (within 5% of 800 ps, +1.2 ps), and routing held the tag tracker loop within a few picoseconds of it. The hold round at FF then broke setup at SS. Its worst paths carry a hold buffer that the FF round put in:

.. code-block:: text

   u_tag_tracker.head_wide[1]_reg/QN -> u_return_buffer.u_retbuf_lo.u_ram/raddr_in[1] -86.5
      ...
      hold9454                                 HB4xp67_ASAP7_75t_R           132.2
      place2164                                BUFx6f_ASAP7_75t_SL            34.0
   u_tag_tracker.seq_active_reg/QN -> u_tag_tracker.head_wide[17]_reg/D -50.9
      hold9453                                 HB4xp67_ASAP7_75t_R            96.5
      ...

``hold9454`` sits between the last gate of the address cone and the two return buffer macros. At FF the address input then has +66.5 ps of hold slack against the mode constraints (+51.5 ps against the flow's 25 ps SRAM uncertainty), so it was worth 46.1 ps of hold at FF and costs 132.2 ps of setup at SS. The eco times one corner a session, because two loaded corners mix the generated leg clocks' latencies (the flow's backend notes), so the FF round cannot see what its buffers cost at SS. Release 2.0's FF round did the same with 234 buffers, but at 888.9 ps its paths had the room.

Attempt 2 (run grade-2) keeps the layout up to routing and changes only the eco: the SS round writes the nets of every path within 30 ps of failing at SS, the FF round holds those nets as dont_touch while it repairs hold, and a third round at SS repairs setup once more by sizing after the FF round's reroute.
