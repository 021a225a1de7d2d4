Sabie-C2C design review
=======================

The plan was reviewed against the requirements before design work, by working concrete cases through it: ordinary traffic, errors, resets and mode changes, and the timing, clock and power budgets. A second review of the plan added cases R2-1 to R2-6. Each row gives the failing case, its severity, the fix now in the plan or the reason for none, and the test or run that covers it. The state of each test is given in the run records and the README.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A one-beat read at 0x1010 returned the whole line with the wanted beat second. A 4-beat WRAP at 0x1020 returned beats 0, 1, 2, 3 in place of 2, 3, 0, 1. A 4 KB burst spread over 64 tags had nothing to mark RLAST, and an error tag had nowhere to keep its response.
     - serious
     - Each tag holds its first beat, beat count, last-of-burst bit and response. R returns beats first to first+count-1 modulo 4 and drives RLAST on the last beat of a last-of-burst tag. WRAP bursts are cut into contiguous runs.
     - bench: narrow single beats, unaligned INCR, WRAP of 2, 4, 8 and 16 beats, 4 KB INCR on one ID, DECERR and SLVERR reads, each beat checked against the reference model
   * - DR-2
     - With tags of one ID chained, R stood idle for three cycles between tags: 7 core cycles (6.2 ns) per 64 bytes against 5 ns per READ_RESP, so a single-ID stream ran near 10.3 GB/s.
     - serious
     - The R sequencer moves to the successor tag when it issues the return buffer read of the current tag's last beat.
     - bench workload: single-ID read stream, FIGURE rx_read_cycles_per_64b; tag tracker model
   * - DR-3
     - Received credits moved the rx-side Gray counter by five in one step (0010 to 1100). A link_clk sample of 1110 decoded as 11, three credits that did not exist, and the next sample jumped by 253, which overflowed the far RX FIFO.
     - serious
     - The rx domain keeps a binary total of received credits, and a Gray counter steps toward it by one per rx cycle.
     - link model; bench run with the far die returning the largest credit counts allowed, checking that the credit count never exceeds 128 and the far FIFO never overflows
   * - DR-4
     - Both sides locked and left training on the far locked bit, then took the other's TRAIN flits still in flight as a link down. A side that locked late could leave at once without ever sending its own locked bit, and the other side waited for ever.
     - serious
     - A side leaves training only after seeing the far locked bit and sending 16 locked TRAIN flits. A locked receiver in training takes an IDLE as the far locked bit. A running link treats a locked TRAIN as IDLE and goes down only on an unlocked TRAIN.
     - link model at several flight latencies; bench runs with both sides locking in one cycle, each side first, and the far side retraining alone
   * - DR-5
     - A seventeenth doorbell reached a full inbound mailbox while software was busy. The READ_RESP packets behind it waited for software, which could itself be waiting for one of those reads.
     - serious
     - Doorbell credits, 16 per direction, return in header and IDLE flits. A doorbell at a full mailbox is a counted protocol error and never stalls the dispatcher.
     - bench run filling both mailboxes under read traffic; far-die run breaking the credit rule, checking PROTOCOL_ERRORS and that reads complete
   * - DR-6
     - ``rx_rst_n`` alone cleared the RX FIFO write pointer from Gray(70) to zero. The core side saw a non-empty FIFO before the link down reached it and popped flits a whole lap old, one of them a stale DOORBELL. ``core_rst_n`` alone did the same to the TX FIFO.
     - serious
     - Both halves of each two-clock FIFO and both ends of each Gray counter are reset by either domain's reset, asserted asynchronously into a synchronizer on each side's own clock.
     - bench: each reset alone in mid-traffic at several cycle offsets, an access in the first cycle after each reset, resets at the minimum length alone and together
   * - DR-7
     - Tag 7 completed with SLVERR at a link down and was reused after training. The old READ_RESP for tag 7 then arrived first, and the new read returned the old address's data with OKAY.
     - serious
     - READ and READ_RESP carry a 2-bit link epoch, kept per tag. A response with the wrong epoch or for a free tag is dropped and counted, and still returns its credits. The far completer answers or drops a READ within three link downs.
     - link model; bench run that retrains with reads outstanding and has the far die deliver the old responses afterwards
   * - DR-8
     - An OCC that switched between scan_clk and the functional clock through synchronizers on scan_en kept the scan leg open after scan_en fell. The trigger edge reached every core and link flop as an extra slow capture, and on return to shift the first one or two shift edges were lost on the 13 core and link chains.
     - serious
     - A plain mux on scan_en chooses between scan_clk and the pulse gate, with a clock gating check so that scan_en changes only while scan_clk is low and the gate is closed. The glitch-free switch serves test_mode alone, and the pulse gate's SE is tied low.
     - OCC simulation counting pulses at each OCC output in shift, across the trigger and in capture; scan shift simulation of shift, capture, shift on the final netlist (run signoff-1)
   * - DR-9
     - With test_mode and scan_en free and no clock groups, the merged flow SDC timed core_clk against scan_clk on every core path (closest edges 9.778 ns and 10 ns, 222 ps apart), and ring_clk against scan_clk within 2.0 ns, less than the ring's 2.2 ns input delay.
     - serious
     - Each leg of each OCC and test mux carries a generated clock, and the legs are declared physically exclusive. No asynchronous clock groups are used.
     - flow timing report at placement with no core_clk to scan_clk path; signoff early run (sdc, constrained, exceptions) in every mode
   * - DR-10
     - A copy turned by 90 degrees lays its M7 wiring and its M8 and M9 grid across the chip's, and leaves the chip none of the reserved M7 tracks.
     - serious
     - The block is placed in R0, MX, MY or R180 only. The M7 bands are symmetric about the vertical center line, so mirrored copies offer the same tracks.
     - floorplan check script (band share, symmetry, no block wire in a band), on the placed design in CI and on the final layout in run signoff-1; integration notes
   * - DR-11
     - IR drop was judged at the typical corner, while the targets are at SS (0.63 V, 100 C), where 3% is 18.9 mV and the macros' fixed power draws 11% more current.
     - minor
     - IR drop is judged at SS.
     - signoff ir at SS with the workload's activity, fed at the points that the integration notes state: 2.2% (runs ir-1 and signoff-1)
   * - DR-12
     - The flit buses were planned across the macro column on M5, which is a vertical layer.
     - minor
     - The buses cross the column on M6, whose strap pitch there leaves the tracks free.
     - congestion map and layout picture at global route; on the final layout 286 wire segments cross the FIFO column on M6, against 44 on M2 and M4 through the gaps between macros (run signoff-1)
   * - R2-1
     - A WRITE cut off after its header and one data flit by a link down was completed by three TRAIN flits taken as data, and the far die wrote 48 bytes of training words. A cut READ_RESP filled its tag with TRAIN words and returned them with OKAY.
     - serious
     - Each receiver holds back a packet until the flit after its last flit, and discards it if that flit is an unlocked TRAIN. ``phy_tx_data`` resets to an unlocked TRAIN. The completer acts only on whole packets.
     - link model; bench runs cutting packets short on each side
   * - R2-2
     - ``core_rst_n`` alone cleared the tracker and the epoch register. A READ of the old session with tag 0 and epoch 0 was still answered by a slow completer, and matched a new READ with the same tag and epoch.
     - serious
     - The completer discards, at each link down, every READ that arrived before it and never answers it later. Correctness no longer rests on the epoch surviving a reset.
     - link model; bench run with a slow completer across ``core_rst_n``
   * - R2-3
     - A packet started when credits covered it, before all its flits were visible in link_clk. With Gray bits of different delays inside the crossing bound, the FIFO ran empty in mid-packet, and the link cannot express a gap.
     - serious
     - The TX FIFO publishes its write pointer to the link side only at packet boundaries, so every visible flit's whole packet is visible.
     - link model; bench runs of sustained writes with random clock phase
   * - R2-4
     - A read on an ID allocated after the ID's only tag had issued its last return buffer read, but before R accepted that beat, was linked behind the old tag and never became head, so every later read on that ID hung.
     - serious
     - A tag leaves its ID's chain when its last return buffer read is issued, so a later request on that ID becomes head. Only its free bit waits for R acceptance.
     - tag tracker model; RTL assertion; bench run with RREADY held low across a new read on the same ID
   * - R2-5
     - With ``core_rst_n`` held for 1 us while the link and rx domains ran, the aligner locked and sent the locked bit, the far side left training and sent 16 doorbells into a FIFO held in reset. Their flit and doorbell credits never returned.
     - serious
     - The locked bit is sent only when the aligner is locked, the core is out of reset and both flushes are complete. Packets that arrive after that are stored even before this side leaves training.
     - link model; bench run holding ``core_rst_n`` long with doorbells queued at the far die
   * - R2-6
     - With 10 doorbells unread at the far mailbox and four in the TX FIFO, a retrain that restarted doorbell credits at 16 let 16 doorbells reach six free entries. Keeping the credits instead lost the four flushed ones for good, and four such retrains stopped doorbells.
     - serious
     - Each session starts with no doorbell credits. The receiver grants one for each free inbound entry when the link comes up, and one for each later pop.
     - link model; bench run retraining with doorbells in flight

Tape-out base
-------------

Release 1.0 was reviewed for tape-out from its layout picture, worst paths, macro margins, timing models, LEF and final netlist. Each part of the work that followed is a case below (TB-1 to TB-6), and so is each trap that a review of the plan for that work found (T-1 to T-5).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - TB-1
     - The layout held no spare cells. After first silicon, a fix that keeps the base layers had nothing to connect to.
     - serious
     - 32 spare clusters of 16 kit cells, inputs tied and outputs open, fixed on a grid over the standard-cell area outside the macro keep-outs.
     - ``make check-spares`` on the final database, run signoff-4
   * - TB-2
     - Synthesis folded the ID register (0x0C2C0001) into the read mux, so a metal revision could not be marked in it.
     - serious
     - Bits 3:0 are the metal revision, each from a kept tie pair whose two ties both carry a V1 via and M2.
     - ``make check-spares``, bench ``+test=csr`` reading 0x0C2C0001, ECO trial metal-eco-1
   * - TB-3
     - The fill was filler cells only, with no decap in the core at 1.125 GHz.
     - minor
     - Decap before detailed routing in the route and eco stages, filler in the gaps left.
     - ``make check-spares`` counts the decap in the final database, run signoff-4
   * - TB-4
     - Hold into the window table macros was +5.6 ps and +9.5 ps at FF, and +9.6 to +11.5 ps into the FIFOs and the return buffer, all resting on the typical-only view's 50 ps hold time.
     - serious
     - At least 15 ps of hold slack at FF into every macro input in every mode. The flow repairs the macro inputs against 25 ps of hold uncertainty.
     - ``make macro-margins`` and signoff's slack, run signoff-4
   * - TB-5
     - The Liberty models missed flat timing by up to 299 ps (run models-1), so ``make signoff`` failed on a clean checkout.
     - serious
     - Models written from the project's own timing queries of the flat block, as the integration notes describe.
     - ``make check-model``, run models-2
   * - TB-6
     - The eco stage reroutes every signal wire, so it cannot make a metal-only change.
     - serious
     - A metal-only ECO stage for the next revision that holds every unchanged net as special wiring and routes only the changed nets.
     - trial metal-eco-1 on a scratch copy
   * - T-1
     - The kit has no scan flop with an asynchronous reset, and scan spares kept off the chains would fail the floorplan check's count of scan cells and the scan simulation's trace.
     - serious
     - One ``DFFHQNx1`` and one ``DFFASRHQNx1`` per cluster, outside the chains. The scan step leaves out every flop whose clock reaches no port.
     - ``make check-floorplan-final`` and ``make scan-sim`` on the final database, run signoff-4
   * - T-2
     - The sign-off command reports constant outputs only at the block's ports, so an allowance for the spare outputs would match nothing and fail.
     - minor
     - No allowance for the spare cells.
     - signoff's structure check, run signoff-4
   * - T-3
     - Placement's ``repair_tie_fanout`` replaces every tie that is not dont_touch with one beside each load, which would move a revision tie away from its twin and give each spare input a tie of its own. A dont_touch spare flop stops the clock tree builder.
     - serious
     - The revision ties, their twins, both nets of each pair and the spares' tie nets are dont_touch. The spare flops are free.
     - ``make check-spares``
   * - T-4
     - The eco stage removes all filler and refills with filler only, so decap placed at routing is gone from the final database. The kit's Liberty has no decap cell, so power and IR do not see it.
     - serious
     - Decap is inserted again in the eco stage before its detailed route. The decap count is taken on the final database, and the plan states what power and IR leave out.
     - ``make check-spares``, run signoff-4
   * - T-5
     - An incremental detailed route on this block stopped with DRT-1231, so the eco stage reroutes every signal wire. The router moves neighbours and clock trunks whatever their wire type, and removing filler changes the base layers. A tie's output pin is reached through V1, so a flip cannot be made in M1 and M2 alone without a via on each tie.
     - serious
     - The metal-only ECO stage keeps fill in place, holds unchanged nets as special wiring from the DEF and routes only the changed nets. Both ties of a pair carry a via and M2.
     - trial metal-eco-1, whose record states the layers that changed

Revision 2
----------

Revision 2 adds STATUS bit 4 as a metal-only change of release 1.1. Before the work started, the plan for it was worked through against the released project and the sign-off command's rules. Each finding is a case below (E-1 to E-5), together with the corner spacing that the first routed ECO broke (E-6).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - A 256-beat write burst is accepted with the link up, a retrain follows its first packet, and its W beats come one every 20 core cycles. The burst's error response is fixed at AW acceptance, and the packetizer drops each later packet while the link is down, after the flush is over. A bit that ends with the flush reads 0 while DROPPED_WRITES still steps.
     - serious
     - Bit 4 stays 1 while the flush runs or an OKAY write burst accepted before the link down is still active with the link down. The bench compares DROPPED_WRITES after the first bit 4 = 0 read with its value after the burst's B response and at link up.
     - bench run credits (retrain case), run gap-1, fault ``eco_bit4_flush_only``
   * - E-2
     - The count lags ``flush_request`` by 3 to 4 core cycles, so a bit exact to the cycle needs a spare flop on ``core_clk``. Clock and reset nets are routed on M4 to M7, and the ECO stage reroutes every changed net, so the stage would stop or the frozen V4 to M9 check would fail.
     - serious
     - Bit 4 is defined by register reads and built from spare gates only, from registers one cycle behind ``flush_request`` and ``link_active``. The ring's spacing of accesses (at least about 13 core cycles) covers the lag. Every tapped net had its base wiring on M2 to M4, and the edit log lists each with its layers.
     - plan, Revision 2; ECO edit log and frozen check, runs metal-eco-2 and signoff-5
   * - E-3
     - The design already has twelve bench runs, the sign-off command's maximum. The command draws its own mutants, so mutants of the new logic cannot be asked for, and the bench held DROPPED_WRITES only as a lower bound.
     - serious
     - The new cases are folded into the credits, training, reset_link, reset_mix and reset_core runs. Three deliberate bad patches are faults that must fail the bench. The assertion compares two DROPPED_WRITES reads. CI runs the function checks and the faults on the revision 2 RTL.
     - ECO configuration's faults, ``make ci``, run signoff-5
   * - E-4
     - Revision 1 to 2 flips bits 0 and 1, but the ECO stage flipped one bit, and ``make check-spares`` read REVISION from the base RTL, so it failed on the ECO database. Bit 2's stacked V2 stays if its net is untouched, so the revision wire check still fails.
     - serious
     - The ECO stage takes the old and new revision and flips every bit that differs. ``make check-spares`` reads REVISION and the used spares from the RTL copy and the ECO that the database was built from. The revision wire check stays a listed miss.
     - ``make check-spares`` and ``make check-spares-bad`` on the ECO database, run signoff-5
   * - E-5
     - ``link_rst_n`` or ``rx_rst_n`` during a flush clears the link domain's flushed-write count, so the writes discarded in the last few link cycles are never counted, which the interface did not state for ``rx_rst_n``. LINK_DOWNS saturates at 0xFFFF, so a bit that rose on its step might never rise.
     - minor
     - The interface states the loss bound for both resets in both revisions, and bit 4 falls with the flush then. Bit 4 rises at the link down, not on the LINK_DOWNS step, and may read 1 after ``core_rst_n`` until the first flush ends.
     - interface, Resets; bench sweeps of ``link_rst_n``, ``rx_rst_n`` and ``core_rst_n`` across the count crossing (reset_link, reset_mix, reset_core)
   * - E-6
     - The first routed ECO (run metal-eco-2) broke the M2 and M3 corner spacing in four places between a changed net and a held one, which signoff's routing and DRC checks found. The router does not check corner spacing to special wiring.
     - serious
     - The ECO stage runs the router's checker on the spliced layout and routes again with a keep-out at each corner spacing marker on a changed net.
     - ECO route rounds, run signoff-5

Revision 3
----------

Revision 3 fixes the commit pointer crossing of both two-clock FIFOs and is taped out again from synthesis as release 2.0, in the frozen outline with release 1.2's pins. The job was worked through against the RTL, the plan and the sign-off command's rules before the work started. Each finding is a case below (C-1 to C-6). RTL freeze is declared again at commit b7320b7, the revision 3 RTL, with C-1 and run cdc-gap-1 as its reason.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Up to revision 2 a commit moved the published commit pointer by a whole packet, and it crossed as a Gray count through two plain flops. A capture in the synchronizer's window can be half old and half new: 82 to 87 is Gray 01111011 to 01111100, and 01111001 decodes as 81. The TX reader, which sends a packet's flits without looking at ``read_valid``, then sends a flit twice inside a WRITE. Simulation with the plain ``c2c_sync`` cannot show it, and signoff's crossings check does not judge Gray coding.
     - serious
     - The commit pointer crosses as a word held stable under a request and acknowledge handshake, so a packet's flits become visible together (plan, Two-clock FIFO). A Gray follower that steps by one was rejected: it makes ``commit_seen`` pass through mid-packet values, which the TX reader does not tolerate.
     - run cdc-gap-1 (``make cdc-fifo-gap``) on revision 2; ``make cdc-fifo`` on revision 3; fault ``commit_jump_unchecked``
   * - C-2
     - The assertion that a Gray count changes one bit per edge fails at the first commit of revision 2, so a gap run with it on never reaches a flit. The bench's core half period rounds to 0.444 ns, so its edges fall on an 8 ps grid against link_clk, and a narrow window may never be hit.
     - serious
     - The crossing test replaces ``c2c_sync`` with a model in which a bit that changes within 25 ps before or 15 ps after the edge takes its old or new value at random from a seed, with clocks that drift through every phase. The gap run uses revision 2's own RTL, which has no assertions, and the record counts the commits in the window. A second fault is caught by the assertions alone.
     - runs cdc-gap-1 and cdc-1; faults ``commit_jump_unchecked`` (``make cdc-fifo``) and ``cdc_commit_jump_checked`` (bench)
   * - C-3
     - FLUSH waits four link cycles for the last pointers to cross, and the readers discard only while ``flush_request`` is high. The handshake can take up to 11.23 ns, so an old WRITE could leave after the link is up, uncounted, or an old READ_RESP or DOORBELL could be popped in the new session with its credits.
     - serious
     - The flush reports wait for each FIFO's ``write_settled``, which rises only after the reader has taken the last commit word. The settle count stays at four link cycles for the credit counts, derived in the plan (Flush timing).
     - ``make cdc-flush``: link down by a CSR retrain and by the far side, and each of ``core_rst_n``, ``link_rst_n`` and ``rx_rst_n`` alone, at every reader cycle from 0 to 17 after a commit of each FIFO; ``make cdc-flush-bad``
   * - C-4
     - Every multi-bit crossing relied on its kind being right without a check, and the configuration named the commit pointer a Gray synchroniser.
     - minor
     - The plan's crossing table lists each multi-bit crossing with its source register, width, kind and assertion. The assertions are in the RTL and run in every bench run and in the crossing tests. The configuration names the commit words as qualified and their toggles as synchronisers.
     - bench (19 of 19 with the assertions on), signoff crossings check
   * - C-5
     - The ECO stage flipped a revision bit by moving its loads to the twin tie and routing the bit net again, so a trial flip changed V1 to M3 whatever the base allowed, and the router had stacked a V2 on bit 2's tie.
     - serious
     - Each revision bit has a driver buffer between its two ties, joined to the chosen tie by flow-drawn M2 on one track, and the ECO stage moves that M2 bridge in place.
     - ``make check-spares`` (revision wires), ``make revision-trial``
   * - C-6
     - A new clock tree a few picoseconds later than release 1.2's passes every block check, while the chip balances its mesh routers against release 1.2's ``core_clk`` legs and AXI hold at FF is +1.1 ps with zero hold budgets.
     - serious
     - The ``core_clk`` legs and the mean ``core_clk`` arrival at the AXI port registers must stay within 5 ps of release 1.2's at SS and FF, or the integration notes give the new figures and the README lists the miss.
     - ``make check-clocks`` and signoff's clock arrival figures, run release-2.0

1.25 GHz grade
--------------

The 1.25 GHz grade is revision 3 closed at a core_clk period of 800 ps by implementation alone, in release 2.0's outline and pins (plan, Speed grade). Before the work started, the job was worked through against the released project, its constraints, make files and records, and the sign-off command's notes. Each finding is a case below (G-1 to G-5 and K-1 to K-4, where K-1 takes the place of G-4 with release 2.0's thread count), and so is each fault that the work itself found (S-1 to S-4).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - A new clock tree that lands a few picoseconds later than release 2.0's passes every block target, because ports are timed against the block's own mean arrival, while the chip balances its mesh routers against release 2.0's ``core_clk`` legs and AXI hold at FF has zero hold budgets.
     - serious
     - The grade's ``core_clk`` legs (func, pulse, shift) and the mean ``core_clk`` arrival at the port registers stay within 5 ps of release 2.0's at SS and FF, and no AXI port register lies more than 40 ps from the mean. The grade keeps release 2.0's clock tree script and macro places.
     - ``make grade-check-clocks`` and signoff's clock arrival figures
   * - G-2
     - The crossing bound of 0.8 ns was derived below 888.9 ps. At 800 ps it equals one step of a Gray count launched on ``core_clk``, leaving nothing for the skew that ``-ignore_clock_latency`` leaves out.
     - serious
     - The grade's constraints bound every crossing, reset port and held port at 700 ps, below the core period, and the grade's locked limits hold that ceiling.
     - signoff's sdc, constrained and exceptions checks on the grade; run grade-gap-1
   * - G-3
     - A limits file that the team writes for a configuration with no locked file of its name is only noted by the lock check, and ``core_clk`` in shift, ``mbox_irq`` and the scan port budgets stood in the configuration only.
     - serious
     - The grade's limits are locked and hold those budgets. Their entries leave the grade's configuration, and ``make check-grade-config`` holds the configuration and design file to the base's with only the grade's differences.
     - ``signoff lock``, ``make check-grade-config`` and ``check-grade-config-bad`` (in CI)
   * - G-5
     - The test programming note gives ``core_clk`` as 888.9 ps in capture, with trigger windows at that period, so a tester set up from it screens 1.25 GHz parts at 1.125 GHz.
     - serious
     - The grade hands over its own note at 800 ps (doc/test_programming_1p25g.rst), written from the base's by a script that replaces every figure that follows the core period, with the OCC simulation at 800 ps.
     - ``make check-grade-test-note`` and ``-bad`` (in CI); ``make occ-sim CORE_PERIOD_PS=800``
   * - K-1
     - The back-end stamps carry the thread count, and release 2.0 was built and recorded at 14 threads, so a rebuild at another count is not signoff-7's layout. Two clones side by side also share the crossing tests' CPU pinning.
     - serious
     - Each configuration is built at the thread count of the run that recorded it (release 2.0 at 14 on CPUs 0 to 13), and the two release builds run one after the other, each from its own clean clone.
     - the release runs
   * - K-2
     - The 0.7 ns ceiling also binds the reset and held ports. Shift's worst path in signoff-7 is ``core_rst_n`` to ``table_index[0]`` at 711.7 ps, which a gap run of func and capture alone would not show.
     - serious
     - The gap run timed all three modes at SS and FF with the reset and held ports as a class of their own. The flow constraints bound the reset ports at 700 ps, so the placement and later repairs shorten the reset tree, and the test programming note takes 700 ps as the reset settle time before a trigger.
     - run grade-gap-1 (-11.7 ps on 8 endpoints in release 2.0's layout); signoff's slack check on the grade
   * - K-3
     - The drop-in bar held the functional legs and the functional mean arrival. The pulse leg shares the tree below the mux, so the capture-mode mean can move by up to 15 ps within those bars, while AXI input hold at FF in capture is +8.2 ps with zero hold budgets.
     - serious
     - The mean ``core_clk`` arrival in capture also stays within 5 ps of release 2.0's (280.8 ps at SS, 174.9 ps at FF).
     - signoff's clock arrival figures in capture
   * - K-4
     - A Gray count launched on ``core_clk`` steps every 800 ps. A 700 ps bound plus up to 80 ps of skew at each end gives 860 ps, more than one step.
     - serious
     - Every crossing launched on ``core_clk`` is bounded at 600 ps in the grade's constraints, the core period less both skew targets, rounded down (plan, Speed grade). The locked ceiling stays 700 ps for the others.
     - run grade-gap-1: ``pop_gray`` 202.8 ps and ``grant_gray`` 199.0 ps against 713.1 ps in release 2.0's layout
   * - S-1
     - Release 2.0's flow constraints put a hold-only uncertainty on the SRAM clock pins. A pin's uncertainty replaces its clock's, for setup too, so the flow timed every SRAM input with no setup uncertainty and read the return buffer's address paths 25 ps more optimistically than signoff. The 40 ps setup figure added in release 2.0 covered that with 15 ps to spare.
     - serious
     - The grade's flow constraints give each SRAM clock pin its clock's own setup uncertainty beside the hold figure, so no setup margin is left there. Release 2.0 keeps its constraints.
     - run grade-gap-1: 25.0 ps on every return buffer endpoint before, 0.0 ps after, register endpoints 0.0 ps
   * - S-2
     - The eco times one corner a session. Its hold round at FF put hold buffers on paths that the SS round had left a few picoseconds from failing: 132.2 ps at SS on the return buffer address for 46.1 ps of hold at FF, and the grade's first layout ended at -86.5 ps.
     - serious
     - The grade's eco runs three rounds. The SS round lists the nets of every path within 30 ps of failing at SS, the FF round holds them as dont_touch while it repairs hold, and a last SS round repairs setup by sizing after the FF round's reroute.
     - runs grade-1 and grade-2
   * - S-3
     - The locked bench's ``clear_of_edges`` reads each clock's last edge time, which the clock process may not yet have updated in the same time step. At 800 ps the csr test's ring reset falls on a ring edge, the bench counts that edge as one in reset, and the run fails on ``ring_out_valid`` although the ring node clears it at the first edge after the reset.
     - serious
     - The guard now checks the latest and the next rising edge of every clock, each published by its own generator (P-2), and the bench fails on its own when a reset or test input moves in the time step of a rising edge (P-5).
     - runs grade-bench-1 and grade-bench-2
   * - S-4
     - The project's flush test ran its clocks at commensurate periods on a 1 ps grid. At 800 ps every core, link, rx and ring edge repeats each 4 ns, so some reader phases never occurred, and a core reset fell on a core edge through the same race as S-3.
     - serious
     - The flush test runs with 1 fs precision and a fixed ppm offset on each clock, and its reset guard compares the next edge's time as well as the last. Pairs of commits aimed at the last writer edge before a flush now reach the planted case at both periods (P-1).
     - ``make cdc-flush`` and ``cdc-flush-bad`` at both periods, run flush-1

Grade's second pass
-------------------

The first pass at the grade ended with two faults that its records traced, neither a limit of the design: the bench's reset guard raced a clock edge of the same time step at 800 ps (run grade-bench-1), and the merged flow constraints bounded the PHY receive inputs into the rx test leg with their 350 ps functional input delay counted, so the eco's last round at SS swapped hold buffers that FF needs (run grade-3). The second pass was worked through against the bench, the constraints, the make files and the grade's records before it started.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P-1
     - Revision 3's flush waits for each commit handshake to settle, so on the good RTL no flush ends with a commit still crossing. A flush test that counts such flushes and fails at zero fails on the good design at every period.
     - serious
     - The flush test counts, for each FIFO, the flushes in which a commit is still crossing at the link edge where every other flush condition is met, so that only the settle wait holds the flush, and the sweep fails if either count is zero. The planted fault then ends those flushes with the commit crossing.
     - run flush-1: ``make cdc-flush`` and ``cdc-flush-bad`` at 800 ps and 888.9 ps, and the sweep without its aimed pairs, which fails on both counts
   * - P-2
     - The clock generators' half periods round to the bench's 1 ps precision: 444.45 ps runs as 444 ps, and reset_mix's 1.001 ns rx clock as 1.000 ns. A guard that predicts edges from the nominal period drifts by about 3.8 ns by the csr test's ring reset at 888.9 ps and guards times where no edge falls, while every 800 ps run, where the half periods are exact, passes.
     - serious
     - Each generator publishes its next rising edge at its falling edge, from its own first half period, so the prediction carries the rounding. The generators' start times and delays are unchanged, since they set signoff-7's bench figures.
     - run grade-bench-2: every bench test at both periods, csr and reset_mix with ``+seed`` 1 to 8
   * - P-3
     - "No tighter and no looser than the mode constraints" read literally drops the flow's own constraints that no mode constraint holds: scan_en's timing at the OCC scan muxes, test_mode's bound and the SRAM clock pins' hold figure. The flow then stops on an unconstrained endpoint and the 15 ps SRAM hold margin at FF is lost.
     - serious
     - The rule applies to paths that a mode constraint times. The flow-only constraints stay, each listed with its reason.
     - run grade-bounds-1
   * - P-4
     - The back-end stamps hash every constraint file, so any constraint edit reruns placement, clock trees, routing and every eco round, and grade-4 is a new closure, with grade-3's func and pulse legs already 3.5 and 3.8 ps from release 2.0's against a 5 ps bar. An edit that lands after grade-4 makes the grade's sign-off rebuild and sign a layout that no attempt recorded.
     - serious
     - The list of bounds is built on grade-3's database without a flow run, every constraint edit lands before grade-4, grade-4 is judged at placement and after the clock trees with the legs, and the sign-off log shows no back-end stage rebuilt.
     - runs grade-bounds-1, grade-4 and grade-signoff-2
   * - P-5
     - Each reset also feeds the other domains' synchronizers, so a check held to its own domain's clock passes a guard that protects only that clock. The simulator's seed moves neither the clock phases nor the order of a time step, so eight csr runs with simulator seeds 1 to 8 may repeat one case.
     - serious
     - The bench's check compares every reset and test input with every clock, scan_clk included, each move with the latest edge and each edge with the latest move. The seeds of the runs are the bench's ``+seed``, which moves every clock's start time.
     - run grade-bench-2: the check fails on the old guard (csr at 800 ps, ``+seed=1``) and passes on the mended one

Link-down mend
--------------

Release 2.0 lost doorbells and one kind of WRITE at a link down without trace, and two checks were weaker than the project claimed. The faults were worked through against the RTL and the interface before the mend, and the mend keeps revision 3's outline, pins and ID. Each fault is a case below (L-1 to L-7), and so is each fault that the mend itself met (L-8 to L-11). L-12 to L-16 are reports that a ``link_rst_n`` or ``rx_rst_n`` cleared or misjudged before the core had them, worked through against the mended RTL after its first sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L-1
     - The mailbox popped an outbound doorbell when the packetizer took it. A retrain while the DOORBELL waits in the TX FIFO behind writes that have no credit flushes it, and MBOX_OUT_STATUS then shows nothing queued, with no counter moved.
     - serious
     - An outbound entry stays queued until link control reports its DOORBELL delivered, and during a flush the send pointer returns to the oldest entry not delivered (plan, Response path).
     - bench, mailbox run: doorbell behind writes at a retrain
   * - L-2
     - A DOORBELL whose flit is followed directly by the block's own unlocked TRAIN is discarded by the far side's hold-back rule, while the block counted it as sent. A doorbell credit returned a few nanoseconds before a protocol error loses the doorbell at some offsets.
     - serious
     - The transmitter reports a DOORBELL delivered only when the flit after it is not an unlocked TRAIN (judged from ``phy_tx_data`` since L-16), and the report crosses to the core as the Gray count ``delivered_gray``.
     - bench, mailbox run: 24 offsets of a READ header after a doorbell credit
   * - L-3
     - The dispatcher discarded the whole RX FIFO during a flush, so a DOORBELL committed just before the link down, or behind another commit still crossing, never reached the inbound mailbox.
     - serious
     - The dispatcher drains the RX FIFO through the flush, passes every DOORBELL and discards the rest. ``read_discard`` is gone from the FIFO.
     - bench, mailbox run: 1 to 3 DOORBELLs directly ahead of a READ header
   * - L-4
     - A WRITE whose last flit leaves in the last cycle of UP is discarded by the far side but was neither applied nor counted in DROPPED_WRITES.
     - serious
     - The transmitter counts such a WRITE as cut off (judged from ``phy_tx_data`` since L-16).
     - bench, epoch run: 40 writes and a READ header at 5 offsets; ``make cdc-flush`` counts it in every trial
   * - L-5
     - In test mode the reset synchronizers are bypassed, so the rx domain can see a reset at a single ``scan_clk`` edge, and ``$past`` in the Gray step assertions reached across it: ``doorbell_gray_step`` stopped a capture pattern that works.
     - minor
     - Every step and word-stable assertion compares only two edges at which its domain was out of reset.
     - bench, reset_link run: the one-edge reset pattern with the link down and training
   * - L-6
     - The crossing configuration listed the binary counts beside seven Gray counts with a wildcard, while the written reason covers only the top bit, so a binary multi-bit crossing from a lower bit would pass.
     - serious
     - Each binary count is listed by its top bit alone, as the netlist names it.
     - fault ``cdc_flushed_binary`` (release runs), run linkdown-1
   * - L-7
     - Every mode constraint holds ``scan_en`` by case analysis, so no sign-off mode times it to the SE pins, the clock gates or the OCC scan muxes, while the test programming note gives its window as checked.
     - serious
     - ``make check-scan-enable`` times every ``scan_en`` path on the final layout at SS and FF with the flow's window and scan mux checks, and ``make signoff`` runs it.
     - ``make check-scan-enable`` and ``check-scan-enable-bad``
   * - L-8
     - The first mend pulsed the cut-off WRITE's count in the cycle after UP ended. After an ``rx_rst_n`` alone, link control is still in reset then, and the count was lost (7 of 72 ``rx_rst_n`` trials of ``make cdc-flush``).
     - serious
     - The transmitter held the count until FLUSH. Since L-12 the count is reset by ``core_rst_n`` alone, and since L-16 a cut WRITE is counted from the framing of ``phy_tx_data`` two edges after its last flit.
     - run flush-2
   * - L-9
     - Once the dispatcher drains instead of discarding, a commit that reaches the reader after ``core_flushed`` was reported could be popped after ``flush_request`` falls, in the new session and with its credits.
     - serious
     - ``dispatch_flushed`` falls again when the FIFO shows flits, and FLUSH ends only while ``core_flushed`` is seen high at least four link cycles after the reports (plan, Flush timing).
     - ``make cdc-flush``, every reader cycle after a commit of the RX FIFO
   * - L-10
     - The one-edge reset clears the ring node's request toggle while its synchronized response toggle still reads the old value, and in shift ``scan_en`` opens the word's clock gate, so ``request_word_stable`` fired at bench seeds 1, 2 and 5. ``response_word_stable`` fires the same way when test mode is entered with the link up.
     - minor
     - Both word-stable checks skip the edge after a shift edge, where no word crosses.
     - bench, reset_link run at seeds 1 to 6
   * - L-11
     - The new test-mode session runs with ``ring_rst_n`` high. On the final netlist scan chain 15 drives the ring node's outputs in shift, and the bench's ring master judged those words as responses, so gatesim failed on the final netlist while the RTL and the synthesized netlist passed.
     - minor
     - The ring master leaves the node's output unjudged during that session, as the first session does for ``phy_tx_data``.
     - runs signoff-8 and signoff-9
   * - L-12
     - The delivered report crossed as ``delivered_count`` and ``delivered_gray`` on link_clk and ``delivered_binary`` and ``delivered_seen`` on core_clk, all reset by any of ``core_rst_n``, ``link_rst_n`` and ``rx_rst_n``. A ``link_rst_n`` or ``rx_rst_n`` up to about 3.6 ns after the edge that launches the IDLE behind a DOORBELL cleared the report before the mailbox took it, and the doorbell left again once the link was up, so the far mailbox held it twice.
     - serious
     - The report counts are reset at both ends by ``core_rst_n`` alone, through ``u_reset_core_link``, ``u_reset_core_rx`` and ``core_total_rst_n`` (plan, Link control as built).
     - bench, mailbox run: a link or rx reset 0 to 4.2 ns after the IDLE behind a DOORBELL, 30 trials
   * - L-13
     - ``flushed_count`` and its core copies had the same resets. An ``rx_rst_n`` in a flush of 15 WRITEs cleared the count of the writes discarded in the last nanoseconds before it, and DROPPED_WRITES rose by 14 or 13.
     - serious
     - as L-12
     - bench, epoch run: ``rx_rst_n`` at 16 offsets through a flush of 15 WRITEs; reset_mix run: the ``rx_rst_n`` sweep after a far retrain holds DROPPED_WRITES to the writes that never reached the far die
   * - L-14
     - ``error_count`` on rx_clk and its core copies had the same resets, so a ``link_rst_n`` or ``rx_rst_n`` 2 to 5.75 ns after a protocol error was received lost it from PROTOCOL_ERRORS.
     - moderate
     - as L-12
     - bench, training run: a WRITE kind from the far die, then a link or rx reset at 8 offsets each
   * - L-15
     - A ``link_rst_n`` that reaches the transmitter while a WRITE is leaving, or in the cycle after its last flit, puts the reset's unlocked TRAIN marker directly behind it, so the far side discards the WRITE. The same reset cleared ``tail_write``, ``cut_pending`` and the packet position, so the WRITE was neither applied nor counted. A WRITE cut off by the link going down and then by a ``link_rst_n`` before FLUSH was lost from ``cut_pending`` in the same way.
     - serious
     - The transmitter counts a WRITE whose header left as cut off when the flit after its last one is an unlocked TRAIN, from registers that ``core_rst_n`` alone resets (L-16). ``cut_pending`` is gone. WRITEs still in the TX FIFO stay uncounted at a ``link_rst_n``, as the interface states.
     - bench, reset_link run: ``link_rst_n`` on each flit of a WRITE and the cycle after it, 10 steps
   * - L-16
     - A reset is asserted asynchronously, so at the first edge after it ``phy_tx_data`` and the transmitter's other registers can take it at different edges. With the report counts out of the link reset, a reset that turns ``phy_tx_data`` into the TRAIN marker one edge before it clears ``delivered_doorbell`` reports the cut DOORBELL as delivered, and the mailbox retires a doorbell that the far side discarded (0.3 ns of skew on one register, in simulation). Judging the reports from ``phy_tx_data`` and the framing registers' outputs mended the doorbell, but 0.3 ns of skew between ``phy_tx_data`` and ``remaining`` at a WRITE header's edge still counted a WRITE that never left, or missed one that left, at 3 to 6 of 71 offsets.
     - serious
     - The transmitter frames the flits that left once more from ``phy_tx_data`` alone, as the far side frames them, and judges delivery and cut-off from that framing; ``flushed_write`` counts only WRITEs discarded whole (plan, Receiver and transmitter rules as built).
     - bench, mailbox, reset_link and reset_mix runs; simulations with 0.3 ns of reset skew on each register group of the transmitter, outside the project (run resets-1)

