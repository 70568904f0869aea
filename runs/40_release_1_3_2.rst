Run 40: release 1.3.2
=====================

A clean clone of commit 3edc7a6 stood beside the locked limits, with an empty
build folder, and ran ``make signoff`` as the README gives it (``THREADS`` at
its default of 4, every tool at 8). It rebuilt the lane and the top and ran the
sign-off command on both under the release bars, then our own checks. The
commits after 3edc7a6 change only documents and records.

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 32 passed; not applicable: frozen, antenna
   mutants: survivors 9, 108 and 109, as in releases 1.1 to 1.3.1

The final layouts equal the main build's byte for byte, and the lane's is run
33's. SHA-256, the first 16 digits:

.. list-table::
   :header-rows: 1

   * - File
     - Run 40
   * - ``stap_cov_lane/final.def``, ``final.gds``
     - bcf8c990e4392290, 0834c31b5e776318 (run 33's)
   * - ``stap/final.def``, ``final.gds``
     - d12c3fedb3c89652, 12eb74b7828c1c45 (the main build's, run 39's fourth layout)

Timing on sign-off's extraction, worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Top setup
     - Top hold
     - Lane setup
     - Lane hold
   * - func SS
     - +21.2
     - +22.7
     - +29.4
     - +27.0
   * - func TT
     - +149.2
     - +12.4
     - not read
     - not read
   * - func FF
     - +219.2
     - +3.4
     - +371.0
     - +8.4
   * - shift SS, FF
     - +4,661.5, +4,799.8
     - +22.7, +3.4
     - not read
     - not read

Own checks
----------

Run 40's own checks were running when this record was written, 2 hours 24 minutes into the run. The same
checks on the main build, whose final DEF and GDS are run 40's byte for byte,
read the top's sign-off folder of run 40 for the netlist and parasitics:

.. code-block:: text

   register_skew: PASS core_clk mean register arrival at SS 322.6 ps, +2.6 ps from the designed 320.0 ps (limit 5.0 ps)
   register_skew: PASS cfg_clk mean register arrival at SS 324.2 ps, +4.2 ps from the designed 320.0 ps (limit 10.0 ps)
   register_skew: PENDING nominal register skew at SS 46.7 ps (limit 10.0 ps, pending as nominal_register_skew: ...)
   register_skew: FAIL scan neighbour skew at FF 9.7 ps (limit 8.0 ps), 12663 pairs, 1 over, worst u_solve/rsqrt/result[30]$_DFFE_PP_ to u_solve/fma_1/c_q[31]$_DFFE_PP_
   flat_timing: func SS setup: worst slack 6.0 ps; func FF hold: worst slack 3.4 ps; shift passes
   hold_buffers: PASS 322 hold buffers, limit 685
   CLOCK SLEW: stap_func slow, 15778 tree pins, worst 57.6 ps at a memory clock tap, limit 60.0 ps, 0 over
   scan_shift: passed (7 chains, cfg 726 flops)
   x_after_reset: rtl, synth and final passed
   check_floorplan: stap_cov_lane and stap passed, and each fails without its widest spare group
   power_ratio: PASS idle 3.47%, quarter 31.67%, full load 12.286 mW
   ungated_power: PASS 0.350 mW
   figures: 68,442 cells without spares, SLVT 2.1%, gated flops 99.6%

The control gate checks passed in CI on 4343be4 (same code). The hand-off
views were not written or checked in this session.

The two misses, the nominal skew above the 42.4 ps of the locked row and the
one scan neighbour pair over 8 ps, are traced in run 39. Every other own
check that ran passed.
