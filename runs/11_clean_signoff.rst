Run 11: make signoff from a clean checkout
==========================================

We cloned commit 853f3b9 into an empty folder and ran ``make signoff`` at the default four threads. It synthesized both levels, laid out the lane and the top to GDS, ran the whole sign-off at each level, the lane first, and then our own checks. It took 62 minutes 47 seconds.

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 30 passed; not applicable: lock, frozen, antenna, faults
   check_floorplan: stap passed, 0 faults
   CLOCK SLEW: stap_shift slow, 14503 tree pins, worst 54.4 ps at u_solve/tag\[3\]\[1\]$_DFFE_PP_/CLK, limit 60.0 ps, 0 over
   scan_shift: passed
   x_after_reset: final: passed
   flat_timing: func slow passed, 0 faults
   FIGURE power_idle_ratio 0.1097
   FIGURE power_quarter_ratio 0.3480
   slvt_share_pct 1.8
   gated_share_pct 99.1

The record check of the top compared the run's figures with runs/signoff.csv and found them within 2%, so the rebuilt layouts repeat runs 07 and 10. The lock check was not applicable because the clone had no copy of the locked limits beside it; CI has one.
