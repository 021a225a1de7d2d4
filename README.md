# Sabie-C2C

Sabie-C2C is the chip-to-chip link bridge of a many-core server die, implemented in ASAP7. An AXI4 slave at 1.125 GHz (128-bit data, 48-bit address, 8-bit ID) takes requests from the on-die mesh, cuts them into 64-byte packets, translates them through a 256-entry window table and sends them over a 16-lane link at 1.0 GHz. Read data returns on a forwarded receive clock and leaves the R channel in AXI order per ID, through 32 read tags and a return buffer. A doorbell mailbox runs in each direction, and a 250 MHz register ring carries control, status and window table writes. The block holds eight SRAM macros and is closed in functional, scan-shift and at-speed capture modes.

## 1.25 GHz grade (not signed off)

The 1.25 GHz grade (configuration `sabie_c2c_1p25g`) is revision 3 with `core_clk` at 800 ps, in release 2.0's outline and pins, closed by implementation alone: the RTL, the other clocks and every budget are the base's. It has locked limits of its own (`signoff/sabie_c2c_1p25g.limits.toml`), its own configuration, design file, constraints (`constraints/sabie_c2c_1p25g/`), flow settings (`flow/sabie_c2c_1p25g/`) and test programming note (doc/test_programming_1p25g.rst), and `make grade-TARGET` runs any target for it, in build folders of its own. It is not signed off and not released. Release 2.0 stays the block's release, and its configuration, constraints and records are unchanged.

The grade's figures come from run grade-signoff-2 (`make grade-signoff` with `--record`, which wrote the grade's rows in `runs/signoff.csv`), on the layout of run grade-4, which the grade's flow at commit 11f2443 builds from placement at 12 threads. Its log shows no back-end stage rebuilt. Signoff passed 28 checks, and bench, coverage, mutants and gatesim pass at 800 ps with the mended bench. What is open, each in `tb/pending`:

- Setup at SS misses by 3.6 ps on two endpoints in func and capture, `u_tag_tracker.head_wide[1]` to `head_wide[17]`. The path is the R sequencer's round-robin pick of a complete head, the exit of a one-beat tag and the predecessor mux that makes its successor head, in one core cycle, and every gate on it is already SLVT. It calls for an RTL change (a pick registered a cycle ahead, or a one-beat tag that leaves its chain a cycle after its pick), which the grade's terms rule out (run grade-4).
- The `core_clk` shift leg at SS is 310.5 ps, 5.8 ps earlier than release 2.0's 316.3 ps, against a 5 ps bar. The func and pulse legs and the mean arrivals are within 3.5 ps of release 2.0's at SS and FF, and the shift leg is 4.2 ps earlier at FF.

The second pass mended the two faults that ended the first, neither a limit of the design. The bench's reset guard read a clock's last edge before that clock's generator had run in the same time step, so at 800 ps a ring reset landed on a ring edge (run grade-bench-1). Each generator now publishes its next edge, and the bench fails by its own check when a reset or test input moves in the time step of a rising edge (run grade-bench-2). The flow constraints bounded the PHY receive inputs in the rx test leg with their 350 ps functional delay counted, so the eco's last round at SS swapped hold buffers that FF needed (run grade-3). They now bound every held port from the pin through a virtual clock at the ports, which gives each such bound the slack that signoff reads (run grade-bounds-1), and the last round keeps the hold round's cells. Hold at FF on the PHY receive inputs moved from -8.1 ps to a pass, and the worst hold at FF is +4.7 ps.

| figure | release 2.0 at 888.9 ps (signoff-7) | grade-3 (grade-signoff-1) | grade-4 (grade-signoff-2) |
|---|---|---|---|
| setup at SS, func and capture | +1.5 ps | +3.5 ps | -3.6 ps (2 endpoints) |
| setup at SS, shift | +88.3 ps | +125.6 ps | +116.8 ps |
| hold at FF, func / capture / shift | +7.1 / +7.1 / +0.7 ps | -8.1 / +8.4 / +8.4 ps | +4.7 / +4.7 / +4.7 ps |
| hold at SS, shift | +0.7 ps | +20.0 ps | +1.4 ps (`scan_in[14]`) |
| `core_clk` legs at SS, func / pulse / shift | 267.3 / 306.6 / 316.3 ps | 263.8 / 302.8 / 313.8 ps | 264.3 / 304.0 / 310.5 ps |
| `core_clk` legs at FF, func / pulse / shift | 173.9 / 196.2 / 204.2 ps | 172.3 / 194.5 / 203.8 ps | 170.4 / 193.0 / 200.0 ps |
| mean `core_clk` arrival at the port registers, func SS / FF | 241.9 / 152.9 ps | 241.2 / 151.9 ps | 243.9 / 153.2 ps |
| the same in capture, SS / FF | 280.8 / 174.9 ps | 279.9 / 173.9 ps | 283.2 / 175.4 ps |
| largest distance of an AXI port register from the mean | | 27.3 ps | 22.9 ps (limit 40) |
| insertion, skew at SS / FF | 318.9 ps, 54.5 / 40.2 ps | 316.4 ps, 53.2 / 41.0 ps | 319.2 ps, 51.6 / 38.0 ps |
| SLVT share (check-clocks) | 6.80% | 9.38% | 8.86% |
| static IR drop | 2.21% (13.9 mV) | 2.44% (15.4 mV) | 2.45% (15.4 mV), with the macro power scaled by 1.25/1.125 |
| power on the workload | 66.7 mW | 72.5 mW | 72.4 mW (60.0 mW the macros, estimate) |
| write / read throughput, link cycles per 64 B | 5.00 / 5.01 | 5.00 / 5.00 | 5.00 / 5.00 |
| credit return, at the ports / from the pop | 10.8 / 3.9 | 9.8 / 3.8 | 9.8 / 3.8 link cycles |
| placed cells, wire length | 33,227, 223,380 um | 33,898, 225,566 um | 33,843, 225,404 um |
| DRC, LVS, routing | clean | clean | clean |

Own checks on grade-4's database, in the same run: all 31 pass: `check-floorplan-final`, `check-clocks`, `scan-sim` (16 chains, 8,228 flops), `occ-sim` at 800 ps, `reset4-sim`, `credit-probe` (3.8 link cycles from the pop), `cdc-fifo` at 800 ps (15.5 million flits checked), `cdc-flush` and `cdc-flush-bad` at 800 ps (the planted fault caught, run flush-1), `cdc-fifo-gap`, `check-model`, `check-sdc`, `check-lef`, `check-views`, `macro-margins` (SRAM hold at FF +19.9 ps, return buffer setup +32.2 ps), `check-spares`, `revision-trial` and `check-lef-frozen` (the LEF is release 2.0's file), each with its `-bad` form where it has one.

The grade's layout picture, doc/layout_1p25g.png, is written by `make grade-layout-picture` from grade-4's final database. It shows the same macro placement, rows and M7 bands as release 2.0's.

Release 2.0's flow constraints have the same form as the grade's first ones: an 800 ps bound from `rx_clk` to the rx test leg that counts the 350 ps PHY input delay, and the same from the link shift leg to the PHY outputs, while the other held ports go untimed in the test legs. They do not only make the flow tighter than sign-off: the PHY bounds are 350 ps tighter, and the other held ports are looser, since the flow does not time them in shift and capture. Signoff-7 timed all of them in the mode constraints and passed, and release 2.0 keeps its constraints, since it must rebuild to signoff-7's layout.

While the bench was mended for the grade, the lock held only the reference model and the two limits files, and `tb/pending` was the project's own list of open items. The lock takes `tb/` back for the grade's release.

## Release 2.0

Release 2.0 is revision 3 of the block, taped out again from synthesis in the frozen outline with release 1.2's pins. It corrects the commit pointer crossing of both two-clock FIFOs, and it keeps revision 2's STATUS bit 4 in the RTL. The ID register reads 0x0C2C0003.

**Erratum of releases 1.0, 1.1 and 1.2.** Both two-clock FIFOs (the TX FIFO from core_clk to link_clk and the RX FIFO from rx_clk to core_clk) published their commit pointer to the reader as a Gray count through a two-flop synchronizer, and a commit moves that pointer by a whole packet, five entries for a WRITE or a READ_RESP. When such a commit reaches the reader's synchronizer inside its setup and hold window, the bits can resolve differently, and the reader takes a value that the pointer never held. A value below the reader's own pointer empties the FIFO inside a packet, and the transmitter, which sends a packet's flits without waiting, then sends one flit twice in place of the next, so the far side writes wrong data with no error. A value above the commit would let a reader fetch entries that hold no committed flit. In run cdc-gap-1 (`runs/cdc-gap-1.rst`), with a 40 ps window and drifting clocks, 104 of 2,955 TX commits and 147 of 3,576 RX commits crossed inside the window, and a commit from 82 to 87 taken as 81 sent flit 3 of a WRITE in place of flit 4 after 15.7 us. The RX FIFO did not fail there, and no fetch above the commit was seen. No metal-only fix is practical: the fix needs new flops on both sides of each FIFO's crossing, close to its logic, while the spare clusters hold two flops each, spread over the block, and clocking one would mean editing a clock net routed on M4 to M7. The integration notes give the same erratum.

- The fix: each FIFO's commit pointer crosses as a word held stable under a request and acknowledge handshake, so the reader sees a packet's flits together (Sabie-C2C plan, Two-clock FIFO). It adds nothing while no other commit is crossing, and at most 7.97 ns to a packet's time through either FIFO when one is (at most 11.23 ns from commit to reader in the TX FIFO and 10.78 ns in the RX FIFO). The flush reports now wait for the handshake to settle, so no commit of a session is still crossing when the flush ends, and the FLUSH settle count stays at four link cycles for the credit counts (plan, Flush timing). Throughput holds: 5.00 link cycles per 64-byte write and 5.01 per 64-byte read in the bench's workload.
- Every multi-bit crossing, twelve in all, is listed in the plan (Crossings) with its source register, width, kind and an assertion in the RTL that holds it. The assertions run in every bench run and in the crossing tests, and the sign-off configuration names the commit words as qualified crossings and their toggles as synchronisers.
- `make cdc-fifo` runs both FIFOs with a synchronizer model in which a bit that changes within 25 ps before or 15 ps after the edge resolves at random, on drifting clocks, and checks every flit: revision 3 passed 2.06 million TX and 2.44 million RX commits, 44,000 and 111,000 of them in the window (run cdc-1). `make cdc-fifo-gap` runs it on revision 2 from release 1.2's commit and must fail on a flit (run cdc-gap-1). `make cdc-flush` takes the link down (by CSR and by the far side) and resets each of core, link and rx alone at every reader cycle from 0 to 17 after a commit of each FIFO, and checks that nothing of the old session leaves or is popped in the new one (741 trials, all pass). Two faults plant the old jump: without assertions the window test catches it on a flit, and a word that changes while it crosses stops the bench on its assertion.
- Each revision bit is now a high tie, a driver and a low tie, joined by M2 that the flow draws, so that a bit flips by an M2 edit alone. `make revision-trial` flips all four bits (3 to C) on a copy of the final database: the four bits then read 4'hC through the ties, an XOR of the two GDS files finds 8 polygons (0.0052 um2) on M2 and none on any other layer, and the router's checker and the kit's DRC deck find no new marker around the bits (runs signoff-7 and release-2.0).

Release 2.0 is commit da9a493. `make release` from a clean checkout of it (run release-2.0, `runs/release-2.0.rst`, 102 minutes with 14 threads) gave **SIGNOFF PASS** under signoff's release bars in the functional, shift and capture modes at SS and FF, 30 checks with record 20 of 20 against run signoff-7 (`runs/signoff-7.rst`) and faults 5 of 5, with `signoff/pending` empty. Every own check passed, `check-spares` in full and `revision-trial` among them, and `make release` exited 0. The hand-off LEF is release 1.2's file. One target of the job is missed: the `core_clk` functional leg moved by 8.7 ps at SS against release 1.2 (see Closed and open). Later commits add the 1.25 GHz grade. They change the shared make files (the grade's variables, with the base's values as defaults), give the OCC, credit and crossing simulations a core period setting and the flush test clocks that do not line up, and leave release 2.0's configuration, constraints and stage scripts as they were. Release 2.0's `make release` has not been run again at the head. In a scratch copy of its build, the base's hand-off views came out byte-identical and its own checks gave release 2.0's results.

Release 1.2 (commit e624b68, run release-1.2) is revision 2, a metal-only change of the release 1.1 layout that added STATUS bit 4. Release 1.1 (commit f35e73c, run release-1.1) is the tape-out base of revisions 1 and 2, and release 1.0 is commit bdf1e13 (run release-1.0). Each stays buildable from its commit.

![Final layout, release 2.0](doc/layout.png)

The picture is generated by `make layout-picture` from the final database of run signoff-7, whose layout run release-2.0 repeats: the eight macros, the standard cells and the reserved M7 bands.

Hand-off views (in `build/handoff/`, written by `make handoff`; Sabie-C2C integration notes, Views):

| view | checked by |
|---|---|
| `sabie_c2c.lef` | `make check-lef`: outline, pin edges and layers against the floorplan's reports, M7 bands open, M9 supply pins; `make check-lef-frozen`: the same file as release 1.2's |
| `6_final.gds` | `make check-views`: KLayout reads top cell, outline and layers, no shape in an M7 band |
| `6_final.v`, `sabie_c2c_SS.spef`, `sabie_c2c_FF.spef` | `make check-views`: linked and annotated together in OpenSTA |
| `sabie_c2c_func.sdc`, `_shift.sdc`, `_capture.sdc` | `make check-sdc`: self-contained, no unmatched object or unconstrained endpoint in OpenSTA, within 0.3 ps of the flow's timing |
| `sabie_c2c_MODE_SS.lib`, `_FF.lib` and their `_early.lib` views (each mode) | `make check-model`: timed alone in a top with the block's budgets, against flat timing, within 5 ps at every port |
| `sabie_c2c_scan_chains.txt` | `make scan-sim`: the shift simulation loads and unloads every chain from it |
| OCC programming note | doc/test_programming.rst, with the OCC simulation (`make occ-sim`) as its reference |

## Targets and results

Figures of revision 3 from run release-2.0, equal to those of run signoff-7 (`runs/signoff-7.rst`, the same flow at commit 80798fe with 14 threads), which recorded them.

| target | requirement | measured | run |
|---|---|---|---|
| setup, all modes | met at SS with extracted parasitics, 5% OCV | +1.5 ps (func and capture), +88.3 ps (shift) | signoff-7 |
| hold, all modes | met at SS and FF | +0.7 ps at FF and SS (shift, `scan_in[5]`), +7.1 ps at FF (func and capture), +8.2 ps on the AXI inputs at FF | signoff-7 |
| SRAM hold margin | at least 15 ps at FF into every macro input, every mode | +21.6 ps (an estimate: typical-only view); setup into the return buffer +38.0 ps | release-2.0, macro-margins |
| insertion delay | 350 ps per domain, OCC included, nominal (Sabie-C2C plan, Clock trees) | 318.9 ps at most (ring_clk test leg, SS) | signoff-7, check-clocks |
| skew | 80 ps per domain | 54.5 ps at most (SS), 40.2 ps at FF | signoff-7, check-clocks |
| SLVT share | at most 28% of cells | 6.80% | signoff-7, check-clocks |
| static IR drop | 3% per rail at SS | 2.21% (13.9 mV) at the 75 feed points of the integration notes; decap not modelled | signoff-7 |
| DRC, LVS, routing | no error beyond a stock block's | 0 judged DRC markers, LVS pins and nets match, 0 router violations | signoff-7 |
| outline and pins (frozen) | release 1.2's; die_area_um2 at most 14,736 | 14,735.7 um2 (95.968 x 153.548 um); the LEF is release 1.2's file | signoff-7, check-lef-frozen |
| M7 reservation | a third of the tracks, symmetric | 512 of 1,500 (34.1%), no block shape in a band | check-floorplan-final |
| placed cells | about 50,000 (estimate) | 33,227 at `READ_TAGS` = 32, 512 of them spare | signoff-7 |
| spare cells | 1 to 2% of placed cells, within about 15 um of every point; revision bits flip by M2 alone | 1.54%, 13.93 um; the four revision bits pass `revision_wires`, and the trial flip changed only M2 | check-spares, revision-trial |
| core_clk legs against release 1.2 | within 5 ps at SS and FF | func 267.3 ps at SS (+8.7, a miss) and 173.9 ps at FF (+4.6); pulse 306.6 (+4.9) and 196.2 (+2.9); mean arrival at the port registers 241.9 ps at SS (+3.8) and 152.9 ps at FF (+2.4) | check-clocks, signoff-7 |
| write throughput | 5 link cycles per 64-byte write | 5.00 | bench |
| read throughput | full link | 5.01 link cycles per 64 bytes | bench |
| credit return | at most 10 link cycles from the RX FIFO pop | 3.9 from the pop (`make credit-probe`); 10.8 at the ports, which includes the receive path, as information | credit-probe, bench |
| commit crossing | no flit wrong under a synchronizer window; no commit crossing at the end of a flush | 15.2 million flits checked on revision 3, revision 2 fails; 741 flush and reset trials pass | cdc-1, cdc-gap-1 |
| OCC | two full-width pulses per trigger, none in shift | 2 per trigger, 0 in shift | occ-sim |
| scan | 16 chains within their domains | 16 chains, 8,228 flops; load, shift, capture and shift pass on the final netlist | scan-sim |
| coverage | 90% of lines and branches | 99.8% and 99.6% | signoff-7 |
| mutants | 85% of all, 70% of control | 29 of 30 and 20 of 20 | signoff-7 |
| power | reported | 66.7 mW at SS on the workload, 55.2 mW of it the macros (estimate); decap not modelled | signoff-7 |

Worst path of each mode (signoff-7; signoff's own extraction):

| mode | setup at SS | hold at FF | hold at SS |
|---|---|---|---|
| func | +1.5 ps, `u_tag_tracker.seq_active_reg` to `u_tag_tracker.tag_linked[31]_reg` | +7.1 ps, `aw_addr[35]_reg` to `u_burst_split.slots[0].value[43]_reg` | +27.6 ps, `u_tag_tracker.tag_fields[24].id[5]_reg` to `tag_fields[22].id[7]_reg` |
| capture | +1.5 ps, the same path as func | +7.1 ps, the same path as func | +27.6 ps, the same path as func |
| shift | +88.3 ps, `core_rst_n` to `table_index[0]_reg` | +0.7 ps, `scan_in[5]` to `u_tag_tracker.tag_fields[13].id[0]_reg` | +0.7 ps, the same path as at FF |

Setup at FF is at least +336.8 ps in every mode. Every figure on a path through an SRAM macro rests on the kit's typical-only view with a 10% derate and is an estimate; the integration notes list each macro's margins (`make macro-margins`).

Figures that moved against release-1.2: setup at SS +7.153 to +1.5 ps, shift setup +164.7 to +88.3 ps, hold at FF (capture) +1.121 to +7.1 ps, shift hold +3.297 to +0.7 ps, wire length 222,071 to 223,380 um, cells in the synthesized netlist 25,908 to 25,852, placed cells 33,292 to 33,227, insertion at most 326.5 to 318.9 ps, skew 53.9 to 54.5 ps at SS and 41.1 to 40.2 at FF, SLVT 8.50 to 6.80%, power 66.77 to 66.73 mW, scan flops 8,244 to 8,228. IR drop (2.21%), die and cell area are unchanged within 0.1%.

## Closed and open

Closed: the specification (doc/), both Murphi models (`make model`), the reference model, the revision 3 RTL at `READ_TAGS` = 32 with the spare clusters and the revision field, the 12-run bench, the crossing tests, the constraints of every mode, the flow from synthesis to GDS, the timing models, release 2.0 (signoff-7 and release-2.0), and for the grade the bench's reset guard (run grade-bench-2), the flush test at both core periods (run flush-1) and the flow constraints at the held ports (run grade-bounds-1). `tb/pending` holds only the 1.25 GHz grade's open items. On a clean clone with an empty HOME, `make ci` passed at commit 677ab87 in 22 minutes on twelve cores (and at cd4b98e in 46 minutes on three cores beside a flow run); besides the base's checks it runs the grade's flow to placement, its early sign-off, its bench at 800 ps and the checks of its configuration and test programming note. It runs the crossing tests and the faults on the revision 3 RTL.

Open:

- The 1.25 GHz grade is not signed off: setup at SS misses by 3.6 ps on the tag tracker's head pick, which calls for an RTL change, and the `core_clk` shift leg at SS is 5.8 ps from release 2.0's against a 5 ps bar (see 1.25 GHz grade). The flow constraints' clocked port paths differ from the mode constraints' by up to 9 ps, with the flow the looser, since its clock muxes have free selects and its port delays follow each leg's mean arrival (run grade-bounds-1); the scan inputs in shift read 14 ps more hold slack in the flow than in signoff.
- The bench's far-die link-down inputs are recorded at the calls that move them, not by watching the far die, and that part of the edge check was seen only to pass. `quiesce` cannot see the block's TX FIFO, so its drain relies on the stream being continuous while a backlog exists (run grade-bench-2).
- The `core_clk` functional leg is 8.7 ps later than release 1.2's at SS (267.3 against 258.6 ps), more than the 5 ps that a chip balanced to release 1.2 allows, and 4.6 ps later at FF. The pulse and shift legs and the mean arrival at the port registers are within 5 ps (run signoff-7). It is a listed miss: no flow change to pull the functional leg in was tried, and the integration notes give the new figures for the chip's balance.
- Setup at SS is +1.5 ps (func and capture) and shift hold +0.7 ps, thinner than release 1.2's +7.2 ps and +3.3 ps. The flow's SRAM setup margin moved the worst setup path from the return buffer's read address into the tag tracker.
- The crossing tests have limits of their own. The window model replaces `c2c_sync` only, so the commit word's own path into `commit_seen` is a plain register there, held by the writer's `commit_word_stable` assertion and the 0.8 ns crossing bound; with the assertions off the test does not catch a word that changes while it crosses. In `make cdc-fifo` the RX FIFO never fills, `read_discard` is tied low and resets come only at the start. `make cdc-flush` uses ideal synchronizers, so it cannot show the margin that the settled reports give against real path delays. Its bad input (the settle wait removed) is caught at 800 ps and 888.9 ps through flushes aimed at a commit still crossing, and only through the TX FIFO: in the RX FIFO the readers still discard for about three core cycles after the flush ends, and the late commit lands inside that window (run flush-1).
- A WRITE whose last flit leaves just before the link goes down is discarded by the far side's hold-back rule (interface, Link down) but counted by this block as sent, so it is neither received nor counted in DROPPED_WRITES. The flush sweep saw 3 to 12 in each TX run and reports them without failing. This holds in every revision and is not acted on.
- The ECO setup of the head connects no spare, so `make check-spares-bad` does not run its four cases of spare connections (input on a tie, output moved, unlisted spare, setup cut); they run only with an ECO setup that uses spares. The ECO stage reroutes each tapped net as a whole, so a net whose base wiring reaches M5 or above cannot be tapped yet.
- A `link_rst_n` or `rx_rst_n` during a flush may lose the count of the writes discarded in the last few nanoseconds before it, in every revision (Sabie-C2C interface, Resets). In the bench's `rx_rst_n` sweep through a flush of back-to-back writes, one write went uncounted at 25 of 61 offsets (release 1.2).
- The hand-off SDCs end with a short section that OpenSTA needs to time every endpoint: clocked delays on the held ports and, in shift, the clock gates' test enables held at 0, because OpenSTA passes no rising edge through a clock gate whose test enable is held at 1. The project's own mode constraints do not have these lines, so OpenSTA leaves endpoints unconstrained with them, while signoff times them.
- The kit's Liberty has no decap cell, so power and IR leave out the decap's leakage and charge.
- Noted and not acted on: the DRC deck runs on sampled windows, as signoff samples them; LVS traced the GDS's metal to the cells' pins, since the kit has no LVS deck; the flow's SS and FF SPEF files are equal, since its extraction has one rule set (signoff extracts its own); one mutant of the clock gate wrapper survives (29 of 30 caught).

RTL freeze is declared again at commit b7320b7, the revision 3 RTL, with the commit pointer fault of the design review's revision 3 cases (C-1) and run cdc-gap-1 as its reason. The outline stays frozen at a die of 95.968 um by 153.548 um (die_area_um2 14,735.7) and a core of 93.960 um by 151.470 um, with release 1.2's pins, derived in doc/plan.rst. The revision 2 patches and the ECO configuration belonged to the release 1.1 base and are no longer at the head; the metal-only ECO stage stays for revisions of the 2.0 base. Later changes need a reason from a report, a review or a failing test.

## Use

The installed `signoff` command is the project's sign-off and is required; only SIGNOFF PASS is signed off. OpenROAD, Yosys (with read_slang), Verilator, Icarus Verilog and KLayout are used from the machine, with the ASAP7 platform of the installed flow scripts in `$FLOW_HOME/platforms/asap7`. `build/` holds every result and is not committed.

| command | what it does |
|---|---|
| `make ci` | the test command: the flow through placement, the early sign-off run on the placed database, the floorplan check, the OCC, four-state reset and crossing simulations with their bad cases, then signoff lock, design, bench, coverage, mutants and faults |
| `make signoff` | the flow from synthesis to GDS, the hand-off views, `signoff run` with `--record` and, beside it, the project's own checks on the final database; fails unless signoff gives SIGNOFF PASS and every own check passes |
| `make bench` | signoff lock, design and bench only |
| `make synth`, `make floorplan`, `make place` | the flow stages, each redone when the content of its inputs changes |
| `make cts`, `make route`, `make eco`, `make finish` | the back-end stages, through the final database, DEF, netlist, SPEF and GDS |
| `make handoff` | GDS, LEF, netlist, SPEF at SS and FF, a timing model at SS and FF and an SDC for each mode, and the scan chain description, in `build/handoff/` (doc/integration.rst, Views) |
| `make model` | the Murphi models of the link and the tag tracker (outside CI; needs the rumur package) |
| `make occ-sim`, `make reset4-sim`, `make scan-sim` | the project's own simulations; each has a `-bad` target that must see it fail |
| `make check-floorplan`, `make check-floorplan-final` | hold the placed and the final design to the floorplan, M7 reservation and scan targets |
| `make check-clocks` | insertion delay and skew of every clock leg at SS and FF, and the SLVT share, on the final layout; `check-clocks-bad` must see it fail |
| `make check-lef`, `make check-views`, `make check-sdc`, `make check-model` | the hand-off views checked by use: the LEF against the floorplan, the GDS in KLayout, netlist and SPEF in OpenSTA, each mode's SDC against the flow's timing, and each timing model alone against flat timing; each has a `-bad` target that must see it fail |
| `make macro-margins` | worst setup and hold into and out of each SRAM macro, in every mode at SS and FF, held to the SRAM hold margin and a positive setup into the return buffer; `macro-margins-bad` must see it fail |
| `make check-spares` | the spare clusters, their grid, ties and connections, the spares that an ECO uses, the revision bits against the RTL's REVISION and their M2 wiring, and the decap count, on the final database; `check-spares-bad` must see each item fail |
| `make metal-eco` | a metal-only ECO on the final database, as eco/metal_eco_setup.tcl gives it (now no change), in `build/sabie_c2c_metal_eco/`: the edit, revision bit flips by M2, routing rounds on M2 to M4 with every other net held, the layers changed (DEF shapes and GDS XOR) and the changed nets' slack |
| `make revision-trial` | all four revision bits flipped (3 to C) on a copy of the final database; fails if a layer other than M2 changes, the ties do not read 4'hC, or the router's checker or the kit's deck finds a new marker |
| `make cdc-fifo`, `make cdc-flush` | the crossing tests: both FIFOs under a synchronizer window model, and link downs and resets at every phase of a commit; each has a `-bad` target, and `make cdc-fifo-gap` runs the first on revision 2 and must fail |
| `make check-lef-frozen` | the hand-off LEF against the digest of release 1.2's; `check-lef-frozen-bad` must see it fail |
| `make release` | `make signoff` with signoff's release bars, under which nothing may be open |
| `make grade-TARGET` | any target for the 1.25 GHz grade, in its own build folders (`make grade-signoff`, `make grade-handoff`, `make grade-check-clocks`, ...); `make grade-gap` times the base's final database under the grade's constraints |
| `make grade-bounds` | the grade's final database timed under its flow constraints and under each mode's, at SS and FF, with the worst path of each port class and pair of clocks (run grade-bounds-1) |
| `make check-grade-config`, `make check-grade-test-note` | the grade's configuration and design file against the base's, and its test programming note against what flow/grade_test_note.py writes; each has a `-bad` target |
| `make credit-probe` | the workload run on the RTL with a probe on the RX FIFO pop, for the credit return time that the ports do not show; `credit-probe-bad` must see it fail |

The SDC sets no transition limit on clock paths, so no clock-slew check of the project's own is run; signoff's clocks check holds clock pins to 60 ps at TT.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `sabie_c2c.sv` is the top |
| `macros/` | the simulation model of fakeregfile_128x64, whose kit model has the wrong ports |
| `model/` | Murphi models and the transaction-level reference model |
| `tb/` | the self-checking top-level testbench, the far-die model and the AXI and ring masters, and the pending list |
| `constraints/` | one SDC per sign-off mode and the flow's merged SDC |
| `flow/` | the Tcl flow library and the block's setup, floorplan, power grid, placement and later stages |
| `tests/` | the project's own simulations and checks; `tests/cases/` holds the bad inputs |
| `signoff/` | the locked limits and the configuration of the base and of the 1.25 GHz grade |
| `doc/` | plan, interface, design review, models, integration notes, test programming note |
| `runs/` | the table of runs and a record of each run that decided something |
