Sabie-C2C plan
==============

Sabie-C2C is the chip-to-chip bridge of a many-core server die. Four copies sit on the die as one hard block, one toward each neighbor of a 2x2 package mesh, placed in R0, MX, MY or R180 and never turned by 90 degrees. The block is implemented flat as the level ``sabie_c2c`` in ASAP7 with eight of the kit's SRAM macros. Its ports and registers are specified in the Sabie-C2C interface document. This plan gives the units, their clocks and interfaces, the link sessions, the resets, the floorplan and the budgets.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - domain
   * - ``core_clk``
     - 888.9 ps
     - fabric PLL, through OCC A
     - AXI slave, burst splitter, remap, packetizer, TX FIFO write, RX FIFO read, dispatch, tag tracker, return buffer, mailboxes, CSRs
   * - ``link_clk``
     - 1000 ps
     - PHY transmit PLL, through OCC B
     - TX FIFO read, link control, credit gate, credit insertion, training, TX output registers
   * - ``rx_clk``
     - 1000 ps
     - forwarded by the far die, through a test mux
     - RX input registers, aligner, parser, RX FIFO write, received credit totals
   * - ``ring_clk``
     - 4000 ps
     - ring clock, through a test mux
     - ring node
   * - ``scan_clk``
     - 10 ns
     - tester
     - every domain in shift, the rx and ring domains in capture

All five clocks are asynchronous to each other. Every crossing is a Gray count that steps by at most one per cycle of its source clock, a two-flop synchronizer on a single-bit level, or a word held stable under a synchronized handshake.

Crossings
~~~~~~~~~

A count may cross in Gray code only if it steps by at most one per edge of its source clock. A count that jumps, such as a FIFO's commit pointer, which moves by a whole packet, crosses as a word under a handshake instead, because a synchronizer can capture a multi-bit change half old and half new. Each multi-bit crossing carries an assertion on its source register in the RTL, and the assertions run in every bench run and in the crossing tests. An assertion compares only two edges at which its domain was out of reset, because in test mode a reset port reaches the domain directly and a single edge may see it. The single-bit levels (link state, flush and lock reports, handshake toggles, the core reset level, the OCC trigger) each pass one ``c2c_sync`` and are listed with the rest in the sign-off configuration.

.. list-table::
   :header-rows: 1

   * - crossing
     - source register
     - width
     - clocks
     - kind
     - assertion
   * - TX FIFO commit pointer
     - ``u_tx_fifo.commit_word``
     - 8
     - core to link
     - word held under the ``commit_request`` and ``commit_acknowledge`` toggles
     - ``commit_word_stable``
   * - RX FIFO commit pointer
     - ``u_rx_fifo.commit_word``
     - 8
     - rx to core
     - word held under the ``commit_request`` and ``commit_acknowledge`` toggles
     - ``commit_word_stable``
   * - TX FIFO read pointer
     - ``u_tx_fifo.read_gray``
     - 8
     - link to core
     - Gray count stepping by one
     - ``read_gray_step``
   * - RX FIFO read pointer
     - ``u_rx_fifo.read_gray``
     - 8
     - core to rx
     - Gray count stepping by one; its free count is unused, so synthesis removes the crossing
     - ``read_gray_step``
   * - freed flit credits
     - ``u_link_ctrl.pop_gray``
     - 8
     - core to link
     - Gray count stepping by one
     - ``pop_gray_step``
   * - doorbell grants
     - ``u_link_ctrl.grant_gray``
     - 8
     - core to link
     - Gray count stepping by one
     - ``grant_gray_step``
   * - received flit credits
     - ``u_link_ctrl.flit_gray``
     - 8
     - rx to link
     - Gray count stepping by one toward the binary total
     - ``flit_gray_step``
   * - received doorbell credits
     - ``u_link_ctrl.doorbell_gray``
     - 8
     - rx to core
     - Gray count stepping by one toward the binary total
     - ``doorbell_gray_step``
   * - protocol errors
     - ``u_link_ctrl.error_gray``
     - 8
     - rx to core
     - Gray count stepping by one
     - ``error_gray_step``
   * - flushed WRITE packets
     - ``u_link_ctrl.flushed_gray``
     - 8
     - link to core
     - Gray count stepping by one
     - ``flushed_gray_step``
   * - delivered DOORBELL packets
     - ``u_link_ctrl.delivered_gray``
     - 8
     - link to core
     - Gray count stepping by one
     - ``delivered_gray_step``
   * - CSR request
     - ``csr_request_write``, ``csr_request_address``, ``csr_request_data``
     - 49
     - ring to core
     - word held under ``csr_request_toggle`` until the response toggle returns
     - ``request_word_stable``
   * - CSR response
     - ``csr_response_error``, ``csr_response_data``
     - 33
     - core to ring
     - word written only with a step of ``csr_response_toggle``
     - ``response_word_stable``

Up to revision 2 both FIFOs sent the commit pointer as a Gray count of a pointer that jumps by five at a WRITE or READ_RESP commit. Revision 3 replaced it with the handshake (Two-clock FIFO below). Run cdc-gap-1 shows the fault on revision 2.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``sabie_c2c``
     - all
     - top level: clock controllers, test muxes, reset synchronizers, units
   * - ``c2c_axi_slave``
     - core
     - skid buffers on AW, W, AR, R and B, registered on both sides
   * - ``c2c_burst_split``
     - core
     - burst checks, cuts bursts into line packets, gathers W beats into a byte mask, B ordering, tag requests
   * - ``c2c_remap``
     - core
     - write and read window tables, one lookup per burst each, table clear walk
   * - ``c2c_tx_packetizer``
     - core
     - arbitrates write packets, read requests and doorbells, builds headers, writes whole packets to the TX FIFO
   * - ``c2c_async_fifo``
     - two
     - 128-flit two-clock FIFO over two 128x64 macros, commit handshake and Gray read pointer, commit and rewind
   * - ``c2c_link_ctrl``
     - link, rx, core
     - link state, flush handshake, credit and status crossings
   * - ``c2c_tx_link``
     - link
     - credit gate, credit insertion into headers and IDLE, training flits, TX output registers
   * - ``c2c_rx_align``
     - rx
     - 16 byte lanes, four deep, deskew up to three cycles, lock on the training word
   * - ``c2c_rx_parser``
     - rx
     - frames flits, extracts credits, holds back each packet until the next flit, writes the RX FIFO
   * - ``c2c_rx_dispatch``
     - core
     - pops the RX FIFO, writes read data to the return buffer, pushes doorbells, counts freed credits
   * - ``c2c_tag_tracker``
     - core
     - ``READ_TAGS`` read tags, per-ID order, R sequencing
   * - ``c2c_return_buffer``
     - core
     - four 16-byte beats per tag in two 128x64 macros
   * - ``c2c_mailbox``
     - core
     - outbound doorbell queue, inbound mailbox, doorbell credits, ``mbox_irq``
   * - ``c2c_ring_node``
     - ring
     - ring stop, CSR request handshake
   * - ``c2c_csr``
     - core
     - control and status registers, window table writes
   * - wrappers
     -
     - ``c2c_sram_256x64``, ``c2c_sram_128x64_2clk``, ``c2c_clock_gate``, ``c2c_sync``, ``c2c_reset_sync``, ``c2c_occ``, ``c2c_clock_mux``

``READ_TAGS`` is a parameter of the top level (32), with tags numbered in 5 bits.

Internal interfaces
-------------------

Signals between units keep these names at the top level. A valid and ready pair transfers in a cycle where both are high. Every pulse is one core cycle long unless noted.

Request path
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``aw_*``, ``w_*``, ``ar_*`` (valid, ready and the AXI fields)
     - axi_slave to burst_split
     - the registered AXI request channels
   * - ``b_valid``, ``b_ready``, ``b_id[7:0]``, ``b_resp[1:0]``
     - burst_split to axi_slave
     - write responses
   * - ``r_valid``, ``r_ready``, ``r_id[7:0]``, ``r_data[127:0]``, ``r_resp[1:0]``, ``r_last``
     - tag_tracker and return_buffer to axi_slave
     - read beats
   * - ``request_enable``
     - remap to axi_slave
     - low in reset and during the table clear; AW, W and AR ready are low while it is low
   * - ``table_write``, ``table_index[7:0]``, ``table_entry[63:0]``, ``table_ready``
     - csr to remap
     - window table write pulse, and high once the clear walk has ended
   * - ``alloc_valid``, ``alloc_id[7:0]``, ``alloc_first[1:0]``, ``alloc_count[1:0]``, ``alloc_last``, ``alloc_error``, ``alloc_resp[1:0]``
     - burst_split to tag_tracker
     - a tag request for one read packet: first beat, beats minus one, last of burst, and for an error packet its response
   * - ``alloc_ready``, ``alloc_tag[4:0]``, ``alloc_epoch[1:0]``
     - tag_tracker to burst_split
     - the request is granted in this cycle with this tag and epoch
   * - ``write_packet_*``, ``read_packet_*``
     - burst_split to tx_packetizer
     - line packets with die, remote address, byte mask and data beats, or tag and epoch
   * - ``write_queued``
     - tx_packetizer to burst_split
     - a write packet's last flit entered the TX FIFO; ``write_dropped`` when it was dropped
   * - ``doorbell_valid``, ``doorbell_ready``, ``doorbell_data[63:0]``
     - mailbox to tx_packetizer
     - an outbound doorbell with a credit in hand
   * - ``txf_write``, ``txf_data[127:0]``, ``txf_commit``, ``txf_free[7:0]``
     - tx_packetizer to the TX FIFO
     - flit write; ``txf_commit`` marks a packet's last flit; ``txf_free`` is a lower bound on free entries

Response path
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``rxf_valid``, ``rxf_data[127:0]``, ``rxf_ready``
     - RX FIFO to rx_dispatch
     - committed flits, shown ahead
   * - ``resp_write``, ``resp_tag[4:0]``, ``resp_beat[1:0]``, ``resp_data[127:0]``
     - rx_dispatch to return_buffer
     - a READ_RESP data beat
   * - ``resp_lookup_tag[4:0]``, ``resp_lookup_epoch[1:0]``, ``resp_lookup_match``
     - rx_dispatch and tag_tracker
     - the tag is outstanding, awaiting data, with this epoch
   * - ``resp_done``, ``resp_done_tag[4:0]``, ``resp_done_resp[1:0]``
     - rx_dispatch to tag_tracker
     - all four beats of the tag are in the return buffer
   * - ``retbuf_read``, ``retbuf_tag[4:0]``, ``retbuf_beat[1:0]``
     - tag_tracker to return_buffer
     - R sequencer read; data is valid in the next cycle
   * - ``inbound_valid``, ``inbound_data[63:0]``, ``inbound_full``
     - rx_dispatch to mailbox
     - a received doorbell; when the mailbox is full it is dropped
   * - ``credit_pop``
     - rx_dispatch to link_ctrl
     - one RX FIFO entry freed by a real pop (pops during a flush do not count)
   * - ``doorbell_grant``
     - mailbox to link_ctrl
     - one doorbell credit granted to the far side
   * - ``doorbell_credit_total[7:0]``
     - link_ctrl to mailbox
     - doorbell credits received from the far side, a binary total in the core domain
   * - ``dropped_response``, ``mailbox_error``
     - rx_dispatch to csr
     - pulses counted in DROPPED_RESPONSES and PROTOCOL_ERRORS

Link control
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - domain
     - meaning
   * - ``link_active``
     - core
     - the link is up; requests may be queued
   * - ``flush_request``
     - core
     - the link went down: stop writing the TX FIFO, drain the RX FIFO, complete all tags with SLVERR, drop queued packets, advance the epoch, send the undelivered doorbells again
   * - ``core_flushed``
     - core to link
     - the core has done all of the above and stays quiet until ``flush_request`` falls
   * - ``retrain``
     - core
     - CSR retrain pulse
   * - ``rx_proto_error_total[7:0]``, ``tx_flushed_write_total[7:0]``
     - core
     - binary totals from the rx and link domains, counted into PROTOCOL_ERRORS and DROPPED_WRITES

Link sessions
-------------

``c2c_link_ctrl`` holds the link state in the link domain: DOWN, FLUSH, TRAIN and UP.

1. Any link-down cause moves the state to DOWN. The transmitter sends unlocked TRAIN at once. ``link_active`` falls, ``flush_request`` rises in the core, and ``rx_enable`` falls in the rx domain.
2. With ``rx_enable`` low, the aligner is held unlocked, the parser discards its uncommitted packet and writes nothing, and the rx domain reports ``rx_stopped``. The core answers ``flush_request`` by stopping TX FIFO writes, draining the RX FIFO (DOORBELLs go to the inbound mailbox, the rest is discarded), completing every outstanding tag with SLVERR, dropping queued packets, advancing the epoch and moving the outbound doorbell queue's send pointer back to the oldest doorbell not delivered, and then reports ``core_flushed`` once the RX FIFO is empty.
3. In FLUSH, once both reports are seen, the TX FIFO reader discards every committed flit, counting WRITE packets, and the credit return counters are taken as already sent. Both reports wait until the commit handshake of their FIFO has settled, so every commit of the session is visible to its reader by then. After at least four more link cycles, so that the last credit counts have crossed, once the TX FIFO is drained and while ``core_flushed`` is still seen high, ``flush_request`` falls and ``rx_enable`` rises, and the state is TRAIN. Flit credits restart at 128 and doorbell credits at zero.
4. In TRAIN the transmitter sends TRAIN. The locked bit is set once the synchronized aligner lock is high, the core is out of reset and the flush is complete. The parser stores packets from the far side from then on.
5. The state moves to UP when the receiver is locked, the far locked bit has been seen and at least 16 locked TRAIN flits have been sent. ``link_active`` rises, and the core grants the doorbell credits of its free inbound entries.

Link control, the aligner and the parser are reset by any of ``core_rst_n``, ``link_rst_n`` and ``rx_rst_n``, except link control's report counts (delivered doorbells, dropped writes and protocol errors), which ``core_rst_n`` alone resets. Both halves of the TX FIFO and the transmitter are reset by either of ``core_rst_n`` and ``link_rst_n``, and both halves of the RX FIFO by either of ``core_rst_n`` and ``rx_rst_n``. Each combination is asserted asynchronously into a reset synchronizer on each clock that it reaches (section Resets below). The two halves of the CSR handshake are reset by either of ``core_rst_n`` and ``ring_rst_n`` in the same way. The rest of the core domain is reset by ``core_rst_n`` alone.

Credit paths
~~~~~~~~~~~~

Freed flit credits step a Gray counter in the core, one per ``credit_pop``, which crosses to the link domain. The transmitter places the difference from the last value sent into the next header or IDLE. The budget from the pop to ``phy_tx_data`` is one core cycle, three link cycles of synchronizer, at most four flits of waiting and one output register, within 10 link cycles. Received flit and doorbell credits arrive several at a time, so the parser adds them to binary totals in the rx domain, and a Gray counter for each steps toward its total by one per rx cycle and crosses to the link or core domain. Doorbell grants step a Gray counter in the core that crosses to the link domain.

Tag tracker
-----------

The tag tracker's cycle-by-cycle rules are those checked by the tag tracker model (Sabie-C2C models, Tag tracker). A tag whose last R beat is accepted by the AXI slave's R skid buffer in cycle n is allocatable in cycle n+1. When its last return buffer read is issued, a tag leaves its ID's chain: its head and tail flags clear and its successor, if any, becomes head, so a new request on that ID in that cycle or later becomes head. Only its free bit waits for that acceptance.

Test and modes
--------------

OCC A on ``core_clk`` and OCC B on ``link_clk`` each hold a switch for ``test_mode``, a plain mux selected by ``scan_en`` between ``scan_clk`` and a pulse gate on the free-running functional clock, and a pulse counter on that clock. The ``test_mode`` switch changes only while the functional clock is low, and its select is a register, so each mode's constraints hold that select by case analysis. In shift the OCC passes ``scan_clk`` and no functional pulse. In capture, the first ``scan_clk`` rising edge after ``scan_en`` falls is the trigger. It reaches no flop of the domain, and it is synchronized into the functional clock, which then passes exactly two full-width pulses. The pulse gate is an ICG with its SE tied low. The rx and ring domains take ``scan_clk`` through a plain mux whenever ``test_mode`` is 1. OCC flops and reset synchronizer flops are not scanned.

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - clocks timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - core_clk, link_clk, rx_clk, ring_clk
   * - ``shift``
     - ``test_mode`` = 1, ``scan_en`` = 1
     - scan_clk on every domain
   * - ``capture``
     - ``test_mode`` = 1, ``scan_en`` = 0
     - core_clk and link_clk at their functional periods, scan_clk on rx and ring

The flow optimizes one merged SDC with ``test_mode`` and ``scan_en`` free. It puts a generated clock on each leg of each OCC and test mux and declares the legs of one mux physically exclusive, so that no core_clk launch is timed against a scan_clk capture. Scan uses 16 chains, each within one domain: twelve on core_clk, one on link_clk, two on rx_clk and one on ring_clk, balanced by flop count within each domain.

Clock trees
-----------

A clock leg is the path from a clock port through its OCC or test mux in one mode (``core_clk_func``, ``core_clk_pulse`` and ``core_clk_shift``, for example). The legs of one domain share the tree below the mux, which is built at SS. The 350 ps insertion delay and the 80 ps skew of the requirements are measured on the final layout with its extracted parasitics, one corner at a time, at SS and FF (``make check-clocks``).

- A sink's arrival is taken from the clock port to the clock pin of the register or macro, through the OCC or test mux.
- The insertion delay of a sink is midway between its early and late arrival. With the symmetric 5% OCV derate of the constraints, that is the arrival without derate, the nominal delay of the built tree.
- A leg's insertion delay is the largest over its sinks, and its skew is the spread of those midway arrivals.

The chip balances the mesh routers' clocks against this nominal figure, because the OCV derate is a timing margin applied to each path's launch and capture sides in the block's and the chip's own analysis, and not a shift of the point that the chip's tree must meet. The AXI budgets count from the same midway arrival, so the chip and the block meet at one reference. The derated late arrival of each leg is listed beside the insertion delay in the results table: on the test legs at SS it reaches 342.4 ps (ring clock) and 329.9 ps (rx clock), against nominal figures of 318.9 ps and 308.8 ps (run release-2.0), so a chip that balances against the late arrival must use those figures.

Floorplan
---------

Data flows west to east in the north half (requests) and east to west in the south half (responses). The AXI pins are on the west edge, AW and W in the north part, AR in the middle, R and B in the south part. The PHY pins are on the east edge, TX in the north half and RX in the south half. The ring, test and ``scan_clk`` pins are on the north edge.

The outline follows from the synthesized design. After the swap to scan flops the standard cells take 4,594.9 um2 and the macros 3,089.9 um2, 7,684.8 um2 in all. At 54% starting utilization the core needs 14,231 um2, which at 1.6:1 gives a core of 93.960 um by 151.470 um on the rows and sites, and a die of 95.968 um by 153.548 um with margins of 1.026 um west and east and 1.080 um south and north. The plan's first estimate of about 113 um by 181 um assumed 50,000 cells. The design holds about 31,000 at ``READ_TAGS`` = 32, the largest value the requirements allow.

The outline is frozen with the RTL. Die width 95.968 um, die height 153.548 um and die area 14,735.7 um2 (``die_area_um2``), with a core of 93.960 um by 151.470 um (14,232.1 um2), follow from the trial netlist's 7,684.8 um2 of cells and macros at 54% starting utilization (14,231.1 um2) and the 1.6:1 aspect ratio, set to whole rows and sites. The floorplan now takes the outline from this stated size. The spare cells and revision ties of the tape-out base sit inside it, and with them the cells and macros take 54.3% of the core at the floorplan.

.. list-table:: Macros
   :header-rows: 1

   * - instances
     - size (um)
     - place
     - orientation
   * - ``u_remap_wr``, ``u_remap_rd``
     - 16.72 x 42.0
     - west of center, write table beside AW, read table beside AR
     - R0 and MX, pins west
   * - ``u_retbuf_lo``, ``u_retbuf_hi``
     - 8.36 x 33.6
     - south-west corner, beside the R channel, back to back
     - R0 with pins west, and MY with pins east
   * - ``u_txfifo_lo``, ``u_txfifo_hi``, ``u_rxfifo_lo``, ``u_rxfifo_hi``
     - 8.36 x 33.6
     - one column 20 um in from the east edge, TX in the north half, RX in the south half
     - R0 and MX, pins west

The four west macros need about 160 um stacked, more than the 151.5 um core, so the return buffer pair stands side by side with the second one mirrored, so that neither faces a pin channel. Macro keep-outs are 2 um. The strip between the FIFO column and the east edge holds the PHY output and input registers. The 128-bit flit buses cross the macro column on M6, above the macros' M1 to M4 obstructions.

Signals use M2 to M7. The chip reserves a third of the M7 tracks for its mesh wiring. The block carries vertical M7 routing blockages 2.048 um wide (32 tracks of 0.064 um) at a 6.144 um pitch, symmetric about the vertical center line. The die's 1,500 M7 tracks then keep 512 (34.1%) for the chip. Their positions are in the integration notes.

Spare cells
~~~~~~~~~~~

A metal-only fix after first silicon keeps the base layers, so every gate it needs must already stand in the layout. The block carries 32 spare clusters (``c2c_spare_cluster``), 16 kit cells each and 512 in all. Their inputs are tied and their outputs are open. The mix follows the fixes that this design's control logic would need, since that logic is made of counters, state machines, enables and Gray-coded crossings.

.. list-table:: One spare cluster
   :header-rows: 1

   * - cell
     - count
     - use in a fix
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - the cluster's tie nets, and a constant for a fix
   * - ``DFFHQNx1``
     - 1
     - a pipeline stage on a long path, or a registered copy of a control bit
   * - ``DFFASRHQNx1``
     - 1
     - a flop with asynchronous set and reset, for a sticky status or error bit or a reset stage
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - gating an enable, a valid or a ready, or adding a term to a condition
   * - ``INVx1``
     - 2
     - the polarity of an enable or a reset
   * - ``BUFx2``
     - 1
     - a repeater, or a delay on a repaired hold path
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - a two-way select or an and-or term of a next-state equation
   * - ``XOR2x1``
     - 1
     - a Gray code, toggle handshake or parity bit

The kit has no scan flop with a reset, and a spare flop whose clock is tied reaches no clock port, so the scan step leaves both spare flops out of the chains. A fix that uses one adds a register that the chains do not test.

The clusters stand on eight rows of points, from 1 um inside the core's south edge to 1 um inside its north edge, 21.3 um apart. Along each row the core outside the macro keep-outs falls into spans, and a span of length L takes ceil(L / 24 um) clusters at equal spacing, each moved to the nearest free sites clear of the tap cells. A cluster takes two rows, the flops, ties, inverters and buffer in the lower one and the other gates in the upper one, and is fixed. Every point of the standard-cell area is then within about 15 um of a cluster (13.93 um at most in runs signoff-4 and signoff-7, ``make check-spares``). The lower left corners of the clusters, in um:

.. list-table:: Spare cluster positions
   :header-rows: 1

   * - y
     - x
   * - 1.890
     - 10.854, 34.344, 57.834, 81.324
   * - 23.220
     - 8.100, 45.036, 57.456, 84.510
   * - 44.550, 65.880, 87.210, 108.540
     - 8.100, 44.280, 57.186, 84.510
   * - 129.870
     - 9.828, 31.374, 52.920, 84.510
   * - 151.200
     - 10.854, 34.344, 57.834, 81.324

The ties of the spare clusters and their nets are kept (dont_touch), so that placement's ``repair_tie_fanout`` neither moves them nor gives each input a tie of its own. The spare flops are left free, because a dont_touch flop stops the clock tree builder. No entry in the sign-off configuration is needed, since the command reports constant outputs only at the block's ports.

Metal revision
~~~~~~~~~~~~~~

Bits 3:0 of the ID register hold the metal revision, 3 in the base layer set of release 2.0. Each bit comes from ``c2c_revision_bit``: a ``TIEHIx1``, a ``BUFx2`` driver and a ``TIELOx1`` abutted and fixed in one row beside the CSR block, at x 44.982, 46.602, 48.222 and 49.842 um and y 119.880 um for bits 0 to 3. The ties are mirrored, so that both tie pins and the driver's input can each take a V1 on one M2 track, with the driver's output pin between its input and the low tie. The driver drives the bit, and only its output is routed by the router.

Between the ties and the driver's input the flow draws the wiring itself before global routing: a V1 on each tie pin and on the input, an M2 bridge from the input to the tie of the bit's value, and on the other tie an M2 stub toward the input that stops one M2 pitch (0.036 um) short of the input's via, more than the kit's 0.031 um end-to-end spacing. While the routers run, both tie nets are held as special wiring with an M2 routing obstruction in the gap, so that no router wire takes the track there. The finish stage turns them into ordinary routed wiring of the same shapes and removes the obstructions, because extraction reads ordinary wiring only and a sign-off check takes an obstruction that touches routed wiring as a short. A revision then deletes the bridge on one side and draws it on the other, and the tie that drove keeps a stub of the same length: only M2 changes, and every V1 stays. ``make revision-trial`` shows this on a copy of the final database, and ``make check-spares`` holds every bit to the structure. The ties, the driver and both nets of each bit are dont_touch, for the reason given for the spare ties.

Up to release 1.2 each bit was a tie pair whose driving tie the router reached on its own. In run signoff-4 the router stacked a V2 on the driving tie of bit 2, so a flip of that bit would have changed V2 too, and the ECO stage flipped a bit by routing its net again, which changed V1 to M3.

Revision 2
~~~~~~~~~~

Revision 2 added STATUS bit 4, write drops pending (interface, Registers), as a metal-only change of the release 1.1 layout. Revision 3 keeps the bit, in the RTL as revision 2 defined it. Run gap-1 showed the reason on revision 1: with the link down after a retrain, a DROPPED_WRITES read taken after LINK_DOWNS had stepped was lower than a later one, while nothing at the registers told software to wait. The revision sets the ID's metal revision to 2.

The bit is a combinational term of registers that the base already has, so that spare gates can build it and no spare flop is needed:

``write_drops_pending = flush_previous | (~link_active_previous & write_active & (write_error == OKAY))``

``flush_previous`` (CSR block) and ``link_active_previous`` (mailbox) follow ``flush_request`` and ``link_active`` one core cycle late, and their outputs have far more setup slack than the originals (654 and 576 ps at SS against 68 and 62 ps in the base). ``write_active`` and ``write_error`` are the burst splitter's write burst registers. A spare flop was not used because it would need a branch of a clock or reset net, and those are routed on M4 to M7, above the layers that the ECO may change.

The bit needs no exact cycle, because the ring spaces register accesses. A response leaves the core domain by the ring node's two-flop synchronizer on the 4 ns ring clock, and the next request comes back through the core's own synchronizer and decode, so at least about 13 core cycles pass between the response of one access and the decode of the next. The count lags the bit by less:

.. list-table::
   :header-rows: 1

   * - bit 4 falls
     - last count reaches DROPPED_WRITES
     - lag
   * - one cycle after ``flush_request`` falls
     - three to four cycles after ``flush_request`` falls (Gray crossing and four core registers)
     - at most 3 core cycles
   * - one cycle after the last W beat of the burst is taken
     - the line goes to the packetizer, which drops it at once while the link is down, then ``write_dropped``, the step register and the counter
     - at most 4 core cycles

The bench checks the outcome rather than the cycles: every DROPPED_WRITES read that follows a STATUS read with bit 4 = 0 equals the one taken after the burst's B response and at link up.

Gates and taps
^^^^^^^^^^^^^^

Two clusters carry the change, and each gate is the nearest free one of its kind. Cluster 12 (8.1, 65.9 um) lies 3 to 12 um from the write burst registers and forms ``write_active & (write_error == OKAY)`` with a NAND2 and a NOR2. Its BUFx2 drives the only long wire, 87 um to cluster 25 (31.4, 129.9 um), which lies 4 to 5 um from the response register ``csr_response_data[4]`` and ``access_write``. There two NAND2s form the bit, an inverter and a NOR2 gate it with ``select[STATUS]``, and an AOI21 and an inverter OR it into the response register's D input where a read is not a write. Every tap is a register's QN output or the old D net, so the gates take inverted inputs. Each tapped net had its base wiring on M2 to M4, and the ECO's edit log lists them with their layers.

.. list-table:: Tapped nets, flow timing (OpenROAD extraction, flow constraints), base against the ECO of run signoff-5
   :header-rows: 1

   * - net
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``write_error[0]`` QN
     - 212.7 / 196.4
     - 43.9 / 51.0
   * - ``write_error[1]`` QN
     - 190.1 / 172.9
     - 41.1 / 46.5
   * - ``write_active`` QN
     - 294.6 / 284.0
     - 23.0 / 25.5
   * - ``link_active_previous`` QN
     - 575.6 / 521.7
     - 21.4 / 35.7
   * - ``flush_previous`` QN
     - 654.3 / 585.5
     - 27.0 / 50.1
   * - ``select[2]`` QN
     - 490.7 / 445.9
     - 23.0 / 35.7
   * - ``access_write`` QN
     - 404.0 / 399.8
     - 28.0 / 29.4
   * - old D of ``csr_response_data[4]``
     - 217.8 / 170.2
     - 52.8 / 64.1

In the flow's timing, the nets between the gates have at least 399 ps of setup slack at SS, and the response register's new D net has 170.2 ps, since the old read path now passes two more gates. Every new net has at least 51 ps of hold slack at FF, and the block's worst slack in the flow's timing is unchanged (+18.6 ps setup at SS, +6.3 ps hold at FF). Signoff's figures for the whole block are in run signoff-5. The revision 2 RTL builds the same term from the same registers, so its synthesis and the ECO's netlist have the same next-state function at every register. The equivalence proof matches registers by name. The spare gates are combinational, so the used ones are part of the logic in front of ``csr_response_data[4]``, and the unused ones, whose inputs are tied and whose outputs are open, drive no register in either netlist.

Power grid
----------

The grid uses M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch, M7 strap pairs in every gap between the reserved bands, and M8 and M9 as the top mesh, whose M9 straps are the block's supply pins. M8 carries a 1.6 um pair every 10.8 um and M9 a 1.6 um pair every 12.288 um, twice the density of the first grid, because the chip feeds the M9 straps at points and the drop along them counts. The M6 to M8 via stacks lie outside the reserved M7 bands. Static IR drop is judged at SS (0.63 V, 100 C), where 3% is 18.9 mV, with the workload's activity and 2.0 mW for each 256x64 macro and 1.5 mW for each 128x64 macro, 13 mW for the eight.

Decap cells (``DECAPx1`` to ``DECAPx10``) fill the row gaps before detailed routing, in the route stage and again in the eco stage, whose cell changes remove them with the filler. Filler takes the gaps narrower than ``DECAPx1``, and the taps stay. The kit's Liberty has no decap cell, so the power and IR figures leave the decap out, both its leakage and the charge that it holds.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - derivation
   * - AXI ports
     - 355 ps in and out
     - from the mean clock arrival at the port registers
   * - PHY ports
     - 350 ps
     - against the clock at the pin, since the PHY's clocks are not balanced with the block's trees
   * - ring ports
     - 2.2 ns
     - against the 4 ns ring clock
   * - scan ports
     - 3.0 ns in shift
     - 30% of the 10 ns scan clock
   * - crossing bound
     - 0.8 ns, datapath only
     - below the shortest period, 888.9 ps
   * - setup uncertainty
     - 25 ps core, 30 ps link, rx, ring and scan
     - requirements; hold 10 ps
   * - insertion delay and skew
     - 350 ps and 80 ps per domain
     - requirements, OCC included, at SS and FF
   * - write throughput
     - 5 link cycles per 64 bytes
     - one header and four data flits; the core side needs 5 core cycles (4.4 ns) per packet
   * - read throughput
     - full link while a tag's lifetime is below 160 ns
     - 32 tags of five flits at 1 ns each
   * - credit return
     - 10 link cycles
     - one core cycle, three link cycles of synchronizer, at most four flits of waiting and one output register
   * - lock time
     - 64 TRAIN flits
     - must exceed the round trip plus a five-flit packet, so the round trip stays within 59 link cycles
   * - SLVT
     - 28% of cells at most
     - requirements
   * - SRAM hold margin
     - 15 ps of hold slack at FF into every macro input, in every mode
     - The kit's macro views are typical only, with a 50 ps hold time at every corner. The flow repairs the macro inputs against 25 ps of hold uncertainty, 15 ps above the registers'.

Speed grade
-----------

The 1.25 GHz grade (configuration ``sabie_c2c_1p25g``) is revision 3 with ``core_clk`` at 800 ps, in release 2.0's outline and pins, so that the die takes it in place of the 1.125 GHz part. The RTL, the other clocks, the port budgets, the insertion and skew targets and the SLVT cap are the base's. The grade has its own constraints (constraints/sabie_c2c_1p25g), flow settings (flow/sabie_c2c_1p25g), build folder and sign-off configuration, and ``make grade-TARGET`` runs any target for it.

Timed at 800 ps, release 2.0's layout misses setup by 87.4 ps at SS on 395 endpoints (run grade-gap-1). The misses are logic depth on ``core_clk``, with 1 to 11% of each path's delay in wires. The rest has more than 100 ps of slack, except the AXI ports at +86.7 ps.

.. list-table::
   :header-rows: 1

   * - class
     - release 2.0 at 800 ps
     - means in the grade
   * - tag tracker loop (find-first over the free tags, ``tag_linked``)
     - -87.4 ps, 263 endpoints, 17 cells deep, 42% SLVT
     - Vt swaps and sizing in the placement and post-tree repairs at 800 ps
   * - return buffer read address
     - -50.9 ps, 14 endpoints
     - the same cone, repaired against the SRAM clock pins' own 25 ps (Flow margins below)
   * - tag tracker clock gate enables
     - -47.1 ps, 39 endpoints
     - the same cone
   * - CSR counters, TX flit and beat registers, mailbox counts
     - -41.8 ps to -6.4 ps, 79 endpoints, mostly RVT
     - Vt swaps and sizing
   * - reset and held ports in shift and capture
     - 711.7 ps against 700 ps, 8 endpoints
     - the flow bounds the reset ports at 700 ps and repairs the reset tree
   * - remap read-and-compare, FIFO macros to the east edge, OCC and root muxes
     - above +100 ps
     - none needed
   * - AXI ports
     - +86.7 ps
     - none needed; the port references follow the tree

Wires carry little of the failing delay, so the macros, the pins and the placement of the tag tracker against the return buffer and remap macros stay as in release 2.0, and so does the clock tree script. The SLVT share is spent only where the repairs put it, on the failing cones. No useful skew is used: every register of a domain sits on the balanced tree within the 80 ps skew target.

Crossing bounds
~~~~~~~~~~~~~~~

The crossing bound must stay below the shortest period that it protects. At 800 ps the base's 800 ps bound equals one step of a Gray count launched on ``core_clk`` (freed credits ``pop_gray``, doorbell grants ``grant_gray``), and ``-ignore_clock_latency`` leaves out the skew at the launching and at the capturing flops, up to 80 ps each. Every crossing launched on ``core_clk`` is therefore bounded at 800 - 80 - 80 = 640 ps, rounded down to 600 ps. The other crossings, the reset ports and the held ports take 700 ps, below the core period. In release 2.0's layout the two core-launched Gray counts need at most 202.8 ps against 713.1 ps, the period less the measured core and link skews (54.5 and 32.4 ps at SS).

Commit latency and flush at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake's path delay d is the crossing bound plus the 350 ps insertion cap, at most 0.7 + 0.35 = 1.05 ns (Two-clock FIFO, Commit latency).

.. list-table::
   :header-rows: 1

   * - FIFO
     - writer, reader
     - idle latency d + 3 Tr
     - worst latency L = 6 Tr + 2 Tw + 3 d
     - added at most 3 Tr + 3 Tw + 2 d
   * - TX
     - core_clk (0.8 ns), link_clk (1.0 ns)
     - 4.05 ns
     - 10.75 ns
     - 7.50 ns
   * - RX
     - rx_clk (1.0 ns), core_clk (0.8 ns)
     - 3.45 ns
     - 9.95 ns
     - 7.50 ns

The flush reports wait for each FIFO's ``write_settled`` whatever the latency. The FLUSH settle count of four link cycles still covers the freed-credit and grant counts, which cross in at most d + 3 Tl = 4.05 ns, while FLUSH begins at least 2 Tc + 2 Tl = 3.6 ns after the last pop and lasts at least 4 ns more.

Flow margins
~~~~~~~~~~~~

Release 2.0's flow read the return buffer's address paths 25 ps more optimistically than signoff and carried 40 ps of setup uncertainty on the SRAM clock pins to cover it. The cause is the hold margin on those pins: an uncertainty set on a pin replaces the clock's own there, for setup as well as for hold, so the pins had no setup uncertainty in the flow. The grade's flow constraints give each SRAM clock pin its clock's setup uncertainty (25 ps on core_clk, 30 ps on link_clk and rx_clk) beside the 25 ps of hold, and on release 2.0's layout the flow and signoff then agree to 0.0 ps on those paths (run grade-gap-1). No setup margin is left.

Hold, power and IR at 800 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Capture and shift share each domain's tree below its mux, and the SLVT cells that the setup repairs add make the short paths shorter at FF. The grade's clock tree stage put in 4,344 hold buffers against release 2.0's 4,096, and the eco's FF round 376 against 234. The eco times one corner a session, so each round must leave the other corner's paths alone: the FF round's buffers on the return buffer address cost 132 ps at SS for 46 ps of hold (run grade-1), and the last SS round's swap of a hold buffer on the PHY receive inputs cost 8 ps of hold at FF (run grade-3). The grade's eco therefore runs a setup round at SS, a hold round at FF and a last setup round at SS that keeps the clock wiring (runs grade-2 and grade-3). The last round leaves alone every cell that the hold round added or resized and every cell on a path within 20 ps of hold at FF.

In grade-3 the last round swapped hold buffers on the PHY receive inputs, because the flow's 700 ps bound on them in test mode also counted their 350 ps functional input delay, which the mode constraints, with those inputs held, do not. The flow constraints now bound every held port from the pin as the mode constraints do. A virtual clock at the held ports, with no delay, carries the 700 ps bound into the legs of the modes that hold them: the AXI, interrupt, PHY and ring ports into the shift and test legs, and the scan ports into the functional and pulse legs. It is false against every other clock. On grade-3's layout each such bound then gives the flow the slack that signoff reads (run grade-bounds-1). The clocked port paths differ by up to 9 ps between the two, with the flow the looser, because the flow's clock muxes have free selects and its port delays follow each leg's mean arrival.

The macro power scales with the core clock to 2.23 mW for each 256x64 macro and 1.67 mW for each 128x64 macro, 14.4 mW for the eight. On grade-3's layout the workload draws 72.5 mW (60.0 mW of it the macros, an estimate) against 66.7 mW at 888.9 ps, and the static drop is 2.44% (15.4 mV) against 2.21%, inside the 3% limit (run grade-signoff-1).

Link side
---------

Two-clock FIFO
~~~~~~~~~~~~~~

``c2c_async_fifo`` holds no macro of its own. It drives a macro port, and the top level connects that port to the two ``c2c_sram_128x64_2clk`` wrappers of each FIFO under the names of the memory table (``u_txfifo_lo`` and ``u_txfifo_hi`` for ``u_tx_fifo``, ``u_rxfifo_lo`` and ``u_rxfifo_hi`` for ``u_rx_fifo``), bits 63:0 to the ``_lo`` macro and bits 127:64 to the ``_hi`` macro. The floorplan finds the macros at the top level by those names.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - meaning
   * - ``write_clk``, ``write_rst_n``
     - in
     - write
     - write clock and its reset
   * - ``write``, ``write_data[127:0]``
     - in
     - write
     - write one flit; both go to the macro pins unregistered, so they must come from registers
   * - ``write_commit``
     - in
     - write
     - with ``write``: this flit ends a packet, and the packet becomes visible to the reader
   * - ``write_rewind``
     - in
     - write
     - drop every flit written since the last commit; a write in the same cycle is ignored
   * - ``write_free[7:0]``
     - out
     - write
     - registered lower bound of the free entries (0 to 128), counting uncommitted flits as used
   * - ``write_settled``
     - out
     - write
     - registered; every commit so far has reached the reader, and no commit word is crossing
   * - ``read_clk``, ``read_rst_n``
     - in
     - read
     - read clock and its reset
   * - ``read_valid``, ``read_data[127:0]``, ``read_ready``
     - out, out, in
     - read
     - committed flits shown ahead; ``read_data`` comes from a register
   * - ``read_empty``
     - out
     - read
     - no committed flit is visible or in the read pipeline
   * - ``scan_en``
     - in
     - static
     - test pin of the clock gate on the output register
   * - ``mem_write_enable``, ``mem_write_address[6:0]``, ``mem_write_data[127:0]``
     - out
     - write
     - macro write pins
   * - ``mem_read_enable``, ``mem_read_address[6:0]``
     - out
     - read
     - macro read pins
   * - ``mem_read_data[127:0]``
     - in
     - read
     - macro read data

The write pointer advances with every accepted write, but the commit pointer moves only with a write that carries ``write_commit``, by a whole packet at once. It therefore crosses to the reader as a word held stable under a synchronized handshake, never as a Gray count, since a jump of several bits can be captured half old and half new. When the handshake is idle and the commit pointer differs from the last word sent, the writer loads the word (``commit_word``) and toggles ``commit_request``. The reader synchronizes the toggle, takes the word into ``commit_seen`` in the cycle that the synchronized toggle differs from its ``commit_acknowledge``, and copies the toggle into ``commit_acknowledge``, which is synchronized back to the writer. The word never changes between a toggle and the return of its acknowledge. Commits made meanwhile go into the next word. Every flit that the reader can see therefore belongs to a packet that is wholly in the FIFO, a packet's flits become visible together, and a reader that starts a packet never finds the FIFO empty inside it, whatever the relative clock rates. ``write_settled`` is high when the handshake is idle and the last word equals the commit pointer. The flush reports wait for it (see Link control as built).

A rewind returns the write pointer to the commit pointer. The read side shows flits ahead through the macro and a 128-bit output register behind a clock gate, one flit per cycle. Each reader drains its FIFO flit by flit, also in a flush. The read pointer seen by the writer follows it one cycle later from a register of its own, as a Gray counter, so the free count is only late, never high.

Commit latency
^^^^^^^^^^^^^^

Each crossing of the handshake takes at most d + 3 T of the receiving clock: the path delay d, one cycle in which the first flop may resolve to the old value, and the second flop and the capturing register. The crossing bound is 0.8 ns datapath only, and the two clock trees may differ by up to their 350 ps insertion cap, so d is at most 1.15 ns. With the handshake idle, a commit reaches ``commit_seen`` within d + 3 Tr, as the Gray pointer did before revision 3. A commit made just after a word was sent waits for that word's acknowledge. The worst case is then

  L = 2 (d + 3 Tr) + (d + 3 Tw) - Tw = 6 Tr + 2 Tw + 3 d

where Tr and Tw are the reader's and the writer's periods. The fix adds at most one handshake round trip, 3 Tr + 3 Tw + 2 d, to the latency of a commit.

.. list-table::
   :header-rows: 1

   * - FIFO
     - writer, reader
     - idle latency
     - worst latency L
     - added at most
   * - TX
     - core_clk (0.889 ns), link_clk (1.0 ns)
     - 4.15 ns
     - 11.23 ns
     - 7.97 ns
   * - RX
     - rx_clk (1.0 ns), core_clk (0.889 ns)
     - 3.82 ns
     - 10.78 ns
     - 7.97 ns

The reader takes the first flit of a newly visible packet one cycle after ``commit_seen`` moves.

At the top level, ``write_rewind`` of ``u_tx_fifo`` is driven by ``txf_rewind`` of the packetizer. The transmitter drains the TX FIFO itself in a flush to count the WRITE packets in it, and the dispatcher drains the RX FIFO to pass its DOORBELLs on. ``write_free`` of ``u_rx_fifo`` is left open, since the far side's flit credits bound the RX FIFO.

Signals between the link units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - clock
     - from, to
     - meaning
   * - ``txf_read_valid``, ``txf_read_data[127:0]``, ``txf_read_ready``, ``txf_read_empty``
     - link
     - TX FIFO read side to tx_link
     - committed flits of the TX FIFO
   * - ``rxf_write``, ``rxf_write_data[127:0]``, ``rxf_commit``, ``rxf_rewind``
     - rx
     - rx_parser to RX FIFO write side
     - stored flits, one cycle behind the flit that decides their commit
   * - ``session_up``, ``session_train``, ``session_flush``, ``locked_bit``
     - link
     - link_ctrl to tx_link
     - link state UP, TRAIN or FLUSH (DOWN when none is set), and the synchronized aligner lock
   * - ``train_sent``, ``tx_drained``, ``flushed_write``, ``cut_write``, ``delivered_doorbell``
     - link
     - tx_link to link_ctrl
     - 16 locked TRAIN flits sent in this TRAIN state, TX FIFO empty outside a packet, a pulse per WRITE packet discarded in the flush, a pulse per WRITE packet cut off, and a pulse per DOORBELL that left whole and was followed by a flit other than an unlocked TRAIN
   * - ``pop_total[7:0]``, ``grant_total[7:0]``, ``far_credit_total[7:0]``
     - link
     - link_ctrl to tx_link
     - binary totals of ``credit_pop``, ``doorbell_grant`` and received flit credits, decoded from their Gray counters
   * - ``rx_enable``
     - rx
     - link_ctrl to rx_align and rx_parser
     - state TRAIN or UP, synchronized
   * - ``aligned_data[127:0]``, ``aligned_marker``, ``aligned_filler``, ``aligned_high``, ``aligned_low``
     - rx
     - rx_align to rx_parser
     - deskewed flit, with registered flags for all 16 lanes holding the marker, all holding the filler, and all locked bits set or all clear
   * - ``locked``, ``lock_lost``
     - rx
     - rx_align to rx_parser and link_ctrl
     - aligner locked, and a pulse when an inconsistent TRAIN flit ends the lock
   * - ``far_running``
     - rx
     - rx_parser to rx_align
     - an IDLE or packet header was received, so the far side has left training
   * - ``far_locked``, ``down_event``, ``proto_error``
     - rx
     - rx_parser to link_ctrl
     - far locked bit seen, a pulse for each link-down event, and a pulse per protocol error
   * - ``received_flit_credits[7:0]``, ``received_doorbell_credits[7:0]``
     - rx
     - rx_parser to link_ctrl
     - binary totals of the credit fields received

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - instance or port
     - reset synchronizer input
     - clock
   * - ``u_tx_fifo`` ``write_rst_n``
     - ``core_rst_n`` and ``link_rst_n``
     - core_clk
   * - ``u_tx_fifo`` ``read_rst_n``, ``u_tx_link``
     - ``core_rst_n`` and ``link_rst_n``
     - link_clk
   * - ``u_rx_fifo`` ``write_rst_n``
     - ``core_rst_n`` and ``rx_rst_n``
     - rx_clk
   * - ``u_rx_fifo`` ``read_rst_n``, ``u_rx_dispatch``
     - ``core_rst_n`` and ``rx_rst_n``
     - core_clk
   * - ``u_rx_align``, ``u_rx_parser``, ``u_link_ctrl`` ``rx_rst_n``
     - all three
     - rx_clk
   * - ``u_link_ctrl`` ``link_rst_n``
     - all three
     - link_clk
   * - ``u_link_ctrl`` ``core_rst_n``
     - all three
     - core_clk
   * - ``u_link_ctrl`` ``core_total_rst_n``
     - ``core_rst_n`` alone
     - core_clk
   * - ``u_link_ctrl`` ``link_total_rst_n``
     - ``core_rst_n`` alone
     - link_clk
   * - ``u_link_ctrl`` ``rx_total_rst_n``
     - ``core_rst_n`` alone
     - rx_clk

The transmitter shares the reset of the TX FIFO rather than that of link control. A reset of ``rx_rst_n`` alone then leaves the TX FIFO and the transmitter's framing of it intact, and the WRITE packets in it are discarded and counted in the flush.

Link control as built
~~~~~~~~~~~~~~~~~~~~~

``c2c_link_ctrl`` is one module with a part in each of the three domains. Every level crosses through ``c2c_sync`` and every count as a Gray counter whose two ends share a reset. The credit counts are reset with their session. The report counts, ``delivered_gray``, ``flushed_gray`` and ``error_gray``, are reset at both ends by ``core_rst_n`` alone, so a report that the link or rx domain has taken reaches the core whatever ``link_rst_n`` and ``rx_rst_n`` do afterwards. The link part leaves DOWN when ``core_flushed`` and ``rx_stopped`` are both seen high, but only after each was seen low since the previous FLUSH ended, so a report from the last session is never taken. ``core_flushed`` must therefore fall once ``flush_request`` has fallen. For the same reason a down cause in TRAIN waits until both reports have been seen low, and the causes are levels that stay until the link goes down. FLUSH lasts at least four link cycles and until ``tx_drained``, and it ends only while ``core_flushed`` is seen high. The rx part reports ``rx_stopped`` once ``rx_enable`` is low, the RX FIFO's ``write_settled`` is high and both received credit counters have caught up with their totals, so that no commit or credit of the last session is still crossing when the next starts. In the core, ``core_flushed`` includes the TX FIFO's ``write_settled`` for the same reason.

Flush timing
^^^^^^^^^^^^

A commit of the old session must reach its reader's pointer before ``flush_request`` falls, or an old WRITE leaves after the link comes up without being counted, or an old READ_RESP or DOORBELL is popped in the new session with its credits. Up to revision 2 the FLUSH settle count of four link cycles covered this, because a Gray commit pointer crossed in at most d + 3 T (about 4.2 ns). The commit handshake can take up to L = 11.23 ns (TX) or 10.78 ns (RX) (Commit latency below), more than the settle count covers, so revision 3 makes the reports wait for it instead of a count:

* ``write_settled`` rises one writer cycle after the acknowledge of the last word comes out of its synchronizer, and the reader took that word into ``commit_seen`` at the edge that sent the acknowledge. When either report is seen in the link domain, every commit of the session is therefore in the reader's ``commit_seen``.
* The parser commits only while ``rx_enable`` is high, and ``rx_stopped`` requires it low. The packetizer writes nothing while ``flush_request`` is high, and ``request_flushed`` requires a cycle without a write. No commit follows either report.
* TX: FLUSH begins after the reports, and ``tx_drained`` requires ``read_pointer`` to equal ``commit_seen``, so the reader discards every committed flit before TRAIN.
* RX: the dispatcher drains the RX FIFO while ``flush_request`` is high, and ``dispatch_flushed`` is high only while the FIFO is empty and no popped flit is in its register, so it falls again when a late commit shows more flits. ``rx_stopped`` is seen in the link domain at least four cycles after the final commit reaches ``commit_seen``, while ``core_flushed`` falls two core cycles after it. FLUSH ends only when ``core_flushed`` is seen high at least four link cycles after the reports, so every flit of the session has been popped before ``flush_request`` falls.

A report waits at most L plus three writer cycles after the last commit, so FLUSH begins at most about 14 ns later than with the Gray pointer. The settle count stays at four link cycles. What it still covers are the freed-credit and grant counts, which stop before ``core_flushed`` rises and cross in at most d + 3 Tl = 4.15 ns, while FLUSH begins at least 2 Tc + 2 Tl = 3.78 ns after the last pop and lasts at least four link cycles more.


In the core part, ``retrain`` and the ``mailbox_overflow`` level of rx_dispatch set a down request that is held until ``flush_request`` is seen. ``doorbell_credit_total`` is reset with the crossing, and the mailbox takes its value while ``flush_request`` is high as the zero of the next session. ``rx_proto_error_total`` and ``tx_flushed_write_total`` are reset by ``core_rst_n`` alone and only ever count up.

Receiver and transmitter rules as built
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A TRAIN flit is recognized when all 16 lanes hold the marker or all hold the filler, with all locked bits set or all clear. The aligner checks the group position of TRAIN flits only until ``far_running`` is set, because a data flit may have the same form. The parser frames and stores flits while ``rx_enable`` and ``locked`` are high, and takes credits only from IDLE and packet headers. An unlocked TRAIN flit at a header position is a down event once the far locked bit has been seen, whether or not the far side has left training yet. This is the rule of the link model, and a far side that goes down before leaving training would otherwise be sent IDLE forever while it waits for TRAIN.

When the link goes down inside a packet, the transmitter keeps its position in that packet, and in FLUSH it discards the rest of the packet before any other flit. A WRITE packet that was cut off this way is counted once in DROPPED_WRITES, as are the WRITE packets discarded whole. The far side frames the flits that it receives and discards a packet whose last flit is followed directly by an unlocked TRAIN, whether the link went down or a reset put the TRAIN marker on ``phy_tx_data``. A reset reaches ``phy_tx_data`` and the framing registers at times of their own, so the transmitter frames the flits that left once more from ``phy_tx_data``, as the far side frames them, in ``sent_remaining``, ``sent_write_last`` and ``sent_doorbell``, which ``core_rst_n`` alone resets. A DOORBELL is delivered (``delivered_doorbell``) unless the flit after it is an unlocked TRAIN, and a WRITE whose header left is cut off (``cut_write``) if the flit after its last is one. ``flushed_write`` counts only a WRITE discarded whole, whose header never left (``packet_sent`` low), so each WRITE is counted once. A cut WRITE is judged at most five cycles after its header, before any whole WRITE can be discarded in the FLUSH that follows, so ``flushed_write`` and ``cut_write`` are never high together (assertion ``flushed_cut_apart``) and the count steps by one. The delivered count crosses to the core as the Gray count ``delivered_gray``, and ``doorbells_delivered`` gives the mailbox the doorbells delivered in each core cycle.

Request path
------------

``c2c_axi_slave`` holds a two-entry skid buffer (``c2c_skid_buffer``) on each channel. Ready, valid and every field leave from flops, and the data banks sit behind clock gates. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` follow ``request_enable`` one cycle later. The block does not use ``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_wlast`` or address bits 3:0, so the top level leaves them unconnected. A burst consumes ``len``\ +1 W beats whatever ``wlast`` says.

``c2c_remap`` stores into both macros in the cycle of ``table_write`` and holds both lookup pipelines off in that cycle. The clear walk writes entry ``n`` in the ``n``-th cycle after reset and ignores ``table_write`` meanwhile. ``table_ready`` and ``request_enable`` come from one flop. Each pipeline registers the macro output, compares in the next cycle and registers the hit, so a result follows its lookup by three cycles. The splitter keeps one lookup in flight per direction, for the burst at the head of its AW or AR skid buffer, while the previous burst is being cut.

``c2c_burst_split`` cuts a run where the next beat leaves the line or is not the next beat of the line modulo 4. A 2-beat WRAP that wraps (start offset 0x10 or 0x30 in its 32 bytes) therefore makes two one-beat packets in both directions. Unsupported bursts are cut as INCR bursts of 16-byte beats, and DECERR and link-down bursts as their own type. The link is sampled when a burst enters the splitter, and again for every read packet, whose tag request carries ``alloc_error`` with SLVERR while ``link_active`` is low or ``flush_request`` is high, so that no tag waits for a READ that is never sent. B responses wait in a four-entry queue in AW order, and ``w_ready`` is low while it is full. The bytes of a write packet whose mask bit is clear are sent as zero.

``c2c_tx_packetizer`` grants write packets, read packets and doorbells in round robin at packet boundaries, among those whose whole packet fits in ``txf_free`` less the flit in its output register. It writes only while ``link_active`` is high and ``flush_request`` low. Otherwise a write packet in progress is cut off with ``txf_rewind``, a held write packet is dropped, read packets are taken and discarded (their tags are completed by the flush), and doorbells are not taken. Every dropped write packet pulses ``write_dropped``, which DROPPED_WRITES counts and which turns its burst's B into SLVERR. This includes packets of a burst that was looked up with the link up and is still gathering its W beats. ``write_queued`` and ``write_dropped`` never pulse in one cycle and come in packet order.

Interface additions:

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``write_lookup_valid``, ``write_lookup_ready``, ``write_lookup_address[47:12]``, and the same for ``read_lookup_*``
     - burst_split to remap
     - a lookup; the address is held until its result
   * - ``write_result_valid``, ``write_result_hit``, ``write_result_die[1:0]``, ``write_result_base[15:0]``, and the same for ``read_result_*``
     - remap to burst_split
     - result pulse three cycles after the lookup; die and base are held until the next lookup
   * - ``write_packet_valid``, ``write_packet_ready``, ``write_packet_die[1:0]``, ``write_packet_address[47:6]``, ``write_packet_mask[63:0]``, ``write_packet_data[511:0]``
     - burst_split to tx_packetizer
     - one line, data flit k on bits 128k+127:128k
   * - ``read_packet_valid``, ``read_packet_ready``, ``read_packet_die[1:0]``, ``read_packet_address[47:6]``, ``read_packet_tag[4:0]``, ``read_packet_epoch[1:0]``
     - burst_split to tx_packetizer
     - one READ, with the tag and epoch of its grant
   * - ``txf_rewind``
     - tx_packetizer to the TX FIFO
     - ``write_rewind`` of ``u_tx_fifo``
   * - ``request_flushed``
     - tx_packetizer to the top level
     - its part of ``core_flushed``: registered, high while ``flush_request`` is high and no TX FIFO write or rewind is left, and low in the cycle after ``flush_request`` falls

The inner AW and AR address fields are ``aw_addr[47:4]`` and ``ar_addr[47:4]``.

Pipeline depths, counted from the cycle of the AXI handshake to the cycle in which ``txf_write`` carries the header, with tags and FIFO space free:

.. list-table::
   :header-rows: 1

   * - path
     - core cycles
   * - AW to WRITE header, one-beat burst
     - 8
   * - AW to WRITE header, one line of four beats with W beats alongside
     - 11
   * - AR to READ header
     - 7
   * - sustained one-line writes
     - 5.0 per 64-byte packet

CSR block
---------

The ring node has one register stage between ``ring_in`` and ``ring_out``, so a word moves one node per ring cycle. ``ring_out_valid`` and ``ring_out_data`` leave from flops, and ``ring_in`` feeds only the word decode ahead of them, well within the 1.8 ns that the ring input budget leaves. A taken request is held in the node, behind a clock gate, until its response has left. A response echoes the request's address with a hop count of zero, and its data is zero except for a completed read.

The node sends a request to ``c2c_csr`` by flipping ``csr_request_toggle``, with the request fields launched at the same edge and held until the response has been taken. The CSR block synchronizes the toggle, captures the fields, decodes the address in the next cycle, waits for ``table_ready`` and then completes the access, flipping ``csr_response_toggle`` with the response held beside it. Both halves are reset by ``core_rst_n`` or ``ring_rst_n``, through ``u_reset_csr_ring`` and ``u_reset_csr_core``. The node waits for the toggle value that it sent, kept in a register of its own reset, and takes a response only while its half of the handshake is out of reset. A handshake reset therefore never looks like a response.

The node learns that the core domain is in reset from the output of ``u_reset_core_core``, synchronized into ring_clk. A request taken while that level is low is answered with status 2, without a CSR access, if the level is still low four ring cycles later. The wait is longer than the level takes to rise after ``core_rst_n`` is released, so a request taken after the release always reaches the CSR block and completes after the table clear, while one taken up to about three ring cycles before the release may do the same. A request that is waiting on the CSR block when the level falls is answered with status 2.

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - meaning
   * - ``csr_request_toggle``
     - ring_node to csr
     - flips once per request; crosses through ``c2c_sync``
   * - ``csr_request_write``, ``csr_request_address[15:0]``, ``csr_request_data[31:0]``
     - ring_node to csr
     - the request, stable from the toggle until the response is taken
   * - ``csr_response_toggle``
     - csr to ring_node
     - flips once per completed access; crosses through ``c2c_sync``
   * - ``csr_response_error``, ``csr_response_data[31:0]``
     - csr to ring_node
     - status 1 for an unlisted address, and the read data, stable until the next request
   * - ``mbox_out_write``, ``mbox_out_data[63:0]``
     - csr to mailbox
     - pulse after a write of MBOX_OUT_HI, with the written value above MBOX_OUT_LO; the CSR block holds MBOX_OUT_LO
   * - ``mbox_out_count[4:0]``, ``mbox_out_credits[4:0]``, ``mbox_out_ignored``
     - mailbox to csr
     - the fields of MBOX_OUT_STATUS
   * - ``mbox_in_data[63:0]``, ``mbox_in_count[4:0]``
     - mailbox to csr
     - the oldest inbound doorbell (zero when empty) and the number held
   * - ``mbox_in_pop``
     - csr to mailbox
     - pulse after a read of MBOX_IN_HI
   * - ``irq_enable``
     - csr to mailbox
     - CONTROL bit 1
   * - ``link_epoch[1:0]``
     - tag_tracker to csr
     - the current link epoch, STATUS bits 3:2

Register writes take effect in the cycle in which the access completes, and ``table_write``, ``retrain``, ``mbox_out_write`` and ``mbox_in_pop`` follow one cycle later, before the response can reach the ring. The counters add a registered step each cycle and saturate at 0xFFFF. PROTOCOL_ERRORS counts the increments of ``rx_proto_error_total`` and the ``mailbox_error`` pulses, DROPPED_WRITES the increments of ``tx_flushed_write_total`` and the ``write_dropped`` pulses, DROPPED_RESPONSES the ``dropped_response`` pulses, and LINK_DOWNS the rising edges of ``flush_request``. A flush that is already pending when ``core_rst_n`` ends is not counted, so the link down caused by the core reset itself leaves LINK_DOWNS at zero, while one caused by ``link_rst_n`` or ``rx_rst_n`` alone is counted.

Top level
---------

Each reset port, or combination of ports, passes through one ``c2c_reset_sync`` per clock on which it is used.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - reset ports
     - clock
     - resets
   * - ``u_reset_core_core``
     - ``core_rst_n``
     - core_clk
     - axi_slave, burst_split, remap, tx_packetizer, tag_tracker, mailbox, the CSR registers and counters, ``core_total_rst_n`` of link_ctrl, and the ring node's view of the core domain
   * - ``u_reset_core_link``, ``u_reset_core_rx``
     - ``core_rst_n``
     - link_clk, rx_clk
     - ``link_total_rst_n`` and ``rx_total_rst_n`` of link_ctrl, the report counts
   * - ``u_reset_transmit_core``, ``u_reset_transmit_link``
     - ``core_rst_n``, ``link_rst_n``
     - core_clk, link_clk
     - the write and read sides of ``u_tx_fifo``, and tx_link on link_clk
   * - ``u_reset_receive_rx``, ``u_reset_receive_core``
     - ``core_rst_n``, ``rx_rst_n``
     - rx_clk, core_clk
     - the write and read sides of ``u_rx_fifo``, and rx_dispatch on core_clk
   * - ``u_reset_link_core``, ``u_reset_link_link``, ``u_reset_link_rx``
     - ``core_rst_n``, ``link_rst_n``, ``rx_rst_n``
     - core_clk, link_clk, rx_clk
     - the three parts of link_ctrl and the ``core_flushed`` register; rx_align and rx_parser on rx_clk
   * - ``u_reset_csr_core``, ``u_reset_csr_ring``
     - ``core_rst_n``, ``ring_rst_n``
     - core_clk, ring_clk
     - the two halves of the CSR handshake
   * - ``u_reset_ring_ring``
     - ``ring_rst_n``
     - ring_clk
     - the ring node

``core_flushed`` is the AND of ``request_flushed``, ``dispatch_flushed`` and ``tracker_flushed``, registered at the top level so that link control synchronizes a single flop. ``scan_out`` is tied low and ``scan_in`` is left open in the RTL, since the flow stitches the chains.

Response path
-------------

``c2c_rx_dispatch`` pops every committed flit as soon as it is shown, so ``rxf_ready`` is high from the first cycle after reset and the dispatcher never waits. A popped flit is registered and framed from that register. A READ_RESP header is looked up in the tag tracker there, and its four data flits are written to the return buffer at ``tag*4+beat``, with ``resp_done`` beside the write of the fourth. A header whose tag is not awaiting data, or whose epoch is not the current one, marks its packet as dropped, and the data flits are popped and discarded. A DOORBELL is offered to the mailbox in the same way. ``credit_pop`` is combinational on the pop, so the freed-credit Gray counter steps at the pop's own clock edge. ``dropped_response`` and ``mailbox_error`` are registered and follow their flit by one cycle. While ``flush_request`` is high the dispatcher still pops and frames every flit, since the FIFO holds whole packets only. It passes DOORBELLs to the mailbox, writes no read data, counts no dropped response and returns no credit. ``dispatch_flushed`` is high while ``flush_request`` is high, the RX FIFO is empty and no popped flit waits in the dispatcher's register. The dispatcher is reset with the RX FIFO's reader, so a reset of ``rx_rst_n`` alone also clears its framing.

``c2c_return_buffer`` holds the two macros only. Its output ``retbuf_data`` keeps the last read until the next one, and the tag tracker uses it as a pipeline stage.

``c2c_tag_tracker`` follows the tag tracker decisions of the Sabie-C2C models document. The R pipeline holds at most three beats: the beat read in the previous cycle at the return buffer output, a waiting beat register and the output register that drives ``r_data``. A new tag is picked only when fewer than three beats are held at the start of the cycle, and a tag in progress goes on when fewer than three remain after this cycle's R acceptance. ``r_ready`` thus reaches the read issue but not the arbiter. A read reaches R two cycles after it issues, and a stream of one ID runs at one beat per cycle with no idle cycle between its tags. The RTL differs from the model in three points of form:

- each tag keeps its predecessor and a linked bit instead of a successor, and a linked tag becomes head when the last read of its predecessor issues, which is the model's step in reverse;
- the per-tag epoch is left out, as the models document allows, and the lookup compares the response's epoch with the epoch register;
- tags without complete data are completed with SLVERR in every cycle of ``flush_request``, not only in the first, so that a READ that the packetizer discards during the flush never leaves its tag waiting. The epoch advances once, in the first cycle.

The tag fields written at allocation sit behind one clock gate per tag. The longest paths run from the head and data-complete flags through the arbiter to the head flags, where a one-beat tag leaves its chain in the cycle it is picked (its successor becomes head, and an allocation on its ID bypasses it). A trial mapping with ideal clocks put them at about 900 ps in RVT cells and under 620 ps in SLVT cells (estimates), so the flow must give this cone SLVT cells.

``c2c_mailbox`` holds the outbound queue and the inbound mailbox, 16 entries of 64 bits each, every entry behind its own clock gate. One-hot read and write pointers keep both read ports to and-or trees. The doorbell credits in hand are the difference between ``doorbell_credit_total`` and a count of credits consumed, which takes the total while ``flush_request`` is high and steps with every doorbell sent. ``doorbell_valid`` is high while ``link_active`` is high, ``flush_request`` is low, a queued doorbell has not been sent and a credit is in hand. An outbound entry stays queued, and counts in ``mbox_out_count``, until ``doorbells_delivered`` reports it. While ``flush_request`` is high the send pointer returns to the oldest entry not delivered, so doorbells that the flush discarded or the link down cut off leave again in order. When ``link_active`` rises the mailbox counts one grant per free inbound entry and then one per pop, and issues them as ``doorbell_grant`` pulses, one per cycle. Grants not yet issued are dropped when ``link_active`` falls. ``mbox_irq`` is registered.

.. list-table:: Response path signals beyond the internal interfaces
   :header-rows: 1

   * - signal
     - from, to
     - meaning
   * - ``rxf_empty``
     - ``read_empty`` of ``u_rx_fifo`` to rx_dispatch
     - the RX FIFO holds no committed flit
   * - ``dispatch_flushed``, ``tracker_flushed``
     - rx_dispatch and tag_tracker to the top level
     - their parts of ``core_flushed``; ``tracker_flushed`` is ``flush_request`` registered
   * - ``mailbox_overflow``
     - rx_dispatch to link_ctrl
     - a level from a DOORBELL dropped at a full mailbox until ``flush_request`` rises
   * - ``retbuf_data[127:0]``
     - return_buffer to tag_tracker
     - the return buffer's read data, replacing ``r_data`` at the return buffer
   * - ``r_data[127:0]``
     - tag_tracker to axi_slave
     - read data, from the tag tracker's output register
   * - ``scan_en``
     - top level to tag_tracker and mailbox
     - test pin of their clock gates
