flush-2: the flush test on the link-down mend
=============================================

The flush test's DROPPED_WRITES check expected the packetizer's drops plus the OKAY writes that never left whole, and it only printed a note for the OKAY writes that left whole just ahead of an unlocked TRAIN, which the far receiver discards. The link-down mend counts those as cut off, so the check now expects all three.

On the first mend (commit 8dc0c14) with the old check, ``make cdc-flush`` failed 14 trials in tx.retrain and tx.far_train, each by exactly the writes that left just ahead of the TRAIN:

.. code-block:: text

   BENCH FAIL at 5077.000 ns: trial 6 (tx fifo, retrain, mid commit, offset 2): DROPPED_WRITES rose by 6, expected 5 (2 packets dropped by the packetizer, 3 OKAY writes of 5 never left whole)

tx.rx_reset passed there only because the mend lost that count: the transmitter pulsed it in the cycle after UP ended, when link control is still held by ``rx_rst_n``. With the new check on the first mend's transmitter (a scratch copy, tx.rx_reset and tx.retrain only), tx.rx_reset failed 7 of 72 trials:

.. code-block:: text

   BENCH FAIL at 1693.000 ns: trial 2 (tx fifo, rx_reset, mid commit, offset 0): DROPPED_WRITES rose by 4, expected 5 (2 packets dropped by the packetizer, 2 OKAY writes of 3 never left whole, 1 left whole just ahead of an unlocked TRAIN)

The transmitter now holds the count until FLUSH (commit c374e25). Runs at commit 4dcffc0, ``FLUSH_JOBS=5`` on five cores:

.. list-table::
   :header-rows: 1

   * - target
     - trials
     - TX and RX flushes held by the settle wait alone
     - result
   * - ``make cdc-flush``
     - 847, 0 failed
     - 25 and 4
     - TEST PASS
   * - ``make cdc-flush-bad``
     - 882, 27 failed (10 in tx.retrain, 17 in tx.far_train)
     - 26 and 4
     - caught
   * - ``make cdc-flush CORE_PERIOD_PS=800``
     - 884, 0 failed
     - 24 and 6
     - TEST PASS
   * - ``make cdc-flush-bad CORE_PERIOD_PS=800``
     - 850, 18 failed (8 in tx.retrain, 10 in tx.far_train)
     - 18 and 4
     - caught

In the passing runs every TX run left 6 to 10 whole WRITEs just ahead of the TRAIN, and each was counted. The RX trials now run with a dispatcher that drains the RX FIFO through the flush, and none popped a READ_RESP or returned a credit of the old session in the new one. The test's own limits stand as the README gives them: ideal synchronizers, and the planted settle fault caught through the TX FIFO alone.
