signoff-2: make signoff again, at one commit
============================================

``make signoff BACKEND_THREADS=7 SIGNOFF_JOBS=7 SIGNOFF_RECORD=`` ran on a fresh clone of commit 6f5b17c with an empty ``build/``, so that one run at a single commit covers the flow, signoff and every own check, the credit probe included. The flow inputs are those of signoff-1, and with the same thread count every stage gave the same figures: 0 overflow and 0 router violations, the ECO at SS changed nothing (+14.2 ps setup, +10.9 ps hold), and the ECO at FF took hold from +3.4 ps to +5.6 ps over 428 nets.

Verdict: **SIGNOFF OPEN**, 28 checks passed. Record, which compared the run with ``runs/signoff.csv`` of signoff-1, passed, and goals is open on ``bench_credit_return_link_cycles`` (10.8) as in signoff-1. Signoff's figures equal signoff-1's: setup +11.0 ps, hold +5.6 ps, 66.7 mW, 2.21% IR drop, 32,805 cells, 226,053 um of wire.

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

The credit probe gave 3.9 link cycles from the RX FIFO pop, as in credit-1. ``make signoff`` took 5,121 s and exits with an error, since the verdict is not SIGNOFF PASS.
