Run 30: spare cells and the designed clock arrival
==================================================

Release 1.3 rebuilds both levels from the 1.2 RTL with spare cells and with the register arrival set by design. This run built the flow for both on the development build, seven times in all (t1 to t7), and judged each layout by a sign-off timing run (``--only timing``) of both levels and by the register skew and hold-buffer checks on its parasitics. The flow of t7 is the one that release 1.3 builds. Its layouts repeat those of the release run (run 33) byte for byte, so the figures of t7 are the release's.

Spare cells
-----------

The spare stage (``flow/spares.tcl``, stage ``4_spares``) places one group of 19 RVT cells on each point of the staggered grid after global placement. The floorplan check found two faults in its first version:

- The clock pins of the spare flops, gate and latch were left open at both levels (52 in the lane, 240 at the top), because the script tied only pins whose LEF use is SIGNAL. It now ties CLOCK pins too.
- 1,010 top cells lay beyond the reach of 15 um, worst 34.4 um, because 23 grid points in the channels between the memory pairs were dropped: a free row stretch had to hold half a group laid out in two rows of 4.9 um.

The group now stands in four rows of at most 2.5 um, and where a point moved off a macro leaves cells out of reach, one more group goes to the nearest free place (15 at the top, 2 in the lane). The floorplan check then passes at both levels with the worst reach at 13.1 um, and fails on a copy of each placed layout without the group whose removal leaves the widest gap (25.4 um at the top, 21.0 um in the lane).

.. list-table::
   :header-rows: 1

   * - Level
     - Grid points used
     - Dropped
     - Added at gaps
     - Groups
     - Spare cells
     - Share of placed cells
   * - lane
     - 13
     - 0
     - 2
     - 15
     - 285
     - 3.6%
   * - top
     - 74
     - 9
     - 15
     - 89
     - 1,691
     - 4.1%

The share is about twice the plan's 2%. The extra row and point that the grid needs at the core's far edges weigh most in the small lane, and the gap groups sit along the memories.

Clock arrival
-------------

The clock flow (``flow/clock_tree.tcl`` with ``clock_leaves.tcl``, ``clock_trunk.tcl`` and ``clock_procs.tcl``) aims every branch at one designed arrival, balances the leaves of each branch, builds a late branch again on its own, and takes the derates off while it aims. Each row below is one layout, built from a clean stage 1 except where only the top changed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Mean SS (designed)
     - cfg_clk mean SS
     - Nominal skew
     - Scan pairs over 8 ps
     - Hold buffers
     - Top setup / hold
   * - t1
     - designed arrival 318 ps, estimate excess 5 ps, tree builder's skew bound 30 ps
     - 318.1 (318)
     - 319.8
     - 43.5
     - 47 (11.4 ps)
     - 1,331
     - +24.1 / +5.0
   * - t2
     - designed arrival 320 ps, excess 7 ps (lanes 11 ps), skew bound 60 ps
     - 322.6 (320)
     - 324.1
     - 38.1
     - 47 (11.4 ps)
     - 904
     - +20.7 / +4.3
   * - t3
     - lane chain ordered on arrivals, cfg_clk planned 5 ps late, each lane's pin aimed through its insertion delay
     - 329.7, fails
     - 330.4, fails
     - 68.0
     - 0 (6.3 ps)
     - 811
     - +20.2 / +3.3
   * - t4
     - lane pins aimed from their arrival once the trunk stands
     - 323.5
     - 327.5
     - 57.0
     - 30 (26.5 ps)
     - 928
     - +13.9 / +3.3
   * - t5
     - hold repair may use the kit's delay cells
     - 322.5
     - 329.8
     - 40.4
     - 0 (7.0 ps)
     - 727
     - +19.5 / +4.2
   * - t6
     - control branch planned 4 ps late, excess for each clock
     - 322.7
     - 325.7
     - 43.0
     - 0 (6.9 ps)
     - 554
     - +14.2 / +2.9
   * - t7
     - leaf pads held to 12 at the top and 4 in each lane, no leaf driver sized to BUFx16f
     - 319.7
     - 325.3
     - 42.4
     - 0 (6.1 ps)
     - 579
     - +13.5 / +4.2

The causes found on the way:

- With its skew bound at 30 ps the tree builder delays the large branches to match each other, and the engine and weight-apply branches came out 25 to 30 ps after the designed arrival (t1). Those two held 460 hold buffers against the control branch. At 60 ps it built them 14 ps shallower on one placement (289 against 303 ps below the gate, tree step alone) and 6 to 8 ps on another, and the trunk does the balancing. On the release placement the two bounds gave those branches within 2 ps of each other (the third attempt below).
- The placement estimate read 7.3 ps above sign-off at the top's registers in t1 and 11.4 ps at the lanes' registers through their views. The excess is now set for each clock and for the lanes (``clock_estimate_excess``, ``clock_block_excess``), and it moved by a few ps between layouts (the top's means of t2 to t7 lie 1 to 6 ps from their aim).
- In t3 one lane's registers arrived 42 ps late: the lane pins were aimed from arrivals taken before the trunk was rebuilt. In t4 they are aimed from the arrivals as they then stand, and the two lanes lie 2 to 9 ps apart at sign-off.
- Rebuilding a branch on its own and then putting its first tree back did not give the first tree exactly (5 to 7 ps slower), so a branch is now built again only when it comes out over 4 ps late.
- Two copy paths between branches take a hold buffer a bit unless the launching registers come a little later: the staging registers into the configuration banks (``cfg_clk`` into the loader branch, 118 buffers in t2) and the snapshot registers into the weight apply (control into weight apply, 219 buffers in t5). ``cfg_clk`` is planned 5 ps late and the control branch 4 ps late.
- Hold repair with buffers alone had taken 350 buffers on ports and 380 on memory inputs (t4). With the kit's delay cells allowed, one delay cell does the work of two or three buffers, and the same classes took 183 and 258 (t6).
- The leaf pads cost 2.4 uW each at full load. With 40 at the top and 12 in each lane, the full-load figure was 12.780 mW against the limit of 12.70 mW (t6; 0.154 mW of it in 64 pads). With 12 and 4, and no leaf driver sized up to ``BUFx16f``, it is 12.187 mW (t7).

The mean register arrival now follows the designed arrival rather than the slowest branch: wherever the flow aimed at 320 ps it came out between 0.3 ps below and 3.5 ps above, apart from t3's lane fault. The failing case of run 29, built again on this flow, is run 31.

Designed arrival
----------------

On the t7 layout, by the flow's placement estimate without derates at SS:

.. list-table::
   :header-rows: 1

   * - Part
     - Figure
   * - Trunk to the root gates' clock pins (root buffer and gates' driver)
     - 38.6 ps
   * - Root gate and the slowest branch's tree with no pad (engine 327.6 ps, weight apply 328.3 ps from the port)
     - about 289 ps
   * - Flow target for the top's ``core_clk`` registers (designed 320 ps plus the estimate's 7 ps)
     - 327.0 ps
   * - Pads below the other root gates
     - 2 (control, loader), 4 (output, set A), 7 (set B), 1 and 2 (lanes)

The designed arrival sits at the slowest trees: the engine and weight-apply branches need no pad, and the others are padded up to them. The leaf balance then moved the branches' means by up to 2 ps, which their pads took back. At sign-off the means of the units lie 319 to 328 ps, and the mean over all ``core_clk`` registers is 319.7 ps.

Nominal skew
------------

The nominal skew is a listed miss in every layout, 38 to 68 ps over the registers of both clocks against 10 ps. Three attempts were made, each on the t7 placement with its settings changed in a separate build, and judged on sign-off timing of the whole layout. The leaf balance is the first, also run with no limit on its pads:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nominal skew SS
     - Other effects
   * - Leaf balance with 12 pads at the top and 4 in each lane (t7, the release flow)
     - 42.4 ps
     - all other targets met
   * - Leaf balance with no limit on the pads (103 pads at the top, 28 in each lane)
     - 60.0 ps
     - mean 325.7 ps and cfg_clk mean 343.7 ps fail, full load 12.940 mW fails, 739 hold buffers
   * - The tree builder's own balance inside the branches, skew bound 30 ps, with the leaf balance of t7
     - 39.7 ps
     - mean 321.0 ps, 447 hold buffers, full load 12.466 mW, scan neighbours 7.2 ps; the release keeps the bound of 60 ps for the 0.28 mW
   * - Every gated branch built again on its own, three sink-cluster settings, the fastest tree kept, with the leaf balance of t7
     - 51.3 ps
     - mean 320.7 ps, 691 hold buffers (over 685), scan neighbours 8.2 ps (1 pair over), full load 12.644 mW

A pad adds at least 15 ps at SS, so most early units cannot take one without passing their branch's latest register (537 units were early at the top, 103 could be padded), and the leaves were balanced on placement estimates that differ from the extraction by up to 10 ps at single leaves. At sign-off each large branch still spreads over 20 to 35 ps, which sets the nominal skew. The third attempt also showed that a branch's first tree, put back after it was built again, came out 5 to 12 ps slower than it had been (engine 326.9 then 332.0 ps, control 292.7 then 304.6 ps), which is why the flow builds a branch again only when it is over 4 ps late.

Not run
-------

No clock trim on the routed layout's extraction was tried. The scan neighbour skew, met on every layout from t5 on, was not met on the failing case of run 31 (13.5 ps, 3 pairs), which is not a release layout.
