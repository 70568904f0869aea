Runs
====

Onomichi-STAP is built on two levels, the covariance lane ``stap_cov_lane``
and the top ``stap``, at 1.017 ns (983.04 MHz) on ASAP7. This folder keeps
one record of each run that decided something, failed ones included.

A run is made with ``make synth``, ``make layout-lane`` or ``make layout-top``
(``make signoff`` rebuilds both levels and runs sign-off and our own checks),
and a sign-off run given ``--record`` writes its figures to ``signoff.csv``.
Figures are the flow's own timing at the slow corner (the ``TIMING`` lines of
the stage logs) unless marked signoff. A figure shown as not run was not
measured in that run, and one shown as not kept was measured but not saved
with the record.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Global-route overflow
     - DRC count
     - Cell area
     - Record
   * - Synthesis
     - lane
     - synthesis
     - +1 ps (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,311 um2
     - ``synthesis.rst``
   * - Synthesis
     - top
     - synthesis
     - +4 ps (estimate)
     - 0
     - not run
     - not run
     - not run
     - 5,684 um2
     - ``synthesis.rst``
   * - Placement
     - lane
     - 6_placed
     - +41.3 ps (+23.2 ps before repair)
     - 0
     - not kept
     - not run
     - not run
     - 62.8% of the core
     - ``placement.rst``
   * - Placement
     - top
     - 6_placed
     - +15.2 ps (-20.5 ps before repair)
     - 0 (-143 ps before repair)
     - not kept
     - not run
     - not run
     - 55.3% of the core
     - ``placement.rst``
   * - 01
     - lane
     - 12_final, sign-off
     - +11.9 ps, signoff +24.0 ps
     - 0
     - +8.4 ps, signoff +7.6 ps
     - 0
     - 0
     - 1,732.2 um2
     - ``01_lane_first_route.rst``
   * - 02
     - lane
     - 12_final, sign-off
     - +20.0 ps, signoff +27.5 ps
     - 0
     - +10.9 ps, signoff +10.6 ps
     - 0
     - 0
     - 1,743.5 um2
     - ``02_lane_signoff.rst``
   * - 03
     - top
     - 7_cts (scratch copy)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``03_top_memory_clocks.rst``
   * - 04
     - top
     - 12_final, GDS, sign-off
     - +3.7 ps, signoff +12.5 ps
     - 0
     - +9.8 ps, signoff +9.5 ps
     - 0
     - 0
     - 7,368.9 um2 (signoff)
     - ``04_top_clock_balance.rst``
   * - Own checks, first
     - both
     - own checks on copies of run 04's layouts
     - flat +3.7 ps
     - 0
     - flat +9.8 ps
     - not run
     - not run
     - not run
     - ``own_checks_first.rst``
   * - RTL timing margin
     - both
     - top 6_placed, stopped on two unconstrained endpoints
     - top -15.7 ps before repair, +13.5 ps after
     - top -78.2 ps before repair
     - not kept
     - not run
     - not run
     - not kept
     - ``rtl_timing.rst``
   * - 05
     - lane
     - 11_eco (scratch copy)
     - +22.6 ps
     - 0
     - +15.1 ps
     - not run
     - 0
     - not kept
     - ``05_eco_trial.rst``
   * - CI trial
     - both
     - 6_placed, floorplan check failed
     - not kept
     - not kept
     - not run
     - not run
     - not run
     - 62.5% / 55.1% of the core
     - ``ci_trial.rst``
   * - 06
     - lane
     - 12_final, sign-off
     - +23.3 ps, signoff +29.4 ps
     - 0
     - +9.9 ps, signoff +9.5 ps
     - 0
     - 0
     - 1,739.4 um2
     - ``06_lane_new_rtl.rst``
   * - 07
     - lane
     - 12_final, SIGNOFF PASS
     - +15.9 ps, signoff +25.8 ps
     - 0
     - +9.8 ps, signoff +9.5 ps
     - 0
     - 0
     - 1,739.4 um2
     - ``07_lane_signoff_pass.rst``
   * - 08
     - top
     - 12_final, GDS, sign-off stopped
     - +6.9 ps, signoff passed (value not kept)
     - 0
     - +8.8 ps
     - not kept
     - not kept
     - not kept
     - ``08_top_scan_outputs.rst``
   * - 09
     - top
     - 12_final, GDS, sign-off
     - +1.0 ps after the ECO, signoff +8.1 ps
     - 0
     - +11.1 ps, signoff +10.6 ps
     - 0
     - 0
     - 7,330.5 um2
     - ``09_top_signoff.rst``
   * - 10
     - top
     - sign-off of run 09's layout, SIGNOFF PASS
     - signoff +8.1 ps
     - 0
     - signoff +10.6 ps
     - 0
     - 0
     - 7,330.5 um2
     - ``10_top_signoff_pass.rst``
   * - own checks
     - both
     - final layouts of runs 07 and 09
     - flat +1.0 ps
     - 0
     - flat +9.8 ps
     - not run
     - not run
     - not run
     - ``own_checks_final.rst``
   * - 11
     - both
     - clean checkout to GDS, SIGNOFF PASS at both levels, own checks pass
     - signoff +8.1 ps (top), +25.8 ps (lane)
     - 0
     - signoff +10.6 ps (top), +9.5 ps (lane)
     - 0
     - 0
     - 7,330.5 um2 (top)
     - ``11_clean_signoff.rst``
   * - 12
     - both
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``12_release_bench.rst``
   * - 13
     - both
     - sign-off timing of the layouts of runs 07 and 09, flat check on sign-off's parasitics
     - signoff +8.1 ps, flat +7.6 ps
     - 0
     - signoff +10.6 ps, flat +9.5 ps
     - not run
     - not run
     - not run
     - ``13_lane_views.rst``
   * - 14
     - top
     - 12_final, GDS, sign-off timing, placement, routing, DRC and LVS
     - +0.8 ps routed (no ECO round), signoff +8.2 ps
     - 0
     - +5.1 ps routed, signoff +3.6 ps (FF)
     - 0
     - 0
     - 7,429.1 um2
     - ``14_clock_tree.rst``
   * - 15
     - top
     - 12_final, GDS, sign-off of every group but RTL, macros and record
     - signoff +4.6 ps
     - 0
     - signoff +8.5 ps (FF)
     - 0
     - 0
     - 7,272.4 um2
     - ``15_scan_order.rst``
   * - 16
     - top
     - hand-off views of run 09's layout, sign-off DRC and LVS of the new GDS
     - hand-off check +8.122 ps, equal to sign-off
     - 0
     - hand-off check +10.569 ps (FF)
     - not run
     - 0
     - 7,330.5 um2
     - ``16_handoff_views.rst``
   * - 17
     - both
     - 12_final, GDS, whole sign-off with --record, SIGNOFF PASS at both levels after one fix, own checks pass
     - +0.6 ps after the ECO, signoff +6.5 ps, flat +6.4 ps
     - 0
     - +11.7 ps, signoff +11.6 ps (FF), flat +9.5 ps (in a lane)
     - 0
     - 0
     - 7,280.9 um2
     - ``17_closure.rst``
   * - 18
     - both
     - clean clone of 508346c to GDS, SIGNOFF PASS at both levels under --release, own checks and hand-off check pass
     - signoff +6.5 ps (top), +25.8 ps (lane), flat +6.4 ps
     - 0
     - signoff +11.6 ps (top), +9.5 ps (lane), flat +9.5 ps
     - 0
     - 0
     - 7,280.9 um2 (top)
     - ``18_release.rst``
   * - 19
     - top, release 1.1 sources
     - bench, coverage and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``19_irq_bench.rst``
   * - 20
     - top
     - RTL testbench with the 1.1 numeric cases, mutants 29 of 30 and 18 of 20
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``20_top_mutants.rst``
   * - 21
     - top
     - GDS of run 18's layouts streamed again with one definition of each cell, DRC and LVS of sign-off pass with the same markers, hand-off per release
     - hand-off check +6.5 ps, as sign-off
     - not run
     - hand-off check +11.6 ps (FF), as sign-off
     - not run
     - 0
     - not run
     - ``21_handoff_gds.rst``
   * - 22
     - top, release 1.1 ECO
     - the ECO's eight stages on run 18's routed top, whole sign-off of the ECO with --record, SIGNOFF PASS, own checks pass
     - +0.6 ps after repair, signoff +6.5 ps, flat +6.4 ps
     - 0
     - +11.7 ps, signoff +11.6 ps (FF), flat +9.5 ps (in a lane)
     - 0
     - 0
     - 7,292.4 um2 (93 cells added)
     - ``22_eco_irq.rst``
   * - 23
     - both and the ECO
     - clean clone of 56744b5 to GDS, SIGNOFF PASS for the lane, the 1.0 top and the ECO under --release, own checks on both tops and hand-off check of both releases pass
     - signoff +6.5 ps (both tops), +25.8 ps (lane), flat +6.4 ps
     - 0
     - signoff +11.6 ps (both tops), +9.5 ps (lane), flat +9.5 ps
     - 0
     - 0
     - 7,292.4 um2 (ECO top)
     - ``23_release_1_1.rst``
   * - 24
     - both and the ECO
     - clean clone of 6b3e0a8, the hold repair in the hooks, final DEFs as run 23, SIGNOFF PASS for all three under --release, own checks and hand-off checks pass
     - as run 23
     - 0
     - as run 23
     - 0
     - 0
     - as run 23
     - ``24_release_1_1.rst``
   * - 25
     - both and the ECO
     - clean clone of ad1ff8d, ``make signoff`` as typed (4 sign-off jobs, tools at 8 threads), SIGNOFF PASS for all three under --release, own checks and hand-off checks pass; a second clean clone at 4 tool threads built the same list of changed registers and the same final DEFs, which are run 24's
     - as run 23
     - 0
     - as run 23
     - 0
     - 0
     - as run 23
     - ``25_release_1_1_1.rst``
   * - 26
     - both, on run 25's layouts
     - lane views on sign-off's extraction, derated clock-to-output arcs in the top's Liberty, GDS without date stamps; flat timing and lane ports on the 1.1.1 top, hand-off and arc comparison of the 1.0 top; hand-off check fails on shift output setup against run 25's sign-off, which used the old views
     - flat +6.4 ps, as run 25
     - 0
     - flat +9.5 ps (FF), as run 25
     - not run
     - not run
     - as run 23
     - ``26_views_and_gds.rst``
   * - 27
     - top, 1.2
     - control root gate in the RTL, always-on cluster and west-edge regions, trunk by script, hold repair only at missed ends, memory clocks 30 ps early on taps of their own; sign-off timing groups on each layout, own hold, skew and power checks
     - +7.2 ps (routed, flow)
     - 0
     - +5.4 ps (routed, flow)
     - 0
     - not run
     - not kept
     - ``27_control_branch_trunk.rst``
   * - 28
     - both, 1.2
     - clean clones of 3ee250e and 1565a90, ``make signoff`` as typed: the first failed the top's record check (cell area); the second gave SIGNOFF PASS at both levels under --release and passed every own check but the Liberty arc comparison (``m_axis_tready`` hold arc 2.6 to 3.7 ps pessimistic); a third build repeated every final DEF and GDS byte for byte
     - +15.8 ps (top), flat +14.5 ps
     - 0
     - +3.9 ps (top, FF), flat +4.0 ps
     - 0
     - 0
     - 7,092.6 um2 (top)
     - ``28_release_1_2_trial.rst``
   * - 29
     - both, 1.2
     - the top's views time each input of a gate alone (Liberty arcs within 0.94 ps of flat); scan chains ordered by clock arrival and branch, the cfg_clk chain too, with lockup latches at wide steps and between branches (scan neighbour pairs over 8 ps from 125 to 1); clean clone of 0d91935, ``make signoff`` as typed: SIGNOFF PASS at both levels under --release and every own check
     - +23.1 ps (top), flat +20.9 ps
     - 0
     - +4.7 ps (top, FF), flat +4.6 ps
     - 0
     - 0
     - 7,137.3 um2 (top)
     - ``29_release_1_2.rst``
   * - 30
     - both, 1.3 development
     - spare groups on a staggered grid at both levels (four rows a group, gap groups near the memories, worst reach 13.1 um); every branch aimed at one designed arrival of 320 ps with the leaf balance and branch rebuild, seven layouts t1 to t7 judged by sign-off timing and the own checks; hold repair with delay cells; t7 meets every 1.3 target but the nominal skew (42.4 ps); leaf balance without a pad limit: nominal skew 60.0 ps, full load 12.940 mW
     - +13.5 ps (top, t7)
     - 0
     - +4.2 ps (top, FF, t7)
     - 0
     - not kept
     - not kept
     - ``30_spares_and_clock_arrival.rst``
   * - 31
     - top, 1.3 flow
     - run 29's failing case built again: the top on lane views that time each input alone; mean register arrival 320.7 ps against the designed 320 ps (339.4 ps in run 29), 681 hold buffers, scan neighbours 13.5 ps (3 pairs)
     - +20.9 ps (top)
     - 0
     - +2.7 ps (top, FF)
     - 0
     - not kept
     - not kept
     - ``31_failing_case.rst``
   * - 32
     - both, 1.3
     - clean clone of 29e4f3b, ``make signoff`` as typed: both levels failed the structure check (the spare groups' latches and the lane's lockup latches not allowed), the top also its record check (cell area 7,312.3 against 7,092.6 um2) and the hand-off check stopped on the spares' tied clock pins; every other own check passed
     - +13.5 ps (top), flat +6.0 ps
     - 0
     - +4.2 ps (top, FF), flat +4.2 ps
     - 0
     - 0
     - 7,312.3 um2 (top)
     - ``32_release_1_3_trial.rst``
   * - 33
     - both, 1.3
     - clean clone of 9adb2df, ``make signoff`` as typed: SIGNOFF PASS at both levels under --release and every own check, in 63.6 minutes; the layouts are run 30's t7 and run 32's byte for byte
     - +13.5 ps (top), flat +6.0 ps
     - 0
     - +4.2 ps (top, FF), flat +4.2 ps
     - 0
     - 0
     - 7,312.3 um2 (top)
     - ``33_release_1_3.rst``
   * - own checks, 1.3
     - both
     - the 1.3 own checks on the 1.2 build and on development layouts with spares (spare stage of 7208520, no 1.3 clock balance), each also on inputs that must fail; the floorplan check finds the spare clock pins open at both levels and 1,010 top cells beyond the spare reach
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``own_checks_1_3.rst``
   * - 34
     - both, 1.3 (run 33's layouts)
     - no build: the worst setup paths at SS traced flat and in the lane alone; the top's +13.5 ps is the weight apply's tree parting two levels higher than in 1.2, the flat +6.0 ps is the router's timer timing the sign bit's two inputs of each AO21 as switching together (+91.4 ps timed alone); 11 of 89 top spare groups and none of the lane's 15 have no placed cell within reach
     - +13.5 ps (top), flat +6.0 ps (+13.5 ps with each input alone)
     - 0
     - not run
     - not run
     - not run
     - not run
     - ``34_setup_paths.rst``
   * - 35
     - top, release 1.3.1 sources
     - bench, faults, mutants and coverage only: the 1.3.1 testbench passes every run on the patched RTL and catches 10 of 10 planted faults; mutants 29 of 30 and 18 of 20, coverage 100% of lines and 815 of 818 branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``35_refused_bench.rst``
   * - 36
     - top, 1.3.1 (the ECO's final layout)
     - no build: the floorplan check judges a final layout with spares in use against the ECO's record; the 18 spares in use are exactly those listed, and the reach of the spares left is 25.89 um with 1,155 of 43,845 cells beyond the 15 um of the groups as placed, because the two groups taken into use have no unused inverter (reported as a figure)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``36_eco_floorplan.rst``
   * - 37
     - top, 1.3.1 (the ECO on run 33's top in the main build)
     - the metal-only ECO: 18 spares of two groups in use, five pins moved, 41 nets routed again (+306 um, 10 neighbours moved by the router); SIGNOFF PASS of the ECO top (not under --release) with 0 cells added, removed, moved or resized, and every own check passing on it; the first clock choice raised the nominal skew to 46.4 ps and was replaced
     - +13.5 ps (ECO top, signoff), flat +6.0 ps
     - 0
     - +4.2 ps (ECO top, FF, signoff), flat +4.2 ps
     - 0
     - 0
     - 7,312.3 um2 (ECO top)
     - ``37_refused_eco.rst``
   * - 38
     - all, 1.3.1
     - clean clone of f841237, ``make signoff`` as typed: SIGNOFF PASS for the lane, the 1.3 top and the ECO top under --release and every own check on both tops, in 118 minutes; the lane and 1.3 top are run 33's byte for byte
     - +13.5 ps (ECO top), flat +6.0 ps
     - 0
     - +4.2 ps (ECO top, FF), flat +4.2 ps
     - 0
     - 0
     - 7,312.3 um2 (ECO top)
     - ``38_release_1_3_1.rst``
   * - 39
     - top, 1.3.2 (main build)
     - the top from the mended RTL: the tree stage stopped on far set A memories, then relays, the whole kept tree of a rebuilt branch and routed sizing of clock gate loads; own checks pass but the nominal skew (46.7 ps) and one scan neighbour pair (9.7 ps); trials of late-leaf sizing and latches at leaf pads not kept
     - +11.1 ps (router, routed), flat +6.0 ps
     - 0
     - +5.3 ps (router, routed), flat +3.4 ps
     - not kept
     - 0
     - not kept
     - ``39_release_1_3_2_layout.rst``
   * - 40
     - all, 1.3.2
     - clean clone of 3edc7a6, ``make signoff`` as typed: SIGNOFF PASS for the lane (27) and the top (32) under --release; own checks running when recorded, and the register skew check fails on the main build's identical layout; layouts equal the main build's byte for byte
     - +21.2 ps (top, signoff), flat +6.0 ps
     - 0
     - +3.4 ps (top, FF, signoff), flat +3.4 ps
     - 0
     - 0
     - not kept
     - ``40_release_1_3_2.rst``
   * - 41
     - top, 1.3.2 (main build)
     - the clock trim on the routed top: 22 clock cells take another threshold-voltage flavour on sign-off's extraction; nominal skew 46.7 to 34.7 ps, scan neighbour skew 9.7 to 6.1 ps at FF; ``signoff --only`` with parasitics, slack, clocks, electrical, equiv and structure passes
     - +21.2 ps (top, signoff), flat +6.0 ps
     - 0
     - +4.8 ps (top, FF, signoff), flat +4.8 ps
     - 0
     - 0
     - 7,430.2 um2
     - ``41_clock_trim.rst``
   * - 42
     - all, 1.3.2
     - clean clone of 1744cdf, ``make signoff`` as typed: SIGNOFF PASS for the lane (27) and the top (32) under --release and every own check; the top's layout equals the main build's byte for byte
     - +21.2 ps (top, signoff), flat +6.0 ps
     - 0
     - +4.8 ps (top, FF, signoff), flat +4.8 ps
     - 0
     - 0
     - 7,430.2 um2
     - ``42_release_1_3_2.rst``

Placement rows give the placed utilization where no cell area was kept. The
synthesis areas are before the scan swap. Up to run 11 the own checks timed the two levels
flat on the router's parasitics, at the slow corner for setup and the fast
corner for hold. From run 13 on they time sign-off's own netlists and
parasitics, in both modes, setup at the slow corner and hold at the slow and
fast corners.
