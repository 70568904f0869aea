Run 42: release 1.3.2 with the clock trim
=========================================

A clean clone of commit 1744cdf stood beside the locked limits, with an empty
build folder, and ran ``make signoff`` as the README gives it (``THREADS`` at
its default of 4, every tool at 8). It rebuilt the lane and the top, trimmed
the top's clock cells (run 41), ran the sign-off command on both under the
release bars, then our own checks, in 196 minutes. A first clone, of 78d8981, stopped in the
trim stage because an exported target variable handed the swap list to the
untrimmed timing runs; 1744cdf reads the list from the trim folder instead.

.. code-block:: text

   clock_trim: PASS 22 swaps, spread 34.7 ps, steps up to 6.1 ps
   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 32 passed; not applicable: frozen, antenna

The top's final DEF and GDS equal the main build's byte for byte, and the lane
is run 33's. SHA-256, the first 16 digits:

.. list-table::
   :header-rows: 1

   * - File
     - Run 42
   * - ``stap_cov_lane/final.def``, ``final.gds``
     - bcf8c990e4392290, 0834c31b5e776318 (run 33's)
   * - ``stap/final.def``, ``final.gds``
     - 3ac9643c06cf1a54, dce39254ac43cf3b

Timing on sign-off's extraction, worst slack in ps, against run 40's untrimmed
top:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Top setup
     - Top hold
     - Run 40 setup
     - Run 40 hold
   * - func SS
     - +21.2
     - +18.9
     - +21.2
     - +22.7
   * - func TT
     - +150.0
     - +11.5
     - +149.2
     - +12.4
   * - func FF
     - +219.5
     - +4.8
     - +219.2
     - +3.4
   * - shift SS
     - +4,667.3
     - +18.9
     - +4,661.5
     - +22.7

The lane's figures are run 40's: setup +29.4 ps at SS, hold +8.4 ps at FF.
Power on the sign-off workload is 61.831 mW against 61.825 mW, leakage
1.3270 mW against 1.3266 mW, and the port register skew 19.1 ps against
24.3 ps.

Own checks
----------

.. code-block:: text

   register_skew: PASS core_clk mean register arrival at SS 323.8 ps, +3.8 ps from the designed 320.0 ps (limit 5.0 ps)
   register_skew: PASS cfg_clk mean register arrival at SS 323.7 ps, +3.7 ps from the designed 320.0 ps (limit 10.0 ps)
   register_skew: PENDING nominal register skew at SS 34.7 ps (limit 10.0 ps, pending as nominal_register_skew: ...)
   register_skew: PASS cfg_clk mean register arrival at FF 182.1 ps, -1.3 ps from the core_clk mean 183.4 ps (limit 10.0 ps)
   register_skew: PASS scan neighbour skew at FF 6.1 ps (limit 8.0 ps), 12663 pairs, 0 over
   flat_timing: func SS setup: worst slack 6.0 ps; func FF hold: worst slack 4.8 ps; shift passes
   hold_buffers: PASS 322 hold buffers, limit 685
   power_ratio: PASS idle 3.48%, quarter 31.68%, full load 12.293 mW
   ungated_power: PASS ungated clock power at idle 0.350 mW, limit 0.500 mW
   CLOCK SLEW: stap_func slow, 15778 tree pins, worst 57.6 ps at a memory clock tap, limit 60.0 ps, 0 over
   scan_shift: passed (7 chains, cfg 726 flops)
   x_after_reset: rtl, synth and final passed
   figures: 68,442 cells without spares (70,703 with them), SLVT 2.1% (1,462 cells), gated flops 99.6%
   check_floorplan: stap_cov_lane and stap passed, and each fails without its widest spare group
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults
   liberty_arcs: pass, 40 arcs compared within 2.0 ps, 0 faults
   control bench: 12 runs in 43.6 s, all passed

Every own check passed, the hand-off check of release 1.3.2, its Liberty arcs
and the control gate checks among them. The nominal register skew stays in
tb/pending (34.7 ps against 10 ps), below the 42.4 ps that the locked item
allows.
