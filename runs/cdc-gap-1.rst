cdc-gap-1: the commit pointer crossing of revision 2
====================================================

``make cdc-fifo-gap`` takes revision 2's RTL from the release 1.2 commit (e624b68, with eco/revision2_rtl.patch of that commit applied) and runs the crossing test of tests/cdc on it. The test builds both FIFOs alone, each with its two macros, at the specification's clock ratios: the TX FIFO from core_clk (0.8889 ns) to link_clk (1.0 ns) and the RX FIFO from rx_clk (1.0 ns) to core_clk. ``c2c_sync`` is replaced by a model in which a bit that changes within 25 ps before or 15 ps after the capture edge takes its old or its new value at random, bit by bit, from the seed. The clocks drift by up to 700 ppm in slow triangular sweeps, so the edges pass through every 1 ps phase. Writers commit five-flit and one-flit packets with gaps, rewinds and runs that fill the FIFO. The readers behave as the block's: the TX reader sends a packet's flits in consecutive cycles without looking at ``read_valid``, and the RX reader takes every flit shown. Every flit is checked against its sequence number and check word. Revision 2 has no crossing assertions, so none were switched off.

The run must fail on a checked flit, and it did, at seed 1 after 15.7 us:

.. code-block:: text

   flit check failed: tx fifo at 15670.736 ns, read_valid was low inside a packet, and the transmitter sent read_data all the same
     pointers: written 89, committed 89, seen by the reader 87, read 82 (modulo 256)
     flits committed 9817, fetched 9811, checked 9809, waiting 8
     last capture of u_commit_gray_sync inside the window at 15665.737 ns: Gray 01111011 (pointer 82) before, 01111100 (87) after, 01111001 (81) taken
     expected ae6dfe8a098f0ee8000beb00002772c2 (packet 3051, flit 4, kind 2, sequence 10098)
     sent     90bcf226101895b6000beb00002771b2 (packet 3051, flit 3, kind 2, sequence 10097)
   tx fifo: 2955 commits, 104 commit crossings inside the window (u_commit_gray_sync), 9868 flits checked
   rx fifo: 3576 commits, 147 commit crossings inside the window (u_commit_gray_sync), 12100 flits checked
   TEST FAIL
   cdc-fifo-gap: revision 2 failed on a flit, as it must

The commit of a WRITE moved the TX FIFO's commit pointer from 82 to 87, four Gray bits at once. The reader's synchronizer took 01111001, which decodes as 81, below the reader's own pointer of 82, so the FIFO looked empty inside the packet, and the transmitter sent flit 3 of packet 3051 again where flit 4 belonged. Up to the failure, 104 of the TX FIFO's 2,955 commits and 147 of the RX FIFO's 3,576 crossed inside the window.

Seeds 2 to 9 also failed, between 2.8 us and 236 us. With the window turned off, so that the model is two plain flops, revision 2 passed 2 ms, which is why the block's bench could not show the fault. The RX FIFO did not fail in three runs of 10 ms with about 110,000 commits in the window each, because its reader takes flits as they come and a short hole does not break a packet. A capture that decodes above the commit (0 to 5 captured as 6 or 7) would let a reader fetch entries that hold no committed flit; the test's fetch check never saw one in these runs.

This run is the reason for revision 3 (Sabie-C2C plan, Crossings and Two-clock FIFO). The same test passes on the revision 3 RTL (run cdc-1).
