grade-2: an eco in three rounds
===============================

Attempt 2 keeps grade-1's layout up to routing (the stages are the same and repeat it exactly, at 12 threads) and changes the eco (commit 39904ee). The eco at SS now writes the nets of every path within 30 ps of failing at SS, the eco at FF holds those nets as dont_touch while it repairs hold, and a third round at SS repairs setup by sizing after the FF round's reroute. ``make grade-finish BACKEND_THREADS=12 BACKEND_CPUS=0-11`` ran the three rounds and the finish stage.

.. list-table::
   :header-rows: 1

   * - round
     - before
     - repair
     - after the round's reroute
   * - setup at SS
     - setup -2.5 ps
     - sizing to +2.7 ps, 5 cells
     - setup -7.4 ps (as grade-1); 494 nets listed
   * - hold at FF
     - hold -21.0 ps
     - 376 hold buffers, 486 nets held
     - hold +1.0 ps at FF; setup at SS -86.5 ps (seen in the next round)
   * - final at SS
     - setup -86.5 ps, 216 endpoints within 10 ps
     - 133 cells resized, 132 of them Vt swaps
     - setup -1.0 ps, 1 endpoint

The dont_touch list changed nothing. The FF round put its 376 hold buffers on the same nets as in grade-1, and none of them lies on a listed net. The buffers that cost setup sat on paths with more than 30 ps at SS before the round, such as the return buffer address at about +45 ps, while an ``HB4xp67`` costs up to 132 ps at SS. The list would have to reach the SS delay of the slowest hold buffer (about 3,900 nets at 150 ps) to keep them off.

The final round recovered the setup by swapping those hold buffers to fast ones (``hold9454`` and ``hold9453`` are now ``BUFx4_ASAP7_75t_SL``) and by other Vt swaps, and reached +10.1 ps before its reroute. The reroute of every signal wire, clock nets included, then took 11 ps at SS and moved hold at FF, which no later round checks:

.. code-block:: text

   setup at SS, flow constraints:   core_clk_func  -1.0 ps, 1 endpoint
   hold at FF, flow constraints:    rx_clk_func    -7.7 ps, 117 endpoints, -481.7 ps in all
   hold at FF, mode constraints:    phy_rx_data[29] -> u_rx_align.history[0][29]_reg/D  -8.6 ps (input delay 0 at the pin)

So the layout misses setup by 1.0 ps at SS and hold by 8.6 ps at FF on the PHY receive inputs. Attempt 3 (run grade-3) reruns the final round on the same hold round's output with a 20 ps setup margin, for the 11 ps that its reroute takes, and keeps the wiring of every clock net that the round does not touch.
