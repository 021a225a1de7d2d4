release-1.0: make release from a clean checkout
===============================================

``make release BACKEND_THREADS=7 BACKEND_CPUS=0-6 SIGNOFF_JOBS=7`` ran on a fresh clone of commit bdf1e13 with an empty ``build/``, from 01:00 to 02:44 (6,226 s). It is ``make signoff`` with ``signoff run --release``, which compares the run's figures with the committed ``runs/signoff.csv`` of signoff-3 and applies the release bars, under which an open item fails. Synthesis to GDS took 62 minutes, the hand-off views 8 (the views are now written and checked by rules of their own), the ``signoff`` command 11 and the own checks 21. The flow's figures equal signoff-3's at every stage: 0 overflow, 0 router violations, and the ECO at FF took hold from +3.4 ps to +5.6 ps over 428 nets.

An earlier attempt at commit c93243c passed ``--record`` together with ``--release``, which signoff refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). ``make release`` now leaves the record alone, and that attempt's own checks, run on its clean build, gave the same results as below.

Verdict: **SIGNOFF PASS** under the release bars, 29 checks passed, record among them (20 figures within their bounds of signoff-3's), and frozen, antenna, rebuilt, levels and faults had nothing to judge. Every figure of ``report.json`` equals signoff-3's, except the bench's run time.

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sabie_c2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Worst slack of each mode and corner, ps (signoff's extraction)
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +11.0
     - +305.7
     - +28.7
     - +5.6
   * - shift
     - +192.8
     - +311.0
     - +9.9
     - +5.6
   * - capture
     - +11.0
     - +302.9
     - +28.7
     - +5.6

The worst paths are those of :doc:`signoff-3`. Other figures: IR drop 2.21% (13.9 mV), power 66.7 mW (55.2 mW macros, an estimate), 32,805 cells, die area 14,735.7 um2, coverage 99.8% and 99.6%, mutants 29 of 30 and 20 of 20.

Own checks:

.. code-block:: text

   signoff exit 0
   PASS check-floorplan-final
   PASS check-clocks
   PASS check-clocks-bad
   PASS scan-sim
   PASS scan-sim-bad
   PASS occ-sim
   PASS occ-sim-bad
   PASS reset4-sim
   PASS reset4-sim-bad
   PASS credit-probe
   PASS credit-probe-bad
   FAIL check-model, see build/signoff/check-model.log
   PASS check-model-bad
   PASS check-sdc
   PASS check-sdc-bad
   PASS check-lef
   PASS check-lef-bad
   PASS check-views
   PASS check-views-bad
   PASS macro-margins

Hand-off views, in ``build/handoff/`` of this run: ``sabie_c2c.lef``, ``6_final.gds``, ``6_final.v``, ``sabie_c2c_SS.spef``, ``sabie_c2c_FF.spef``, ``sabie_c2c_func.sdc``, ``sabie_c2c_shift.sdc``, ``sabie_c2c_capture.sdc``, a Liberty model of each mode at SS and FF, and ``sabie_c2c_scan_chains.txt``. Each was checked by use as :doc:`views-1` describes, with the same results on this run's layout: ``LEF CHECK PASS``, ``VIEWS CHECK PASS``, ``SDC CHECK PASS`` (every mode and corner within 0.3 ps of the flow's timing, no unmatched object, no unconstrained endpoint), ``SCAN SIM PASS`` from the hand-off description. ``MODEL CHECK FAIL`` stands, for the causes in :doc:`models-1` (worst -247.4 ps at ``scan_out[6]`` in func at SS), so ``make release`` exits with an error (make exit 2), and the models are handed over for early planning only.
