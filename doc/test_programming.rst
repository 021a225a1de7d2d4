Sabie-C2C test programming note
===============================

Sabie-C2C has full scan. Every flop outside the clock controllers and the reset synchronizers is an ``SDFHx1`` scan flop on one of 16 chains, and each chain holds the flops of one clock domain. Two on-chip clock controllers (OCCs) give the core and link domains their capture pulses: OCC A (``u_occ_a``) on ``core_clk`` and OCC B (``u_occ_b``) on ``link_clk``. The rx and ring domains take ``scan_clk`` through a plain test mux whenever ``test_mode`` is 1, so they shift and capture on the tester clock. The eight SRAM macros are not scanned and have no test bypass.

Each timing figure below names its source: the RTL, the constraints, or one of the two simulations, the OCC simulation (``make occ-sim``) and the scan shift simulation (``make scan-sim``).

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
     - timing
   * - ``test_mode``
     - in
     - 1 for shift and capture, 0 in functional operation
     - changed only while ``scan_clk`` is low and static for a whole test session (constraints)
   * - ``scan_en``
     - in
     - 1 in shift, 0 in capture
     - changed between 1 ns and 3 ns after a falling edge of ``scan_clk`` (constraints)
   * - ``scan_clk``
     - in
     - shift clock of every chain, capture trigger, and capture clock of the rx and ring domains
     - 10 ns period, high for the first 5 ns (constraints)
   * - ``scan_in[15:0]``
     - in
     - one input per chain
     - changed between 0 ns and 3 ns after a rising edge of ``scan_clk`` (constraints)
   * - ``scan_out[15:0]``
     - out
     - one output per chain
     - valid from 7 ns after a rising edge of ``scan_clk`` until the next rising edge (constraints)
   * - ``core_clk``, ``link_clk``
     - in
     - free-running functional clocks, needed to enter and leave test mode and for capture
     - 888.9 ps and 1000 ps (constraints)
   * - ``rx_clk``, ``ring_clk``
     - in
     - not used in test mode
     -
   * - ``core_rst_n``, ``link_rst_n``, ``rx_rst_n``, ``ring_rst_n``
     - in
     - held high, or used by a pattern as described under Resets in test mode
     - settled at least 800 ps before a capture edge (constraints)

The windows for ``scan_en``, ``scan_in`` and ``scan_out`` are counted from the mean arrival of ``scan_clk`` at the flops of the chain, not from the ``scan_clk`` pin. The scan port windows are 30% of the scan clock period. The sign-off modes hold ``scan_en`` by case analysis, so its window into every scan flop, clock gate and OCC scan mux is timed on the final layout at SS and FF by ``make check-scan-enable``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - core and link domains
     - rx and ring domains
   * - functional
     - 0
     - 0
     - ``core_clk``, ``link_clk``
     - ``rx_clk``, ``ring_clk``
   * - shift
     - 1
     - 1
     - ``scan_clk`` through the OCC
     - ``scan_clk`` through the test mux
   * - capture
     - 1
     - 0
     - two functional pulses from the OCC after each trigger
     - ``scan_clk``, one edge per trigger

In shift, ``scan_en`` drives the SE pin of every scan flop and of every functional clock gate, so all clock gates are open and every chain moves one bit per rising edge of ``scan_clk``. In capture the clock gates follow their functional enables.

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops per chain
     - shift clock
     - capture clock
   * - 0 to 11
     - ``core_clk``
     - 558 or 559
     - ``scan_clk`` through OCC A
     - two ``core_clk`` pulses from OCC A
   * - 12
     - ``link_clk``
     - 452
     - ``scan_clk`` through OCC B
     - two ``link_clk`` pulses from OCC B
   * - 13, 14
     - ``rx_clk``
     - 458 and 459
     - ``scan_clk`` through the rx test mux
     - ``scan_clk``
   * - 15
     - ``ring_clk``
     - 161
     - ``scan_clk`` through the ring test mux
     - ``scan_clk``

The lengths are those of the final layout of release 2.0, 8,228 scan flops in all. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``, and the chains of one domain are balanced by flop count. The order of the flops follows the placement and is given only by the chain description.

Chain description
-----------------

``make handoff`` writes the chain description ``sabie_c2c_scan_chains.txt`` into the hand-off folder. It is traced in the final layout database from each ``scan_in`` port through every buffer on the way to the SI pin of each scan flop and on to ``scan_out``, so it matches the hand-off netlist. The writer stops without a file when a chain branches, ends anywhere but its own ``scan_out``, spans two domains, or when a scan flop is on no chain, or a register or clock gate outside the chains has no known reason. The scan shift simulation reads this file.

The file is plain text, with one record per line and fields separated by blanks. Lines that start with ``#`` are comments, and the file's own header repeats the format. Instance names are those of the netlist without Verilog escapes.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``chain``
     - INDEX, SCAN_IN, SCAN_OUT, SHIFT_CLOCK, DOMAIN, CAPTURE_CLOCK, CONTROLLER, LENGTH, INVERTED
   * - ``flop``
     - INDEX, POSITION, INSTANCE, CELL, INVERTED
   * - ``nonscan``
     - INSTANCE, CELL, CLOCKS, CATEGORY, REASON (the rest of the line)

In a ``chain`` record, CONTROLLER names the OCC that gives the capture pulses, or is ``-`` where the chain captures on ``scan_clk``. LENGTH is the number of flops. Position 0 takes SCAN_IN and position LENGTH-1 drives SCAN_OUT. CLOCKS lists the clock ports that reach the cell's clock pin, separated by commas.

``SDFHx1`` has only the inverted output QN, so each flop passes the complement of its state to the next flop and the last one drives ``scan_out`` from QN. The description gives the resulting polarity, which also counts any inverter on the chain (the final layout has none).

- A ``flop`` record's INVERTED is 1 where the flop holds the complement of the bit that was applied at ``scan_in``. Without inverters it is the parity of POSITION.
- A ``chain`` record's INVERTED is 1 where a bit applied at ``scan_in`` appears complemented at ``scan_out``, LENGTH shift edges later. Without inverters it is the parity of LENGTH, so chains 5 and 11 (559), 14 (459) and 15 (161) are inverted and the other twelve are not.
- After a capture, the state of the flop at position ``p`` appears at ``scan_out`` after LENGTH-1-``p`` shift edges, complemented where the chain's and the flop's INVERTED differ.

Cells outside the chains
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - category
     - cells
     - reason
   * - ``clock_gate``
     - 643 ``ICGx5``
     - functional clock gates, held open in shift by ``scan_en`` on SE
   * - ``occ_control``
     - 15 flops and 2 ``ICGx1``
     - the OCC's own trigger, synchronizer, pulse counter and mode select flops, and its pulse gate
   * - ``reset_synchronizer``
     - 26 ``DFFASRHQNx1``
     - two stages in each of the 13 reset synchronizers, which have an asynchronous reset and no scan twin, and are bypassed in test mode
   * - ``other``
     - 32 ``DFFHQNx1`` and 32 ``DFFASRHQNx1``
     - the two spare flops of each spare cluster, whose clock is tied and reaches no clock port, and one of which has an asynchronous reset

Synthesis merged the two OCCs' trigger flops, which are identical, so ``u_occ_a.trigger_reg`` triggers both controllers. The reasons for the flops are those that the flow recorded when it replaced the flops by scan flops.

Entering test mode
------------------

.. list-table::
   :header-rows: 1

   * - step
     - action
     - timing
   * - 1
     - run ``core_clk`` and ``link_clk``, hold ``scan_clk`` low
     - the functional clocks run through the whole session
   * - 2
     - set ``scan_en`` to 1, then ``test_mode`` to 1
     - ``scan_clk`` low
   * - 3
     - wait before the first ``scan_clk`` edge
     - at least 4 ns

Each OCC passes ``test_mode`` through a two-flop synchronizer on its functional clock and changes its mode select on the following falling edge, while that clock is low, so no shortened pulse reaches the core or link domain. The switch is complete between 1.5 and 2.5 functional cycles after ``test_mode`` rises, 2.5 ns at most on ``link_clk`` (RTL). The OCC simulation waits 4 ns, and the tester must allow at least that.

The rx and ring test muxes switch on ``test_mode`` directly. If ``rx_clk`` or ``ring_clk`` is high when ``test_mode`` changes, its domain can see a shortened pulse, which is harmless because the first load overwrites that state. Holding ``rx_clk`` and ``ring_clk`` low while ``test_mode`` changes avoids it.

Shift
-----

With ``test_mode`` and ``scan_en`` at 1, every chain moves one bit per rising edge of ``scan_clk``. A load of the longest chain takes 559 cycles, 5.59 us at 10 ns. The unload of one pattern overlaps the load of the next. Before the first shift edge of an unload, ``scan_out[n]`` already shows the last flop of chain ``n``, complemented.

Shorter chains are padded at the start of their load, so that every chain's first bit has reached its last position when the longest chain is full. A bit applied at ``scan_in`` must lie within the constraint window after the rising edge, and ``scan_out`` is strobed before the next rising edge.

Capture
-------

.. list-table::
   :header-rows: 1

   * - step
     - action
     - timing
   * - 1
     - set ``scan_en`` to 0
     - 1 ns to 3 ns after a falling edge of ``scan_clk`` (constraints)
   * - 2
     - the next rising edge of ``scan_clk`` is the trigger
     - it is the capture edge of the rx and ring domains
   * - 3
     - each OCC gives two pulses of its functional clock
     - the second pulse has fallen at most 5.5 functional cycles after the trigger (RTL)
   * - 4
     - set ``scan_en`` to 1
     - 1 ns to 3 ns after the next falling edge of ``scan_clk``, that is 6 ns to 8 ns after the trigger

The trigger edge reaches no flop of the core or link domain, because with ``scan_en`` at 0 the OCC's scan mux passes only its pulse gate. The OCC's trigger flop is set by the trigger edge and cleared asynchronously while ``scan_en`` is 1 or ``test_mode`` is 0, so the controller rearms from ``scan_en`` alone.

Launch and capture pulses
~~~~~~~~~~~~~~~~~~~~~~~~~

The trigger passes through a two-flop synchronizer on the functional clock. The first rising edge after the trigger, between 0 and 1 cycle after it, sets the first stage. The second sets the second stage and opens the pulse gate, whose latch takes the enable while the clock is low. The third and fourth edges pass as the launch and the capture pulse, one cycle apart and each a full functional pulse. The pulse counter reaches 2 on the fourth edge and closes the gate in the low phase that follows (RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - OCC A, ``core_clk``
     - OCC B, ``link_clk``
     - source
   * - period
     - 888.9 ps
     - 1000 ps
     - constraints
   * - trigger to first pulse
     - 2 to 3 cycles, 1.778 to 2.667 ns
     - 2 to 3 cycles, 2.000 to 3.000 ns
     - RTL
   * - first to second pulse
     - 1 cycle
     - 1 cycle
     - RTL
   * - end of the second pulse after the trigger
     - at most 4.5 cycles, 4.000 ns
     - at most 4.5 cycles, 4.500 ns
     - RTL
   * - the same, with a late synchronizer
     - at most 5.5 cycles, 4.889 ns
     - at most 5.5 cycles, 5.500 ns
     - RTL
   * - trigger to first pulse, measured
     - 1.778 to 2.665 ns
     - 2.001 to 2.999 ns
     - OCC simulation
   * - end of the second pulse, measured
     - at most 3.999 ns
     - at most 4.499 ns
     - OCC simulation
   * - pulses per trigger, measured
     - 2 in each of 900
     - 2 in each of 900
     - OCC simulation

The 5.5-cycle bound allows for a trigger that lands in the setup window of the synchronizer's first stage, which then resolves one cycle late. The simulation has no such delay, so it shows the 4.5-cycle bound. With a 10 ns ``scan_clk`` and ``scan_en`` raised in its window, ``scan_en`` stays at 0 for at least 6 ns after the trigger and meets both bounds. ``scan_en`` must never rise earlier, because it switches the OCC's scan mux directly and would cut a pulse short. Static timing cannot check this, since ``scan_clk`` and the functional clocks are asynchronous, so it is a rule for the tester.

The rx and ring domains capture on the trigger edge. Paths from them into the core and link domains are bounded to 800 ps by the constraints, well inside the 1.778 ns before the first core pulse. Paths from the core and link domains into the rx and ring domains are not exercised in this capture, because the rx and ring domains see no further edge until the next shift.

Further ``scan_clk`` edges while ``scan_en`` is 0 pass no pulse through either OCC (OCC simulation, up to two extra edges), but each one clocks the rx and ring domains again. A pattern therefore gives exactly one ``scan_clk`` edge in capture.

A capture that depends on state outside the chains, such as the read data of an SRAM macro, gives an unknown bit. In the scan shift simulation the unload after capture holds such bits on chains 0 to 3 (38, 155, 48 and 15 bits) and on chain 12 (137 bits), and the patterns must mask them.

Between two triggers ``scan_en`` must be 1 long enough for each OCC's synchronizer to see the trigger flop cleared and for the pulse counter to clear, which the RTL completes within three functional cycles. The OCC simulation's shortest ``scan_en`` high time is 4 ns. A pattern that shifts at least once between captures always meets this.

Resets in test mode
-------------------

In test mode each reset synchronizer is bypassed, and each domain reset follows the reset ports directly, combined as the Sabie-C2C plan describes under Resets. The logic resets synchronously, so a reset port has no effect on shift and acts only in capture.

- For ordinary patterns, all four reset ports are held high through the session.
- A pattern that tests a reset sets that port low during shift, at the latest together with the fall of ``scan_en``, and holds it through the capture. The constraints bound the paths from the reset ports to 800 ps with no clock, so the port must be steady 800 ps before the trigger and before the first OCC pulse, which a change in the ``scan_en`` window meets.
- The 26 reset synchronizer flops are not scanned and hold arbitrary values after a test session.

Leaving test mode
-----------------

.. list-table::
   :header-rows: 1

   * - step
     - action
     - timing
   * - 1
     - end the last unload with ``scan_en`` at 1 and hold ``scan_clk`` low
     -
   * - 2
     - set ``test_mode`` to 0
     - ``scan_clk`` low
   * - 3
     - wait, then set ``scan_en`` to 0
     - at least 4 ns (OCC simulation)
   * - 4
     - assert every reset port
     - at least 16 ns with every clock running

Each OCC returns to its functional clock between 1.5 and 2.5 functional cycles after ``test_mode`` falls, again on a falling edge (RTL). The rx and ring test muxes switch at once. The scan data leaves every domain, the reset synchronizers and the SRAM macros in an arbitrary state, so the block is reset as the Sabie-C2C interface specifies under Resets before functional use.

OCC simulation
--------------

The OCC simulation is the reference waveform for the controllers. It places both OCCs of the RTL, with the kit's cell models for the clock gate and muxes, on free-running functional clocks of 888.9 ps (core) and 1000 ps (link) at random phases, and drives ``scan_clk`` as single pulses 5 ns high with at least 5 ns low between them. Each run of 300 rounds is repeated with three seeds.

.. list-table::
   :header-rows: 1

   * - phase
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk``
     - duration
   * - power-up
     - 0
     - 0
     - low
     - 2 ns, then every OCC flop is set to a random value, then 4 ns
   * - functional
     - 0
     - 0
     - low
     - 200 ns
   * - functional, test pins moving
     - 0
     - random before each pulse
     - 20 pulses, 0.5 ns to 4.5 ns before and after each
     - 120 ns to 280 ns
   * - entry
     - 0, then 1 after 0.5 ns to 4.5 ns
     - 1
     - low
     - 0 ns to 1 ns, then every OCC flop is set to a random value again, then 4 ns
   * - shift, each round
     - 1
     - 1
     - 0 to 6 pulses, the first 0.5 ns to 4.5 ns after ``scan_en`` rises
     - 0.5 ns to 4.5 ns after the last pulse, or 4 ns to 5 ns without a pulse
   * - capture, each round
     - 1
     - 0
     - the trigger 0.5 ns to 15 ns after ``scan_en`` falls, then 0 to 2 further pulses at 10 ns
     - 1 ns to 4.5 ns after the last pulse
   * - last unload
     - 1
     - 1
     - 3 pulses
     -
   * - exit
     - 0
     - 1, then 0 after 4 ns
     - low
     - then 100 ns functional

The simulation classifies every rising edge at each OCC output as a full functional pulse (high for half the functional period), a full ``scan_clk`` pulse (5 ns high, rising and falling with ``scan_clk``) or a bad pulse, and checks:

- in functional phases, every functional edge passes and nothing else does,
- in shift, every ``scan_clk`` pulse passes and no functional pulse does,
- in capture, exactly two functional pulses pass, one period apart and after the trigger, and no ``scan_clk`` pulse,
- at no time, including the entry and exit, is there a bad pulse or an unknown output value.

In the last run every check passed for all three seeds: 900 triggers per OCC, each giving exactly two pulses, every shift edge passed, and no functional pulse in shift.

Scan shift simulation
---------------------

The scan shift simulation runs the netlist of the final layout with the chain description. It holds the reset ports high and runs all four functional clocks, raises ``test_mode`` and ``scan_en`` together 20 ns after the start and waits 20 ns. Each shift cycle samples ``scan_out`` and sets ``scan_in`` 1 ns after ``scan_clk`` falls, and raises ``scan_clk`` 4 ns later for 5 ns. A load of 623 cycles (the longest chain and 64 more) is followed by a capture, in which ``scan_en`` falls, the trigger comes 4 ns later and ``scan_en`` rises 1 ns after the trigger pulse falls, and then by an unload that loads a second pattern. It checks that every chain passes each bit after LENGTH edges with the polarity of the description, that each chain's clock sees exactly one edge per shift cycle, two capture pulses on the core and link chains and one on the rx and ring chains, and that the capture changed bits in every domain.
