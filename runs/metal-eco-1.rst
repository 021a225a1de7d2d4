metal-eco-1: metal-only ECO trial on the tape-out base
=====================================================

``make metal-eco`` (eco/metal_eco.mk) was run once on a scratch copy of the tape-out base's final layout: the 6_final.odb, 6_final.def and 6_final.gds that ``make finish`` wrote for release 1.1, copied when the checkout stood at commit 950a46d. The ECO'd layout was not kept. The edit is the one in eco/metal_eco_setup.tcl and eco/metal_eco.patch:

- bit 1 of the metal revision moves from its low tie to the high tie, so the ID register reads 0x0C2C0003 instead of 0x0C2C0001;
- STATUS bit 4 shows a link flush in progress. The D input of ``csr_response_data[4]_reg`` is ORed with select[STATUS] & flush_request & ~access_write, which the NOR2, AOI21 and inverter of spare cluster ``gen_spare[25]`` (5.3 um from the flop) build from the inverted outputs of the three flops.

The edit session reads 6_final.odb, makes the connections and writes a patched DEF in which the 9 nets whose pins changed have no wiring. A second session reads that DEF, turns the wiring of every other net into special wiring of the same net (33,864 nets, 604,898 shapes), and routes the 9 nets on M2 to M4. Their routing is spliced into the patched DEF, from which the database, the netlist and the GDS are written. Two threads took 9 min 10 s in all (3.4 GB): 1.9 s for the edit, 162.8 s for the routing session, 17.0 s for the splice and GDS, and the rest for the comparisons and timing below.

.. code-block:: text

   [INFO GRT-0014] Routed nets: 9
   [INFO DRT-0199]   Number of violations = 42.      (first pass)
   [INFO DRT-0199]   Number of violations = 0.       (third pass)
   Total wire length = 163 um.
   Total number of vias = 248.

Layers
------

Shapes from the two DEFs (vias taken apart into their boxes) and an XOR of the two GDS files on every layer. No cell was added, removed, moved or resized, and every layer not listed is unchanged in both.

.. list-table:: Base against ECO, metal-eco-1
   :header-rows: 1

   * - layer
     - DEF shapes removed
     - DEF shapes added
     - nets
     - GDS XOR polygons
     - GDS XOR area (um2)
   * - M1
     - 16
     - 18
     - 10
     - 5
     - 0.0008
   * - V1
     - 16
     - 18
     - 10
     - 34
     - 0.0110
   * - M2
     - 99
     - 212
     - 10
     - 91
     - 1.1574
   * - V2
     - 42
     - 119
     - 10
     - 161
     - 0.0522
   * - M3
     - 85
     - 271
     - 10
     - 111
     - 1.6379
   * - V3
     - 10
     - 57
     - 5
     - 67
     - 0.0289
   * - M4
     - 15
     - 85
     - 5
     - 31
     - 1.2661

``signoff run signoff/sabie_c2c_metal_eco.toml --only frozen`` on the scratch copy passed 13 of 13 items (base_layers, pins, outline, and V4 to M9 each with 0 changes), with nets_rerouted 10.

The revision flip did not change M2 alone. The router gives the high tie its own V1, drops the old stub's V1 and routes the bit from the tie to its inverter again on M2 and M3:

.. code-block:: text

   u_csr.gen_revision[1].u_revision_bit.high  M1 -1/+2, V1 -1/+2, M2 -2/+8, V2 -0/+4, M3 -0/+6
   u_csr.gen_revision[1].u_revision_bit.low   M1 -1/+0, V1 -1/+0, M2 -4/+0, V2 -2/+0, M3 -3/+0

A flip edits M2 alone only if the base routes the bit to an M2 point from which an M2 edit reaches either tie's stub, and the stub of the unused tie is in place before routing. The base flow lets the router reach the used tie directly (here a V1, 0.108 um of M2 and a V2 up to M3), so the ECO has to route the new tie's connection. Two attempts before this one failed on the unused tie. The base flow's via and 0.2 um M2 stub, drawn after routing, shorted net2523 on M2, which the base had routed past the tie while it was in use. A V1 alone broke the M2 minimum area (0.000666 um2). The tie now keeps the V1 on its pin and the 0.108 um M2 wire on it from the old route.

Checks
------

The router ended with 0 violations, but held nets are fixed shapes there. OpenROAD's own checker (drt::check_drc) was run on the box around the changed nets (28.0 to 59.2 um by 110.3 to 133.9 um). It gave 20 markers on the ECO and 18 on the base in the same box. Both new ones are corner spacing on M3 between a new net and a held neighbour:

.. code-block:: text

   Corner Spacing  net:_13141_ net:u_csr.eco_response_data_4                       (33.822, 129.931) M3
   Corner Spacing  net:u_csr.eco_flush_selected net:u_mailbox.outbound_bank[12].u_gate.gclk  (32.238, 130.348) M3

The base's 18 are end-of-line, spacing and width markers of the kind that the bare checker also gave (19 in a box of the CSR area) on the release 1.0 layout, which passed signoff's routing check. Whether the two new ones are real was not settled, since signoff's routing check was not run on the ECO.

Timing, from OpenROAD's extraction of each DEF and the flow SDC, is the worst slack over the pins of each rerouted net at SS:

.. list-table:: Setup slack at SS (ps)
   :header-rows: 1

   * - net
     - base
     - metal-eco-1
   * - flush_request_reg/QN (_00363_)
     - 68.4
     - 15.9
   * - u_csr.select[2]_reg/QN (_01414_)
     - 490.7
     - 449.0
   * - u_csr.access_write_reg/QN (_08217_)
     - 404.0
     - 400.9
   * - old D of csr_response_data[4]_reg (_08459_)
     - 217.8
     - 191.7
   * - core_clk_func, whole block
     - 18.6
     - 15.9

The tap on flush_request_reg/QN costs 52 ps on paths that were already near-critical, and the worst setup path of the block now runs through it. It still meets timing, but it is not low-risk. The cluster's BUFx2 between the flop and the NOR2, or a tap on a net with more slack, is the next attempt. At FF the worst hold slack over the changed nets is 30.2 ps.

Not run: the rest of the ECO's sign-off configuration (the bench on the patched RTL, equivalence of the ECO netlist with the patched RTL's synthesis, routing, antenna, DRC and LVS decks, timing in every mode). The patched RTL was synthesized (``make metal-eco-synth``) but not compared with the ECO netlist.
