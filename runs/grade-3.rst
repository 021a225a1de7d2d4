grade-3: the last eco round with more margin and the clock wiring kept
======================================================================

Attempt 3 changes only the eco's last round at SS (commit dea901c). Its setup repair aims 20 ps above zero, for the 11 ps that its reroute took in run grade-2, and it keeps the wiring of every clock net that it does not touch, since the reroute of the trees had moved hold at FF. The setup and hold rounds and everything before them are grade-2's, which repeat exactly at 12 threads, so the last round ran by hand on grade-2's hold-round database with the make file's command line and 12 threads, and ``make grade-finish`` then ran the finish stage on its output.

.. code-block:: text

   before setup_wns_ps -86.5 hold_wns_ps 4.8 slew_cap_violations 0
   changed_nets 292
   after setup_wns_ps 3.5 hold_wns_ps 26.3 slew_cap_violations 0 router_violations 0

The repair resized 141 cells (138 Vt swaps) and reached +9.9 ps, not the 20 ps asked for: sizing runs out on ``u_tag_tracker.head_wide[17]``. The reroute with the clock wiring kept then took 6.4 ps instead of 11, and the round ended at +3.5 ps at SS. The detailed router found no violation with the clock nets held.

Hold at FF did not recover. The finish stage reads ``rx_clk_func`` hold at FF at -7.4 ps on 116 endpoints, and the mode constraints give -8.1 ps on 120, every one a PHY receive input into ``u_rx_align.history[0]``:

.. code-block:: text

   phy_rx_data[29] -> u_rx_align.history[0][29]_reg/D  -8.1 ps at FF
      hold9427  HB4xp67_ASAP7_75t_R    34.0
      hold9193  BUFx4_ASAP7_75t_SL     13.7
      input3934 BUFx2_ASAP7_75t_L       9.6
      hold5076  HB4xp67_ASAP7_75t_R    34.9
      capture clock at the flop 96.5 ps

The last round at SS swapped the hold round's ``hold9193`` from a hold buffer to ``BUFx4_ASAP7_75t_SL`` because the flow's constraints made these paths setup-critical, not the mode constraints. The merged flow SDC gives the PHY receive inputs their functional input delay of 350 ps against ``rx_clk`` and also bounds the path from ``rx_clk`` to the rx test leg (``rx_clk_test``, capture on ``scan_clk``) with ``set_max_delay``, which the grade lowered from 800 to 700 ps. The bound then counts the 350 ps input delay as well:

.. code-block:: text

   max_delay/setup group path delay     (flow constraints, SS, this layout)
   u_rx_align.history[0][29]_reg/D   required 679.13  actual 614.55  slack 64.59
   max_delay/setup group rx_clk_func
   u_rx_align.history[0][29]_reg/D   required 1077.69 actual 614.55  slack 463.15

With ``hold9193`` still a hold buffer the path lies about 20 ps past the flow's bound, so the round swapped it, and the slow corner cannot see the hold that this costs at FF. In signoff's capture mode the PHY receive inputs are held ports, bounded at 700 ps from the pin with no input delay, and the functional setup has 463 ps to spare, so neither sign-off check asks for that swap. Grade-2 lost hold the same way, so the reroute of the clock nets was not its cause.

A trial of the next rule on a scratch copy, at 3 threads, kept every cell on a path within 20 ps of hold at FF out of the last round (8,743 cells). Its repair then stopped at -31.4 ps on ``u_rx_align.history[0][12]``, the same flow bound, and the trial was stopped there.

This layout is the best of the three attempts and is the one that the grade's sign-off run reads (run grade-signoff-1). What the paths call for is a flow constraint, not an RTL change: the flow's bound on the PHY receive inputs in test mode must count from the pin, as the mode constraints do (700 ps there is 1,050 ps in the merged SDC, which adds the 350 ps input delay), with the hold round's cells kept out of the last round.
