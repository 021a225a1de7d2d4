grade-bench-2: the bench's reset guard mended
=============================================

The bench's ``clear_of_edges`` judged "on an edge" from the edge times that the clock generators write as they make each edge. In the time step of an edge the guard can run before the generator, read the previous edge and let a reset move on the edge (run grade-bench-1). The mend (commit 3cac2cd) has each generator publish its next rising edge at its falling edge, as the falling edge time plus its own first half period, so the prediction carries the simulator's 1 ps rounding (444.45 ps runs as 444 ps). The guard steps past the latest and the next rising edge of all five clocks, scan_clk included. Start times and half periods are unchanged.

A new check in the bench records the time of every move of a reset port, ``test_mode`` and ``scan_en``, and of every rising edge of the five clocks, and fails the run when a move and an edge share a time step. Each event is compared with the latest of the other kind, so whichever process runs second sees the coincidence. The far die's link-down inputs (``retrain``, ``inject_kind``, ``cut_response``, the injected doorbell) go through the same guard and are recorded against link_clk and rx_clk at the calls that move them.

Runs
----

The bench was built with signoff's Verilator options and run directly, at ``+period_ns=0.8889`` and ``+period_ns=0.8``: the twelve tests of the run list with the default seed, and the csr test and reset_mix with the bench's ``+seed`` from 1 to 8 (28 runs a period). The same matrix ran on release 2.0's bench.

.. list-table::
   :header-rows: 1

   * - bench
     - 888.9 ps
     - 800 ps
   * - mended guard (3cac2cd)
     - 28 of 28 pass
     - 25 of 28; reset_mix ``+seed`` 5, 6 and 8 fail
   * - with the quiesce and reset order mends (7c2a513)
     - 28 of 28 pass
     - 28 of 28 pass
   * - release 2.0's
     - 24 of 28; csr ``+seed`` 4, 5, 8 and reset_mix ``+seed`` 6 fail
     - 21 of 28; csr default, ``+seed`` 1, 2, 6, 7 and reset_mix ``+seed`` 5, 6, 8 fail

The race was present at 888.9 ps too, where ``+seed`` 4, 5 and 8 put the csr test's ring reset on a ring edge. A scratch build that delays every edge publication by ``#0``, so that the guard runs before the generator, gave output identical to the mended bench in all 56 runs. The FIGURE lines are identical between the two benches at both periods.

The three reset_mix failures at 800 ps were byte-identical on both benches, and the new check found no coincidence in them. A traced copy of the bench (seed 5, "resets together 0") showed that no write was lost. At 800 ps the packetizer commits a five-flit WRITE every five core cycles while the link drains one every five link cycles, so a run of writes leaves a backlog in the TX FIFO: about 70 flits after the last B, which the interface allows, since B answers once the burst's last packet is queued for the link. ``quiesce`` left its drain loop while the far die was holding back a packet, and the fixed tail of 64 link cycles then ended in the same link edge as the last write's arrival, so the check ran first:

.. code-block:: text

   seed 5   drain loop left 2478.30 (far die held=1)   line ...9c queued 2462.51, sent 2532.30, applied 2542.30   check at 2542.30
   seed 6   drain loop left 6129.31 (held=1)           line ...f6 queued 6120.93, sent 6183.31, applied 6193.31   check at 6193.31
   seed 8   drain loop left 3270.35 (held=1)           line ...fc queued 3260.15, sent 3324.35, applied 3334.35   check at 3334.35

The drain loop now also waits while the far die is receiving a packet or holding one back (commit 7c2a513). The same seeds from 9 to 24 found a second case, at 888.9 ps with ``+seed=18``: ``core_reset_begin`` aborted the AXI master before it stepped past a core edge, so an R beat of that edge arrived after the board had cleared its reads ("R id=0 resp=2 with no read outstanding on that id"). The guard now runs first. Release 2.0's bench fails that seed on the new check instead. With both mends, on a scratch copy whose tb/ is byte-identical to commit 7c2a513's, the matrix passes 56 of 56, and reset_mix with ``+seed`` 9 to 24 passes 32 of 32 at the two periods. A scratch far die that drops one WRITE fails the check as it must ("2 write packets answered OKAY never reached the far die").

The check was seen to fail once on the old guard, in a scratch copy with only the check added, csr at 800 ps, ``+seed=1``:

.. code-block:: text

   BENCH FAIL at 3717.00 ns: a reset or test input moved in the time step of a rising ring_clk edge
   BENCH FAIL at 3721.00 ns: ring_out_valid high in ring reset
   BENCH FAIL at 3733.00 ns: a reset or test input moved in the time step of a rising ring_clk edge

The same run on the mended bench passes.

Sign-off of the function
------------------------

``signoff run signoff/sabie_c2c.toml --only lock,design,bench,coverage,mutants,gatesim`` (release 2.0's configuration, on release 2.0's netlists, nothing rebuilt) and ``signoff run signoff/sabie_c2c_1p25g.toml --only lock,design,bench,coverage,mutants``, each in its own output folder, ran on the mended guard (commit 3cac2cd) and again with the two later mends (commit 7c2a513). Both gave the same figures:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-7
     - release 2.0's configuration
     - the grade at 800 ps
   * - bench runs
     - 12 pass
     - 12 pass
     - 12 pass
   * - line / branch coverage
     - 99.8% / 99.6%
     - 99.8% / 99.6% (1101 of 1103, 469 of 471)
     - 99.8% / 99.6%
   * - mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - gatesim
     - every run on both netlists
     - 24 of 24
     - not run here (run grade-signoff-2)
   * - write / read / single ID / multi ID, link cycles per 64 B
     - 5 / 5.01 / 4.99 / 5.01
     - 5 / 5.01 / 4.99 / 5.01
     - 5 / 5 / 5 / 5
   * - credit return at the ports, link cycles
     - 10.8
     - 10.8
     - 9.8

The surviving mutant is the same in both, the inverted clock of ``c2c_clock_gate``. The grade's run then failed only on the csr, coverage and mutant rows of ``tb/pending``, which no longer covered a failure, and they were removed.

Not covered
-----------

- ``quiesce`` cannot see the block's TX FIFO. Its drain relies on the stream being continuous while a backlog exists, and the 64-cycle tail is the only allowance for a packet still crossing the TX FIFO (up to 11.23 ns) behind a gap.
- The runs at 888.9 ps run the core clock at 888 ps, since its half period rounds to 444 ps.
- The far die's link-down inputs are recorded at the calls that move them, not by watching the far die, so that part of the check was seen only to pass. Two calls that follow a link_clk edge directly, the retrain after ``link_cycles(4)`` and ``false_marker``, are taken as clocked and not guarded.
- Verilator ran the edge monitor after the port monitor in every failing case, so the port-side message of the check was never seen to fire.
