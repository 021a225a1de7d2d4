Sabie-C2C interface
===================

Sabie-C2C bridges the on-die mesh to one neighbor die. Requests arrive on an AXI4 slave port, are cut into 64-byte packets, translated through a window table and sent over a 16-lane link. Read data returns over the same link and leaves on the R channel in AXI order per ID. A doorbell mailbox runs in each direction, and a register ring carries control, status and window table writes. This document gives everything that is seen at the ports and registers. The implementation is described in the Sabie-C2C plan.

Ports
-----

All inputs and outputs are registered inside the block except the clocks, resets and test controls.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     -
     - west
     - AXI, remap, tag tracker, mailboxes, CSRs (888.9 ps)
   * - ``link_clk``
     - in
     -
     - east
     - link transmit (1000 ps)
   * - ``rx_clk``
     - in
     -
     - east
     - forwarded receive clock from the far die (1000 ps)
   * - ``ring_clk``
     - in
     -
     - north
     - register ring (4000 ps)
   * - ``scan_clk``
     - in
     -
     - north
     - tester clock (10 ns)
   * - ``core_rst_n``, ``link_rst_n``, ``rx_rst_n``, ``ring_rst_n``
     - in
     - asynchronous
     - west, east, east, north
     - active-low domain resets
   * - ``test_mode``, ``scan_en``
     - in
     - static, scan_clk
     - north
     - test controls
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - north
     - scan chains
   * - ``s_axi_aw*``, ``s_axi_w*``
     - in (ready out)
     - core_clk
     - west, north part
     - AXI write address and data
   * - ``s_axi_ar*``
     - in (ready out)
     - core_clk
     - west, middle
     - AXI read address
   * - ``s_axi_r*``, ``s_axi_b*``
     - out (ready in)
     - core_clk
     - west, south part
     - AXI read data and write response
   * - ``mbox_irq``
     - out
     - core_clk
     - west
     - inbound doorbell interrupt
   * - ``phy_tx_data[127:0]``
     - out
     - link_clk
     - east, north half
     - transmitted flit, lane i on bits 8i+7:8i
   * - ``phy_rx_data[127:0]``
     - in
     - rx_clk
     - east, south half
     - received flit
   * - ``ring_in_valid``, ``ring_in_data[63:0]``
     - in
     - ring_clk
     - north
     - register ring input
   * - ``ring_out_valid``, ``ring_out_data[63:0]``
     - out
     - ring_clk
     - north
     - register ring output

The AXI channels carry ``id[7:0]``, ``addr[47:0]``, ``len[7:0]``, ``size[2:0]``, ``burst[1:0]`` and ``prot[2:0]`` on AW and AR, ``data[127:0]``, ``strb[15:0]`` and ``last`` on W, ``id[7:0]`` and ``resp[1:0]`` on B, and ``id[7:0]``, ``data[127:0]``, ``resp[1:0]`` and ``last`` on R. ``prot`` is accepted and ignored. So are ``addr[3:0]``, because every beat moves the full 16-byte word and ``strb`` selects the bytes of a write, and ``WLAST``, because the block counts the W beats of each burst from ``len``.

AXI slave
---------

Bursts
~~~~~~

The block supports INCR and WRAP bursts of full-width beats (``size`` = 4) and single beats of any size (``len`` = 0, INCR or WRAP). Every other request answers SLVERR without a link transfer: FIXED bursts, narrow bursts of more than one beat, the reserved burst type, and WRAP bursts of more than one beat whose length is not 2, 4, 8 or 16 beats. A burst must not cross a 4 KB boundary, as AXI requires. The block does not check this, and the data of such a burst is undefined.

A burst is cut at 64-byte line boundaries. Each cut is one packet: a write packet carries the whole line with a 64-bit byte mask, and a read packet asks for the whole line and returns the beats of its run. A WRAP burst is cut into its contiguous runs within each line, so an 8-beat WRAP that starts in the middle of a line makes three packets.

Address translation
~~~~~~~~~~~~~~~~~~~

Each burst is looked up once in the window table, at index ``addr[39:32]``. Writes use the write table and reads the read table. Both tables are written together through the CSRs.

.. list-table:: Window table entry (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - ``valid``
     - entry in use
   * - 1
     - ``read_enable``
     - reads may use the entry
   * - 2
     - ``write_enable``
     - writes may use the entry
   * - 4:3
     - ``die``
     - target die, sent in the packet header
   * - 12:5
     - ``match``
     - compared with ``addr[47:40]``
   * - 28:13
     - ``base``
     - replaces ``addr[47:32]`` in the remote address
   * - 48:29
     - ``limit``
     - the burst hits only if ``addr[31:12]`` is below ``limit``
   * - 63:49
     -
     - reserved, written as zero

A lookup hits when the entry is valid, permits the access, its ``match`` equals ``addr[47:40]`` and ``addr[31:12]`` is below ``limit``. The remote address is ``{base, addr[31:0]}``. A miss answers DECERR for the whole burst and sends nothing.

Responses and order
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - write (B)
     - read (R)
   * - supported burst, table hit, link up
     - OKAY once the burst's last packet is queued for the link
     - data of the far die, with the completer's response per packet
   * - unsupported burst
     - SLVERR after all W beats
     - SLVERR on every beat
   * - table miss
     - DECERR after all W beats
     - DECERR on every beat
   * - link down when the burst is looked up
     - SLVERR after all W beats
     - SLVERR on every beat
   * - link goes down while the burst is in flight
     - SLVERR if any of its packets was not queued
     - SLVERR on every beat of a packet whose READ_RESP had not fully arrived

The checks are made in the order of the table: an unsupported burst answers SLVERR whatever the table holds. A 2-beat WRAP that wraps (starting at offset 0x10 or 0x30 of its line) is sent as two one-beat packets. A read burst always returns ``len``\ +1 beats with RLAST on the last, and a write burst always consumes ``len``\ +1 W beats.

B responses leave in the order of AW acceptance, whatever their IDs. R beats of one ID leave in the order of AR acceptance. Beats of different IDs may interleave, but only at packet boundaries: once a packet's first beat has left, its other beats follow it without a beat of another ID between them. A WRAP burst returns its beats in wrap order. A narrow single-beat read returns the whole 16-byte beat that holds its address.

W beats may arrive before their AW. The write path holds up to two beats ahead of the AW and then holds ``s_axi_wready`` low.

Up to ``READ_TAGS`` (32) read packets are outstanding on the link at once. A read burst waits for tags as they free, so a 4 KB burst of 64 packets streams through the tags in turn.

Requests to one address
~~~~~~~~~~~~~~~~~~~~~~~

Packets leave in the order in which they are queued, and the far completer acts on them in arrival order. A read whose AR is accepted after the B of a write to the same line sees that write. A read and a write to the same line that are outstanding together may meet in either order. Two writes to one line reach the far die in AW order. A window table write and a burst that meet in one cycle are ordered with the table write first: the burst is looked up in the next cycle and sees the new entry. A burst that was looked up earlier uses the old entry for all its packets.

Ready and reset
~~~~~~~~~~~~~~~

``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while ``core_rst_n`` is asserted and rise with the 259th rising ``core_clk`` edge after it is released: two edges for the reset synchronizer, 256 while every window table entry is cleared, and one for the ready register. A request that waits for ready is taken at the 260th edge. ``s_axi_bvalid`` and ``s_axi_rvalid`` are low in reset. From then on, a request is accepted and answered as above (DECERR, since no entry is valid yet).

Link
----

The link carries one 128-bit flit per link cycle, lane i on bits 8i+7:8i, with no sideband. A flit is a training flit (TRAIN), an idle flit (IDLE), a packet header, or a packet data flit. Flits are framed by headers: a header gives the length of its packet, and the flit after a packet's last flit is again a header position.

Flit formats
~~~~~~~~~~~~

A TRAIN flit has the same byte on all 16 lanes. Its low seven bits are 0x3C in the marker flit, which starts each group of eight TRAIN flits, and 0x4A in the seven filler flits. Bit 7 of every byte is the locked bit. No header or IDLE flit has this form, since their low nibble is a kind code.

.. list-table:: Fields of every header and IDLE flit
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - kind: 1 IDLE, 2 WRITE, 3 READ, 4 READ_RESP, 5 DOORBELL
   * - 11:4
     - flit credits returned: RX FIFO entries freed since the last such field was sent
   * - 16:12
     - doorbell credits returned (0 to 16)
   * - 19:17
     - reserved, zero

.. list-table:: Packets
   :header-rows: 1

   * - kind
     - flits
     - header bits beyond the common fields
   * - WRITE
     - header and four data flits
     - 21:20 die, 63:22 remote address bits 47:6, 127:64 byte mask
   * - READ
     - header
     - 21:20 die, 63:22 remote address bits 47:6, 68:64 tag, 70:69 epoch
   * - READ_RESP
     - header and four data flits
     - 68:64 tag, 70:69 epoch, 72:71 response (0 OKAY, 2 SLVERR)
   * - DOORBELL
     - header
     - 127:64 doorbell value
   * - IDLE
     - one flit, not stored
     - none

Unused header bits are zero. Data flit k carries bytes 16k to 16k+15 of the 64-byte line, byte j of the flit on bits 8j+7:8j. Bit i of the byte mask enables byte i of the line.

This block sends WRITE, READ, DOORBELL, IDLE and TRAIN, and receives READ_RESP, DOORBELL, IDLE and TRAIN. A WRITE, a READ or an undefined kind at a header position is a protocol error.

Credits
~~~~~~~

Every packet flit, header included, takes one entry of the far RX FIFO, which holds 128 flits. The transmitter starts each link session with 128 flit credits, spends one per packet flit and starts a packet only when its credits cover the whole packet. TRAIN and IDLE flits are not stored and cost nothing. Each header and IDLE flit returns the entries that this side's RX FIFO has freed since the previous field. A freed entry is returned within 10 link cycles of its pop when the link is otherwise idle.

The pop itself is not visible at the ports. Measured at the ports, from the link cycle in which the flit that frees an entry is sampled on ``phy_rx_data`` to the first TX flit that carries the credit, the return also includes the receive path (input register, lane aligner, hold-back and RX FIFO crossing). The testbench's workload run reports that figure as ``credit_return_port_link_cycles``, for information, and it is not held to the 10-cycle bound.

A packet crosses each two-clock FIFO only once its last flit is written, and then all of its flits become visible to the reader together. From revision 3 the FIFO's commit crosses under a handshake, which takes up to 4.15 ns (TX FIFO) or 3.82 ns (RX FIFO) when no other commit is crossing, as the Gray pointer of earlier revisions did. A commit that follows another within one handshake round trip waits for it, up to 11.23 ns (TX) and 10.78 ns (RX) in all. Revision 3 therefore adds at most 7.97 ns to a packet's time through each FIFO, and so at most about 16 ns to the round trip of a read, which stays far inside the 160 ns for which 32 tags keep the link full. Throughput is unchanged, because a commit word carries every packet committed while the previous one was crossing.

Doorbell credits work alike for the far inbound mailbox. Each session starts with no doorbell credits. When a side's link comes up it returns one credit for each free entry of its inbound mailbox, and later one for each doorbell that software pops. A DOORBELL is sent only with a credit in hand.

Training
~~~~~~~~

After a reset, and whenever the link goes down, a side sends TRAIN flits with the locked bit clear. ``phy_tx_data`` holds an unlocked TRAIN marker flit from the first ``link_clk`` edge after ``link_rst_n`` is asserted until the reset ends. The receiver finds the marker on each lane, delays each lane to the latest marker (up to three link cycles of skew) and reports lock after eight consistent groups. A side sets the locked bit in its TRAIN flits only when its receiver is locked, its core domain is out of reset and both FIFO flushes of the last link down are complete. From then on it stores the packets that it receives, even before it leaves training.

A locked receiver still in training takes a locked TRAIN flit or an IDLE as the far locked bit. A side leaves training and sends IDLE only when its receiver is locked, it has seen the far locked bit and it has sent at least 16 locked TRAIN flits. The link is then up. A running link treats a locked TRAIN flit as an IDLE without credits.

Link down
~~~~~~~~~

The link goes down on any of ``core_rst_n``, ``link_rst_n`` or ``rx_rst_n``, on a retrain request through the CONTROL register, on a protocol error, on loss of lock in training, and on an unlocked TRAIN flit at a header position once the far locked bit has been seen. The last rule holds in training too: a far side that goes down after sending its locked bit, but before leaving training, must be answered with TRAIN, or it would wait for ever. Going down has these effects:

- the transmitter sends unlocked TRAIN at once, cutting off any packet in progress. A packet whose last flit is followed directly by this TRAIN is discarded by the far side, so the block counts it as cut off too;
- a received packet is held back until the flit after its last flit has arrived, and it is discarded if that flit is an unlocked TRAIN, so a packet cut off by the far side is never used;
- both FIFOs are flushed. The write packets discarded from the TX FIFO or cut off are counted once each in DROPPED_WRITES. Every DOORBELL that was received whole is passed to the inbound mailbox, and the other packets in the RX FIFO are discarded;
- every read packet whose READ_RESP has not fully arrived completes with SLVERR on all its beats, while one whose data is already in the return buffer still returns it with the completer's response; queued write packets that were not yet in the TX FIFO are dropped and counted;
- an outbound doorbell stays queued until it has left in a DOORBELL that was not cut off. Doorbells discarded from the TX FIFO or cut off leave again in their order once the link is up and credits allow, and MBOX_OUT_STATUS counts them as queued until then;
- a packet that reaches the far side after the far side went down is lost, since the far side stores nothing until it relocks and the link has no acknowledgement. Neither die counts such a WRITE or DOORBELL;
- the link epoch (2 bits, STATUS) advances, and new READ packets carry it. ``core_rst_n`` sets the epoch to 0, and the link down of the reset itself advances it to 1;
- new AXI requests answer SLVERR until the link is up again;
- training restarts, with the receiver unlocked until it relocks.

A READ_RESP whose tag is not outstanding, or whose epoch differs from the tag's, is dropped and counted in DROPPED_RESPONSES. Its flits still return credits.

Far completer
~~~~~~~~~~~~~

The far die's completer answers every READ with a READ_RESP that echoes its tag and epoch, applies every WRITE with its byte mask, and passes every DOORBELL to its inbound mailbox. It acts only on whole packets. At each link down it discards every READ that arrived before the link down and never answers it later, so no response of an earlier session can reach a read of a later one, whatever the epoch values after a reset.

Doorbells
~~~~~~~~~

A doorbell is a 64-bit value. Software queues outbound doorbells in a 16-entry queue through the CSRs, and each leaves in a DOORBELL packet when a doorbell credit is in hand. Inbound doorbells fill a 16-entry mailbox that software reads and pops. ``mbox_irq`` is high while the inbound mailbox is not empty and CONTROL.irq_enable is set. A DOORBELL that arrives at a full inbound mailbox is a protocol error: it is dropped and counted, and the link goes down. The dispatcher never waits for the mailbox, so read data is never held behind a doorbell.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A ring word moves one node per ring cycle and is marked by ``ring_in_valid``.

.. list-table:: Ring word
   :header-rows: 1

   * - bits
     - field
   * - 63:60
     - command: 1 read request, 2 write request, 9 read response, 10 write response
   * - 59:56
     - status in a response: 0 done, 1 no such register, 2 core domain in reset
   * - 55:48
     - hop count
   * - 47:32
     - CSR byte address
   * - 31:0
     - write data, or read data in a response

A request whose hop count is zero is taken by this node, and its slot leaves empty. A request with a non-zero hop count leaves in the next cycle with the count decremented. Responses, unknown commands and empty slots pass unchanged, except that the node's pending response leaves in the first empty slot. The ring master keeps one request outstanding. A request taken while the node already holds one is dropped. A request taken while the core domain is in reset is answered with status 2 and has no effect. Requests wait for the window table clear after ``core_rst_n``, and then complete.

Registers
~~~~~~~~~

All registers are 32 bits wide. Counters are 16 bits, saturate at 0xFFFF and are cleared only by ``core_rst_n``. An address not listed answers status 1. A write to a read-only register and a read of a write-only register answer status 0, change nothing, and the read returns 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x000
     - ID
     - RO
     - bits 31:16 block code 0x0C2C, bits 15:4 zero, bits 3:0 metal revision: 1 on the base layer set of release 1.1 (0x0C2C0001), 2 after the metal-only revision of release 1.2 (0x0C2C0002), and 3 on the base layer set of release 2.0 (0x0C2C0003)
   * - 0x004
     - CONTROL
     - RW
     - bit 0 retrain (write 1 to take the link down, reads 0), bit 1 irq_enable (reset 0)
   * - 0x008
     - STATUS
     - RO
     - bit 0 link up, bit 1 window table ready, bits 3:2 link epoch, bit 4 write drops pending (revision 2 and later; reads 0 in revision 1)
   * - 0x00C
     - PROTOCOL_ERRORS
     - RO
     - protocol errors received (bad kind, WRITE or READ received, doorbell at a full mailbox)
   * - 0x010
     - DROPPED_WRITES
     - RO
     - write packets dropped at link down
   * - 0x014
     - DROPPED_RESPONSES
     - RO
     - READ_RESP packets dropped for a free tag or a wrong epoch
   * - 0x018
     - LINK_DOWNS
     - RO
     - times the link went down
   * - 0x020
     - REMAP_INDEX
     - RW
     - bits 7:0 table index
   * - 0x024
     - REMAP_DATA_LO
     - RW
     - entry bits 31:0
   * - 0x028
     - REMAP_DATA_HI
     - RW
     - entry bits 63:32
   * - 0x02C
     - REMAP_WRITE
     - WO
     - any write stores {REMAP_DATA_HI, REMAP_DATA_LO} at REMAP_INDEX in both tables
   * - 0x040
     - MBOX_OUT_LO
     - RW
     - low half of the next outbound doorbell
   * - 0x044
     - MBOX_OUT_HI
     - WO
     - a write queues {written value, MBOX_OUT_LO}; ignored when the queue is full
   * - 0x048
     - MBOX_OUT_STATUS
     - RO
     - bits 4:0 doorbells queued, bits 12:8 doorbell credits, bit 16 a write was ignored since core reset
   * - 0x050
     - MBOX_IN_LO
     - RO
     - low half of the oldest inbound doorbell (0 when empty)
   * - 0x054
     - MBOX_IN_HI
     - RO
     - high half of the oldest inbound doorbell; the read pops it
   * - 0x058
     - MBOX_IN_STATUS
     - RO
     - bits 4:0 doorbells held

Bit 4 of STATUS tells software when DROPPED_WRITES is complete while the link stays down. LINK_DOWNS steps two core cycles after the link down is seen in the core domain, but the writes discarded from the TX FIFO are counted later, once the link domain has flushed them and the count has crossed to the core domain. The packets of a write burst that was looked up while the link was up are also dropped and counted while the link is down, one as each line's W beats arrive, after the flush is over. Bit 4 is defined by register reads: once a STATUS read returns bit 4 = 0, every later DROPPED_WRITES read includes every write dropped at earlier link downs. Bit 4 reads 1 from the link down while the flush is in progress, and while a write burst looked up before the link down, with an OKAY response, still has W beats to take while the link is down. It may read 1 after ``core_rst_n`` until the first flush ends. Once STATUS bit 0 reads 1 again, the counts of earlier link downs are final in every revision.

Register reads of other registers have no side effects. A CSR access and an AXI request never meet on one resource except the window table, whose order is given above.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released on the domain's clock. Every reset must be held for at least 16 ns with every clock running, and may be asserted alone, together with others, or at any time. No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``core_rst_n``
     - clears the AXI slave, burst splitter, tag tracker, return buffer state, mailboxes, CSRs and counters; both FIFOs are emptied and the link goes down. AXI ready stays low after release until the edge given under Ready and reset. Outstanding AXI transfers are lost, so the AXI master must be reset with the block. Ring requests answer status 2 meanwhile.
   * - ``link_rst_n``
     - clears the transmitter and both halves of the TX FIFO; ``phy_tx_data`` holds an unlocked TRAIN marker. The link goes down, with the effects listed under Link down, except that the write packets still in the TX FIFO, including one whose discard the reset interrupts, are lost without being counted in DROPPED_WRITES. A WRITE whose header has left on ``phy_tx_data`` and that the reset's TRAIN marker cuts off is counted. One whose discard ends at the first ``link_clk`` edge after the reset is asserted may be counted or not.
   * - ``rx_rst_n``
     - clears the receiver, the aligner and both halves of the RX FIFO. The link goes down, with the effects listed under Link down.
   * - ``ring_rst_n``
     - clears the ring node. ``ring_out_valid`` is low in reset. A request in progress is lost without a response, and a CSR write in progress is either done or not done.

After any reset the link trains again. Each reset is released through a two-flop synchronizer, so a domain's logic leaves reset on the second edge of its clock after the port rises. The first transfer after a reset is handled as described above when it comes at the earliest edge that the logic can take it: an AXI request in the first cycle in which ready is high, a ring word sampled on the third ``ring_clk`` edge after ``ring_rst_n`` rises, and flits sampled from the third ``rx_clk`` edge after ``rx_rst_n`` rises. Registered outputs take their reset values at the first edge of their clock after the reset port falls. At power-up, the core and link domains' outputs take their reset values within three edges of their clocks.

Test
----

``test_mode`` is 1 in both test modes and 0 in functional operation. In shift (``scan_en`` = 1) every domain runs on ``scan_clk``. In capture (``scan_en`` = 0), the first ``scan_clk`` rising edge after ``scan_en`` falls triggers each on-chip clock controller, which then gives its domain two pulses at the functional rate, while the rx and ring domains capture on ``scan_clk``. ``scan_en`` must change only while ``scan_clk`` is low. The test programming note gives the sequence and the chains.
