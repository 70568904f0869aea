Run 38: release 1.3.1
=====================

A clean clone of commit f841237 stood beside the locked limits, with an empty
build folder, and ran ``make signoff`` as the README gives it (``THREADS`` at
its default of 4, every tool at 8). It rebuilt the lane, the 1.3 top and the
1.3.1 ECO, signed off all three under the release bars, and passed every own
check on both tops, in 117 min 58 s with exit 0. Release 1.3.1 is declared on
this commit.

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS stap_refused: 33 passed; not applicable: antenna
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults      (1.3, then 1.3.1)
   liberty_arcs: pass, 40 arcs compared within 2.0 ps, 0 faults, Liberty less flat   (1.3, then 1.3.1)
   exit 0

Every final layout repeats byte for byte. SHA-256, the first 16 digits:

.. list-table::
   :header-rows: 1

   * - File
     - Run 33
     - Run 38
   * - ``stap_cov_lane/final.def``, ``final.gds``
     - bcf8c990e4392290, 0834c31b5e776318
     - the same
   * - ``stap/final.def``, ``final.gds``
     - 83f2d2ea233afb91, 2540cb61bd338f33
     - the same
   * - ``stap_refused/final.def``, ``final.gds``
     - none
     - 96466c955a0cd232, ec8b38f720e9fbc6, as in the main build (run 37)

The ECO top's sign-off under the release bars, with its own limits, frozen
table, goals, faults and record:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 97 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  bench        16 of 16 items passed, 611 s
   PASS  gatesim      24 of 24 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2067 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 200 s
   PASS  record       25 of 25 items passed, 0 s

1.3 against 1.3.1
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 33; run 38 gives the same)
     - 1.3.1 (run 38)
   * - Sign-off
     - lane 27 and top 31 passed
     - lane 27, 1.3 top 31 and ECO top 33 passed
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Nets rerouted (frozen figure)
     - none
     - 51: 41 that the ECO touched (23 of them 1.3 nets, 18 new) and 10 neighbours moved by the router; the touched nets carry 549.1 um of wire against 242.9 um in 1.3 (+306.2 um)
   * - Spares in use
     - none
     - 18: 13 of ``spare_r01c04`` and 5 of ``spare_r00c04`` (by kind in run 37)
   * - Pins moved
     - none
     - D of ``rdata[6]``, ``rdata[8]`` and ``irq``; SI of ``rdata[22]`` and ``irq_enable[3]``
   * - Setup at SS, TT, FF (func, top)
     - +13.5, +160.4, +228.1 ps
     - +13.5, +160.3, +228.0 ps
   * - Hold at FF, SS, TT (func, top)
     - +4.2, +15.7, +12.2 ps
     - +4.2, +15.7, +12.2 ps
   * - Shift mode, setup SS and hold FF
     - +4,717.7, +4.2 ps
     - +4,717.7, +4.2 ps
   * - Flat timing, setup SS and hold FF
     - +6.0, +4.2 ps
     - +6.0, +4.2 ps
   * - Lane, setup SS and hold FF
     - +29.4, +8.4 ps
     - the same lane
   * - Port register skew
     - 18.9 ps
     - 19.1 ps
   * - Clock slew at SS, worst tree pin
     - 59.1 ps
     - 59.2 ps, same pin
   * - Mean ``core_clk`` arrival, SS
     - 319.7 ps
     - 319.7 ps
   * - Mean ``cfg_clk`` arrival, SS and against ``core_clk`` at FF
     - 325.3 ps (+5.3), +0.7 ps
     - 325.4 ps (+5.4), +0.8 ps
   * - Nominal register skew, SS
     - 42.4 ps (pending)
     - 42.4 ps (pending, not raised)
   * - Scan neighbour skew, FF
     - 6.1 ps, 0 of 12,664 over
     - 6.1 ps, 0 of 12,665 over
   * - Scan chains
     - 7, ``cfg`` 724 flops
     - 7, ``cfg`` 726 flops
   * - Hold buffers
     - 579
     - 579
   * - Idle ratio, quarter ratio, full load, ungated clock at idle
     - 3.54%, 31.86%, 12.187 mW, 0.356 mW
     - 3.55%, 31.86%, 12.189 mW, 0.357 mW
   * - Whole-block power on the workload (sign-off)
     - 61.75 mW
     - 61.74 mW
   * - IR drop, top
     - 1.83%
     - 1.83%
   * - DRC stock markers, top
     - 71,917
     - 71,920
   * - Mutants (top), coverage
     - 29 of 30, 18 of 20; 100% of lines
     - 29 of 30, 18 of 20; 100% of lines, 815 of 818 branches
   * - Planted faults (ECO bench)
     - none
     - 10 of 10 caught
   * - Spares left, reach of the spares left
     - 1,691, 13.1 um
     - 1,673, 25.9 um beside the register file (reported)

What failed on the way
----------------------

- The first clock choice of the ECO raised the nominal register skew from
  42.4 to 46.4 ps and was replaced (run 37).
- The floorplan check's first mode for a layout with spares in use failed the
  reach of the spares left, which no metal-only change can meet, and now
  reports it (run 36).
- The first sign-off of the ECO in the main build failed on its bench, its
  power and its record before the testbench patch and the record rows were in
  (run 37).

CI passed 14 of 14 steps, the ECO bench and mutants among them, on clean
clones of ececb66 (10 min 57 s) and f841237 (11 min 4 s, beside this run).
The commits after f841237 change only documents and records.

Not run
-------

- A second clean clone at another thread count.
- The ECO on a layout other than 1.3's.
