Sabie-C2C test programming note
===============================

The block has full scan with 16 chains and two on-chip clock controllers: OCC A on ``core_clk`` and OCC B on ``link_clk``. The rx and ring domains take ``scan_clk`` through plain test muxes whenever ``test_mode`` is 1. This note gives the tester the sequences that the controllers need. The chain order is in the scan chain description that the flow writes with each layout (``build/sabie_c2c/reports/scan_chains.txt``), which ``make handoff`` copies to ``build/handoff/sabie_c2c_scan_chains.txt``.

Test ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - use
   * - ``test_mode``
     - 1 for shift and capture, held static through a test session
   * - ``scan_en``
     - 1 in shift, 0 in capture; changes only between 1 ns and 3 ns after a falling edge of ``scan_clk``, the window that the constraints time
   * - ``scan_clk``
     - tester clock, 10 ns period, 50% duty cycle
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - chain inputs and outputs
   * - ``core_clk``, ``link_clk``
     - free-running functional clocks, needed in capture
   * - ``core_rst_n``, ``link_rst_n``, ``rx_rst_n``, ``ring_rst_n``
     - in test mode each reset port drives its domain's reset directly, so the patterns control it

Chains
------

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - shift clock
     - capture clock
   * - 0 to 11
     - core_clk
     - scan_clk through OCC A
     - two core_clk pulses from OCC A
   * - 12
     - link_clk
     - scan_clk through OCC B
     - two link_clk pulses from OCC B
   * - 13, 14
     - rx_clk
     - scan_clk through the rx test mux
     - scan_clk
   * - 15
     - ring_clk
     - scan_clk through the ring test mux
     - scan_clk

Chains are balanced by flop count within each domain. ASAP7's scan flop has only an inverted output, so a chain inverts at every flop whose successor takes its QN: the description file gives the polarity of each chain. The OCC flops and the reset synchronizer flops are not scanned.

Entering test mode
------------------

Raise ``test_mode`` with ``scan_clk`` low and both functional clocks running, then wait at least four cycles of the slower functional clock (4 ns) before the first ``scan_clk`` edge. The OCC's mode switch changes only while its functional clock is low, so no shortened pulse reaches the core or link domain.

Shift
-----

Set ``scan_en`` to 1 while ``scan_clk`` is low, and hold it for at least four functional cycles (4 ns) before the capture trigger that follows. Every domain then shifts on ``scan_clk``, and no functional pulse passes either OCC.

Capture
-------

1. With ``scan_clk`` low, set ``scan_en`` to 0.
2. The next rising edge of ``scan_clk`` is the capture trigger. It does not reach any flop of the core or link domain, and it is the capture edge of the rx and ring domains.
3. Each OCC synchronizes the trigger into its functional clock and passes exactly two pulses at the functional rate, the launch and the capture, on the third and fourth functional edges after the trigger. Its pulse gate is closed again 5.5 functional cycles after the trigger at the latest.
4. Keep ``scan_en`` at 0 for at least six functional cycles after the trigger (6 ns for OCC B), then raise it while ``scan_clk`` is low. With a 10 ns ``scan_clk`` this is met by raising ``scan_en`` between 1 ns and 3 ns after ``scan_clk`` falls.

Further ``scan_clk`` edges in capture, before ``scan_en`` rises again, pass no more functional pulses. Static timing cannot check that the pulse gate is closed when ``scan_en`` changes, since the two clocks are asynchronous, so step 4 is a tester rule.

Leaving test mode
-----------------

Set ``scan_en`` to 0 and then ``test_mode`` to 0, with ``scan_clk`` low, and hold ``scan_clk`` low. Each OCC returns to its functional clock within four functional cycles. Then reset the block, since the scan data leaves every domain in an arbitrary state.
