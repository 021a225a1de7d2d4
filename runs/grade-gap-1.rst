grade-gap-1: release 2.0's layout under the 1.25 GHz grade's constraints
=========================================================================

Release 2.0's final database (run release-2.0, the layout of signoff-7) was timed without a flow run under the grade's mode constraints (constraints/sabie_c2c_1p25g), which put core_clk at 800 ps and bound crossings at 700 ps, or 600 ps where core_clk launches them. Two timers read it. ``signoff run signoff/sabie_c2c_1p25g.toml --only timing`` ran on a copy of the release build whose grade files were release 2.0's, and ``make grade-gap`` then timed the same database in OpenROAD, one mode and one corner a session, with the parasitics from that signoff run. ``make grade-gap`` classifies every failing endpoint by its worst path (flow/timing_gap.py). Both timers agree to the picosecond:

.. code-block:: text

   fail setup/func/SS: -0.087361 ns (at least 0), u_tag_tracker.seq_active_reg/QN to u_tag_tracker.tag_linked[31]_reg/D; 395 of 17761 endpoints miss, by 12.4 ns in all
   fail setup/shift/SS: -0.011729 ns (at least 0), core_rst_n to table_index[0]_reg/D; 8 of 17752 endpoints miss, by 0.08388 ns in all
   fail setup/capture/SS: -0.087361 ns (at least 0), u_tag_tracker.seq_active_reg/QN to u_tag_tracker.tag_linked[31]_reg/D; 403 of 17752 endpoints miss, by 12.48 ns in all

Setup at FF and hold at FF and SS pass in every mode. Hold does not depend on the period, so the hold figures stay release 2.0's.

Failing paths by class
----------------------

Functional mode at SS. Capture has the same rows and adds the reset row of shift. Depth counts the cells between the launching and the capturing register, and buffers are the buffers and inverters among them. The Vt mix is that of the data path's cells. Wire is the share of the data path delay in wires, and macro the share in a macro's clock-to-output and setup time.

.. list-table::
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - total (ps)
     - depth
     - buffers
     - LVT / RVT / SLVT
     - wire
     - macro
     - worst path
   * - tag tracker loop
     - 263
     - -87.4
     - -9,646
     - 17
     - 5
     - 26 / 32 / 42%
     - 4%
     - 0
     - ``seq_active`` to ``tag_linked[31]``
   * - return buffer address
     - 14
     - -50.9
     - -576
     - 18
     - 6
     - 20 / 22 / 58%
     - 6%
     - 6%
     - ``tag_complete[2]`` to ``u_retbuf_lo`` ``raddr_in[6]``
   * - clock gate enables
     - 39
     - -47.1
     - -863
     - 15
     - 5
     - 23 / 22 / 55%
     - 5%
     - 0
     - ``release_tag[3]`` to the gate of ``tag_fields[30]``
   * - CSR counters
     - 54
     - -41.8
     - -975
     - 14
     - 1
     - 12 / 73 / 14%
     - 1%
     - 0
     - ``link_downs[0]`` to ``link_downs[5]``
   * - TX flit and beat registers
     - 22
     - -37.7
     - -301
     - 10 to 12
     - 3 to 5
     - mostly RVT
     - 3 to 10%
     - 0
     - ``txf_write`` to ``u_tx_packetizer.beat[0]``
   * - mailbox counts
     - 3
     - -28.4
     - -37
     - 10 to 13
     - 2 to 3
     - mostly RVT
     - 4 to 11%
     - 0
     - ``resp_data[3]`` to ``mbox_in_count[4]``
   * - reset and held ports (shift and capture)
     - 8
     - -11.7
     - -84
     - 8
     - 6
     - 38 / 62 / 0%
     - 23%
     - 0
     - ``core_rst_n`` to ``table_index[0]``, 711.7 ps against 700

No path of the remap read-and-compare, the FIFO macros to the east edge or the OCC and root muxes fails, and all of them have more than 100 ps of slack at SS. The AXI ports' worst path has +86.7 ps (``s_axi_awid[6]`` into the AW skid buffer).

The misses are logic depth, not wires or macros. The tag tracker paths are 15 to 18 cells deep with about 4 to 6% of their delay in wires, and the return buffer address and the clock gate enables are cones of the same tag state. Release 2.0 repaired them to 888.9 ps only, so the grade needs about 90 ps more on them, from Vt and sizing at placement. The reset row is wire and buffering of the reset tree (23% wire), and the flow's 700 ps bound on the reset ports repairs it.

Gray counts launched on core_clk
--------------------------------

A Gray count launched on core_clk steps once per 800 ps, so its data path plus the launch and capture skews that ``-ignore_clock_latency`` leaves out must stay below one step. With release 2.0's measured skews (core_clk 54.5 ps and link_clk 32.4 ps at SS, run release-2.0, ``make check-clocks``) the budget is 713.1 ps:

.. list-table::
   :header-rows: 1

   * - count
     - longest data path at SS (ps)
     - period less both skews (ps)
   * - ``u_link_ctrl.pop_gray`` (freed RX FIFO credits, core to link)
     - 202.8
     - 713.1
   * - ``u_link_ctrl.grant_gray`` (doorbell grants, core to link)
     - 199.0
     - 713.1

The other crossings that core_clk launches are levels and handshake words. The longest is the core reset level read by the ring node, 444.3 ps against 706.0 ps. The grade's constraints bound all of them at 600 ps.

Flow timing against sign-off timing
-----------------------------------

Release 2.0's flow constraints give the SRAM clock pins 40 ps of setup uncertainty, because the flow found 11 to 25 ps more slack than signoff on the return buffer's read address paths (signoff-6, release-1.2). Both timers were compared on this database with the same parasitics, endpoint by endpoint, on every endpoint within 100 ps of failing (1,159 of them).

The extraction is not the cause. The flow's own extraction of this database (6_final_slow.spef of the finish stage) is signoff's SS parasitics line for line, apart from the date in the header.

The cause is an SDC rule. Release 2.0's flow constraints set ``set_clock_uncertainty -hold 25`` on the SRAM clock pins for the hold margin, and an uncertainty set on a pin replaces the clock's own uncertainty at that pin, for setup too. Without the 40 ps line the pins therefore had no setup uncertainty at all, where signoff's mode constraints leave the clock's 25 ps. With the base's SRAM section less its 40 ps line, every return buffer address endpoint read exactly 25.0 ps more slack in the flow than in signoff. All register endpoints differed by 0.0 ps.

The grade's flow constraints now give each SRAM clock pin its clock's own setup uncertainty (25 ps on core_clk pins, 30 ps on the TX FIFO's read and the RX FIFO's write clock) beside the 25 ps hold figure. On the same database the return buffer endpoints then differ by 0.0 ps, so no setup margin is left in the grade's flow. ``make grade-gap`` keeps that comparison:

.. code-block:: text

   1161 endpoints in both; slack of the second less the first
     class                               ends    mean     min     max  worst endpoint of the first
     AXI ports                             12     4.5     4.5     4.5  u_axi_slave.u_aw_skid.skid_data[63]_reg/D (86.7 ps, +4.5)
     return buffer address                 16     0.0     0.0     0.0  u_return_buffer.u_retbuf_lo.u_ram/raddr_in[6] (-50.9 ps, +0.0)
     clock gate enables                   247    -1.4  -117.9     0.0  u_tag_tracker.tag_fields_30_.u_gate.u_icg_copy1/ENA (-47.1 ps, +0.0)
     tag tracker loop                     530    -0.1   -32.5     0.0  u_tag_tracker.tag_linked[31]_reg/D (-87.4 ps, +0.0)

The flow is never more optimistic than signoff there except at the AXI ports. Those read 4.5 ps more slack, because the flow takes the port reference from the functional leg's mean arrival and signoff from the mode's. Their 86.7 ps of slack covers that, and it is left as it is. The negative differences are endpoints that the flow times on more legs than one mode has.

Release 2.0's flow constraints keep their 40 ps line, so that release 2.0 still builds signoff-7's layout.

Not run
-------

The gap run timed the layout only. Throughput, OCC pulses and the crossing tests at 800 ps are the grade's own runs.
