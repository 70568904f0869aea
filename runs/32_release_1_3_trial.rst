Run 32: release 1.3 trial
=========================

A clean clone of commit 29e4f3b, beside the locked limits, ran ``make signoff`` as the README gives it, with ``build`` a link to an empty cache folder. It took 59 minutes and exited 2. The layouts it built were those of run 30's t7 byte for byte (top setup +13.5 ps, hold +4.2 ps, the same figures in every check), so only the configuration and the checks were at fault.

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 18 s
           fail latch: 24 latches not listed under [[allow]] what = "latch": scan_lockup_lane_0, scan_lockup_lane_1, ...
   SIGNOFF FAIL stap_cov_lane (not signed off): 26 passed; failed: structure
   FAIL  structure    6 of 7 items passed, 38 s
           fail latch: 89 latches not listed under [[allow]] what = "latch": spare_r00c00_latch, spare_r00c01_latch, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail stap_cov_lane: build/signoff/stap_cov_lane/report.json says FAIL
   FAIL  record       24 of 25 items passed, 0 s
           fail cell_area_um2: 7312.3, recorded as 7092.6 (within 142)
   SIGNOFF FAIL stap (not signed off): 28 passed; failed: structure, levels, record
   handoff_check: func slow lib FAIL check_setup gives 1 warnings

Causes and fixes:

- The sign-off configurations listed only the top's lockup latches. The lane's chain now has 9 of its own (it is ordered on its tree's arrivals from 1.3), and each spare group holds a latch. Both are now allowed, each with its reason (``signoff/stap.toml``, ``signoff/stap_cov_lane.toml``), and the structure check passes at both levels on the same layouts (``--only structure``).
- The top's levels check fails whenever the lane's report says FAIL, so it followed from the first fault.
- The record check compares the top's cell area with runs/signoff.csv, which held 1.2's 7,092.6 um2. The 1.3 top has 7,312.3 um2, 224 um2 of it in spares, and runs/signoff.csv now records that figure from this run's report.
- The hand-off check stopped on the check_setup warning that lists the spare flops' and latches' clock pins, which are tied low. It now takes a warning that lists only spare clock pins as none, as the flow's own constraint check does, and the twelve hand-off timings then gave sign-off's slacks on this run's files (setup +13.530 ps and hold +15.693 ps at SS, hold +4.214 ps at FF). The count of drivers without parasitics rose from 39 to 1,552, the open outputs of the spares; the check reports it and does not judge it.

Every other own check passed on this run's layouts: floorplan, clock slew (59.1 ps worst, at SS), scan shift (7 chains), outputs after reset, flat timing and the lane views, register skew and arrival, hold buffers (579), power ratios and release targets, ungated clock power, netlist figures, the Liberty arcs (40 within 2 ps) and the control gate checks.

A second clean clone, of commit 8fd073e with the first three fixes, was stopped during the lane's sign-off once the hand-off check's fault was found, and release 1.3 was run again on the commit after it (run 33).
