signoff-3: closure at the frozen outline
========================================

``make signoff BACKEND_THREADS=7 BACKEND_CPUS=0-6 SIGNOFF_JOBS=7`` ran on a fresh clone of commit 044e39b with an empty ``build/``, from 22:34 to 23:58 (84 minutes: synthesis to GDS in 61, the hand-off views in 1, the ``signoff`` command in 11 and the own checks in 12). The commit carries the locked limits in which the port-measured credit goal is replaced by the frozen outline (``die_area_um2`` at most 14,736), an empty ``signoff/pending``, and the bench's credit figure renamed ``credit_return_port_link_cycles``. The flow inputs equal those of signoff-1 and signoff-2, and every stage gave the same figures: 0 overflow and 0 router violations, the ECO at SS changed nothing (+14.2 ps setup, +10.9 ps hold) and the ECO at FF took hold from +3.4 ps to +5.6 ps over 428 nets.

Verdict: **SIGNOFF PASS**, 28 checks passed. Frozen, antenna, rebuilt, levels and faults had nothing to judge, and record wrote 18 figures to ``runs/signoff.csv``, where only the credit figure's new name differs from signoff-1's file.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 162 s
   PASS  clocks       27 of 27 items passed, 465 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  drc          3 of 3 items passed, 636 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS sabie_c2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst path of each mode and corner, from signoff's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - worst setup path
     - hold (ps)
     - worst hold path
   * - func
     - SS
     - +11.0
     - ``u_tag_tracker.head_wide[0]_reg`` to ``u_tag_tracker.read_id[3]_reg``
     - +28.7
     - ``u_burst_split.slots[0].value[55]_reg`` to ``u_burst_split.slots[1].value[58]_reg``
   * - func
     - FF
     - +305.7
     - ``s_axi_araddr[24]`` to ``ar_addr[24]_reg``
     - +5.6
     - ``table_index[1]_reg`` to ``u_remap.u_remap_rd.u_ram``
   * - shift
     - SS
     - +192.8
     - ``core_rst_n`` to ``u_burst_split.slots[2].strobe[12]_reg``
     - +9.9
     - ``scan_in[14]`` to ``u_rx_fifo.commit_gray[0]_reg``
   * - shift
     - FF
     - +311.0
     - ``u_occ_a.test_mode_synced_reg`` to ``u_occ_a.mode_select_reg``
     - +5.6
     - ``table_index[1]_reg`` to ``u_remap.u_remap_rd.u_ram``
   * - capture
     - SS
     - +11.0
     - ``u_tag_tracker.head_wide[0]_reg`` to ``u_tag_tracker.read_id[3]_reg``
     - +28.7
     - ``u_burst_split.slots[0].value[55]_reg`` to ``u_burst_split.slots[1].value[58]_reg``
   * - capture
     - FF
     - +302.9
     - ``s_axi_araddr[24]`` to ``ar_addr[24]_reg``
     - +5.6
     - ``table_index[1]_reg`` to ``u_remap.u_remap_rd.u_ram``

The hold paths into the read window table macro rest on the macro's typical-only view and are estimates. Other figures: IR drop 2.21% (13.9 mV), power 66.7 mW (55.2 mW macros), 32,805 cells, die area 14,735.7 um2, coverage 99.8% of lines and 99.6% of branches, mutants 29 of 30 and 20 of 20.

Own checks, every one passing:

.. code-block:: text

   signoff exit 0
   PASS check-floorplan-final
   PASS check-clocks
   PASS check-clocks-bad
   PASS scan-sim
   PASS scan-sim-bad
   PASS occ-sim
   PASS occ-sim-bad
   PASS reset4-sim
   PASS reset4-sim-bad
   PASS credit-probe
   PASS credit-probe-bad

The credit probe gave 3.9 link cycles from the RX FIFO pop (limit 10), and the bench 10.8 at the ports. The clock check gave 328.6 ps of insertion at most (ring_clk test leg, SS) and 55.9 ps of skew. This commit's ``make signoff`` did not yet hold the checks of the hand-off views, which came later (:doc:`views-1`, :doc:`models-1`).
