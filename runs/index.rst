Sabie-C2C runs
==============

Each row is one run of the flow from committed files. Slack is the worst setup slack at SS (0.63 V, 100 C) with 5% OCV and the clock uncertainty of the targets, for the functional legs of each clock: with ideal clocks and placement parasitics up to place-2, with propagated clocks and OpenROAD's extraction in route-2, and from the signoff command in signoff-1, where the other clocks are reported as met because signoff gives one worst slack per mode. Hold, overflow and DRC count are given from the clock tree and routing stages on. A record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core_clk WNS / TNS (ps)
     - link_clk WNS (ps)
     - rx_clk WNS (ps)
     - ring_clk WNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - synth-1
     - 3683ee6
     - synthesis
     -
     -
     -
     -
     -
     -
     -
     - 25,308
     - 7,018
   * - place-1
     - 3683ee6
     - detailed placement
     - -91.7 / -8,907
     - +188.1
     - +242.2
     - +1,326.5
     - not run
     - not run
     - not run
     - 30,562
     - 7,954
   * - place-2
     - a4918d5
     - detailed placement, setup repair
     - +5.3 / 0
     - +151.8
     - +229.2
     - +1,351.2
     - not run
     - not run
     - not run
     - 30,577
     - 7,957
   * - route-1
     - see record
     - clock trees, hold repair, global route
     - -0.7 / -1.6
     - +120.1
     - +191.3
     - +1,180.6
     - met at SS and FF
     - 0
     - not run
     - 35,305
     - 8,537
   * - route-2
     - b2ec526
     - GDS
     - +8.4 / 0
     - +193.0
     - +184.2
     - +1,198.9
     - +6.6 at FF
     - 0
     - 0
     - 32,780
     - 8,701
   * - signoff-1
     - 939c865, 93ca6fd
     - GDS, hand-off views, signoff (OPEN)
     - +11.0 / 0
     - met
     - met
     - met
     - +5.6 at FF
     - 0
     - 0
     - 32,805
     - 8,703
   * - signoff-2
     - 6f5b17c
     - GDS, hand-off views, signoff (OPEN)
     - +11.0 / 0
     - met
     - met
     - met
     - +5.6 at FF
     - 0
     - 0
     - 32,805
     - 8,703
   * - signoff-6
     - b7320b7
     - GDS, signoff (stopped after the slack check)
     - -5.5 / -10.3
     - met
     - met
     - met
     - met
     - 0
     - 0
     - not recorded
     - not recorded
   * - signoff-7
     - 80798fe
     - GDS, hand-off views, signoff (PASS, recorded)
     - +1.5 / 0
     - met
     - met
     - met
     - +0.7 at FF
     - 0
     - 0
     - 33,227
     - 8,653
   * - signoff-8
     - 4dcffc0, b5895ad
     - GDS, hand-off views, signoff (FAIL on gatesim, the bench's ring check)
     - +16.2 / 0
     - met
     - met
     - met
     - +4.7 at SS (shift), +7.5 at FF
     - 0
     - 0
     - 34,098
     - 8,750
   * - signoff-10
     - 0d8416f
     - GDS, hand-off views, signoff (FAIL on one hold endpoint in shift at FF)
     - +11.5 / 0
     - met
     - met
     - met
     - -1.7 at FF (shift, ``scan_in[10]``), +5.4 at FF (func), +5.8 at SS (shift)
     - 0
     - 0
     - 33,919
     - 8,754
   * - signoff-11
     - 1aea970 with the head's eco.tcl
     - eco and later stages rebuilt with a hold buffer ahead of one scan input, hand-off views, signoff (PASS, recorded)
     - +11.3 / 0
     - met
     - met
     - met
     - +5.4 at FF, +6.0 at SS (shift)
     - 0
     - 0
     - 33,920
     - 8,754

Function checks are recorded alike.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - check
     - result
   * - bench-1
     - ba03163
     - signoff lock, design, bench
     - 12 of 12 runs pass; 5.00 and 5.01 link cycles per 64-byte write and read; credit return 10.8 link cycles
   * - coverage-1
     - ba03163
     - signoff coverage
     - 99.5% of lines, 98.7% of branches
   * - mutants-1
     - c10986b
     - signoff mutants
     - 26 of 30 and 18 of 20 caught after the fix, 29 of 30 and 20 of 20 after the new tests
   * - signoff-1
     - 939c865
     - signoff bench, gatesim, coverage, mutants
     - 12 runs pass on the RTL, 24 gatesim items on the synthesized and final netlists; 99.8% of lines, 99.6% of branches; 96.7% of 30 and 100% of 20 mutants caught
   * - credit-1
     - after d657e1a
     - make credit-probe, credit-probe-bad
     - 3.9 link cycles from the RX FIFO pop (10.8 at the ports); the late-pop case fails at 10.9
   * - signoff-3
     - 044e39b
     - make signoff, all checks
     - SIGNOFF PASS; +11.0 ps setup, +5.6 ps hold, every own check passes
   * - views-1
     - c93243c
     - check-lef, check-views, check-sdc, scan-sim on signoff-2's layout
     - LEF, GDS, netlist with SPEF, SDC and scan description pass; the SDC within 0.3 ps of the flow's timing
   * - models-1
     - e766793
     - check-model on signoff-2's layout
     - fails: up to 299 ps between the models and flat timing, from limits of the model writer
   * - release-1.0
     - bdf1e13
     - make release, all checks, release bars
     - SIGNOFF PASS, figures equal to signoff-3's; every own check passes except check-model
   * - models-2
     - 950a46d
     - check-model on release 1.0's layout, models from the project's own timing queries
     - passes in every mode at SS and FF, every port within 0.01 ps of flat timing
   * - signoff-4
     - 0351fc4
     - make signoff with --record, tape-out base (spare cells, metal revision, decap, SRAM hold margin)
     - SIGNOFF PASS; +7.1 ps setup, +1.1 ps hold, SRAM hold +24.3 ps at FF; check-spares fails on the revision wires of bits 0 and 2
   * - release-1.1
     - f35e73c
     - make release, all checks, release bars
     - SIGNOFF PASS, figures equal to signoff-4's; every own check passes except check-spares and check-spares-bad (revision wires of bits 0 and 2)
   * - metal-eco-1
     - 950a46d
     - make metal-eco on a scratch copy of signoff-4's final database
     - revision bit 1 flipped and three spare gates connected; 9 nets routed with every other net held, 0 violations, only M1 to M4 and V1 to V3 changed, frozen check 13 of 13
   * - gap-1
     - acfd91f
     - make metal-eco-gap: the revision 2 bench on the revision 1 RTL
     - fails as it must: DROPPED_WRITES 19 after LINK_DOWNS stepped, 80 after the burst's B response with the link still down
   * - metal-eco-2
     - 23b46ae
     - make metal-eco, revision 2, first routed; signoff's layout checks on it
     - 23 nets routed, only M1 to M4 and V1 to V3 changed; routing and DRC fail on four corner spacings to held wiring
   * - signoff-5
     - 303e329, e624b68
     - make signoff with --record, base and ECO configurations; ECO rebuilt after two fixes, signed off again
     - SIGNOFF PASS for both; ECO +7.2 ps setup, +1.1 ps hold, 0 frozen changes; check-spares fails on the revision wire of bit 2
   * - release-1.2
     - e624b68
     - make release, both configurations, all checks, release bars
     - SIGNOFF PASS for both, figures equal to signoff-5's; every own check passes except check-spares and check-spares-bad (revision wire of bit 2)
   * - cdc-gap-1
     - a27702f
     - make cdc-fifo-gap: the crossing test under a synchronizer window on revision 2's RTL
     - fails on a flit as it must: commit 82 to 87 taken as 81, flit 3 of a WRITE sent in place of flit 4 at 15.7 us; 104 TX and 147 RX commits in the window
   * - cdc-1
     - b7320b7, a27702f
     - make cdc-fifo, cdc-fifo-bad, cdc-flush, cdc-flush-bad on revision 3
     - pass: 15.2 million flits checked, 155,000 commits in the window; 741 flush and reset trials; each bad input fails as it must
   * - release-2.0
     - da9a493
     - make release, all checks, release bars
     - SIGNOFF PASS, figures equal to signoff-7's; every own check passes, check-spares in full; make release exit 0
   * - grade-gap-1
     - 9a59aa4
     - release 2.0's layout timed under the 1.25 GHz grade's constraints (signoff --only timing, make grade-gap)
     - func and capture -87.4 ps at SS, 395 and 403 endpoints, -12.4 ns; shift -11.7 ps on core_rst_n; hold passes; flow and signoff differ by 25.0 ps on SRAM inputs only, from the pin uncertainty
   * - grade-bench-1
     - e2b854f
     - make grade-bench: the locked bench at the grade's 800 ps core clock
     - 18 of 19: the csr test fails by the bench's own same-time-step race on a ring reset; write 5.00, read 5.00 link cycles per 64 B
   * - grade-1
     - 9a59aa4
     - the grade's flow to GDS at 800 ps, 12 threads
     - placement +1.2 ps; after the eco's hold round -86.5 ps at SS, 68 endpoints (hold buffers on the return buffer address and the tag loop)
   * - grade-2
     - 39904ee
     - eco in three rounds (setup at SS, hold at FF with setup nets held, setup at SS)
     - setup -1.0 ps at SS; hold -8.6 ps at FF on the PHY receive inputs
   * - grade-3
     - dea901c
     - last eco round with a 20 ps margin and the clock wiring kept
     - setup +3.5 ps at SS; hold at FF still -8.1 ps on the PHY receive inputs (a hold buffer swapped by the SS round)
   * - grade-signoff-1
     - dea901c
     - make grade-signoff without --record on grade-3's layout
     - SIGNOFF FAIL, 24 checks pass; hold at FF -8.1 ps and the bench's csr race (bench, coverage, mutants, gatesim) open; legs within 5 ps of release 2.0's
   * - grade-bench-2
     - 3cac2cd, 7c2a513
     - the bench's reset guard mended, every test at 800 and 888.9 ps, csr and reset_mix with ``+seed`` 1 to 8
     - 56 of 56 pass; mutants 29 of 30 and 20 of 20, coverage 99.8% and 99.6% in both configurations
   * - flush-1
     - 9ffdf0e
     - the flush test aimed at commits still crossing, at 800 and 888.9 ps
     - cdc-flush passes and cdc-flush-bad is caught at both periods (through the TX FIFO)
   * - grade-bounds-1
     - 11f2443
     - grade-3's database timed under the flow and mode constraints, no flow run
     - every held-port bound of the flow equals the modes'; before, the PHY bounds were 350 ps tighter and the other held ports untimed
   * - grade-4
     - 11f2443
     - the grade from placement with the held ports bounded from the pin and the hold round's cells kept
     - placement +0.9 ps, tree +7.4 ps, eco -3.6 ps at SS on 2 endpoints (tag tracker head pick); hold at FF +4.7 ps
   * - grade-signoff-2
     - cd4b98e
     - make grade-signoff with --record on grade-4's layout, no stage rebuilt
     - SIGNOFF FAIL, 28 checks pass; setup -3.6 ps at SS open, shift leg 5.8 ps from release 2.0's; all 31 own checks pass
   * - linkdown-1
     - be0980f, 4dcffc0
     - the bench's link-down cases on release 2.0's RTL and on the mended RTL; the crossing waivers narrowed and their fault
     - release 2.0 fails mailbox, epoch and reset_link; the mended RTL passes 19 of 19 at 888.9 and 800 ps; the binary crossing fault is caught as unlisted crossings
   * - signoff-9
     - 81dfffa
     - make signoff with --record on signoff-8's layout, no stage rebuilt
     - SIGNOFF PASS, 29 checks, figures recorded; every one of the 33 own checks passes, check-scan-enable among them; make signoff exit 0
   * - flush-2
     - 8dc0c14, 4dcffc0
     - the flush test counting WRITEs that left whole just ahead of the TRAIN, at 888.9 and 800 ps
     - the first mend lost that count after an rx_rst_n alone (7 of 72 trials); the head passes 847 and 884 trials, and cdc-flush-bad is caught at both periods
   * - signoff-10
     - 0d8416f
     - make finish and make signoff with --record, the report-count mend laid out from synthesis
     - SIGNOFF FAIL, 28 checks pass; hold in shift at FF -1.7 ps on scan_in[10]; core_clk legs up to 12.2 ps earlier than release 2.0's; all 33 own checks pass
   * - signoff-11
     - 1aea970 with the head's eco.tcl
     - make signoff with --record, the eco's hold round with a buffer ahead of scan_in[10]'s SI pin
     - SIGNOFF PASS, 29 checks, figures recorded; all 33 own checks pass; make signoff exit 0; the core_clk legs stay up to 13.0 ps earlier than release 2.0's
   * - resets-1
     - 7ec6bb9, ad12452, 0d8416f
     - bench cases for reports cleared by a link or rx reset, on the mended RTL and after the report-count mend
     - 7ec6bb9 doubles a doorbell at 24 of 30 trials, loses a flushed write at 16 of 16 and a protocol error at 16 of 16; ad12452 loses the reset-cut WRITE at 10 of 10; 0d8416f passes every case and the 12 runs at 888.9 and 800 ps

Records: :doc:`synth-1`, :doc:`place-1`, :doc:`place-2`, :doc:`route-1`, :doc:`mutants-1`, :doc:`signoff-0`, :doc:`ir-1`, :doc:`route-2`, :doc:`signoff-1`, :doc:`credit-1`, :doc:`signoff-2`, :doc:`signoff-3`, :doc:`views-1`, :doc:`models-1`, :doc:`release-1.0`, :doc:`models-2`, :doc:`signoff-4`, :doc:`metal-eco-1`, :doc:`release-1.1`, :doc:`gap-1`, :doc:`metal-eco-2`, :doc:`signoff-5`, :doc:`release-1.2`, :doc:`cdc-gap-1`, :doc:`cdc-1`, :doc:`signoff-6`, :doc:`signoff-7`, :doc:`release-2.0`, :doc:`grade-gap-1`, :doc:`grade-bench-1`, :doc:`grade-1`, :doc:`grade-2`, :doc:`grade-3`, :doc:`grade-signoff-1`, :doc:`grade-bench-2`, :doc:`flush-1`, :doc:`grade-bounds-1`, :doc:`grade-4`, :doc:`grade-signoff-2`, :doc:`linkdown-1`, :doc:`flush-2`, :doc:`signoff-8`, :doc:`signoff-9`, :doc:`resets-1`, :doc:`signoff-10`, :doc:`signoff-11`.
