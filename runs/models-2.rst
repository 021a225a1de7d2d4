models-2: timing views written from the flat timing
===================================================

The timing models were written again, this time from the block's own timing queries of the final layout instead of ``write_timing_model``, and ``make check-model`` timed each of them against flat timing as in :doc:`models-1`, with the same 5 ps bound at every port, the same flat reference and the same budgets. The database is the final database of release 1.0 (commit bdf1e13): ``6_final.odb`` with ``6_final_slow.spef`` and ``6_final_fast.spef``, copied into a build folder of this run, timed with this checkout's constraints, which are those of bdf1e13. The figures must be repeated on the final database of the next release, and were: ``make check-model`` and ``make check-model-bad`` passed on the tape-out base's layout in runs :doc:`signoff-4` and :doc:`release-1.1`.

Verdict: **MODEL CHECK PASS** in every mode and corner. ``make check-model-bad`` fails both bad views as it must.

Cause and fix
-------------

``flow/handoff.tcl`` now opens the final layout in OpenROAD with one corner and the mode's own constraints, drivers and budgets, as ``make check-model`` times the layout flat. For every input it takes the worst path end per clock, check and edge (``find_timing_paths`` from the pin), and for every output the worst path per launching clock. It writes each arc from that end's data arrival, library check time and clock latency, with the budget and the port driver taken out, since a top brings its own. Liberty holds one delay per arc, so each mode and corner gets a late view (``sabie_c2c_MODE_CORNER.lib``) and an early view (``sabie_c2c_MODE_CORNER_early.lib``). ``model_context.tcl`` reads them with ``read_liberty -max`` and ``-min`` and sets the cell delay and cell check derates of the model instance to 1.0, which is what the integration notes (Timing models) tell the chip to do.

.. list-table::
   :header-rows: 1

   * - cause in models-1
     - fix
   * - no OCV derate in the check arcs
     - the arcs come from derated flat paths, and the top keeps its derate off the model
   * - clock tree folded into bounds set with ``-ignore_clock_latency``
     - where the path end is a bound, the arc holds no tree; the writer stops on a bound without ``-ignore_clock_latency``
   * - no arc for a bound without a capture clock (274 AXI inputs in shift)
     - the check is related to the clock that still reaches the register (``scan_clk``, falling edge only behind the clock gates in shift)
   * - one late delay per arc
     - an early view, read for hold
   * - pin driver
     - pin capacitance of the whole routed net, and arcs counted from the arrival that the ``BUFx4_ASAP7_75t_R`` gives at a lumped pin

The last fix is measured, not assumed. After the flat paths are read, the writer replaces the parasitics of every input net with one lumped capacitance (``set_pi_model`` with the net's total) and takes the driver's delay again. That is the arrival that the top computes at the model's pin, 22.0 ps on ``core_clk`` at SS mid-way, against 26.8 ps at the first cell in the flat layout.

Lines from the writer's log, func at SS:

.. code-block:: text

   handoff: 18 ends without a clock left out, from 4 ports, 0 of them worst at their port
   handoff: 0 ends without a capture clock, from 0 ports, checked against the clock that reaches their cell
   handoff: paths read in 172.7 s
   handoff: func SS, 1336 arcs on 856 pins, in 176.6 s

and shift at SS:

.. code-block:: text

   handoff: 1386 ends without a capture clock, from 324 ports, checked against the clock that reaches their cell
   handoff: shift SS, 692 arcs on 683 pins, in 114.7 s

From ``compare.txt``, func at SS, the ports with the largest difference first:

.. code-block:: text

   port                   group   setup flat    model    diff  hold flat    model    diff
   s_axi_rdata[84]        axi          357.3    357.4    +0.0      114.8    114.8    +0.0
   s_axi_araddr[24]       axi           60.5     60.5    +0.0      143.8    143.8    -0.0
   s_axi_awaddr[15]       axi          154.6    154.6    -0.0      138.7    138.7    +0.0
   clock       sinks model min     max  driver flat earliest    mean  latest diff min    max
   core_clk     6733      36.9   249.9    22.0          58.9   246.0   271.9     +0.0   +0.0
   rx_clk        918     124.7   144.0     9.5         134.2   138.4   153.4     +0.0   +0.0
   MODEL CHECK PASS

The 18 ends left out in func lie on the four reset inputs behind pins that the case analysis blocks. The 800 ps reset bound times them and no clock reaches them, so Liberty cannot hold them. None is the worst end at its pin (``core_rst_n``: 669.3 ps at ``_25650_/A2`` against 644.7 ps at the recovery check of ``u_reset_csr_core.u_second_stage``), so no port's slack changes. No path runs from an input to an output, and the writer stops if one appears.

Results
-------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - over 5 ps, models-1
     - worst difference, models-1
     - over 5 ps, models-2
     - largest difference, models-2
     - checks without an arc, models-1 / models-2
     - clocks over 5 ps, models-1 / models-2
   * - func
     - SS
     - 856 of 873
     - -247.4 ps, setup at ``scan_out[6]``
     - 0 of 873
     - 0.01 ps
     - 0 / 0
     - 4 / 0
   * - func
     - FF
     - 696 of 873
     - -163.7 ps, setup at ``scan_out[7]``
     - 0 of 873
     - 0.01 ps
     - 0 / 0
     - 1 / 0
   * - shift
     - SS
     - 409 of 873
     - -299.0 ps, setup at ``ring_out_data[33]``
     - 0 of 873
     - 0.01 ps
     - 274 / 0
     - 2 / 0
   * - shift
     - FF
     - 408 of 873
     - -181.6 ps, setup at ``s_axi_wready``
     - 0 of 873
     - 0.01 ps
     - 274 / 0
     - 0 / 0
   * - capture
     - SS
     - 856 of 873
     - -327.9 ps, setup at ``scan_out[15]``
     - 0 of 873
     - 0.01 ps
     - 0 / 0
     - 2 / 0
   * - capture
     - FF
     - 778 of 873
     - -197.1 ps, setup at ``scan_out[15]``
     - 0 of 873
     - 0.01 ps
     - 0 / 0
     - 0 / 0

The models-1 figures are those of ``make check-model`` in release 1.0 on the same database, which equal the record of models-1. The largest difference of models-2 is over the slacks of ``flat_ports.txt`` and ``context_ports.txt``, which carry two decimals; ``compare.txt`` shows every difference as +0.0 or -0.0. The clock insertion agrees within 0.05 ps at every clock pin, the rx FIFO macros' write clock pins included, which ``write_timing_model`` had left out. The timed ports are 856 in func and capture and 683 in shift, as in the flat run.

``make check-model-bad`` copied the func SS pair and edited both views alike. ``model_drop_arc`` gave ``missing setup arc: s_axi_awvalid``, and ``model_shift_setup`` gave the setup 10.0 ps better than the layout (+10.0 against +0.0 ps for the good views).

Run time
--------

The writer took 175 to 189 s a session in func and capture and 115 s in shift, nearly all of it in reading the layout and its paths (173 of 177 s in func at SS). The twelve views took 8 min 1 s with two sessions at a time on four cores. ``make check-model`` took 2 min 28 s (22 to 28 s per mode and corner, mostly the flat session) and ``make check-model-bad`` 27 s.

What failed or went unchecked
-----------------------------

The clock-to-output arcs were first written as tables against the load on the pin, from a sweep of ``set_load`` on the outputs in the flat session. The arrival at ``s_axi_rdata[3]`` came out the same (409.83 ps at SS) for every load from 0 to 10 fF and 435.84 ps at 20 fF, also after every delay was recalculated, so the sweep could not be trusted and the arcs stay scalar at the loads of the constraints. A chip that drives or loads a pin differently from the port constraints (``BUFx4_ASAP7_75t_R``, 10 fF, 5 fF on ``phy_tx_data``) is outside what was characterized.

The writer and the check use the same timer and read the constraints the same way, so the agreement shows that the arcs, the drivers and the clock frames are written as a top reads them. It does not check the flat timing itself, which signoff and ``make check-sdc`` cover. Not compared: the fall values of the clock tree paths, the output slews, the early view's copies of late arcs where the block has no early path (held outputs), a top with several corners or several modes loaded, a timer other than OpenSTA, and the views together with the hand-off SDC in a chip top. Paths through the SRAM macros rest on typical-only views, so their arcs are estimates. In shift, 24 of the 32 scan ports have no timed path in the one-corner flat session, as in models-1, and have no arc either.
