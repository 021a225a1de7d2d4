route-1: clock trees, hold repair and global routing
====================================================

The back end's first pass (``make cts`` and ``make route`` from the placed database of place-2) built the five trees with the OCC and test mux outputs as roots, repaired setup at SS and hold at FF, and routed globally. The stage scripts were still being developed when this record was written, and detailed routing had not finished, so the figures below rest on the databases of this pass only. Delays are from OpenROAD with placement or global-route parasitics, not from extraction.

Clock trees (``reports/clock_tree_slow.txt`` and ``clock_tree_fast.txt``): 461 buffers (77 BUFx12 and 384 BUFx8, SLVT), 5 roots. Insertion is measured from each clock port to every sink, OCC included; the spread is the latest minus the earliest sink, and the skew is OpenSTA's between related registers.

.. list-table::
   :header-rows: 1

   * - leg
     - SS latest (ps)
     - SS spread (ps)
     - SS skew (ps)
     - FF latest (ps)
     - FF skew (ps)
   * - core_clk, functional
     - 298.5
     - 93.2
     - 58.5
     - 188.6
     - 39.4
   * - core_clk, scan
     - 353.8
     - 99.8
     - 58.5
     - 221.0
     - 39.4
   * - link_clk, functional
     - 206.2
     - 73.0
     - 47.7
     - 128.6
     - 30.3
   * - link_clk, scan
     - 377.9
     - 93.5
     - 47.7
     - 222.4
     - 30.3
   * - rx_clk, functional
     - 181.9
     - 42.2
     - 19.3
     - 114.6
     - 13.8
   * - rx_clk, scan
     - 342.9
     - 61.4
     - 19.3
     - 204.4
     - 13.8
   * - ring_clk, functional
     - 175.2
     - 57.5
     - 35.2
     - 111.8
     - 25.2
   * - ring_clk, scan
     - 352.8
     - 78.9
     - 35.2
     - 207.0
     - 25.2

Every functional leg is within the 350 ps insertion limit at both corners, and every leg's skew is within 80 ps. The scan legs of core_clk, link_clk and ring_clk reach 353.8 ps, 377.9 ps and 352.8 ps at SS, because ``scan_clk`` enters on the north edge and crosses the block to OCC A on the west edge and OCC B on the east edge. The arrival spread, which compares unrelated sinks as well, is over 80 ps on the core legs (93.2 ps and 99.8 ps) and on the link scan leg (93.5 ps); which of the two measures the skew target means is not settled, and the project's own skew script that the requirements ask for does not exist yet.

Slack (worst per leg, ps), after setup repair at SS and hold repair at FF, with global-route parasitics:

.. code-block:: text

   clock            corner check     wns_ps       tns_ps  failing
   core_clk_func    slow   setup       -0.7         -1.6        4
   core_clk_func    slow   hold        26.8          0.0        0
   link_clk_func    slow   setup      120.1          0.0        0
   rx_clk_func      slow   setup      191.3          0.0        0
   ring_clk_func    slow   setup     1180.6          0.0        0
   core_clk_func    fast   hold         9.7          0.0        0
   rx_clk_func      fast   hold         8.9          0.0        0

Hold at FF is reported against the 10 ps hold uncertainty, so 8.9 ps is met. Global routing left no overflow on any layer (22.6% of the resources used, 284,198 um of wire). Detailed routing, antenna repair, the ECO stage and the GDS were not complete, and no sign-off timing with extracted parasitics has been run.
