grade-bounds-1: the flow constraints against the mode constraints at the ports
=============================================================================

Grade-3's final database was timed with the parasitics of run grade-signoff-1 under the grade's flow constraints before and after commit 11f2443, and under the func, capture and shift constraints that signoff reads, at SS and at FF, with no flow run (flow/sdc_bounds.tcl, which ``make grade-bounds`` runs; here with ``BOUNDS_BUILD`` on a copy of grade-3's build folder). The script keeps the worst path into every endpoint in each path group where it starts or ends at a port, by port class and pair of clocks.

Before the change the flow bounded two port paths tighter than signoff, because the bound also counted the port's functional delay, and left every held port in the test legs untimed, because the legs that time those ports are exclusive with the test legs. The change adds a virtual clock at the held ports (``held_ports`` for the AXI, interrupt, PHY and ring ports, ``held_scan`` for the scan ports) with no delay, bounds it at 700 ps against the legs of the modes in which the tester holds those ports, and makes it false against every other clock. ``rx_clk`` to ``rx_clk_test`` and ``link_clk_shift`` to ``link_clk`` are now false paths, since the virtual clock bounds those ports from the pin.

Bounds at ports (setup at SS, slack in ps)
------------------------------------------

.. list-table::
   :header-rows: 1

   * - ports, legs
     - mode constraints (signoff)
     - flow before
     - flow after
   * - PHY receive into the rx test leg (capture, shift)
     - 700 ps from the pin: +380.6
     - 700 ps counting the 350 ps input delay: +30.6
     - +380.6
   * - PHY transmit from the link shift leg (shift)
     - 700 ps to the pin: +548.6
     - 700 ps counting the 350 ps output delay: +198.6
     - +548.6
   * - AXI inputs into the core shift leg (shift)
     - 700 ps from the pin: +377.6
     - untimed
     - +377.6
   * - AXI outputs, ``mbox_irq`` from the core shift leg (shift)
     - +494.0, +511.8
     - untimed
     - +494.0, +511.8
   * - ring inputs into the ring test leg (capture, shift)
     - +159.1
     - untimed
     - +159.1
   * - ring outputs from the ring test leg (capture, shift)
     - +527.8
     - untimed
     - +527.8
   * - scan inputs into the func and pulse legs (func, capture)
     - +490.1 (core), +520.1 (link), +551.2 (rx), +519.6 (ring)
     - untimed
     - the same
   * - scan outputs from the func and pulse legs (func, capture)
     - +405.7, +567.3, +467.5, +493.5
     - untimed
     - the same
   * - reset ports, 700 ps from the pin
     - +491.9 (core), +506.2 (link), +538.9 (rx), +492.2 (ring) at the synchronizers
     - the same
     - the same

In capture and shift the reset ports also reach data pins through the test-mode bypass of each synchronizer (``mbox_irq_reg/D`` at +175.5 ps). The flow times those paths under the same 700 ps bound, and at those endpoints ``test_mode``'s path is the worse one, so the script shows it in their place.

Clocked port paths
------------------

The clocked port paths use the same delays in both, but not the same clock paths: the mode constraints hold ``test_mode`` and ``scan_en`` by case analysis and reference the port clock's mean arrival, while the flow leaves the mux selects free and references each leg's. The figures differ by up to 9 ps, and the flow is the looser in each case. No constraint was changed for them, since they are not bounds and no value of a delay would make the two agree.

.. list-table::
   :header-rows: 1

   * - ports, check
     - mode constraints
     - flow (before and after alike)
   * - AXI inputs, setup at SS, func / capture
     - +79.0 / +74.4
     - +87.3 / +83.5
   * - AXI inputs, hold at FF, func / capture
     - +12.7 / +10.0
     - +17.1 / +14.8
   * - ring inputs, setup at SS / hold at FF
     - +1,204.6 / +7.7
     - +1,210.7 / +10.9
   * - PHY receive, hold at FF
     - -8.1
     - -7.4
   * - scan inputs in shift, hold at FF
     - +7.8 (``u_tag_tracker.head_wide[30]_reg/SI``)
     - +22.0 (core), +41.1 to +45.3 (others)
   * - scan outputs in shift, hold at FF
     - +42.8
     - +45.5 to +97.3
   * - AXI outputs, ``mbox_irq``, PHY transmit, ring outputs
     - within 0.2 ps
     - within 0.2 ps

Flow-only constraints
---------------------

These time paths that no mode constraint times, and stay:

- ``scan_en``: its input delay against the falling edge of the core shift leg, the clock gating checks at both OCC scan muxes (``set_data_check`` with the multicycle that moves them to the next rising edge) and its false path into the functional and pulse legs. The modes hold ``scan_en`` by case analysis, and the flow must still time its changes at the muxes and repair its tree.
- ``test_mode``: a 700 ps bound from the pin and an input delay against ``scan_clk``, so that the synchronizer behind it counts as constrained. The modes hold it by case analysis.
- The SRAM clock pins: each pin's clock uncertainty, 25 or 30 ps for setup and 25 ps for hold, which keeps 15 ps of SRAM hold margin at FF in signoff, whose modes carry the registers' 10 ps.
- The clock mux selects' disabled arcs, and the physically exclusive groups of the legs, which the modes replace by case analysis.

Not covered
-----------

The script keeps one path per endpoint and path group, so a port path shows only where it is the worst at its endpoint. That holds at the port registers and at the output ports, and not at the data pins that the reset bypass shares with ``test_mode``.
