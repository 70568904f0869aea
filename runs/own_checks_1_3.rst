Own checks for release 1.3
==========================

Release 1.3 places spare cell groups at both levels and aims the clock at one
designed register arrival. Five of our own checks were extended for it: the
floorplan check, the hold buffer count, the netlist figures, the scan shift
check and the register skew check. This record gives what each one did on the
inputs we gave it. It claims no figure of the release, because no 1.3 layout
had been signed off.

We used two sets of inputs:

- a full release 1.2 build, without spares, whose figures match run 29's
  (mean register arrival 318.7 ps at SS, 685 hold buffers);
- development layouts of both levels built in the branch from commit 7208520,
  the first with the spare stage, by ``make build/stap/12_final.odb``. They
  carry spares but not yet the 1.3 clock balance, and sign-off was not run on
  them.

Where a check needs a bad input, we made it from a good one with a short
script that is not kept in the repository.

Floorplan check
---------------

The new spare item reads the group's mix, ties and reach from the level's
settings, finds every group in the placed DEF and checks its masters, its tie
nets and open outputs, and the Manhattan distance from each placed standard
cell to the nearest member of a group. It also names the group whose removal
leaves the widest gap and writes a copy of the placed DEF without it.
``make check-floorplan`` then runs the check on that copy, which must fail on
the reach.

On the development layouts both levels fail:

.. code-block:: text

   FAIL spare: spare_r00c00_flop_a/CLK is on no net, not spare_r00c00_low
   FAIL spare: spare_r00c00_gate/CLK is on no net, not spare_r00c00_low
   FAIL spare: 47 more tie faults
        spare: worst reach 13.66 um (limit 15.0) from snapshot[33]$_DFFE_PP_ at (2.08, 13.63) to spare_r01c00, 0 of 7739 cells beyond
        spare: 13 groups of 19 cells, 247 spare cells, 3.09% of 7986 placed standard cells, taps left out; mix right, ties wrong
   check_floorplan: stap_cov_lane FAILED, 6 faults

   FAIL spare: reach 34.37 um (limit 15.0) from u_seq/clockgate$_34 at (82.08, 5.80) to spare_r00c04, 1010 of 40105 cells beyond
        spare: 60 groups of 19 cells, 1140 spare cells, 2.76% of 41245 placed standard cells, taps left out; mix right, ties wrong
   check_floorplan: stap FAILED, 7 faults

The spare stage connects only the pins whose use is signal, so the clock pins
of the flops, the clock gate and the latch (use clock in the LEF) are left
open at both levels. At the top, 23 grid points are dropped, and the cells
beyond 15 um lie in the channel between the memory pairs near x = 80 to 90 um
(south and north rows) and near x = 100 to 120 um, y = 20 to 40 um. Both are
faults of the layout, not of the check, and are reported for the spare stage.

To see the item and the make step pass and fail, we tied the open clock pins
to each group's low net in copies of both placed DEFs, and at the top added
seven groups at cells that no group reached. The copies stood in a scratch
build folder (``SCRATCH``) beside the real 3_scan DEFs. On those copies both
levels pass, and the copies without the widest-gap group fail as they must:

.. code-block:: text

   $ make -o SCRATCH/stap_cov_lane/6_placed.odb -o SCRATCH/stap/6_placed.odb check-floorplan BUILD=SCRATCH
        spare: worst reach 14.36 um (limit 15.0) from u_solve/_3860_ at (196.53, 122.98) to spare_r08c06, 0 of 40105 cells beyond
   FIGURE stap_spare_groups 67
   FIGURE stap_spare_cells 1273
   FIGURE stap_spare_share_pct 3.08
        spare: without spare_r90c06 the worst reach would be 24.92 um, at u_loader/rebuffer3065
   check_floorplan: stap passed, 0 faults
   FAIL spare: reach 24.19 um (limit 15.0) from _10523_ at (18.82, 16.60) to spare_r00c01, 973 of 7739 cells beyond
   check-floorplan: stap_cov_lane with a spare group removed fails the reach, as it must
   FAIL spare: reach 24.92 um (limit 15.0) from u_loader/rebuffer3065 at (33.61, 1.22) to spare_r00c00, 5 of 40105 cells beyond
   check-floorplan: stap with a spare group removed fails the reach, as it must

The predicted gap (24.19 um in the lane, 24.92 um at the top) is the reach
that the run on the copy measures. With every lane group placed twice, no
single removal opens a gap, and the make step fails as it must:
``check-floorplan: stap_cov_lane passed with a spare group removed``.

Each bad copy of the lane's tied DEF failed on its own fault:

.. list-table::
   :header-rows: 1

   * - Change to the placed DEF
     - Check output
   * - ``spare_r01c01_nand2`` made a NAND2x2
     - ``FAIL spare: spare_r01c01 holds nand2 NAND2x2_ASAP7_75t_R``
   * - an inverter output put on the low net
     - ``FAIL spare: spare_r01c01_inv_b/Y is on spare_r01c01_low, not left open``
   * - a hold cell output put on a function net
     - ``FAIL spare: spare_r02c01_hold_a/Y is on _00001_, not left open``
   * - a NAND2 input taken off the high net
     - ``FAIL spare: spare_r01c01_nand2/A is on no net, not spare_r01c01_high``
   * - a chain flop renamed as a spare
     - ``FAIL scan: 1 spare flops on a chain, such as spare_r99c00_flop_a``

The scan item now leaves the spare flops out of the chains and the scan enable
(``2302 flops, chains lane 2302 (2332 inversions); 26 spare flops, on no
chain``). Before, it would have failed every spare flop as on no chain.

Hold buffers
------------

The count now sorts every instance of the final layout as a hold buffer, a
spare cell or a clock pad of one kind, and stops on a name that two patterns
match or on a spare or pad in the timed table. The limit is 685. On the
release 1.2 layout and its timed table:

.. code-block:: text

   hold_buffers: apart from the hold buffers, 0 spare cells and 42 clock pads (0 leaf, 24 branch, 18 trunk)
   hold_buffers: PASS 685 hold buffers, limit 685

With two spare cells, a lane spare, a leaf pad and a branch pad added to a
copy of that DEF, all buffers or delay cells, the hold count stays at 685 and
they are counted apart (``3 spare cells and 44 clock pads (1 leaf, 25 branch,
18 trunk)``). The bad inputs fail:

.. code-block:: text

   hold_buffers: FAIL spare_r01c02_trunk_pad_4 in hold_twice.def is named as spare cell and as trunk clock pad
   hold_buffers: FAIL clock_leaf_pad_7 of the table is named as a leaf clock pad, not as a hold buffer
   hold_buffers: FAIL 685 hold buffers, limit 684

On the development top, timed directly by the script on the layout's own
extraction rather than sign-off's, it counted 1,140 spare cells and 38 clock
pads (18 branch, 20 trunk) and failed on 1,059 hold buffers. That layout has
none of the 1.3 clock changes, so the figure says nothing of the release.

Netlist figures
---------------

Every line now says whether it includes the spares, and the shares leave them
out. ``make figures-final`` on the development layouts:

.. code-block:: text

   cells 68275 (spares left out)
   cells_with_spares 69909 (spares included)
   spare_cells 1634 (spares alone)
   slvt_share_pct 2.4 (spares left out)
   gated_share_pct 99.6 (spares left out)
   spare_flops 172 (spares alone, 0 with the clock tied low)
   FAIL: 172 spare flops have a clock that is not tied low

This is the open clock pin found by the floorplan check. With the pins tied in
copies of the netlists the script passes (``172 with the clock tied low``),
and a copy in which one top spare flop takes a function flop's clock fails
(``FAIL: spare flop spare_r03c02_flop_b (port core_clk) has a clock that is
not tied low``). The script as it was stopped with a ``KeyError`` on the open
output of the first spare cell.

Scan shift
----------

``make scan-shift`` on the development layouts:

.. code-block:: text

   scan_shift: spare flops 120 at the top and 26 in each lane, on no chain
   scan_shift: chain 0: length 1874, inverting 0, 685 bits checked, 0 mismatches (first after edge -1)
   scan_shift: passed

The script as it was fails the same netlists (``scan_shift: top: scan flop
spare_r00c05_flop_a is on no chain``, 10 faults). A chain list with a spare
flop inserted into ``core0``, and a netlist in which a spare flop's output
drives a spare gate's input, fail before the simulation:

.. code-block:: text

   scan_shift: top: spare flop spare_r00c00_flop_a is on a chain
   scan_shift: top: spare flop spare_r00c00_flop_b drives spare_r00c00_and2/A

On the release 1.2 netlists it passes as before, with ``spare flops 0 at the
top and 0 in each lane``.

Register skew and arrival
-------------------------

``make register-skew`` reads ``clock_designed_arrival`` (318 ps) from
``flow/stap.route.cfg.tcl`` and passes it with a tolerance of 5 ps. A settings
file without the line stops the target (``register_skew: FAIL no
clock_designed_arrival in ...``). The release 1.2 build keeps no sign-off
parasitics, so the target was not run through the router there, and the
verdicts were seen on the kept arrival tables with ``--table-ss`` and
``--table-ff``. On the release 1.2 tables:

.. code-block:: text

   register_skew: SS, 12828 register clock pins of cfg_clk and core_clk, lanes u_lane0 u_lane1; left out 10 memory clock pins, 0 spare cells, 115 lockup latches
   register_skew: REPORT core_clk spread at SS 34.0 ps (judged over both clocks below), 12102 registers, ...
   register_skew: PASS core_clk mean register arrival at SS 318.7 ps (limit 325.0 ps)
   register_skew: REPORT cfg_clk spread at SS 39.7 ps (judged over both clocks below), 726 registers, ...
   register_skew: PASS core_clk mean register arrival at SS 318.7 ps, +0.7 ps from the designed 318.0 ps (limit 5.0 ps)
   register_skew: FAIL cfg_clk mean register arrival at SS 335.0 ps, +17.0 ps from the designed 318.0 ps (limit 10.0 ps)
   register_skew: PENDING nominal register skew at SS 52.2 ps (limit 10.0 ps, pending as nominal_register_skew: ...), ...
   register_skew: PASS cfg_clk mean register arrival at FF 188.4 ps, +5.7 ps from the core_clk mean 182.8 ps (limit 10.0 ps)

The 1.2 layout thus fails the new ``cfg_clk`` verdict at SS, and its skew
over both clocks is 52.2 ps, where the pending row gives 34.0 ps for
``core_clk`` alone. Each new verdict was then seen to pass and fail on tables
made from these:

.. list-table::
   :header-rows: 1

   * - Table (SS unless marked)
     - Verdict
     - Result
   * - ``cfg_clk`` moved to 5 ps after 318 ps
     - ``cfg_clk`` at SS
     - PASS, +5.0 ps
   * - as above, ``core_clk`` 6 ps later
     - ``core_clk`` against the designed arrival
     - FAIL, +6.7 ps (324.7 ps passes the 325 ps limit)
   * - as above, ``core_clk`` 8 ps later, designed arrival given as 322 ps
     - ``core_clk`` under 325 ps
     - FAIL, 326.7 ps (+4.7 ps from 322 ps passes)
   * - FF, ``cfg_clk`` 12 ps later
     - ``cfg_clk`` at FF
     - FAIL, +17.7 ps
   * - each clock squeezed to a fifth of its spread, ``cfg_clk`` 8 ps after ``core_clk``
     - skew over both clocks, no pending list
     - FAIL, 15.2 ps, with spreads of 6.8 and 7.9 ps
   * - both clocks squeezed onto 318 ps
     - skew over both clocks
     - PASS, 7.9 ps; with the pending list FAIL, since the row must go
   * - two lane spare flops and a top spare latch clocked
     - left-out counts
     - FAIL, ``3 spare cells are clocked at SS``

On the development layouts the script ran the router itself, with the
layout's own extraction given for both corners, and ran to the end with
``0 spare cells`` and 120 lockup latches left out. Its verdicts there are not
figures of the release.

What was not run
----------------

- ``make hold-buffers`` and ``make register-skew`` were not run through make
  on any 1.3 layout, because none has a sign-off folder. The scripts were run
  directly, as shown.
- No layout with the 1.3 clock balance existed, so the clock pad counts hold
  only the names that the 1.2 trunk already uses.
- The floorplan check passes on no layout of the flow yet. Its passing runs
  are on copies with the spare clock pins tied and seven groups added at the
  top.
