views-1: the hand-off views checked by use
==========================================

The hand-off views were written from the final database of signoff-2 (the same layout as signoff-1) by the new rules of ``make handoff``, and each was checked by the use that chip integration makes of it. The timing models have their own record, :doc:`models-1`.

SDC
---

The first hand-off SDCs came from ``write_sdc``, which drops the ``-reference_pin`` of every budget that counts from the mean clock arrival (AXI, ring and scan ports). Timed with them, func at SS read a hold of -178.3 ps against +28.7 ps, and shift at SS -255.0 ps against +0.2 ps. ``flow/handoff_sdc.tcl`` now writes a flattened copy of each mode's constraints, with each sourced file in place and the reference pins written out (one per clock, valid at SS and FF).

``check-sdc`` then found endpoints that OpenSTA leaves unconstrained with the project's own mode constraints: 16 in func (the chain heads' SI pins, reached only from ``scan_in``), 196 in capture and 8,532 in shift. Two causes:

- A port with a ``set_max_delay`` bound and no clocked input delay starts no constrained path in OpenSTA.
- The kit's clock gates have conditional CLK to GCLK arcs. With SE held at 1, which ``scan_en`` does in shift, OpenSTA selects only the conditional falling arc, so no rising edge reaches the registers behind the gate. Marking SE unknown (``set_logic_dc``) left 624 SE pins as endpoints without an arrival; holding SE at 0 keeps the same clock arc and leaves none.

Each hand-off SDC now ends with a short section for OpenSTA: a clocked input delay of 0 on the held ports (and the resets in shift and capture), under which the existing bounds still decide the timing, and in shift SE held at 0 on every functional clock gate. The flow's own session of the check holds SE at 0 in shift too, so that it times the same registers. Result of ``make check-sdc`` (ps):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup, hand-off SDC / flow / signoff-2
     - hold, hand-off SDC / flow / signoff-2
   * - func
     - SS
     - 11.026 / 11.026 / 11.026
     - 28.742 / 28.742 / 28.742
   * - func
     - FF
     - 305.364 / 305.660 / 305.660
     - 5.632 / 5.632 / 5.632
   * - shift
     - SS
     - 192.818 / 192.818 / 192.818
     - 9.977 / 9.928 / 9.928
   * - shift
     - FF
     - 311.014 / 311.014 / 311.014
     - 5.632 / 5.632 / 5.632
   * - capture
     - SS
     - 11.026 / 11.026 / 11.026
     - 28.742 / 28.742 / 28.742
   * - capture
     - FF
     - 302.788 / 302.871 / 302.871
     - 5.632 / 5.632 / 5.632

No object matched nothing and no endpoint was unconstrained. The largest difference, 0.296 ps at FF, comes from the one reference pin per clock that serves both corners, where the flow's session picks the pin at each corner. Signoff extracts its own parasitics, and its figures equal the flow's to the reported digit. The shift hold at SS was +0.2 ps in the flow's session before the gates' registers were timed, and is +9.9 ps with them, as signoff reports. The four bad copies (an unmatched port, a dropped budget, a sourced file, a budget without its reference pin) each failed with their message.

LEF
---

``write_abstract_lef`` obstructed M7 over the whole block and every layer over the pins, and gave no SYMMETRY. ``flow/handoff_lef.tcl`` now writes the abstract from database queries: SIZE 95.968 by 153.548 um, SYMMETRY X Y, 878 signal pins equal to the database shapes (451 on M4 west, 260 on M4 east, 167 on M5 north), ``VDD`` (7 shapes) and ``VSS`` (8 shapes) on M9 along the straps, M1 to M6 obstructed except one spacing around each pin, and M7 obstructed in the 17 gaps between the bands only. ``check-lef`` passed, and failed as it must on a copy with an obstruction across band 7.

GDS, netlist and SPEF
---------------------

``check-views`` read the GDS with KLayout: one top cell ``sabie_c2c``, its box equal to the die, metal from M1 to M9 and nothing above, no M7, V6 or V7 shape in a band. The netlist (186,968 instances, 154,155 of them fill and tap cells without a timing model, which OpenSTA links as empty boxes) and each SPEF (33,768 nets) loaded together in OpenSTA, with 63 unannotated drivers, all without a load (15 unread inputs, 16 tie cells, 32 unread macro outputs). The SS and FF SPEF files are equal apart from their date, since the extraction has one rule set. The check failed as it must on a GDS copy with an M7 shape in band 3 and on a SPEF copy without one loaded net.

Scan chain description
----------------------

``flow/handoff_scan.tcl`` traces the chains in the final database: 16 chains, 8,244 scan flops (core_clk 558 or 559 each, link_clk 465, rx_clk 456 each, ring_clk 161), in the same order as the flow's placement-time report, and 663 cells outside the chains (624 clock gates, 17 OCC cells, 22 reset synchronizer flops). ``make scan-sim`` now reads this file, and passed. Its bad cases include a chain break, an unexplained non-scan flop and edited description records.

Not checked: the LEF's antenna data (it has none), via-layer obstructions, and any use by a chip-level placer or router.
