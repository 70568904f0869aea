Run 29: release 1.2
===================

Run 28 left one own check failing, the Liberty arc comparison, and the scan neighbour skew far over its limit. This run traced the first to the router's timer, changed the scan order for the second, and then rebuilt and signed off both levels from a clean clone.

Liberty arcs
------------

In run 28 the top's Liberty gave ``m_axis_tready``'s hold arc for a rising input 2.6 ps (FF) and 3.7 ps (SS) above the flat path. The path from the port to ``u_out/m_axis_tlast`` was timed stage by stage at FF in both timers on the same hand-off netlist, parasitics and constraints, without driving cells. Every stage agreed within 0.01 ps except one: the falling B2 to Y arc of the AO32x1 ``u_out/_1118_``, which the router timed at 8.79 ps and OpenSTA at 11.35 ps, with the same input slew (8.4 ps) and load (0.61 fF). The router times the inputs of a gate that carry one signal as switching together, and ``m_axis_tready`` reaches that gate on two inputs, so its early edge there was 2.56 ps sooner. OpenSTA and sign-off time each input alone. With each input timed alone (the router hook ``time_inputs_alone``, tools/README.rst), the router gave the arc 108.630 ps against OpenSTA's 108.632 ps.

The views are written in a session for each corner, as before, and without driving cells.

- Timed so at both levels, the lane's views moved by up to 0.2 ps in their tables. The top's placement reads them, and it came out different from its first stage on: its deepest clock branch (``u_gate_engine``) reached its registers 25 ps later at the tree (360.8 against 335.2 ps, one buffer level more), the trunk brought every other branch up to it, and the mean register arrival at SS was 339.4 ps against the limit of 325 ps, on a sign-off timing run of that layout.
- The lane's views therefore keep the router's default: at every path that the hand-off check compares, they agree with the flat lane within 0.5 ps. Only the top's views time each input alone (``flow/stap_abstract.tcl``). The top's placement and tree are then run 28's, stage for stage.

That a change of 0.2 ps in the lane's views can move the mean register arrival by 20 ps shows how little the 325 ps limit has in hand: the trunk aims every branch at the slowest one that the tree builder makes, and that branch's depth follows the placement. This weakness stands open.

Scan neighbours
---------------

In run 28, 125 of 12,750 scan neighbour pairs lay more than 8 ps apart at FF, 103 of them on the ``cfg_clk`` chain, which kept its placement stitch, and 22 on the ``core_clk`` chains at crossings between leaves. The order was changed in three steps, the second with four settings, and each was judged on the development build by a sign-off timing run (``--only timing``) and the register skew check on its parasitics, with the lane of run 28:

.. list-table::
   :header-rows: 1

   * - Order
     - Pairs over 8 ps, worst
     - Lockup latches
     - Chain wire
     - Top setup SS / hold FF
     - Mean arrival SS
   * - run 28: core chains in 12 um bands, latest clock first in each 20 um
     - 125, 18.7 ps
     - 67
     - 21.3 mm
     - +15.8 / +3.9 ps
     - 319.7 ps
   * - the same walk for the ``cfg_clk`` chain too
     - 30, 20.4 ps
     - 70
     - 23.7 mm
     - +12.6 / +3.5 ps
     - 320.6 ps
   * - leaves walked by distance and clock arrival (30 um for each ps beyond 3 ps), latches only for hold
     - 6, 13.7 ps
     - 142
     - 16.4 mm
     - +23.1 / +3.7 ps
     - 320.2 ps
   * - as above, and a latch at each crossing over 5 ps on the estimates
     - 6, 10.0 ps
     - 144
     - 16.4 mm
     - +19.8 / +2.7 ps
     - 319.3 ps
   * - as above, 2 ps for both
     - 1, 11.7 ps
     - 165
     - 17.4 mm
     - +15.8 / +3.7 ps
     - 319.7 ps
   * - as above, and a latch at each crossing to or from the trunk
     - 1, 8.2 ps
     - 172
     - 17.4 mm
     - +25.0 / +3.5 ps
     - 320.4 ps
   * - as above, with 20 um for a change of branch (200 um out of a clock gate) and a latch at each change
     - 1, 9.5 ps
     - 115
     - 17.3 mm
     - +23.1 / +4.7 ps
     - 318.7 ps

The order is chosen on the placement's wire estimates, before repair and routing. Against the routed layout's arrivals at FF (sign-off parasitics), the estimates of the tree's leaves were off by 1.9 ps (one standard deviation, after the common shift of 15.5 ps), whole branches moved against each other (every leaf of the output branch about 5 ps later, the loader's 5 to 9 ps earlier), and the trunk's leaves arrived 3 to 14 ps earlier against the tree than estimated, the west-edge run most. A step of 1 ps on the estimates became 9.5 ps in the routed layout. The last order is kept: it has the fewest latches, and its flow repairs inserted the fewest hold buffers (684, against 711 to 824 for the four settings of the second step). The one pair left over leaves a clock gate (``u_solve/rsqrt/clockgate$_4``), where no latch goes, and its two leaves were estimated 1.0 ps apart. The target stands in signoff/pending with these figures.

Release run
-----------

A clean clone of commit 0d91935, beside the locked limits with an empty build folder, ran ``make signoff`` exactly as the README gives it (4 sign-off jobs, every tool at 8 threads): 62 minutes 52 seconds, exit 0.

- Lane: SIGNOFF PASS under ``--release``, 27 passed; frozen, macros, antenna, rebuilt, levels, goals and faults not applicable. The lane's layout is run 28's byte for byte (final DEF f82d243f0908c058, GDS 2528bb696b720350).
- Top: SIGNOFF PASS under ``--release``, 31 passed; frozen, antenna and faults not applicable. The record check passed on the cell area of 7,137.3 um2 against the 7,092.6 um2 of runs/signoff.csv. The levels failure of run 17 was not seen.
- Own checks, all passed: floorplan at both levels, clock slew (57.7 ps at SS on a memory clock tap, limit 60 ps), scan shift of all seven chains, no unknown control output after reset on the RTL, the synthesized and the final netlists, flat timing and the lane-port comparison in both modes at SS and FF, register skew and arrival (the two skew targets pending, the mean passed), hold buffers, power ratios, ungated clock power, gated-flop and SLVT shares, the hand-off check (36 figures within 0.5 ps of sign-off), the Liberty arc comparison (40 arcs, the largest difference 0.94 ps, at ``s_axil_bvalid``'s minimum clock-to-output arc at SS; ``m_axis_tready``'s hold arcs within 0.03 ps), and the control gate checks (trunk membership, the open-gate shadow over the twelve bench runs, the directed cases).
- The development build, from the same commit, gave the same top DEF (26915b89eb72dc34) and GDS (1bcf86e28e94dd96) byte for byte.

Figures
-------

Release 1.1.1's figures are run 25's, measured by the same checks on its layouts (the ECO top). Run 28's 1.2 trial is in runs/28_release_1_2_trial.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1.1 (run 25)
     - 1.2 (run 29)
     - 1.2 target
   * - Idle ratio, standard cells, typical
     - 11.06%
     - 3.26% (0.408 of 12.510 mW)
     - at most 7.0%
   * - Ungated clock power at idle
     - 1.329 mW
     - 0.331 mW
     - at most 0.5 mW
   * - Quarter-load ratio
     - 34.85%
     - 31.88%
     - at most 34.9%
   * - Full-load standard-cell power
     - 12.70 mW
     - 12.51 mW
     - at most 12.70 mW
   * - Hold buffers in the final layout
     - 2,640
     - 685
     - at most 1,319
   * - Nominal register skew at SS
     - 26.0 ps (a listed miss)
     - 34.0 ps
     - at most 10 ps (missed, in signoff/pending)
   * - Mean register arrival at SS, nominal
     - 305.8 ps
     - 318.7 ps
     - at most 325 ps
   * - Scan neighbour skew at FF
     - 20.4 ps, 9 pairs over 8 ps
     - 9.5 ps, 1 of 12,702 pairs over 8 ps
     - at most 8 ps (missed, in signoff/pending)
   * - Setup at SS, top / lane / flat (func)
     - +6.5 / +25.8 / +6.4 ps
     - +23.1 / +24.8 / +20.9 ps
     - >= 0
   * - Hold at FF, top / lane / flat (func)
     - +11.6 / +9.5 / +9.5 ps
     - +4.7 / +7.7 / +4.6 ps
     - >= 0
   * - Setup at TT and FF, top (func)
     - +141.5 / +214.1 ps
     - +161.9 / +233.7 ps
     - >= 0
   * - Hold at SS and TT, top (func)
     - +32.2 / +18.8 ps
     - +17.4 / +10.3 ps
     - >= 0
   * - Shift mode, top: setup at SS, hold at FF
     - +4,787.8 / +11.6 ps
     - +4,690.7 / +4.7 ps
     - >= 0
   * - Port register skew, top
     - 26.9 ps
     - 18.8 ps
     - at most 50.9 ps
   * - Cells over both levels / placed top cells
     - 52,663 / 45,884
     - 51,619 / 44,246
     -
   * - Top cell area
     - 7,292.4 um2
     - 7,137.3 um2
     -
   * - Static IR drop, top / lane
     - 1.83% / 0.03%
     - 1.84% / 0.03%
     - 2.5% / 0.5%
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
     - 70,640
     - no class beyond a stock block's

Hold buffers by class in the final layout:

- 1.1.1: flop data 7 within branches and 1,373 between; memory inputs 584; scan inputs 329; ports 347; lane pins none.
- 1.2: flop data none within branches and 14 between; memory inputs 339; scan inputs 26; ports 306; lane pins none.

The scan class fell from 197 (run 28) to 26, because the chains now cross between leaves only where the clocks arrive within 2 ps or through a lockup latch. The chains hold 1,874 flops each on ``core_clk`` and 724 on ``cfg_clk``, with 15, 29, 12, 27 and 32 lockup latches, and none of them inverts (scan shift check). The top's hold at FF has less in hand than 1.1.1's (+4.7 against +11.6 ps), since the repairs keep 6 ps before routing and buffer only the ends that miss.

Not run
-------

- The control gate checks' planted faults (``make control-faults``) are not part of ``make signoff`` and were not run again: the RTL is run 28's.
- The comparison of 1.2 with the 1.1 RTL at every port was run once in run 27, outside the project's checks, and not again.
- The lane's views timed with each input alone were judged on one top layout (mean register arrival 339.4 ps) and dropped; no other placement of the top was tried to see how widely the mean arrival moves.
