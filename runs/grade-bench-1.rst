grade-bench-1: the bench at the grade's 800 ps core clock
==========================================================

``make grade-bench`` runs ``signoff run signoff/sabie_c2c_1p25g.toml --only lock,design,bench``, which builds the bench of the lock (revision 3's tb/ and reference model) on the unchanged RTL and runs its twelve tests with ``+period_ns=0.8``. Eleven tests pass, and so do the workload's figures. The csr test fails:

.. code-block:: text

   PASS  design       14 of 14 items passed, 33 s
   FAIL  bench        18 of 19 items passed, 324 s
           fail run/test=csr: BENCH FAIL at 3721.00 ns: ring_out_valid high in ring reset, after: note: test csr seed 1 core period 0.8000 ns
   figures: bench_tx_write_cycles_per_64b=5 bench_rx_read_cycles_per_64b=5 bench_rx_read_cycles_per_64b_single_id=5 bench_rx_read_cycles_per_64b_multi_id=5 bench_credit_return_port_link_cycles=9.8

The failure is the same for every Verilator seed from 1 to 8, and the same run passes at 888.9 ps with seeds 1 to 3.

Cause
-----

The bench asserts each reset through ``clear_of_edges``, which steps 13 ps past any clock edge at the present time, judged from ``ring_edge`` and the other edge times that the clock processes record. The test's "ring reset in traffic" asserts ``ring_rst_n`` 300 ns after a ring edge, which is itself a ring edge. Whether ``ring_edge`` already holds the present time then depends on which of the two processes runs first in that time step. A copy of the bench with two traces added (one line in ``clear_of_edges``, one at each ring edge in reset, in a scratch folder and not in the project) shows the order that 800 ps gives:

.. code-block:: text

   DBG clear_of_edges at 3717.370 ring_edge=3713.370 core_edge=3716.863
   DBG ring edge in reset at 3717.370 reset_edges=0 valid=1
   DBG ring edge in reset at 3721.370 reset_edges=1 valid=1
   BENCH FAIL at 3721.00 ns: ring_out_valid high in ring reset

``ring_edge`` still held the previous edge, so the reset went in at the ring edge of 3717.370 ns. The ring master counted that edge as one in reset, while the ring node's flops took it as an ordinary edge. The ring node resets ``ring_out_valid`` synchronously behind ``u_reset_ring_ring``, whose output falls at once, so the flop clears at the next edge, 3721.370 ns. The ring master reads ``ring_out_valid`` at that edge before the flop's update and sees the old 1. The RTL behaves as the interface specifies, with ``ring_out_valid`` low from the first ring edge after the reset is asserted. The check fails only because the reset coincides with an edge in the bench.

The bench and its run list are locked and were not changed. The item stands in tb/pending with this reason, so the grade cannot reach SIGNOFF PASS until the bench avoids that edge. The same kind of same-time-step race was found in the project's own flush test at 800 ps, and that bench is mended (tests/flush).

Figures at 800 ps
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 800 ps (this run)
     - 888.9 ps (signoff-7)
     - goal of the grade
   * - write, link cycles per 64 B
     - 5.00
     - 5.00
     - at most 5.0
   * - read, link cycles per 64 B
     - 5.00 (single ID 5.00, several IDs 5.00)
     - 5.01
     - at most 5.05
   * - credit return at the ports, link cycles
     - 9.8
     - 10.8
     - information; credit-probe measures the bound from the pop
