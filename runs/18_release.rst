Run 18: release 1.0 from a clean clone
======================================

We cloned commit 508346c into an empty folder beside the locked limits, with ``build`` a link to an empty cache folder, and ran ``make signoff SIGNOFF_JOBS=8`` and then ``make handoff``. The layout ran at the default four threads (eight for placement and routing), as in run 17. ``make signoff`` synthesized both levels, laid them out to GDS, ran the sign-off command at each level under the release bars, the lane first, and then every own check, the hand-off check last. It took 57 minutes 46 seconds and ended with status 0. ``make handoff`` then only listed the views, which the hand-off check had already written.

Verdicts
--------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 454 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults

Both levels passed with nothing open, signoff/pending and tb/pending absent. The record check compared every main figure with ``runs/signoff.csv`` and found them within 2%. The final DEF of each level is byte for byte that of run 17, so every figure of run 17 holds for the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``runs/signoff.csv`` (run 17)
     - Run 18
   * - Top setup / hold slack
     - +6.526 / +11.566 ps
     - +6.526 / +11.566 ps
   * - Lane setup / hold slack
     - +25.75 / +9.477 ps
     - +25.75 / +9.477 ps
   * - Top cell area, wire length
     - 7,280.9 um2, 406,792 um
     - 7,280.9 um2, 406,792 um
   * - Top power on the workload, IR drop
     - 62.24 mW, 1.83%
     - 62.24 mW, 1.83%
   * - Mutants caught, all and control, top
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - Mutants caught, all and control, lane, top's testbench alone
     - not recorded (the record run counts the lane's own bench)
     - 29 of 30, 14 of 20 (bar 14)
   * - Coverage, top lines and branches
     - 100%, 99.6%
     - 100%, 99.6%

Own checks
----------

.. code-block:: text

   check_floorplan: stap passed, 0 faults
   CLOCK SLEW: stap_func slow, 14644 tree pins, worst 51.4 ps at clkbuf_0_u_wapply__01959_/A, limit 60.0 ps, 0 over
   scan_shift: passed
   x_after_reset: final: passed
   flat_timing: func SS setup: worst slack 6.4 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: func FF hold: worst slack 9.5 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: shift SS setup: worst slack 4785.5 ps, total 0.0 ps, 0 failing endpoints
   FIGURE power_idle_ratio 0.1100
   FIGURE power_quarter_ratio 0.3481
   slvt_share_pct 1.8
   gated_share_pct 99.1
   check_gds_cells: pass, 0 faults in build/stap/final.gds
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults

Hand-off files
--------------

``make handoff`` left these files in ``build/handoff``:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``stap.gds``
     - 101,809,232
   * - ``stap.lef``
     - 44,302
   * - ``stap.v``
     - 7,718,328
   * - ``stap_cov_lane.v``
     - 1,164,023
   * - ``stap.spef``
     - 87,571,399
   * - ``stap_cov_lane.spef``
     - 16,153,821
   * - ``stap_slow.lib``, ``stap_typical.lib``, ``stap_fast.lib``
     - 710,845, 701,948, 712,717
   * - ``stap_cov_lane_slow.lib``, ``stap_cov_lane_typical.lib``, ``stap_cov_lane_fast.lib``
     - 989,077, 995,636, 1,018,286
   * - ``stap_func_slow.sdc``, ``stap_func_typical.sdc``, ``stap_func_fast.sdc``
     - 79,766, 79,776, 79,772
   * - ``stap_shift_slow.sdc``, ``stap_shift_typical.sdc``, ``stap_shift_fast.sdc``
     - 79,783, 79,786, 79,783

Not run
-------

CI's own steps were not part of this run. They passed on a clean clone of commit fdb29de, whose design files equal the release's, 9 of 9 steps in 9 minutes 15 seconds, and again on a clean clone of commit 9abdab0, which holds this record, in 9 minutes 52 seconds. The pictures in doc/images were drawn by ``make pictures`` from run 17's layouts, which equal these.
