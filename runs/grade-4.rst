grade-4: the grade from placement with the held ports bounded from the pin
==========================================================================

Grade-4 is a new closure from placement at commit 11f2443, at 12 threads (``make grade-finish``). Two things changed against grade-3, both at the cause that run grade-3 found:

- The flow constraints bound every held port from the pin as the mode constraints do, through a virtual clock at the ports (run grade-bounds-1). The PHY receive inputs are no longer bounded in the rx test leg with their 350 ps functional input delay counted, so no setup round has a reason to swap their hold buffers.
- The eco's last round at SS leaves alone every cell that the hold round added or resized and every cell on a path within 20 ps of hold at FF (2,733 cells in this run), so that a setup repair at SS cannot spend hold that only FF sees.

The synthesized netlist and the floorplan are grade-3's, since neither takes the constraints.

Stages
------

The flow's own timing, setup at SS and hold at FF, with the legs of ``core_clk`` from the clock tree report:

.. list-table::
   :header-rows: 1

   * - stage or round
     - setup at SS
     - hold at FF
     - grade-3
   * - placement
     - +0.9 ps
     - ideal clocks
     - +1.2 ps
   * - clock tree, after repair
     - +7.4 ps
     - -39.3 ps before the hold repair, +8.8 ps after
     - +7.2 ps
   * - global route, after repair
     - -9.9 ps (0 overflow)
     - not timed
     - -4.0 ps
   * - detailed route
     - -10.8 ps (0 violations)
     - not timed
     -
   * - eco, setup round at SS (5 nets)
     - +1.0 ps
     - -10.7 ps (read at the start of the hold round)
     -
   * - eco, hold round at FF (556 nets, 462 held)
     - -46.5 ps (read at the start of the last round)
     - +3.3 ps
     -
   * - eco, last round at SS (53 nets, 2,733 cells held)
     - -3.6 ps
     - +4.7 ps (core_clk), +7.6 ps (rx_clk)
     - +3.5 ps / -7.4 ps
   * - finish
     - -3.6 ps on 2 endpoints
     - +4.7 ps
     -

The clock tree after the tree stage (flow report, SS): ``core_clk_func`` mean 255.6 ps, latest 299.0 ps and skew 51.8 ps, against grade-3's 256.6, 302.6 and 55.4 ps. On the final layout the ``core_clk`` legs are 264.3, 304.0 and 310.5 ps at SS (func, pulse, shift) and 170.4, 193.0 and 200.0 ps at FF (run grade-signoff-2).

The hold round cost 47.5 ps of setup at SS, although it held the 462 nets of every path within 30 ps of setup at SS. Its buffers went on paths that had more than 30 ps to spare before the round, as in grade-2. The last round then reached -3.6 ps by sizing alone, and stopped on cells that it was not allowed to size.

Sign-off figures
----------------

From run grade-signoff-2 on this layout (signoff's own extraction):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
     - hold at SS
   * - func
     - -3.6 ps, ``u_tag_tracker.head_wide[1]_reg`` to ``u_tag_tracker.head_wide[17]_reg``
     - +4.7 ps, ``alloc_first[0]_reg`` to ``u_axi_slave.u_r_skid.skid_data[1]_reg/SI``
     - +27.1 ps, ``u_tag_tracker.tag_fields[17].last_reg`` to ``tag_count[12]_reg/SI``
   * - capture
     - -3.6 ps, the same path as func
     - +4.7 ps, the same path as func
     - +27.1 ps, the same path as func
   * - shift
     - +116.8 ps, ``u_occ_a.test_mode_synced_reg`` to ``u_occ_a.mode_select_reg``
     - +4.7 ps, the same path as func
     - +1.4 ps, ``scan_in[14]`` to ``u_rx_fifo.commit_pointer[7]_reg/SI``

The PHY receive inputs now pass hold at FF. Setup at FF is at least +244.4 ps in every mode.

The limiting path
-----------------

.. code-block:: text

   u_tag_tracker.head_wide[1]_reg/CLK   0.2441
   head_wide[1]_reg/QN                  0.3132   SDFHx1 (LVT)
   ... 20 cells, every one SLVT: OA33, AND5 x3, AND4 x2, AOI22, OA211, AO21, OR4, OR5, OR4, OR2, OA21, NOR2, five buffers
   u_tag_tracker.head_wide[17]_reg/D    0.9739
   required 0.9703 (0.8 ns period, 25 ps uncertainty, 30.9 ps setup)   slack -0.0036

The path is the R sequencer's round-robin pick of a complete head: ``tag_head`` into ``eligible``, the two 32-bit find-firsts of the rotating mask, ``pick_vector``, the exit of a one-beat tag, and the predecessor mux that makes the exiting tag's successor head (``head_set``), back into ``tag_head``, all in one core cycle. Every gate on it is already SLVT, so sizing has nothing left. It calls for an RTL change: choose the next head from registered eligibility a cycle ahead while the current tag streams, or let a one-beat tag leave its chain one cycle after its pick, so that the successor's promotion starts from a register. By the grade's terms (RTL unchanged) that is not done here, and the item stays in ``tb/pending``.
