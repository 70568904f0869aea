Run 28: release runs of 1.2
===========================

Two clean clones, each beside the locked limits with an empty build folder, ran ``make signoff`` exactly as the README gives it (4 sign-off jobs, every tool at 8 threads). A third clone built the layouts alone (``make all``) to compare files.

.. list-table::
   :header-rows: 1

   * - Clone
     - Commit
     - Result
   * - first
     - 3ee250e
     - SIGNOFF PASS for the lane (27 passed). The top failed its record check alone (30 passed): the cell area of 7,092.6 um2 lay outside 2% of the 7,280.9 um2 that runs/signoff.csv still held from 1.0. The own checks then passed, except the hand-off check, which refuses a sign-off report that says FAIL, and the Liberty arc comparison (below). 62 minutes in all.
   * - second
     - 1565a90, with the top's cell area and synthesis cell count recorded (``signoff run --only size,placement --record``)
     - SIGNOFF PASS for the lane (27 passed) and for the top (31 passed) under ``--release``, with the two skew rows in signoff/pending. Every own check passed (floorplan, clock slew, scan shift, outputs after reset, flat timing, register skew with its two pending rows, hold buffers, power ratios, ungated clock power, gated-flop and SLVT shares, the hand-off check with 36 figures within 0.5 ps of sign-off, and the control gate checks) except the Liberty arc comparison. ``make signoff`` therefore ended with exit 2, after 61 minutes. The layouts are the first clone's.
   * - third
     - 3ee250e, ``make all``
     - The synthesis netlist, both final DEFs and both final GDS files are byte for byte the first clone's (SHA-256 prefixes: top DEF ff91ca687fa8ca57, top GDS 36f4bc5a29af6432, lane DEF f82d243f0908c058, lane GDS 2528bb696b720350). The GDS files no longer differ in their date stamps, as they did in run 25.

Liberty arcs
------------

``make handoff-arcs`` compares the top's Liberty arcs at ten ports with the same paths timed flat, and fails above 2 ps. On the 1.2 layout 38 of 40 arcs agree within 1.0 ps, and the clock-to-output arcs, now taken from the derated paths, within 1.0 ps. ``m_axis_tready``'s hold arc asks 3.72 ps more than the flat path at the slow corner and 2.60 ps more at the fast one (111.23 against 108.63 ps). The arc is pessimistic, so an integrator who times with it loses margin but misses no hold failure. Timed flat from a rising and from a falling ``m_axis_tready``, the hold requirement is 108.63 and 104.76 ps at FF, and the Liberty's rise and fall constraints at the smallest slews are 111.23 and 104.76 ps: the fall arc is exact, and the rise arc is 2.6 ps above the flat path, which ends at ``u_out/m_axis_tlast`` through a chain of repair buffers and inverters. The router, which writes the view, times that rising path on the same netlist, parasitics and constraints at 111.23 ps itself (data arrival 84.81 ps against OpenSTA's 87.37 ps), so the view is true to the timer that wrote it, and the 2.6 ps lie between the two timers on this path. Writing the view with OpenROAD instead was tried on the development build and dropped: its writer gives no minimum clock-to-output arcs, which the derating of the output arcs needs. The fix is left for the next release run. The check stays as it is and fails, so release 1.2 is not declared on these runs.

Figures of the first clone
--------------------------

Release 1.1.1's figures are run 25's, measured by the same checks on its layouts (the ECO top).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1 (run 25)
     - 1.2 (run 28)
     - 1.2 target
   * - Idle ratio, standard cells, typical
     - 11.06%
     - 3.23%
     - at most 7.0%
   * - Ungated clock power at idle
     - 1.329 mW
     - 0.327 mW
     - at most 0.5 mW
   * - Quarter-load ratio
     - 34.85%
     - 31.87%
     - at most 34.9%
   * - Full-load standard-cell power
     - 12.70 mW
     - 12.47 mW
     - at most 12.70 mW
   * - Hold buffers in the final layout
     - 2,640
     - 870
     - at most 1,319
   * - Nominal register skew at SS
     - 26.0 ps (a listed miss)
     - 36.2 ps
     - at most 10 ps (missed, in signoff/pending)
   * - Mean register arrival at SS, nominal
     - 305.8 ps
     - 319.7 ps
     - at most 325 ps
   * - Scan neighbour skew at FF
     - 20.4 ps, 9 pairs over 8 ps
     - 18.7 ps, 125 pairs over 8 ps
     - at most 8 ps (missed, in signoff/pending)
   * - Setup at SS, top / lane / flat (func)
     - +6.5 / +25.8 / +6.4 ps
     - +15.8 / +24.8 / +14.5 ps
     - >= 0
   * - Hold at FF, top / lane / flat (func)
     - +11.6 / +9.5 / +9.5 ps
     - +3.9 / +7.7 / +4.0 ps
     - >= 0
   * - Setup at TT and FF, top (func)
     - +141.5 / +214.1 ps
     - +153.6 / +223.6 ps
     - >= 0
   * - Hold at SS and TT, top (func)
     - +32.2 / +18.8 ps
     - +19.5 / +10.6 ps
     - >= 0
   * - Shift mode, top: setup at SS, hold at FF
     - +4,787.8 / +11.6 ps
     - +4,745.0 / +3.9 ps
     - >= 0
   * - Cells over both levels / placed top cells
     - 52,663 / 45,884
     - 51,619 / 43,921
     -
   * - Top cell area
     - 7,292.4 um2
     - 7,092.6 um2
     -
   * - Static IR drop, top
     - 1.83%
     - 1.84%
     - 2.5%
   * - Gated flops / SLVT cells
     - 99.1% / 1.8%
     - 99.6% / 2.4%
     - at least 92% / at most 25%
   * - Mutants, all / control, top
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 26 of 30 / 14 of 20
   * - Coverage, lines / branches, top
     - 100% / 99.6%
     - 100% / 99.6%
     - 90%
   * - DRC markers in stock rules, top
     - 71,788
     - 71,528
     - no class beyond a stock block's

Hold buffers by class in the final layout: 22 on flop data between branches, none within one, 329 on memory inputs, 197 on scan inputs and 322 on ports, none on lane pins. The memory class is larger than in run 27 (134), because two of set B's memories could not be taken up their branch within the slew aim and stay late.

The top's hold at FF has less in hand than 1.1.1's (+3.9 against +11.6 ps), since the repairs now keep 6 ps before routing and buffer only the ends that miss.

Not run
-------

- The control gate checks' planted faults (``make control-faults``) are not part of ``make signoff``. They ran once in the development build on the RTL of this release: the unchanged copy passed every check, each of the eight faults was caught, and the two hold-length faults passed every check, as margin must (3 min 48 s).
- The comparison of 1.2 with the 1.1 RTL at every port was run once, outside the project's checks.
