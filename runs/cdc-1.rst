cdc-1: the crossing tests on revision 3
=======================================

The crossing tests were run on the revision 3 RTL of commit b7320b7, with every crossing assertion on (Verilator's default).

``make cdc-fifo`` is the test of run cdc-gap-1 on revision 3's FIFO, at seed 1 for 10 ms of traffic. It passed:

.. code-block:: text

   cdc fifo test: seed 1, 10000 us of traffic, synchronizer window 25 ps before and 15 ps after the capture edge
   tx fifo: 2059444 commits, 43962 commit crossings inside the window (u_commit_request_sync), 6882432 flits checked
   rx fifo: 2444196 commits, 111296 commit crossings inside the window (u_commit_request_sync), 8312880 flits checked
   TEST PASS

Seeds 2 to 6 also passed. ``make cdc-fifo-bad`` plants the old jump twice. With the commit pointer crossing as a Gray count again and no assertion on it (fault ``commit_jump_unchecked``), the test fails on a flit with the failing case of cdc-gap-1. With a commit word that the writer reloads while its request is crossing (``cdc_commit_jump_checked``), ``commit_word_stable`` fires at 54 ns. In copies of the project, signoff's bench passed 19 of 19 with the first patch, since its ``c2c_sync`` is two plain flops, and failed every run on the assertion with the second.

``make cdc-flush`` runs the whole block with the bench's far die, AXI master, ring master and reference model, and places a link down or a reset at every reader cycle from 0 to 17 after a commit of each FIFO, with the traffic ending at that commit and with it going on. The events are a CSR retrain (aimed from measured delays and re-aimed until every offset has a trial), a retrain by the far side (unlocked TRAIN), and ``core_rst_n``, ``link_rst_n`` and ``rx_rst_n`` alone for 16 ns. After the link is up again it checks that no WRITE or READ taken before the event leaves in the new session, that DROPPED_WRITES counts exactly the writes that never left whole (for ``link_rst_n`` it may be lower, as the interface allows), that no READ_RESP or DOORBELL sent before the event is popped in the new session, that reads outstanding at the event complete with SLVERR unless their data had arrived, and that the far side's credits never exceed 128. All 741 trials passed (92 for TX with the CSR retrain, 72 for each other pair of FIFO and event).

``make cdc-flush-bad`` runs the sweep on a patch that drops ``write_settled`` from both flush reports and the four-cycle settle wait. It failed as it must, in 2 of 99 trials of the TX FIFO with the CSR retrain: a READ taken 1.8 ns before the retrain left in the new session, and the far side answered it with the old epoch. With the settled reports removed but the settle wait kept, the sweep passed, because in simulation with ideal synchronizers the rest of the flush path (about 7 ns from DOWN to ``rx_stopped``) outlasts the commit handshake. The test therefore cannot show the margin that the reports give against real path delays; the plan derives it (Flush timing).

Found and not acted on: a WRITE that leaves whole just before the link goes down is discarded by the far side's hold-back rule (interface, Link down), but this block counts it as sent, so it is neither received nor counted in DROPPED_WRITES. The sweep saw 3 to 12 of these in each TX run and reports them without failing. This is so in every revision.
