resets-1: reports cleared by a link or rx reset, on the mended RTL and after
============================================================================

On the link-down mend of run signoff-9 (RTL of commit 7ec6bb9), link control's report counts were reset by any of ``core_rst_n``, ``link_rst_n`` and ``rx_rst_n``: ``delivered_count`` and ``flushed_count`` with their Gray copies on link_clk, ``error_count`` on rx_clk, and the binary and seen copies of all three on core_clk. A reset in the few nanoseconds between a report and the core's update cleared it. A doorbell whose DOORBELL had left, followed by an IDLE, stayed queued and left again after the link came up, and DROPPED_WRITES and PROTOCOL_ERRORS missed writes and errors. The transmitter's own reset also cleared ``tail_write``, ``cut_pending`` and the packet position, so a WRITE cut off by the reset's TRAIN marker was neither applied nor counted.

The mend came in four commits. Commit ad12452 resets the report counts at both ends by ``core_rst_n`` alone (``u_reset_core_link``, ``u_reset_core_rx`` and ``core_total_rst_n``). Commit 73c897f counted a WRITE cut off by a transmitter reset at the reset's first edge. A design review of ad12452 then showed that a reset, asserted asynchronously, can reach ``phy_tx_data`` one edge before the report registers; with the counts no longer cleared, 0.3 ns of reset skew on ``delivered_doorbell`` (a patched copy of the transmitter) reported a cut DOORBELL as delivered, and the doorbell was lost. Commit 7ba86bf therefore judged each DOORBELL and WRITE from the flit that ``phy_tx_data`` holds in the cycle after it and from the framing registers' outputs, in registers that ``core_rst_n`` alone resets. A second skew simulation on it lost or doubled no doorbell, but 0.3 ns of skew between ``phy_tx_data`` and ``remaining`` at a WRITE header's edge miscounted a WRITE by one at 3 to 6 of 71 offsets. Commit 0d8416f frames the flits that left once more from ``phy_tx_data`` alone, as the far side frames them, and counts only WRITEs discarded whole through ``flushed_write`` (design review, L-12 to L-16).

Bench cases
-----------

Each case went into an existing run. The counts of failing trials on the old RTL come from a scratch copy of the bench with its stop after 20 failed checks raised, so that every trial ran; the committed bench fails the same runs.

.. list-table::
   :header-rows: 1

   * - case (run)
     - old RTL, 888.9 ps
     - old RTL, 800 ps
     - head
   * - a link or rx reset 0 to 4.2 ns after the IDLE behind a DOORBELL, 15 offsets each (mailbox); the doorbell must reach the far die once
     - doubled at 13 of 15 link resets (0 to 3.6 ns) and 11 of 15 rx resets (0 to 3.0 ns), 7ec6bb9
     - 11 of 15 and 11 of 15, 7ec6bb9
     - pass
   * - ``rx_rst_n`` 12.0 to 76.5 ns after the first unlocked TRAIN of a retrain with 15 WRITEs in the TX FIFO, 16 offsets (epoch); DROPPED_WRITES must rise by 15
     - 16 of 16 rose by 14, 7ec6bb9
     - 16 of 16 rose by 14, 7ec6bb9
     - pass
   * - a WRITE kind from the far die, then a link or rx reset 2.1 to 5.6 ns after the edge that samples its last lane, 8 offsets each (training); PROTOCOL_ERRORS must rise by 1
     - 8 of 8 and 8 of 8 rose by 0, 7ec6bb9
     - 8 of 8 and 8 of 8, 7ec6bb9
     - pass
   * - ``link_rst_n`` on each flit of a WRITE and in the cycle after its last, 10 steps of 48 streaming writes (reset_link); DROPPED_WRITES must rise by the WRITE headers that the far die saw and did not apply
     - 10 of 10 rose by 0 for the cut WRITE, ad12452, at seeds 1 to 3
     - 10 of 10, ad12452
     - pass
   * - the ``rx_rst_n`` sweep after a far retrain, offsets 0 to 60 (reset_mix), now held to the writes that never reached the far die
     - 26 of 61 counted 4 or 3 of 5 (offsets 21 to 46), 7ec6bb9
     - 24 of 61, 7ec6bb9
     - pass

A reset less than 2 ns after the edge that samples an erroneous flit catches it before its header is decoded, so neither RTL counts the error there, and the training case starts at 2.1 ns. The ``link_rst_n`` sweep after a far retrain (reset_link) also gained bounds, at most the writes that never reached the far die and at least the WRITE headers cut off; no WRITE header leaves after the far retrain in that sweep, so only the upper bound acts, and it never failed on the old RTL.

On commit 0d8416f the 12 runs pass at 888.9 ps (``signoff run --only lock,design,bench``: bench 19 of 19) and, with the same bench build and ``+period_ns=0.8``, at 800 ps. The mailbox, epoch, training, reset_link, reset_mix and reset_core runs pass at bench seeds 1 to 3 at both periods (36 runs). The cases add about 13 us of simulated time to the mailbox run, 10 us to epoch, 4 us to training and 5 us to reset_link at 888.9 ps.

Reset skew
----------

The bench models no reset path delay, so the skew was simulated outside the project, with copies of the transmitter and the top level in which one register group takes ``link_rst_n`` 0.3 ns late or early: ``phy_tx_data``; ``remaining``, ``packet_write`` and ``packet_sent``; ``flushed_write``; the TX FIFO's read side; link control's link part; and the transmitter's credit and training registers. The cases were a DOORBELL (31 offsets of the reset around its header edge), a lone WRITE and a stream of WRITEs (71 offsets each, over every flit and the cycle after the last), a protocol error followed by ``link_rst_n`` while the link is down (30), and a flush of 15 WRITEs (61).

On 0d8416f none of the 2,212 trials lost or doubled a doorbell, and DROPPED_WRITES rose by the WRITE headers that the far die saw and did not apply plus the WRITEs discarded whole before the reset, in every trial. In the flush case a WRITE whose discard ends at the reset's first edge was counted in some groups (3 offsets each) and not in others, since ``flushed_write`` then takes the reset at that edge or the next; the interface leaves that WRITE's count open. On 7ba86bf the same lone WRITE and stream cases miscounted by one at 3 to 6 of 71 offsets when ``phy_tx_data`` or the framing registers were skewed, and on ad12452 a 0.3 ns skew on ``delivered_doorbell`` lost a doorbell. The 12 bench runs with assertions on passed on 0d8416f, ``flushed_cut_apart`` included. Not run: skew on ``core_rst_n`` or ``rx_rst_n``, other skew amounts, several groups at once, and a DOORBELL discarded in a flush with a reset.

``signoff run --only lock,design,bench,coverage,mutants,faults`` on 0d8416f passed every group. One new control mutant survives: ``txf_read_valid`` stuck at 1 in the condition that updates ``packet_sent``. It is equivalent to the design, since with ``txf_read_valid`` low and no packet open, ``start``, ``resume`` and ``discard`` are all low, so ``txf_read_ready`` is low and the condition is false either way. No test can catch it.

Not run: the old RTL against the untouched runs, and reset skew in the committed bench, since the simulation models no reset path delay. The review's skew copies of the transmitter are not part of the project.
