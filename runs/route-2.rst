route-2: detailed routing, ECO and GDS
======================================

``make finish`` from synthesis at commit b2ec526 with the ECO fix below (8 threads). It is the first pass through every back-end stage to a GDS; its grid is the first one (M8 pair every 21.6 um, M9 pair every 24.576 um). The tree is the same as in signoff-1, which rebuilt it from a clean checkout with the same result.

The ECO stage first stopped on the routed database:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place2717/Y' and net 'net2716' at grid (51015, 55005): found route to 1 pins, expected 4

Buffer removal needs the global routes, which a routed database does not carry, like rebuffering before it. The setup repair of the ECO now also skips buffer removal, and mends setup by sizing and Vt swaps alone.

.. list-table:: Worst slack of the functional legs (ps), OpenROAD's own extraction
   :header-rows: 1

   * - stage
     - core_clk setup SS
     - link_clk setup SS
     - hold FF (worst leg)
   * - global route, before repair
     - -26.1 (84 endpoints)
     -
     -
   * - global route, after repair (margin 0)
     - -4.4 (3 endpoints)
     - +160.9
     -
   * - detailed route, extracted
     - -7.7
     -
     - +4.0 (shift legs)
   * - ECO at SS, 133 nets changed
     - +0.7
     - +193.6
     -
   * - ECO at FF, 404 nets changed, every net routed again
     - +8.4
     - +193.0
     - +6.6

Global routing left no overflow (23.1% of the resources used, 291,656 um), and detailed routing and both ECO rounds ended with 0 router violations and 0 antenna violations. The ECO rounds took 1,268 s and 1,244 s, most of it in the new detailed route. Since setup lost 7.7 ps between the tree and the extracted layout, setup repair after the tree and at global route now keeps a 15 ps margin (commit 939c865).

Clock trees after the ECO, SS, from ``finish_clock_tree_slow.txt``: the latest sink of the functional core leg at 301.5 ps and 58.0 ps of skew; the scan legs of core_clk, link_clk and ring_clk reach 357.1, 351.6 and 359.0 ps late arrival (derated). Clock-pin slew is 54.9 ps at TT and 54.2 ps at FF, and 67.8 ps on one pin at SS. The FIFO column is crossed by 284 wire segments on M6, 30 on M2 and 16 on M4, the last two in the gaps between macros. Cells: 8,701 um2 (61%), SLVT 5.5% of all instances with fill.
