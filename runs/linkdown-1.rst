linkdown-1: doorbells and writes at a link down, on release 2.0 and on the mended RTL
===================================================================================

Release 2.0 loses an outbound doorbell that the flush discards from the TX FIFO or that the block's own unlocked TRAIN cuts off, loses an inbound DOORBELL whose commit reaches the RX FIFO's reader after ``flush_request`` has risen, and neither applies nor counts a WRITE whose last flit leaves in the last cycle of UP. The causes are in the commit message of 8dc0c14: the mailbox popped a doorbell when the packetizer took it, the transmitter took a packet as sent once its last flit had left, and the dispatcher discarded the whole RX FIFO during a flush. In test mode, ``doorbell_gray_step`` also stopped a capture pattern in which the rx domain saw ``core_rst_n`` at a single ``scan_clk`` edge.

The bench gained a case for each (commit 5ef6709, tb/ only): the mailbox run holds three (a doorbell queued behind writes that wait for credits and a retrain, one to three DOORBELLs from the far die directly ahead of a READ header in nine tries, and a doorbell credit returned just before a READ header from the far die at 24 offsets a third of a nanosecond apart), the epoch run holds 40 streaming writes with a READ header at five offsets, and the reset_link run a second test-mode session entered with the link down and training. The same tb/ files were run on a worktree of be0980f (release 2.0's RTL, nothing else changed) with ``signoff run signoff/sabie_c2c.toml --only design,bench -j 3``, the lock left out since it needs the project's own folder, and on the head with ``--only lock,design,bench``.

.. list-table::
   :header-rows: 1

   * - run
     - release 2.0's RTL at 888.9 ps
     - mended RTL
   * - mailbox
     - fails: ``doorbell behind writes at a retrain: taken by the packetizer, queued until it leaves: CSR 0048 reads 00010f00, expected 00000f01``, then ``DOORBELL d6c89457000000ad reached the far die 0 times, expected once``; ``2 DOORBELL packets ahead of a READ header, try 1: 1 of the 2 doorbells reached the inbound mailbox`` (6 of 9 tries); ``READ header 1.00 ns after a doorbell credit: DOORBELL 9e3a3e54000000d0 reached the far die 0 times`` and on at later offsets until the bench's limit of 20 failed checks
     - pass
   * - epoch
     - fails: ``READ header 2 link cycles after a WRITE header: 40 WRITE packets answered OKAY, 36 applied at the far die, DROPPED_WRITES rose by 3``
     - pass
   * - reset_link
     - fails: ``Assertion failed in sabie_c2c_tb.dut.u_link_ctrl.doorbell_gray_step: doorbell credit Gray count changed more than one bit``
     - pass at bench seeds 1 to 6, at 888.9 ps and 800 ps
   * - the other nine
     - pass
     - pass

With 96 offsets in place of 24 (the bench's first form), release 2.0 lost the doorbell at exactly 15 offsets, 1.00 to 5.67 ns, at both periods with the failure limit raised in a scratch copy, and every offset above about 6 ns is the case where the doorbell left before the link down. The same cases failed on release 2.0 at 800 ps (``signoff/sabie_c2c_1p25g.toml``, seed 1): 33 writes applied and DROPPED_WRITES up by 6 in the epoch run. In the single-DOORBELL form of the inbound case (one DOORBELL, then a READ header), release 2.0 kept the doorbell in 96 tries at bench seeds 1 to 4 at both periods: the loss needs the DOORBELL's commit to wait behind another commit in the handshake, so the tries send two or three in a row.

On the mended RTL at commit 5ef6709 the whole bench passes at 888.9 ps (19 of 19 items, 80 s on seven cores; write 5.00 and read 5.01 link cycles per 64 B, credit return 10.8 link cycles at the ports) and at 800 ps with the grade's configuration (19 of 19; 5.00 and 5.00, 9.8), each equal to release 2.0's figures. In the mailbox run at least one offset puts the unlocked TRAIN directly behind the DOORBELL, which the run requires (two to four did in each 96-offset run), and that doorbell leaves again after the link is up.

Two checks of the bench assumed the old behaviour and were changed: the credits run allowed one uncounted write at a link down, and the mailbox run let queued doorbells be lost at each retrain. The locked reference model still drops the required flag of every outbound doorbell at a far link down, so the new cases check the far die's record directly.

The test-mode case first failed on the mended RTL too, at seeds 1, 2 and 5, on ``request_word_stable``: the one-edge reset clears the ring node's request toggle while the synchronized response toggle still reads 1, and in shift ``scan_en`` opens the request word's clock gate. A variant that enters test mode with the link up fires ``response_word_stable`` in the same way on release 2.0 and on the first mend. Both checks now skip the edge after a shift edge. The link-up variant was not run again after that change.

Crossing configuration
----------------------

Both configurations listed ``pop_count*``, ``grant_count*``, ``flushed_count*``, ``error_count*``, ``flit_follow*``, ``doorbell_follow*`` and ``u_tx_fifo.published*`` as synchroniser sources, while the reason covers only the top bit, which synthesis may keep in place of the Gray register's. They now name ``[7]_reg`` of each, as the synthesized netlist at 8dc0c14 names them, and ``delivered_count[7]_reg`` joins them with ``delivered_gray*``. In that netlist every ``*_gray[7]`` register is gone and each ``[7]_reg`` drives exactly one crossing, into its synchronizer's first stage.

The fault ``cdc_flushed_binary`` (tests/cases) feeds ``flushed_count`` in place of ``flushed_gray`` into ``u_core_count_sync``. Its build (``make synth-db``) synthesizes the patched RTL and links it into the configuration's database, in about 24 s. On trimmed copies of each configuration that hold only this fault, it was caught as ``crossings:unlisted/func`` with 7 unlisted crossings from ``flushed_count[0]`` to ``[6]`` (86 s for the base, 82 s for the grade), and under the old wide patterns it was not caught. The fault is marked for release runs only: signoff also runs the check on a clean copy, which needs a database at the configuration's path, and CI builds only to placement. It has not yet run in a release.

On the synthesized netlist linked into a database (not a layout), ``--only crossings`` passed 17 of 18 items, the 56 bits of the seven Gray counts under the Gray entry and no unlisted crossing in func or capture. ``unlisted/shift`` failed with 1,084 crossings from the AXI, PHY and ring inputs, because that netlist has no scan flops; the final layout's run is in signoff-8.

Not run here: coverage, mutants and gatesim of the new bench (see signoff-8).
