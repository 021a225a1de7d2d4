flush-1: the flush test reaches its planted case at every core period
=====================================================================

At 800 ps ``cdc-flush-bad`` did not catch its planted fault: 0 of 802 trials failed (run grade-signoff-1). The fault removes the settle wait from the flush reports, and revision 3's flush waits for each commit handshake to settle, so the fault shows only in a flush that would end while a commit is still crossing. The test's traffic never made one at 800 ps.

The test now aims for that case (commit 9ffdf0e). After its existing trials it runs 36 pair trials in tx.retrain, tx.far_train and rx.retrain: two commits close together (one AXI read over two lines for the TX FIFO, whose two READ packets commit two core cycles apart, and two far-side doorbells in back-to-back flits for the RX FIFO), with the second aimed at the last writer edge that can still take a commit before the flush. The test learns the delay from the event to the writer and from submission to commit from trial to trial, and jitters the aim by half a cycle.

The test counts, for each FIFO, the flushes that only the settle wait held. It follows the flush terms other than the settle terms through two link flops, as link control does, finds the link edge where the flush would end without the settle wait, and counts the flush when the FIFO's ``commit_seen`` differs from its ``commit_pointer`` at that edge. On the bad RTL that count matched the number of flushes that left FLUSH with a TX commit outstanding (10 of 10, 9 of 9, 12 of 12, 11 of 11, 7 of 7 and 9 of 9 at 800 ps). Each run prints its own FIFO's count, and the sweep adds them up and fails if either total is zero. The sweep's "no summary" guard was also mended: it could never fire before.

Runs, each with ``FLUSH_JOBS=1`` on one core (times include the 45 to 50 s build):

.. list-table::
   :header-rows: 1

   * - target
     - time
     - TX flushes held by the settle wait alone
     - RX
     - result
   * - ``make cdc-flush CORE_PERIOD_PS=800``
     - 93 s
     - 24 (14 of 178 in tx.retrain, 10 of 109 in tx.far_train)
     - 5 of 117
     - TEST PASS
   * - ``make cdc-flush-bad CORE_PERIOD_PS=800``
     - 75 s
     - 22
     - 2
     - caught: 12 failed trials in tx.retrain, 10 in tx.far_train
   * - ``make cdc-flush``
     - 80 s
     - 25
     - 7 of 110
     - TEST PASS
   * - ``make cdc-flush-bad``
     - 85 s
     - 25
     - 7
     - caught: 9 failed trials in tx.retrain, 17 in tx.far_train

Every failed trial on the bad RTL at 800 ps is a pair trial, for example a READ of the old session leaving ``phy_tx_data`` in the new one, or DROPPED_RESPONSES stepping. With the aimed pairs switched off (``+pair_rounds=0``) at 800 ps the sweep fails as it must: tx.retrain 0 of 142, tx.far_train 0 of 73 and rx.retrain 0 of 81, and both totals zero. Seeds 1 to 3 at both periods gave 5 to 14 held TX flushes and 2 to 9 held RX flushes in each judged run, and 7 to 17 failed TX trials on the bad RTL.

Not covered
-----------

- The RX half of the fault is reached but not caught. With the fault, the held RX flushes do end with the commit crossing, but ``flush_request`` keeps the readers discarding for about three core cycles after the flush ends, and the commit lands inside that window, so no old READ_RESP or doorbell reaches the new session. The planted fault is caught through the TX FIFO alone.
- The count is a model of link control without the settle terms (shadow flops and a drain of one flit a cycle), and relies on the RTL keeping its present flop structure.
- The reset runs and rx.far_train report their count but are not judged: a 16 ns reset outlasts any handshake, and in rx.far_train the parser stops about 9 ns before the RX report.
