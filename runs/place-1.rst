place-1: first placement misses core_clk on the tag loop
========================================================

The first placement at the real clocks (``make place``, commit 3683ee6) met every clock but core_clk:

.. code-block:: text

   clock                wns_ps       tns_ps    failing
   core_clk_func         -91.7      -8907.2        213
   link_clk_func         188.1          0.0          0
   rx_clk_func           242.2          0.0          0
   ring_clk_func        1326.5          0.0          0

All 213 failing endpoints are head, tail-link and predecessor flags of the tag tracker. The worst path starts at ``tag_complete[1]``, runs through the round-robin pick among complete heads (about 440 ps), the exit of a one-beat tag from its chain, the tail bypass of a new allocation, the OR over 32 tail matches and a fanout of 32 into the head flags, and arrives at 927 ps against 835 ps required. The model's rule that a new tag on an ID becomes head in the cycle its tail leaves the chain makes this one cycle by design, and the path uses only 2.4% SLVT cells.

The flow ran no setup repair at placement. The next run adds ``repair_timing -setup`` after detailed placement, which may swap thresholds, rather than changing the tracker's cycle behaviour that the model checked.
