signoff-4: the tape-out base
============================

The tape-out base adds 32 spare clusters, a metal revision field in the ID register from kept tie pairs, decap in the row gaps and a 15 ps hold margin at the SRAM macros' inputs (doc/plan.rst, Spare cells, Metal revision, Power grid and Budgets). Its flow ran from synthesis to GDS with ``BACKEND_THREADS=7`` on the files of commit 0351fc4, and ``make signoff BACKEND_THREADS=7 SIGNOFF_JOBS=7`` then built the hand-off views, ran the ``signoff`` command with ``--record`` and the own checks on that final database. The flow's stamps showed every stage built from the committed content of its inputs. The stages took 91 minutes: route 27, the ECO at SS 25 and the ECO at FF 26, since each ECO round routes every signal wire again.

Verdict: **SIGNOFF PASS**, 28 checks passed. Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote the figures that moved to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 440 s
   PASS  clocks       27 of 27 items passed, 736 s
   PASS  ir           2 of 2 items passed, 569 s
   PASS  drc          3 of 3 items passed, 525 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sabie_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow
----

Placement kept the spare and revision ties: ``repair_tie_fanout`` added 18 ``TIELOx1`` and 419 ``TIEHIx1`` for the macros' tied pins and none for the spare clusters, and the final database holds 509 ties (64 in the clusters, 8 in the revision pairs). The first route stopped in the decap fill with DPL-0002 (``Could not fill gap of 63 sites``), because decap widths are even numbers of sites; decap and filler now go in together before detailed routing. Global route then left no overflow, with +13.8 ps of setup on the core clock. The ECO at SS found hold at +5.8 ps on two shift endpoints and took it to +21.8 ps. The ECO at FF found 255 endpoints under its 10 ps margin, 0.8 ps at worst, most of them macro inputs under the 25 ps SRAM hold uncertainty, and changed 504 nets. Both rerouted with 0 violations.

.. code-block:: text

   before setup_wns_ps 271.4 hold_wns_ps 0.8 slew_cap_violations 0
   changed_nets 504
   after setup_wns_ps 271.3 hold_wns_ps 6.3 slew_cap_violations 0 router_violations 0

Results against signoff-3
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-3
     - signoff-4
   * - setup at SS, func and capture
     - +11.0 ps, ``u_tag_tracker.head_wide[0]_reg`` to ``read_id[3]_reg``
     - +7.1 ps, ``u_tag_tracker.tag_complete[0]_reg`` to ``u_return_buffer.u_retbuf_lo.u_ram/raddr_in[6]``
   * - setup at SS, shift
     - +192.8 ps
     - +164.6 ps, ``core_rst_n`` to ``u_tag_tracker.release_valid_reg``
   * - setup at FF
     - +302.9 ps at worst
     - +307.9 ps
   * - hold at FF, func / shift / capture
     - +5.6 ps, into ``u_remap.u_remap_rd.u_ram``
     - +3.9 / +3.3 / +1.1 ps, ``s_axi_awsize[2]`` to ``u_axi_slave.u_aw_skid.skid_data[4]_reg`` and ``scan_in[5]`` to ``u_tag_tracker.tag_fields[18].id[5]_reg``
   * - hold at SS, shift / func and capture
     - +9.9 / +28.7 ps
     - +4.7 / +28.6 ps
   * - hold into an SRAM input at FF, worst over the modes
     - +5.6 ps
     - +24.3 ps, ``txf_data[51]_reg`` to ``u_txfifo_lo.u_ram/wdata_in[51]``
   * - setup into the return buffer at SS
     - +36.8 ps
     - +7.1 ps
   * - placed cells / cell area
     - 32,805 / 5,515.0 um2
     - 33,292 / 5,567.2 um2
   * - spare cells
     - none
     - 512 in 32 clusters, 1.54% of placed cells, every point of the standard-cell area within 13.93 um of one
   * - decap
     - none
     - 12,860 cells, 2,448.1 um2
   * - die area
     - 14,735.7 um2
     - 14,735.7 um2
   * - static IR drop at SS
     - 2.21%
     - 2.21% (13.9 mV)
   * - power at SS, workload
     - 66.7 mW
     - 66.8 mW, 55.2 mW of it the macros
   * - insertion delay, worst leg / skew
     - 328.6 ps / 55.9 ps
     - 326.5 ps (ring test leg, SS) / 53.9 ps
   * - SLVT share
     - 7.06%
     - 8.50%

The SRAM figures come from ``tests/margins/macro_margins.tcl`` with signoff's own SS and FF parasitics, and equal those of ``make macro-margins`` with the flow's. The return buffer's read address, from the tag tracker through 21 cells, now sets the worst setup path, at +7.1 ps against +36.8 ps in signoff-3. The path holds placement and timing repair buffers but no hold buffer, so the loss comes from this run's different placement, not from the SRAM hold margin. It stays positive as required.

Own checks
----------

Three own checks of ``make signoff`` failed on this run's new inputs rather than on the layout, and each was fixed and run again on the same database:

- ``check-clocks-bad``: the SLVT case tried to swap a dont_touch spare gate (ODB-0368) and stopped without a verdict. The case now skips dont_touch cells, and both cases then failed as they must (63.68% SLVT on the swapped database).
- ``check-lef`` and ``check-views`` with their bad cases: both stopped on the floorplan report's new ``die_estimate_um`` line (``line not understood``). They now read it, and then passed, and their bad cases failed as they must.

Every other own check of ``make signoff`` passed, ``check-model`` among them: the models of this layout agree with its flat timing at every port in every mode and corner. The checks added for the tape-out base were run by hand on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-spares``
     - fails on one item. Clusters, grid, ties, revision values and decap pass. ``revision_wires`` fails: the router stacked V2 on the V1 of the driving ties of bits 0 and 2, so their M2 is only a patch under the via.
   * - ``make check-spares-bad``
     - 14 of 16 cases fail as they must. The two wire cases cannot be shown, because ``revision_wires`` already fails on the unedited database. Run by hand, each adds its own fault to the two above.
   * - ``make macro-margins``
     - passes: SRAM hold at FF +24.3 ps, at least 15 ps; return buffer setup +7.1 ps, above 0
   * - ``make macro-margins-bad``
     - fails both margin lines as it must (-65.7 ps and -117.9 ps)

Open
----

The revision wires stay a listed miss. The flow gives the unused tie of each pair its V1 and M2 stub before detailed routing, but it does not control the router's access to the driving tie, so a flip of bit 0 or bit 2 also changes V2.

One remedy was tried on a scratch copy of this run's ``4_cts.odb``: the route stage ran with both ties of each pair given a V1 and an M2 stub to a common end east of the pair, on two tracks, and a V2 routing blockage over the pair, so that one M2 jog between the stub ends would move the bit. Detailed routing reported 0 violations, but it did not route the bit nets from the stubs. The nets of bits 0 and 2 kept the stub alone and never reached their loads, and those of bits 1 and 3 lost their stubs and were left without wiring, so all four were open (read from the DEF of the trial's ``5_route.odb``). ``make check-spares`` flagged only bits 1 and 3, because it looks for the via and the M2 at each tie and does not trace a bit's net to its load; signoff's LVS and routing checks would have caught the opens, and the check's blind spot is listed here. In this trial the router did not complete a net that already carried regular wiring, so a stub on the driving tie must be added after detailed routing and joined to the router's wire, or the bit nets must be routed by the ECO method of holding other nets as special wiring. The trial's database was not used further.
