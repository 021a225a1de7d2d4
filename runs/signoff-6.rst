signoff-6: the first revision 3 layout
======================================

The flow ran from synthesis to GDS on commit b7320b7 (the revision 3 RTL) with 7 threads, before the revision bits had their drawn M2 wiring: each bit was still a tie pair, and the new driver buffer was placed by the placer. ``signoff run --record`` then ran on its final database and was stopped after 20 of its checks, once the slack check had failed, so nothing was recorded. The run served to find what the release flow still needed.

.. code-block:: text

   FAIL  slack        61 of 63 items passed
         fail setup/func/SS: -0.005516 ns (at least 0), u_tag_tracker.tag_complete[1]_reg/QN to u_return_buffer.u_retbuf_hi.u_ram/raddr_in[4]; 2 of 17754 endpoints miss
         fail setup/capture/SS: -0.005515 ns (at least 0), the same path
   PASS  crossings    16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  clocks       27 of 27 items passed

Lock, placement, grid, size, structure, design, electrical, corners, power, coverage, macros, exceptions, constrained and sdc passed too. DRC, IR, the bench, mutants, faults, gatesim and record did not run.

The failing path is the read address of the return buffer, which had the least margin in every release (+7.1 ps in release-1.2). The flow's own extraction gave it at least +19.5 ps at the finish stage, so its last repair round left it alone. In release-1.2 the flow and sign-off differed by 11 ps on the same path, here by 25 ps. The flow SDC now gives the SRAM clock pins 40 ps of setup uncertainty, 15 ps more than the registers, so the flow's repair keeps that margin on every macro input. Sign-off's mode constraints are unchanged.

The crossings check passed with the configuration's new entries: the commit words as qualified crossings and their request and acknowledge toggles as synchronisers. ``make check-clocks`` on this layout gave ``core_clk_func`` insertion of 265.4 ps at SS and 173.9 ps at FF, against release 1.2's 258.6 and 169.3.

A probe of signoff's parasitics, lvs and routing checks on a separate build that held the revision bits' tie nets as special wiring failed parasitics on the four loaded tie nets, since extraction reads only ordinary wiring. The finish stage now turns them into ordinary routed wiring of the same shapes and removes the routing obstructions of their gaps, which the routing check otherwise took as shorts. With both changes the probe passed parasitics, lvs and routing.
