signoff-7: revision 3, signed off and recorded
==============================================

``make finish BACKEND_THREADS=14 BACKEND_CPUS=0-13`` ran the flow from synthesis to GDS on commit 80798fe: the revision 3 RTL, the revision bits with their drawn M2 wiring, and the flow SDC's 40 ps setup uncertainty at the SRAM clock pins that followed run signoff-6. It took 53 minutes, 14 of them in detailed routing and 30 in the two ECO rounds. ``signoff run signoff/sabie_c2c.toml -j 14 --record`` then ran on the final database and wrote ``runs/signoff.csv`` (commit da9a493).

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  crossings    16 of 16 items passed
   PASS  faults       5 of 5 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sabie_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Before and after the SRAM setup margin
   :header-rows: 1

   * - figure
     - signoff-6
     - signoff-7
   * - setup at SS, func and capture
     - -5.5 ps, into the return buffer's read address
     - +1.5 ps, ``u_tag_tracker.seq_active_reg`` to ``tag_linked[31]_reg``
   * - the flow's own setup at SS, finish stage
     - +19.5 ps
     - +1.6 ps (with the SRAM pins' 40 ps)
   * - ``core_clk_func`` insertion, SS and FF
     - 265.4 and 173.9 ps
     - 267.3 and 173.9 ps

The worst paths of each mode, at SS and FF, are in the README. Hold is +0.7 ps at FF and SS in shift (``scan_in[5]`` into the tag fields), +7.1 ps at FF in func and capture, and +8.2 ps on the AXI inputs at FF. The macro paths now keep their margin, and the tag tracker's sequencer leads setup.

The ``core_clk`` legs against release 1.2 (``make check-clocks``, and signoff's mean clock arrival at the port registers):

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.2
     - signoff-7
     - change
   * - ``core_clk_func`` insertion at SS, FF
     - 258.6, 169.3 ps
     - 267.3, 173.9 ps
     - +8.7, +4.6
   * - ``core_clk_pulse`` insertion at SS, FF
     - 301.7, 193.3 ps
     - 306.6, 196.2 ps
     - +4.9, +2.9
   * - ``core_clk_shift`` insertion at SS, FF
     - 315.0, 203.8 ps
     - 316.3, 204.2 ps
     - +1.3, +0.4
   * - mean ``core_clk`` arrival at the port registers, func, SS and FF
     - 238.1, 150.5 ps
     - 241.9, 152.9 ps
     - +3.8, +2.4
   * - the same in capture, SS and FF
     - 280.7, 174.2 ps
     - 280.8, 174.9 ps
     - +0.1, +0.6

The functional leg at SS is 8.7 ps later than release 1.2's, more than the 5 ps that the chip's balance allows, and the other legs and the mean arrivals are within it. The integration notes give the new figures. No flow change to pull the functional leg in was tried.

On the same database ``make check-spares`` passed every item, ``revision_wires`` among them, ``make revision-trial`` flipped all four bits with only M2 changed (8 polygons, 0.0052 um2), and ``make handoff`` wrote a LEF that is release 1.2's file (``cmp``).
