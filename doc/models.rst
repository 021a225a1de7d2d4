Sabie-C2C models
================

Two Murphi models check the link protocol and the tag tracker pipeline ahead of their RTL. ``model/link.m`` holds the messages between the two link ends, and ``model/tag_tracker.m`` holds the tag tracker one core cycle at a time. Both are written for Rumur (Debian package ``rumur``). Its generated C is compiled with ``cc -O2 -mcx16`` and runs on three threads.

``make model`` runs the link model at a flight latency of 1 link cycle, again at 2 link cycles with a one-entry outbound doorbell queue and without its liveness property, and then the tag tracker model. It fails when a run reports an error, leaves a cover point unhit or takes more than 300 s. ``make model-faults`` builds a copy of a model with one fix turned off, for each fix in turn, and one copy of the link model in which the loss that the design accepts is an error. It fails unless every copy gives its counterexample. The generated verifiers and their logs, with full traces, are written to ``build/model``.

Link
----

Side A issues WRITE, READ and DOORBELL packets and owns the read tags. Side B stands for the far die. It holds the completer, which answers each READ with a READ_RESP, and it sends DOORBELL packets of its own. Both sides run the same link logic: training, flit credits, doorbell credits, hold-back, link down and flush. Each side has an outbound doorbell queue, a TX FIFO of whole packets, a transmitter, a wire, a receiver with an aligner and a parser, an RX FIFO, a dispatcher and an inbound mailbox.

The outbound queue holds ``OUTBOUND_DEPTH`` doorbells, and software queues a new doorbell in each entry as soon as it is freed, so the queue is always full. With a doorbell credit in hand, the packetizer takes the oldest doorbell not yet sent, and the entry stays queued. The transmitter reports a DOORBELL delivered in the next cycle if that cycle's flit is not TRAIN. The report crosses to the core as a step of its own, which frees the entry.

One firing of the rule ``link cycle`` moves one flit on each wire. Both transmitters choose a flit, both wires shift, and both receivers take the flit that leaves the other side's wire. A wire is a shift register of ``FLIGHT`` flits, so a flit sent in cycle n is taken in cycle n+``FLIGHT``, and both wires start full of unlocked TRAIN flits. Both link clocks thus run at one rate, and each rx clock is the far side's link clock. Every other event is a rule of its own, which may fire between any two link cycles: aligner lock once ``LOCK_TRAINS`` TRAIN flits have arrived in a row, leaving training, each step of a credit crossing or of a delivered report, the core's flush, dispatch of a committed packet, a software pop of the mailbox, new requests, completer answers, retrains and resets.

A link down acts at once in the link and rx domains. The transmitter sends unlocked TRAIN from the next cycle and cuts off any packet in progress, the aligner restarts, the parser drops its uncommitted packet, the flit credits return to the FIFO depth and the received credit total clears. A WRITE that was cut off, or whose last flit left in the cycle before, is counted as dropped. A DOORBELL whose flit left in the cycle before is cut off and stays queued. The core's part is the later rule ``flush``, which fires once every delivered report has crossed. It discards the TX FIFO, counting its WRITEs as dropped, and drains the RX FIFO packet by packet without freeing credits. DOORBELLs go to the inbound mailbox, WRITEs at B go to the completer, and READ and READ_RESP packets are discarded. The flush moves the outbound queue's send pointer back to the oldest doorbell not delivered, and clears the freed-credit count and all doorbell credit counts. At A it completes every outstanding tag with SLVERR and advances the epoch, and at B the completer discards every READ that it holds. Until the flush fires, the dispatcher keeps popping committed packets. A reset does both parts at once, but it clears the RX FIFO, the mailbox and the outbound queue instead of draining them, and at A it sets the epoch to 0. Retrain stands for a CSR retrain, a protocol error and loss of lock alike.

Each packet carries checker fields that the hardware does not have. ``stale`` is set on every READ and READ_RESP in the model, wherever it is, when A completes its tags at a flush or reset. It is also set on a WRITE that A counts as dropped and on a DOORBELL that is cut off. ``good`` is cleared when the parser takes anything other than a data flit into a data slot. A DOORBELL's ``place`` is its position in its direction's queue order, counted from the next doorbell that the far mailbox expects, and each side keeps the place of its oldest queued doorbell. ``writes_open`` counts the WRITEs that A has issued and that are not yet applied, counted as dropped or lost.

A side that has gone down for a cause of its own stores nothing until it relocks, so a packet that reaches it then, or that its parser holds when it goes down, is lost without trace (Sabie-C2C interface, Link down). The checks accept this loss for a DOORBELL reported delivered and for a WRITE that A counts as sent, and a cover point records each. A WRITE header can reach B before A has sent the flit after the WRITE, so its loss is judged once A has sent that flit. ``FAR_DOWN_LOSS`` 0 makes the loss an error (case 13).

A reset ends the checks for what it clears. The reset side's queued doorbells that were not delivered are dropped, and so are the doorbells and WRITEs in its RX FIFO. A reset of A counts the WRITEs in its TX FIFO or in progress as dropped, although ``core_rst_n`` also clears DROPPED_WRITES. New doorbells follow those still on their way, so the order check goes on across the reset.

.. list-table:: Link model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - data flits in WRITE and READ_RESP
     - 4
     - 2
   * - RX FIFO depth, flit credits
     - 128
     - 3
   * - TX FIFO
     - 128 flits
     - 1 packet
   * - inbound mailbox, doorbell credits
     - 16
     - 1
   * - outbound doorbell queue
     - 16
     - 2 (1 at flight latency 2), always full
   * - read tags
     - 32
     - 1
   * - locked TRAIN flits sent before leaving training
     - 16
     - 2
   * - TRAIN flits in a row before lock
     - 64 (eight groups)
     - 2 x ``FLIGHT`` + 3
   * - flight latency
     - set by the package
     - 1 and 2 link cycles
   * - link epoch
     - 2 bits
     - 1 bit

The model leaves out:

- the TRAIN marker and lane deskew, since lock is a count of TRAIN flits
- the bits of each Gray counter, since a crossing is a step that lands some time later
- a rate difference between the two link clocks
- B's requests toward A and a completer at A
- routing between tags, with one tag (two tags were run once by hand before the outbound queue was added, see Runs)
- write and read data beyond the ``good`` field
- a packet that enters the TX FIFO in parts, since the TX FIFO publishes only whole packets (Sabie-C2C design review, R2-3)
- a retrain or reset during a flush
- the crossing of an RX FIFO commit to the dispatcher, since a commit is seen at once. The late commit that FLUSH waits for (Sabie-C2C plan, Flush timing) does not arise, and the flush empties the RX FIFO in one step.
- an outbound queue that is not full, since software refills each entry at once
- more than one doorbell on its way in each direction, since the mailbox has one entry. The places of the order check rely on this, and an assertion guards it.
- a reset of the link or rx domain alone, since a reset acts on a whole side. The second delivery of a DOORBELL that Sabie-C2C interface, Resets allows after such a reset is therefore not modeled.
- the upper epoch bit, which only makes a stale READ_RESP with the current epoch more likely
- at flight latency 2, the liveness property and the second queue entry, to keep the run within 300 s

.. list-table:: Link model properties
   :header-rows: 1

   * - property
     - kind
     - checks
   * - ``rx fifo overflow``
     - assertion
     - a committed packet fits in the RX FIFO
   * - ``doorbell at a full mailbox``
     - assertion
     - no DOORBELL reaches a full mailbox
   * - ``flit credits above the far fifo depth``, ``doorbell credits above the far mailbox depth``, ``doorbell grants above the free entries``
     - assertion
     - no side holds or grants more credits than there is room
   * - ``packet sent to a side that cannot store it``
     - assertion
     - a packet reaches a side with its locked bit set only if that side stores it
   * - ``data flit outside a packet``, ``unexpected packet at A``, ``unexpected packet at B``
     - assertion
     - no message that the receiving state does not expect
   * - ``write with data that is not its own``, ``response completed with data that is not its own``
     - assertion
     - a packet cut short is never used
   * - ``write applied and counted as dropped``
     - assertion
     - the completer never applies a WRITE that A counted as dropped
   * - ``cut-off doorbell passed to the mailbox``
     - assertion
     - a DOORBELL that will be sent again never reaches the mailbox
   * - ``doorbell lost behind an earlier one``
     - assertion
     - at most one doorbell is on its way when one is lost, which the places rely on
   * - ``write lost at a far side already down``, ``doorbell lost at a far side already down``
     - error, only with ``FAR_DOWN_LOSS`` 0
     - shows the loss that the interface accepts
   * - ``response of an earlier session accepted``, ``response of the current session dropped``
     - assertion
     - the dispatcher accepts exactly the responses of the current session
   * - ``flit credits are conserved``
     - invariant
     - with both sides up, for each direction: credits + credits crossing + flits in flight + flits in the parser + RX FIFO flits + freed credits + credit fields in flight = FIFO depth
   * - ``doorbell credits are conserved``
     - invariant
     - with both sides up, for each direction: credits + credits crossing + doorbells in flight + mailbox entries + grants not yet sent + grant fields in flight = mailbox depth
   * - ``every write is applied or counted as dropped exactly once``
     - invariant
     - ``writes_open`` equals the WRITEs not counted as dropped in A's TX FIFO, on the wire, in B's parser and in B's RX FIFO, plus one that B dropped before A sent the flit after it
   * - ``every doorbell reaches the far mailbox once and in order``
     - invariant
     - for each direction, every doorbell that has left the queue and is not yet in the far mailbox is on its way and not cut off, and the next doorbell to leave comes after every doorbell on its way or in the far mailbox
   * - ``each outstanding read has one request or response``
     - invariant
     - with both sides up, an outstanding tag has exactly one READ or READ_RESP of the current session in the model, a free tag none
   * - ``link comes up and traffic completes``
     - liveness
     - from every state, a state is reachable with both sides up, no read outstanding and nothing queued or in flight
   * - twelve cover points
     - cover
     - a cut packet is discarded, a packet is stored during training, a doorbell grant is taken during training, a field carries several credits, the completer discards a read at a link down, a read completes with its data, a WRITE is cut off after its last flit, a DOORBELL is cut off, a flush passes a DOORBELL to the mailbox, a doorbell is sent again after a link down, a WRITE and a DOORBELL are lost at a far side already down

Link decisions
~~~~~~~~~~~~~~

The RTL follows these rules, all of which hold in the model.

1. A side's locked bit is set only when its aligner is locked, its core is out of reset and both FIFO flushes of the last link down are complete, with the received credit totals and their Gray counters cleared. Once set, it stays set until the next link down.
2. The far locked bit is set by a locked TRAIN flit, or by an IDLE or header taken while the side's own locked bit is set. It is cleared only by a link down.
3. A side leaves training when its aligner is locked, it has seen the far locked bit and it has sent at least 16 TRAIN flits with its locked bit set. Its next flit may be an IDLE or a header, since both carry credit fields.
4. An unlocked TRAIN flit at a header position takes the link down once the far locked bit has been seen, in training as well as running. A running side treats a locked TRAIN flit as an IDLE without credits.
5. The number of TRAIN flits in a row that the aligner needs to lock must be at least the round trip from a link down at one side to the last flit that the other side sends before it goes down, plus the longest packet (5 flits). In the model that is 2 x ``FLIGHT`` + 3 flits. The round trip is the flight from ``phy_tx_data`` to the far parser, the far side's crossing of its down event into its link domain, and the flight back. With lock after eight groups of eight TRAIN flits, the round trip must stay at or below 59 link cycles, which the integration notes must state as a limit on the PHY and package delay. Counterexamples 7 and 8 show what goes wrong below the bound.
6. The parser frames packets whenever the aligner is locked, using the header's length. It stores a packet only when the side's locked bit was set at its header, in training as well as running. A stored packet is committed to the RX FIFO when the flit after its last flit arrives, unless that flit is an unlocked TRAIN, in which case it is discarded. Nothing of an uncommitted packet is visible to the dispatcher.
7. Credit fields of IDLE and header flits are taken whenever the side's locked bit is set, in training as well as running, and never otherwise.
8. The flit credit count is set to the far FIFO depth at a link down. A packet starts only when its whole length is in the TX FIFO and the credits cover its whole length, and the header spends them all. Each received credit field adds to a binary total in the rx domain, a Gray counter steps toward the total by one per rx cycle, and each step seen in link_clk adds one credit.
9. Every flit popped from the RX FIFO frees one credit, including the flits of a dropped READ_RESP. The transmitter puts all freed credits not yet sent into the next header or IDLE. Credits freed and not yet sent when the flush ends are dropped, and the packets that the flush drains free none.
10. A side's doorbell credits and its received doorbell credit total are cleared at the flush. When a side leaves training it grants one doorbell credit per free inbound mailbox entry, sent in its next header or IDLE, and after that one per software pop. Pops made between a link down and leaving training are covered by the grant and send nothing of their own.
11. The epoch advances in the cycle in which the flush completes every outstanding tag with SLVERR, and a reset of the core sets it to 0. A READ carries the epoch at the time it is packed. The dispatcher accepts a READ_RESP only when its tag is outstanding (allocated, data not complete) and its epoch equals the current epoch. Otherwise it drops and counts it, and its flits still free their credits. With the other rules in place, the model never delivered a READ_RESP of an earlier session to the dispatcher (the drop path was replaced by an error, and runs at flight latencies 1 and 2 found none), so the epoch check is a second defence against a far side that breaks rule 12.
12. The completer acts only on committed packets. At each of its link downs it discards every READ that arrived before it, queued or answered but not yet sent, and never answers it later. It applies every WRITE committed before the link down, in the flush too, or a WRITE that A counts as sent is lost.
13. A side takes a WRITE or DOORBELL as sent only when the flit after its last flit is not its own unlocked TRAIN, since the far side discards the packet otherwise (rule 6). A WRITE whose last flit is followed by TRAIN is counted once in DROPPED_WRITES, like a WRITE cut off in progress or discarded from the TX FIFO (case 10).
14. An outbound doorbell stays queued until its DOORBELL is sent by rule 13. The report of that crosses to the core and frees the entry. At a link down the send pointer returns to the oldest doorbell not delivered, so doorbells that the flush discarded or the link down cut off leave again in order once the link is up and a doorbell credit is in hand (case 9). The pointer must take the last report of the session into account, or a delivered doorbell leaves twice (case 12). In the model the flush waits for every report.
15. The flush drains the RX FIFO packet by packet. Every DOORBELL received whole goes to the inbound mailbox, READ_RESPs are discarded, and no credit is freed. The flush ends only when the RX FIFO is empty (case 11). Rule 10 makes room for each drained DOORBELL, since its credit was granted before the link down.
16. A packet that reaches a side after that side went down for a cause of its own, or that the side's parser holds when it goes down, is lost, and neither side counts it. With rules 13 to 15 this is the only way that a doorbell queued by software or a WRITE issued by A is neither delivered nor counted, apart from a reset (case 13).

Link counterexamples
~~~~~~~~~~~~~~~~~~~~

Each case is the shortest trace that the verifier printed with one fix turned off (``make model-faults``, flight latency 2 and a two-entry queue unless noted), followed by the bench test that it calls for. Cases 1, 2, 3 and 5 are the failing cases R2-1, R2-5, R2-2 and R2-6 of the Sabie-C2C design review, found again by the model. Cases 4, 6, 7 and 8 came from the first model, and cases 9 to 13 from the outbound queue and the cut-off rule.

1. Commit without hold-back (``HOLD_BACK`` 0). A sends a WRITE and retrains just after its last data flit, so it counts the WRITE as dropped by rule 13. B commits the WRITE when the first unlocked TRAIN arrives, which also takes B down, and B's flush passes it to the completer. A WRITE counted as dropped is thus applied. With the cut-off rule in place the verifier finds this trace before the partial WRITE of R2-1, in which B takes an unlocked TRAIN flit into a data slot. The bench cuts a WRITE and a READ_RESP at every flit position by a retrain and by each reset of either side, and no partial write or OKAY read may result, nor may a WRITE counted in DROPPED_WRITES reach the far memory.
2. Packets stored only when running (``STORE_IN_TRAINING`` 0). From reset both sides lock and exchange locked TRAIN flits. A leaves training first and sends a READ. B has seen A's locked bit but has not left training when the READ arrives, so it would drop the READ, and both A's credit and the read are lost for good. In the bench the far side leaves training several cycles after this side, with a READ and doorbells queued here before the link comes up, and the flit credits must return to 128 when the link is idle.
3. Completer keeping READs across link downs (``COMPLETER_DISCARD`` 0). A sends READ tag 0 with epoch 0 and is reset, so its epoch stays 0. B has stored the READ and hands it to the completer, and then B is reset. After training A sends a new READ tag 0 with epoch 0, B's completer answers the old one first, and A accepts that response as the new read's data. The bench runs a slow completer model across ``core_rst_n`` with reads outstanding.
4. Unlocked TRAIN ignored in training (``TRAINING_DOWN`` 0). B leaves training and grants A one doorbell credit in an IDLE, which A takes in training. B is reset, A only clears its far locked bit, and B trains again and grants the same free entry a second time. A then holds two credits for one free entry. In the bench the far side resets just after leaving training while this side is still training, this side then sends doorbells up to its credits, and PROTOCOL_ERRORS must stay 0.
5. Doorbell credits restarting at the mailbox depth (``DOORBELL_GRANT`` 0). B sends a DOORBELL and is reset, restarting with one credit. A stores the DOORBELL, goes down on B's unlocked TRAIN, and its flush passes the doorbell to A's mailbox. After training B holds a credit for a full mailbox. The bench retrains with doorbells unread in the far mailbox and doorbells in flight, then sends until the credits run out, and PROTOCOL_ERRORS must stay 0.
6. Credit fields ignored in training (``FIELDS_IN_TRAINING`` 0). From reset, B leaves training first and grants A its doorbell credit in its first IDLE. A is still training with its locked bit set and ignores the field, and the credit is lost for good. In the bench each side in turn leaves training first, and the other side then sends 16 doorbells, all of which must arrive.
7. Lock after 2 x ``FLIGHT`` + 1 TRAIN flits (``LOCK_TRAINS`` 5). A is reset just after sending a WRITE header that carries a doorbell credit. B, still training with its locked bit set, stores the header, takes A's unlocked TRAIN flits as data, leaves training on A's earlier locked bit and sends a DOORBELL before the flit after the packet takes it down. A relocks on B's TRAIN flits after 5 cycles, stores that DOORBELL of a finished session and grants credits for a mailbox that it is about to fill, and a later pop grants more credits than there are free entries. In the bench, at the largest PHY delay that the integration notes allow, this side is reset one cycle after each header while the far side is still training, and PROTOCOL_ERRORS must stay 0.
8. Lock within a packet's length (``LOCK_TRAINS`` 2, flight latency 1). A is reset just after sending a WRITE header. A relocks after two TRAIN flits, finishes its flush and sends a locked TRAIN. B, which stored the header in training, has taken two unlocked TRAIN flits as the WRITE's data and takes the locked TRAIN after them as the end of the packet, so it commits the cut WRITE. The bench of case 1 covers it.
9. Doorbell leaving the queue when taken (``KEEP_DOORBELLS`` 0). A takes a doorbell into its TX FIFO, which frees the queue entry, and sends the DOORBELL. A retrains before the next link cycle, so the flit after the DOORBELL is TRAIN and B will discard it. The doorbell is then neither queued nor on its way. The bench's mailbox run retrains with a DOORBELL waiting in the TX FIFO behind writes without credits, and takes the link down by a READ header from the far side at 24 offsets after a doorbell credit, so that at some offsets the block's TRAIN follows the DOORBELL. Each doorbell must reach the far mailbox exactly once, and MBOX_OUT_STATUS must count it as queued until then (run linkdown-1).
10. WRITE followed by TRAIN not counted (``COUNT_TAIL_WRITES`` 0). A sends a WRITE and retrains just after its last data flit. It counts nothing, since the WRITE left whole, and B discards the WRITE when the unlocked TRAIN arrives behind it. The WRITE is neither applied nor counted. The bench's epoch run takes the link down by a READ header from the far side at five offsets while 40 writes stream, and the writes answered OKAY must equal those applied at the far die plus the rise of DROPPED_WRITES (run linkdown-1).
11. RX FIFO discarded by the flush (``DRAIN_DOORBELLS`` 0). A sends a DOORBELL and an IDLE after it, so the doorbell is delivered. B commits the DOORBELL to its RX FIFO, and A's report frees the queue entry. B retrains before its dispatcher pops the DOORBELL, and B's flush discards it. The bench's mailbox run sends one to three DOORBELLs from the far side directly ahead of a READ header, and each must reach the inbound mailbox (run linkdown-1). No case aims at a DOORBELL behind a READ_RESP.
12. Flush before the last delivered report (``FLUSH_AFTER_REPORTS`` 0). A sends a DOORBELL and an IDLE after it, and retrains before the report has crossed to its core. A's flush moves the send pointer back to the delivered doorbell, which would leave again after training while its first copy is still on its way to B. No bench case aims at it directly. The mailbox run's offsets after a doorbell credit include link downs a few link cycles after a delivered DOORBELL, and each doorbell must reach the far mailbox exactly once.
13. Packet lost at a far side already down (``FAR_DOWN_LOSS`` 0). This case turns off the allowance of rule 16, not a fix. A sends a WRITE and an IDLE after it, so it takes the WRITE as sent. B retrains before the IDLE arrives and drops the WRITE from its parser. Neither side counts the WRITE. No port shows the loss, and no bench case aims at it. The interface states it (Link down).

Tag tracker
-----------

The model holds the tag table, the free vector, the release register, the epoch register, the R sequencer and the return buffer read pipeline. One rule firing is one core_clk cycle. The rule's parameters are the cycle's inputs: RREADY, the arbiter's pick, and one of no request, a new read packet (ID, beat count, last-of-burst, remap miss), the last data beat of an outstanding tag written by the dispatcher, or a link down. The arbiter may pick any head whose data is complete, which covers round robin. Every register of the table is written at the end of the cycle from values read at its start, as in the RTL.

Each tag holds its ID, head and tail flags, successor, first beat, beat count, last-of-burst bit, response, epoch and data-complete bit. The epoch field is left undefined once data is complete, since nothing reads it after that. The R stage holds up to three beats: the return buffer output, which keeps the last read until the next read, a waiting register and the R output register. A beat at the return buffer output moves on at the end of a cycle in which the two registers have room after that cycle's R acceptance.

.. list-table:: Tag tracker model sizes
   :header-rows: 1

   * - item
     - design
     - model
   * - tags
     - 32 (``READ_TAGS``)
     - 3
   * - AXI IDs
     - 256
     - 2
   * - beats per tag
     - 1 to 4
     - 1 to 2
   * - first beat
     - 0 to 3
     - 3, so 2-beat tags wrap (3, 0)
   * - beats in the R stage
     - 3
     - 3
   * - link epoch
     - 2 bits
     - 1 bit

The model leaves out the return buffer's data (one checker bit per tag records that it holds this allocation's data), the dispatcher's beat-by-beat writes, the READ_RESP epoch compare (checked in the link model), the burst splitter and AR stalls (a request may arrive in any cycle in which a tag is allocatable) and the skid buffer of the AXI slave, whose ready stands in as RREADY.

.. list-table:: Tag tracker model properties
   :header-rows: 1

   * - property
     - kind
     - checks
   * - ``beat for an ID with nothing outstanding``, ``beat of the wrong tag for its ID``, ``beats out of wrap order``, ``tag ends on the wrong beat``
     - assertion at each accepted beat
     - R beats of each ID come in allocation order, and each tag's beats are first to first+count-1 modulo 4
   * - ``RLAST on the wrong beat``, ``remap miss without DECERR``
     - assertion at each accepted beat
     - RLAST only on the last beat of a last-of-burst tag, DECERR for a remap miss
   * - ``beat with data of another allocation``
     - assertion at each accepted beat
     - an OKAY beat carries data written for the tag being streamed
   * - ``two tails for one ID``, ``allocation without a free tag``
     - assertion
     - the tail search finds at most one tag, and a request is taken only when a tag is allocatable
   * - ``free and released tags are referenced nowhere``, ``released tag is not free yet``
     - invariant
     - a free or released tag is in no chain, no successor field and no pipeline stage
   * - ``each allocated tag is waiting, streaming or draining in its own ID``
     - invariant
     - each tag is in exactly one state: free, released, waiting, streaming (head, data complete) or draining (all reads issued, head and tail clear, beats in the pipeline)
   * - ``tags of each ID chained in allocation order``
     - invariant
     - from the oldest tag of an ID not yet fully read, the tags form one chain: head first, successors in allocation order, tail last
   * - ``outstanding tags carry the current link epoch``
     - invariant
     - every tag awaiting data has the current epoch
   * - ``every tag is released``
     - liveness
     - from every state, a state with every tag free is reachable
   * - ``tag released last cycle is allocated``
     - cover
     - a tag whose last beat was accepted in cycle n is allocated in cycle n+1

Tag tracker decisions
~~~~~~~~~~~~~~~~~~~~~

In cycle n every decision is made from registers at the start of the cycle, and every table, flag and vector update below is registered at the end of it.

1. R: the R output register drives R. If its beat is accepted and is the last beat of its tag, that tag is registered in the release register.
2. Allocation: a find-first over the free vector OR the release register picks the new tag N. At the end of the cycle the tag in the release register gets its free bit set, unless it is N, and N's free bit clears. A tag whose last beat is accepted in cycle n-1 can thus be allocated in cycle n.
3. Tail search: the request's ID is compared with every tag that is allocated (free bit clear and not in the release register) and has its tail flag set, except a tag whose last return buffer read issues in cycle n. On a hit U, U's tail flag clears and U's successor becomes N. On no hit, N is head. N's tail flag is set and its successor is none. A remap miss sets N's data-complete bit with DECERR.
4. Read issue: when the sequencer is idle, the arbiter picks round robin among tags that are head with data complete and issues the first beat in the same cycle, but only if the return buffer output and the waiting register are not both full at the start of the cycle, so RREADY never reaches the arbiter. The sequencer issues the next beat of its current tag when that holds or RREADY is high. The address is tag x 4 + (first + k) modulo 4 for the tag's k-th beat.
5. Last read of a tag T: at the end of the cycle T's head and tail flags clear, T's successor S, if any, becomes head, T's successor field clears and the sequencer is idle, so the arbiter may pick S in cycle n+1. T's free bit waits for step 1.
6. Read data: the beat read in cycle n-1 is at the return buffer output in cycle n. It moves into the waiting or output register at the end of cycle n unless both are full and R does not accept, and in that case it stays at the output and no read issues in cycle n.
7. Data complete: the dispatcher sets a tag's data-complete bit with the write of its last beat, and the arbiter sees it in the next cycle.
8. Link down: in the cycle in which the core flushes, every allocated tag without complete data gets its data-complete bit with SLVERR, and the epoch register advances.
9. Every tag awaiting data carries the current epoch, so the dispatcher's match may compare a response's epoch with the epoch register. The per-tag epoch field may then be left out.

Tag tracker counterexamples
~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Tail cleared at release (``TAIL_RULE`` 0). In cycle 1, tag 0 is allocated on ID x with a remap miss, so it is head, tail and complete. In cycle 2 the arbiter picks tag 0 and issues its only return buffer read, and tag 1 is allocated on ID x in the same cycle. Tag 1 finds tag 0 still tail and links behind it, but the sequencer read tag 0's successor as none, so tag 1 never becomes head. The chain invariant fails here. With that invariant left out, 2 tags and 1 ID, the liveness check shows the hang. Tag 0 is allocated with 2 beats, a link down completes it with SLVERR, and both of its reads issue while RREADY is low. In the next cycle tag 1 is allocated on the same ID and links behind tag 0, which is still tail. Tag 1 never becomes head, and no state with every tag free can be reached.
2. Tail cleared at the last read without the bypass (``TAIL_RULE`` 2). The same two cycles fail, because the allocation in the cycle of tag 0's last read still sees tag 0's registered tail flag.

Case 1 is R2-4 of the Sabie-C2C design review. The bench sends reads on one ID so that a new request is allocated in the cycle of the previous tag's last return buffer read, and in each later cycle up to that tag's R acceptance, with RREADY held low to widen the window. It uses OKAY, SLVERR and DECERR tags and puts a time limit on R. The RTL also carries an assertion that every allocated tag not yet fully read is head or some tag's successor.

Runs
----

``taskset -c 5 make -f model/model.mk model MODEL_THREADS=1`` gave the three rows below on one CPU and one thread, and ``taskset -c 5 make -f model/model.mk model-faults MODEL_THREADS=1`` then gave all sixteen counterexamples. The make file runs three threads by default. On one thread the flight latency 2 run took 266 s and 274 s in two runs, close to the 300 s limit. With the 2-bit epoch, an earlier version of the queue held 11,213,324 states at flight latency 1 and took 855 s, so the epoch was cut to 1 bit. A flight latency 2 run with a one-entry queue then took 359 s with its liveness property, so that run leaves the property out, and it keeps one queue entry.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - link, flight latency 1
     - 5,054,678
     - 31,445,814
     - 255 s
     - no error, every cover hit
   * - link, flight latency 2, one-entry queue, liveness left out
     - 6,990,960
     - 40,633,704
     - 274 s
     - no error, every cover hit
   * - tag tracker
     - 565,304
     - 4,048,304
     - 156 s
     - no error, cover hit 546,240 times

The model before the outbound queue was also run once by hand at flight latency 3 without its liveness property (17,228,940 states in 117 s on three threads) and with two read tags at flight latency 1 (12,052,712 states in 290 s). Neither run was repeated with the queue.
