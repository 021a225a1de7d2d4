models-1: the Liberty timing models against flat timing
=======================================================

The six hand-off timing models (func, shift and capture at SS and FF) were written again by ``flow/handoff.tcl`` from the final database of signoff-2, this time with the port driving cells left out, and ``make check-model`` timed each of them in a small top against the flat layout. The top holds the model alone, the kit's ``BUFx4_ASAP7_75t_R`` on every input and the mode's clocks, uncertainty, derates, loads and port budgets. Where the mode's constraints count a budget from a reference pin inside the block (AXI, ring and scan budgets from ``at_mean_arrival``), the top gets a plain budget on the clock, moved by that pin's flat clock arrival (late for ``-max``, early for ``-min``, as the timer reads a reference pin). For every port the worst setup and hold slack of the paths that start or end at it is compared, and every difference above 5 ps fails.

Verdict: **MODEL CHECK FAIL** in every mode and corner. The differences have five causes, each a limit of ``write_timing_model`` or of a Liberty cell as a model, and none of them can be brought within 5 ps by the way the views are written. The check stays strict.

Driving cells
-------------

``constraints/sabie_c2c_ports.sdc`` puts a ``BUFx4_ASAP7_75t_R`` on every input, clocks included, and ``write_timing_model`` counts that driver into every arc, so a top that drives the pins again counts it twice. ``flow/handoff.tcl`` now reads the mode's constraints with ``set_driving_cell`` defined as a no-op for that session. The core_clk tree in the func SS view dropped from 278.8 ps to 252.4 ps. In the top, func at SS:

.. list-table::
   :header-rows: 1

   * - model minus flat (ps)
     - hand-off views of signoff-2
     - views without drivers
   * - AXI ports, setup
     - -22.8 to +51.1
     - +5.0 to +31.2
   * - AXI ports, hold
     - -6.1 to +41.5
     - +11.2 to +23.7
   * - phy_tx_data, setup
     - -9.0
     - +5.8
   * - phy_tx_data, hold
     - +20.1 to +23.6
     - +6.7 to +10.3
   * - phy_rx_data, setup
     - +30.0 to +31.6
     - +21.6 to +23.5
   * - phy_rx_data, hold
     - +10.8 to +13.6
     - +20.1 to +21.6
   * - core_clk latest sink, with the pin's driver
     - +28.9
     - +2.4

The receive inputs read worse for hold without the drivers, since the old data-pin driver had partly hidden the missing derate described below.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - over 5 ps
     - worst difference
     - worst on a clocked budget
     - checks without an arc
   * - func
     - SS
     - 856 of 873
     - -247.4 ps, setup at scan_out[6]
     - +31.2 ps, setup at s_axi_araddr[24]
     - 0
   * - func
     - FF
     - 696 of 873
     - -163.7 ps, setup at scan_out[7]
     - +19.3 ps, setup
     - 0
   * - shift
     - SS
     - 409 of 873
     - -299.0 ps, setup at ring_out_data[33]
     - +23.2 ps, hold on scan ports
     - 274
   * - shift
     - FF
     - 408 of 873
     - -181.6 ps, setup at s_axi_wready
     - +12.3 ps, scan ports
     - 274
   * - capture
     - SS
     - 856 of 873
     - -327.9 ps, setup at scan_out[15]
     - +33.1 ps, setup at s_axi_araddr[24]
     - 0
   * - capture
     - FF
     - 778 of 873
     - -197.1 ps, setup at scan_out[15]
     - +20.4 ps, setup
     - 0

A positive difference means that the model reads better than the layout. Lines from ``compare.txt``, func at SS:

.. code-block:: text

   port                   group   setup flat    model    diff  hold flat    model    diff
   scan_out[6]            scan         556.1    308.7  -247.4          -        -       -
   scan_in[7]             scan         607.8    848.4  +240.6          -        -       -
   link_rst_n             reset        675.8    804.7  +128.8          -        -       -
   s_axi_araddr[24]       axi           60.5     91.7   +31.2      143.8    165.2   +21.3
   phy_rx_data[0]         phy_rx       364.4    386.9   +22.6       95.1    116.3   +21.2
   s_axi_awvalid          axi          264.5    281.9   +17.5       62.3     79.2   +16.9
   s_axi_rdata[3]         axi          363.6    368.6    +5.0      109.7    123.9   +14.2
   phy_tx_data[0]         phy_tx       346.6    352.4    +5.8      222.3    229.9    +7.6

Causes
------

.. list-table::
   :header-rows: 1

   * - ports
     - difference
     - cause
   * - AXI, phy_rx_data, ring and scan inputs against a clock
     - +13 to +33 ps at SS, +7 to +20 ps at FF, setup and hold
     - the model has no on-chip variation in its checks
   * - every bound with ``-ignore_clock_latency``: resets in every mode, scan ports in func and capture, AXI, PHY and ring ports in shift, phy_rx_data and ring ports in capture
     - the insertion delay at the registers, +114 to +330 ps on inputs and -160 to -330 ps on outputs
     - the model folds the clock tree into every arc
   * - the 274 AXI inputs in shift
     - no arc
     - bounds that end at data pins with no capture clock
   * - AXI, phy_tx_data and ring outputs, hold
     - +4 to +16 ps
     - one delay per arc, the latest
   * - outputs, setup, and the clock insertion
     - +5.0 to +5.8 ps at SS
     - the pin's driver into the routed pin wire

On-chip variation. ``write_timing_model`` sets the constraints' derates aside while it characterizes the block, so a view written with the 5% derates and one written with the derates at 1.0 are the same file, byte for byte. A setup arc holds the nominal data delay minus the nominal clock insertion plus the register's setup time, and the top's derate applies to delay arcs only, never to a check. A flat setup check sees 1.05 of the data path and 0.95 of the capture tree, so the model loses 5% of their sum, about 20 ps on an AXI input behind a 250 ps tree. The clock-to-output arcs are derated in the top and agree within the other causes. Giving the top a ``-cell_check`` derate cannot help, since one factor cannot scale the data part up and the clock part down.

Clock insertion folded into the arcs. Every setup and hold arc is taken against the clock pin, with the insertion to the capturing register inside it, and every clock-to-output arc starts at the clock pin. A top bound with ``-ignore_clock_latency`` removes the top's own latency only, so a held input reads better by the capture insertion and a held output worse by the launch insertion. In capture the ring and rx domains run on scan_clk through the test muxes, about 300 ps, which gives the largest figures (ring_in_data[61] +297.9 ps, ring_out_data[33] -299.0 ps).

Arcs missing in shift. While scan_en is high, the scan flops take their scan input and no clock checks the functional data pins, but the flat run still times the ``set_max_delay 800`` bound from the held AXI inputs to those pins, as a path without a capture clock (``s_axi_araddr[24]`` to ``ar_addr[24]_reg/D``, slack 370.6 ps at SS). ``write_timing_model`` writes arcs only for path ends with a capture clock edge, so these 274 bounds have no arc. The unused AXI inputs (address bits 3 to 0, ``s_axi_arprot``, ``s_axi_awprot``, ``s_axi_wlast``) reach no cell and are not timed on either side.

Latest delay only. ``write_timing_model`` writes each clock-to-output and input-to-output arc from the late analysis, with one table for both. A hold check at an output then starts from the latest launch, derated early, while the flat check starts from the earliest. A min view would need a second model, which the command does not write.

Pin driver. In the flat run the ``BUFx4_ASAP7_75t_R`` drives the routed pin wire (core_clk: 10.2 of its 11.4 fF, 45 um to the first clock buffer) and reaches the first cell at 26.8 ps. In the top the same cell drives the model's lumped pin capacitance and reaches the pin at 22.0 ps, and the model's arcs begin with an ideal edge at the pin. This costs +5.0 to +5.8 ps on clock-to-output setup at SS and up to 7 ps on the scan_clk insertion, against +23 to +29 ps with the drivers inside the arcs.

Capture mode
------------

The capture constraints define no generated clocks. The OCC leg clocks exist only in the flow constraints, so the views have none, and ``write_timing_model`` gives no warning about a clock inside the block. In capture the OCCs pass core_clk and link_clk through their pulse legs, and the model carries that delay in its arcs and clock tree paths (core_clk 289.8 ps at SS against 252.4 ps in func). A top that times capture from the view sees the pulse legs as part of the block, which is correct for paths within core_clk and link_clk. The capture differences are the same five causes as in func, with the held rx and ring ports on scan_clk added.

Clock insertion
---------------

The views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on each clock pin, written by the tool, which takes the earliest and latest register clock pin without derate and without the port driver. The project measures insertion at each sink midway between early and late arrival, at the corner, with the port's ``BUFx4_ASAP7_75t_R`` included. The check adds the top's driver arrival at the model pin to the view's figures and compares them with the flat earliest and latest sink. Rise values in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - clock
     - view min
     - view max
     - flat mean
     - flat latest
   * - func
     - SS
     - core_clk
     - 32.3
     - 252.4
     - 246.0
     - 271.9
   * - func
     - SS
     - link_clk
     - 21.6
     - 160.9
     - 144.0
     - 169.1
   * - func
     - SS
     - rx_clk
     - 115.6
     - 132.5
     - 138.4
     - 153.4
   * - func
     - SS
     - ring_clk
     - 94.5
     - 143.0
     - 126.2
     - 151.3
   * - func
     - FF
     - core_clk
     - 24.7
     - 170.1
     - 155.1
     - 175.3
   * - func
     - FF
     - link_clk
     - 15.3
     - 106.1
     - 91.3
     - 108.9
   * - func
     - FF
     - rx_clk
     - 76.3
     - 87.9
     - 88.0
     - 98.1
   * - func
     - FF
     - ring_clk
     - 62.7
     - 96.8
     - 81.6
     - 99.2
   * - shift
     - SS
     - scan_clk
     - 55.4
     - 285.3
     - 274.6
     - 305.9
   * - shift
     - FF
     - scan_clk
     - 38.7
     - 176.6
     - 168.1
     - 183.8
   * - capture
     - SS
     - core_clk
     - 32.3
     - 289.8
     - 282.7
     - 308.7
   * - capture
     - SS
     - link_clk
     - 21.6
     - 195.7
     - 177.6
     - 203.3
   * - capture
     - SS
     - scan_clk
     - 55.4
     - 314.2
     - 292.5
     - 328.6
   * - capture
     - FF
     - core_clk
     - 24.7
     - 191.9
     - 176.5
     - 196.7
   * - capture
     - FF
     - link_clk
     - 15.3
     - 126.4
     - 111.0
     - 128.9
   * - capture
     - FF
     - scan_clk
     - 38.7
     - 189.3
     - 173.9
     - 193.5

The view's figures start at the block's pin, the flat ones at the driver's input, which adds 22.0 ps on core_clk, 8.5 to 9.5 ps on link_clk, rx_clk and ring_clk and 15.2 ps on scan_clk at SS. In func scan_clk reaches only ``u_occ_a.trigger_reg`` (view 55.4 to 56.6 ps, flat 77.7 ps at SS), and in shift core_clk and link_clk reach only the OCC registers. Two differences exceed 5 ps. The latest rx_clk sink is the RX FIFO macro's write clock (``u_rxfifo_lo.u_ram/wclk``), which the tool does not count as a sink, so the view's maximum is 11.5 ps short at SS and 5.8 ps at FF. The view's earliest sink is 4.5 to 9.1 ps earlier than the flat earliest at SS (ring_clk: ``ring_out_data[42]_reg``, 94.5 ps), and the part of that beyond the pin driver was not traced.

Run time and bad inputs
-----------------------

Each mode and corner took 22 to 31 s on two cores (about 25 s of it the flat session), and the whole check 2 min 36 s. ``make check-model-bad`` (28 s) times two copies of the func SS view. ``tests/cases/model_drop_arc.py`` removes the setup arc of ``s_axi_awvalid``, and the check reports ``missing setup arc: s_axi_awvalid``. ``tests/cases/model_shift_setup.py`` asks 10 ps less setup there, and the check reports its setup 10.0 ps better (+27.5 against +17.5 ps).

Not compared
------------

The data slack of the clock ports (their insertion is compared instead), the ports held by case analysis (``test_mode``, ``scan_en``), the fall values of the clock tree paths, the views' pin capacitances, slews and electrical limits, the typical corner, and a top with several corners loaded. Paths that touch the SRAM macros rest on typical-only views with a 10% derate in the flat run, so their figures are estimates. In shift, 24 of the 32 scan ports (the core chains except chain 9, and scan_out[15]) have no timed path in the one-corner flat session, where ``at_mean_arrival`` picks ``phy_tx_data[107]_reg/CLK`` as the scan_clk reference. The three-corner session of signoff-2 picked ``u_tag_tracker.tag_fields[16].predecessor[3]_reg/CLK``. These ports have no path in the model either, so they pass as untimed, and the cause was not investigated. The flat session counts only sinks that see a rising edge of the clock, so the shift scan_clk figures cover 2,780 of the registers.
