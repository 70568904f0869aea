Run 14: top, clock tree read and rebuilt
========================================

We read the top's clock tree as signed off in run 10, set a register skew target (doc/spec.rst, "Clock skew target"), tried the tree builder's settings and a few edits after it, and took two changes through routing: the upper half of the tree now gets the kit's clock rule (double spacing), and the buffer that drives each lane's clock pin is sized so that the lane's registers meet the top's mean. Every trial that kept the placement started from run 09's ``6_placed`` database, which the flow rebuilds byte for byte, so those trials differ only in what they changed. The trials that moved the root gates or the clock layers ran from the floorplan. The trials ran on scratch copies of the build. Each adopted change was then built by ``make layout-top`` from ``7_cts`` and timed by sign-off.

The tree as built
-----------------

The eight root gates stand in a column at x = 139.6 um, 1.6 to 5.4 um above the clock pins. At the placement estimate (``clock_branches_7_cts.rpt``, SS, late arrivals) the builder balances them well:

.. list-table::
   :header-rows: 1

   * - Root gate
     - Clock at gate
     - Sinks
     - Registers at ``7_cts`` (min, mean, max)
     - Registers routed, run 09
   * - engine
     - 32.2 ps
     - 2,455
     - 321.5, 328.3, 340.0 ps
     - 320.9, 328.5, 339.1 ps
   * - weight apply
     - 32.3 ps
     - 1,836
     - 321.9, 328.5, 339.8 ps
     - 314.9, 325.5, 341.7 ps
   * - loader
     - 54.4 ps
     - 1,405
     - 319.7, 327.1, 337.8 ps
     - 312.8, 320.4, 329.7 ps
   * - output
     - 80.2 ps
     - 596
     - 321.5, 326.7, 330.3 ps
     - 316.3, 321.6, 325.2 ps
   * - set A
     - 110.9 ps
     - 14
     - 322.6, 330.2, 334.7 ps
     - 312.7, 320.8, 323.4 ps
   * - set B
     - 142.4 ps
     - 14
     - 329.3, 335.6, 338.1 ps
     - 318.3, 325.1, 326.9 ps
   * - lane 0, lane 1 (clock pin)
     - 32.2, 80.3 ps
     - 1 each
     - 144.3, 147.2 ps
     - 137.8, 144.6 ps

What we found:

- Below its gate the engine and weight-apply branches are eight levels deep: a buffer beside the gate, three splits with 40 to 50 um hops towards the units, two leaf levels, then the unit's own clock gate and the buffer behind it, about 33 ps a level at SS. The small branches (set A and B) take the clock later on the trunk, but that delay is the trunk's own chain, which also feeds the trunk's clock gates. Only one buffer on it serves set B alone.
- At the estimate the registers lie 318.3 to 340.0 ps apart (21.7 ps). The lanes' registers, at the pin plus the 173 to 175 ps that the lane's view gives at the pin's slew, lie 8.9 ps (lane 0) and 7.8 ps (lane 1) under the top's mean.
- Once routed the branches part: the engine keeps its latency, the weight apply loses 3 ps, the output 5, the loader 7, set A 9 and set B 10. Lane 0, on a 97 um net from its gate, ends 12 ps early and lane 1 6.5 ps early (flat, late arrivals).
- Flat timing at SS reads a spread of 90.2 ps, from lane 0's earliest early arrival (252.8 ps) to ``u_core_reset.logic_second`` (343.1 ps late). The late arrivals alone span 38.5 ps (304.6 to 343.1 ps). The rest is the early-to-late difference of the insertion delay: the top's registers average 325.2 ps late and 271.3 ps early.
- The worst setup path of run 09 (``u_wapply/xb_im[3]`` to ``u_wapply/im_low[27]``) has its launch and capture clocks at 327.5 and 328.7 ps at the estimate, parting at ``clkbuf_3_0_0__04087_`` (172 ps). The 59 ps it lost at sign-off is routing and the derates on about 155 ps of unshared clock path on each side, not skew left by the builder.
- Hold repair added 1,099 buffers at ``8_repair``, 1,370 at ``9_groute``, where 22 ends had fallen from the 10 ps margin to 5.4 ps, and 416 at ``11_eco``, where the repair also padded 548 ends that met hold narrowly.

Trials
------

Each trial changed one thing. The first group was judged at ``8_repair`` on placement estimates, with the register span at ``7_cts`` (SS, late), the hold buffers that ``8_repair`` added and its setup WNS and TNS.

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers at ``7_cts``
     - Hold buffers
     - Setup at ``8_repair``
   * - Run 09's settings
     - 318.3 to 340.0 ps, mean 328.2
     - 1,099
     - -8.4 ps, -297.4 ps
   * - Skew limit of 15 ps, or no skew spent on purpose
     - identical
     - 1,099
     - identical
   * - Skew limit of 68 ps
     - 322.0 to 349.2, mean 335.2
     - 1,538
     - -2.6, -78.9
   * - Clusters of 32 within 30 um
     - 323.5 to 353.6, mean 335.5
     - 1,223
     - -17.7, -972.5
   * - Clusters of 16 within 15 um
     - 334.4 to 359.4, mean 349.7
     - 1,761
     - -6.4, -68.4
   * - ``BUFx4`` and ``BUFx8`` only, ``BUFx12f`` at the root
     - 382.4 to 422.0, mean 402.1
     - 2,400
     - -7.7, -284.2
   * - Leaf drivers ``BUFx4``, ``BUFx8``
     - mean 381.0, 391.1
     - 2,455, 1,987
     - -13.1, -27.3
   * - Root buffer ``BUFx4``, ``BUFx8``
     - mean 390.7, 360.2
     - 1,692, 1,760
     - -8.3, -0.2
   * - Root gates moved to mid height west of the lanes
     - mean 365.0 (gates clocked at 70 to 190 ps)
     - 1,323
     - -2.7, -40.1
   * - A ``BUFx2`` on each leaf 5 or 8 ps under the mean
     - 25 and 4 leaves found, every one overshot and was taken out
     - 1,099
     - identical
   * - A delay buffer at each lane's clock pin
     - none kept: the smallest adds 18 ps or more against gaps of 8.9 and 7.8 ps
     - 1,099
     - identical

The tree builder keeps its own balance whatever these settings say, and each trial that moved it made the insertion delay longer, which costs every path between branches in derates. Setting the leaves' wire estimate to M3 instead of M5 (``set_wire_rc -clock``) changed nothing down to ``12_final``. Routing the clock on M5 to M7 or M6 to M7 alone, from the floorplan on, raised the mean to 356 ps and 337 ps once routed.

The second group went through routing, from ``7_cts`` to ``12_final``, and was timed flat with the lane's final netlist:

.. list-table::
   :header-rows: 1

   * - Clock rule on
     - Flat spread at SS
     - Late arrivals at SS
     - Hold buffers (``8_repair``, ``9_groute``, ``11_eco``)
     - Routed setup, hold (flow)
   * - none (run 09)
     - 90.2 ps
     - 304.6 to 343.1 ps
     - 1,099, 1,370, 416
     - -2.8, +10.4 ps, then ECO +1.0, +11.1 ps
   * - root nets
     - 85.2 ps
     - 305.7 to 339.0 ps
     - 1,099, 1,503, 327
     - -6.4, +8.2 ps, then ECO +1.2, +11.2 ps
   * - upper half
     - 84.3 ps
     - 306.0 to 338.3 ps
     - 1,099, 1,509, 0
     - +1.2, +7.8 ps, no ECO round
   * - every level
     - 82.8 ps
     - 304.5 to 335.6 ps
     - 1,099, 1,543, 459
     - -0.3, +9.5 ps, then ECO +0.9, +10.9 ps
   * - upper half, lane drivers sized
     - 79.2 ps
     - 311.3 to 340.0 ps
     - 1,107, 1,735, 0
     - +0.8, +5.1 ps, no ECO round

All three rules narrow the routed spread, by 5.0 to 7.4 ps, most of it on the engine branch, whose long nets at minimum spacing ran beside signal wires (engine registers 328.5 ps late without the rule, 322.8 ps with it on the upper half). We took the upper half. The full rule narrows the spread a little more but leaves the lanes as early as before and adds 216 hold buffers.

Cause and fix
-------------

The tree builder balances the tree well on placement estimates. What spreads the registers is routing, which moves whole branches by up to 10 ps, the lanes, which the builder leaves 8 to 9 ps early, and the 5% derates on about 295 ps of unshared clock path, which no tree setting reduced. Two changes went in:

- The upper half of the tree is routed at double spacing (``cts_ndr half`` in ``flow/stap.route.cfg.tcl``), which removes part of the routing shift.
- After the tree, the clock tree stage reads each lane's insertion delay from its Liberty view (``max_clock_tree_path`` at the pin's slew) and gives the buffer that drives the lane's clock pin the cell that brings the lane's registers nearest the top's mean within the slew aim:

.. code-block:: text

   CLOCK: u_lane0 registers -8.9 ps off the mean of 328.2 ps
   CLOCK: BUFx8_ASAP7_75t_L drives u_lane0, its registers now 2.1 ps off
   CLOCK: u_lane1 registers -7.8 ps off the mean of 328.2 ps
   CLOCK: BUFx4_ASAP7_75t_L drives u_lane1, its registers now -3.9 ps off

Routed, the lanes' registers average 323.4 and 322.1 ps late against the top's 322.5 ps. The stage also writes ``clock_branches_7_cts.rpt``, the first table above, in every run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 and 10
     - Clock rule alone
     - Run 14
   * - Flat spread of ``core_clk`` register arrivals, SS / FF
     - 90.2 / 53.1 ps
     - 84.3 / 50.2 ps
     - 79.2 / 47.0 ps
   * - Nominal skew, late arrivals of both levels, SS / FF (target 10 ps at SS)
     - 38.5 / 25.7 ps
     - 32.3 / 22.3 ps
     - 28.7 / 19.9 ps
   * - Insertion delay at SS, flat (earliest early to latest late)
     - 252.8 to 343.1 ps
     - 254.0 to 338.3 ps
     - 260.8 to 340.0 ps
   * - Mean register arrival at SS, top (target 325 ps)
     - 325.2 ps
     - 322.4 ps
     - 322.5 ps
   * - Sign-off clock skew and latency, top registers
     - 35.6 / 307.3 ps
     - 34.5 / 305.8 ps
     - 28.6 / 304.7 ps
   * - Hold buffers (``8_repair``, ``9_groute``, ``11_eco``)
     - 1,099, 1,370, 416
     - 1,099, 1,509, 0
     - 1,107, 1,735, 0
   * - Cell area, cells (no fill or taps)
     - 7,330.5 um2, 46,417
     - 7,268.2 um2, 45,826
     - 7,429.1 um2, 47,340
   * - Idle and full-load standard-cell power, idle ratio (limit 12%)
     - 1.399, 12.755 mW, 10.97%
     - 1.396, 12.684 mW, 11.01%
     - 1.397, 12.834 mW, 10.88%
   * - Quarter-load ratio (limit 40%)
     - 34.80%
     - 34.81%
     - 34.73%
   * - Setup WNS, sign-off func SS / TT / FF
     - +8.1 / +149.5 / +223.0 ps
     - +4.5 / +138.1 / +212.6 ps
     - +8.2 / +142.5 / +216.6 ps
   * - Hold WNS, sign-off SS / TT / FF
     - +30.6 / +18.6 / +10.6 ps
     - +28.4 / +18.6 / +6.1 ps
     - +29.5 / +17.2 / +3.6 ps
   * - Flat setup at SS, hold at FF
     - +1.0 / +9.8 ps
     - +1.2 / +7.8 ps
     - +0.9 / +5.1 ps
   * - Own clock slew check, every tree pin, SS / TT / FF (limit 60 ps)
     - 54.4 / 37.5 / 36.1 ps
     - 54.3 / 38.4 / 36.8 ps
     - 52.1 / 38.6 / 35.6 ps
   * - Port skew (limit 50.9 ps)
     - 15.0 ps
     - 14.4 ps
     - 15.7 ps

The figures of both new columns come from ``make layout-top`` from ``7_cts``, ``signoff run signoff/stap.toml --only timing`` (8 of 8 groups passed each time), ``make flat-timing``, ``make power-ratio`` and ``make check-clock-slew`` on the final layout. Sign-off's placement, routing, DRC and LVS groups passed on both layouts. The memory clock pins lie inside the registers' span once routed.

Hold has less in hand than before. In both new layouts setup met once routed, so the ECO stage, which mends only what fails, ran no round, and the 416 buffers with which that round padded narrow ends in run 09 are not there. The worst hold end at FF is now a write-data pin of ``u_snap/g_set[0].g_sram[3]`` from ``u_loader/wr_data[56]`` (+3.6 ps, an estimate, since the memory's view is typical only). The next worst end, a flip-flop fed from an AXI4-Lite input, is at +9.3 ps. The 10 ps that repair keeps at placement and global route is unchanged. Hold buffers at global route rose with the later lanes (1,509 to 1,735), and cell area follows the repair's own choices, which move by about 1% either way with small changes to the tree.

The skew target is not met: the nominal skew is 28.7 ps against 10 ps. What remains is the spread inside the large branches once routed (weight apply 27 ps, engine 21 ps) and the routing shift between branches. The skew between scan neighbours was not measured, since the chain order after the tree belongs to the scan stage.

Idle trunk
----------

The trunk runs at idle: the buffers from the two clock pins to the clock gates and to the free-running flops. On the final layout of run 09 we traced and measured it:

.. list-table::
   :header-rows: 1

   * - Part
     - Count
     - Idle power
   * - Trunk buffers (84 ``BUFx12f``, 19 ``BUFx8``, 78 ``BUFx4``, 1 ``BUFx2``)
     - 182
     - 1.100 mW
   * - Clock gates on the trunk (8 root gates and the units' own gates outside them)
     - 367
     - 0.095 mW
   * - Free-running flops and latches
     - 117
     - 0.127 mW

The trunk's wire is 1,411 um on ``core_clk`` and 1,010 um on ``cfg_clk`` (M2 134, M3 445, M4 461, M5 393, M6 517, M7 467 um). Its ends, besides the root gates, are the clock gates and free-running flops of the units that stay outside the root gates: ``u_seq`` (95 ends), ``u_snap`` (95), ``u_train`` (34) and the top's own (62) on ``core_clk``, centred 40 to 80 um west and 30 to 50 um north of the clock pins, and ``u_regs`` (186) on ``cfg_clk``, beside the pins. The root gates already sit 2 to 6 um from the clock pins, so moving them closer gains nothing. These trials were estimated at ``7_cts`` with the clock's own activity at TT:

- Moving the root gates to mid height west of the lanes made the trunk 1.164 mW (+5.7%) at y = 68 um and 1.049 mW (-4.7%) at y = 50 um. Both added 37 to 69 ps of insertion delay.
- Giving each trunk buffer the smallest cell that kept every trunk end within 2, 4 or 8 ps changed 0, 2 or 7 of them, for at most 1.2% of trunk power. A ``BUFx12f`` trunk leaf driving six to nine gates moves its gates by more than 8 ps as a ``BUFx8``.
- A ``BUFx4`` root buffer took 6.3% off the trunk but added 62 ps of insertion delay and 593 hold buffers.

None was taken. The trunk is sized by the builder and spread by where the ungated units' clock gates are placed, so it shrinks only if those units move under root gates, which is an RTL change. On run 14's layout the trunk is 1,404 um on ``core_clk`` and 1,013 um on ``cfg_clk`` with the same 182 buffers, 1.097 mW at idle, and the idle ratio is 10.88% against the specification's 12%.

Not run
-------

- The whole sign-off. Run 14 ran sign-off's timing groups, and its placement, routing, DRC and LVS groups. Bench, gate-level simulation, equivalence, structure, power, IR, levels and the rest were not run on these layouts.
- The lane's own sign-off. ``flow/clock_tree.tcl`` changed for both levels, so make rebuilt the lane through ``12_final`` and its three timing views. The lane has no root gates and no hard blocks, and its final DEF, netlist, parasitics and views came out byte for byte those of run 07.
- Scan shift, outputs after reset and the gated-flop and SLVT shares were not rerun. The tree changes no logic, but the netlist has other hold buffers than before.
- The trials were judged on one placement (run 09's). The clock rule narrowed the spread under all three of its settings, which we take as a sign that it does not hang on this placement, but no other placement was tried.
