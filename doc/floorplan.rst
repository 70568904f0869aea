Floorplan, power grid and scan
==============================

Onomichi-STAP is laid out on two levels. The covariance lane ``stap_cov_lane`` is hardened once and placed twice at the top ``stap`` (``u_lane0`` and ``u_lane1``). The floorplan follows the data flow from west to east: the input stream enters at the west edge, the snapshot memory fills two rows of SRAMs, the lanes sit on the 256-bit snapshot bus east of the rows, and the engine, the matrix memories and the output formatter lie towards the east edge. The scripts are in ``flow/``, with the settings of each level in ``flow/LEVEL.cfg.tcl``, and ``make layout-lane layout-top`` runs them.

.. image:: images/stap.png
   :width: 100%

Sizes
-----

Both outlines are sized from the first netlist after the scan swap, which replaces every ``DFFHQNxN`` by the ``SDFHxN`` of the same drive (0.0729 um2 more a flop). They are then frozen in ``core_size``. The core margin is 1.08 um (four rows, twenty sites) on every side.

.. list-table::
   :header-rows: 1

   * - Item
     - Lane
     - Top
   * - Cell area after the scan swap
     - 1,477.8 um2 (2,284 flops)
     - 6,289.0 um2 (8,119 scan flops)
   * - Lane cells (two lanes)
     -
     - 2,955.6 um2
   * - SRAM area (8 x 702.24 + 2 x 234.08)
     -
     - 6,086.1 um2
   * - Starting utilization
     - 60%
     - 54%
   * - Core
     - 49.626 x 49.680 um
     - 206.388 x 137.700 um
   * - Die
     - 51.786 x 51.840 um
     - 208.548 x 139.860 um (1.49:1)

The top's core area is (6,289.0 + 2,955.6 + 6,086.1) / 0.54 = 28,390 um2, at a width of 1.5 times the height. The lanes count by their cell area, so their own 60% packing raises the density of the rest of the top slightly.

The lane is square. Two lanes stacked on the snapshot bus with a 4.32 um gap take 108 um of the top's 137.7 um core height, which leaves a band of about 14 um under the lower lane for the clock entry and the root gates, and one over the upper lane for the engine. Its 60% utilization leaves room for the clock tree and hold buffers at a block that routes on M2 to M5 alone. The snapshot edge is 51.8 um long and carries 257 pins at two M4 tracks each.

Top floorplan
-------------

The x positions below are the lower left corners of the macros in um. The memories' M4 pins are put on M4 tracks (pitch 0.048 um) in every orientation, which moves a macro by at most one track towards the inside of the core.

.. list-table::
   :header-rows: 1

   * - Region
     - x
     - Content
   * - Loader strip
     - 1.08 to 14.04
     - Loader, next to ``s_axis_`` on the west edge.
   * - Snapshot memory
     - 14.04 to 106.84
     - Set A along the north edge, set B along the south edge. Each row is four ``fakeram_256x64`` in two pairs: SRAM, 10.8 um pin channel, SRAM, 4.32 um gap, SRAM, 10.8 um pin channel, SRAM. The read multiplexer and the weight apply lie in the 49 um channel between the rows.
   * - Lanes
     - 115.78 to 167.56
     - ``u_lane0`` north of the middle of the core and ``u_lane1`` south of it, both R0, snapshot pins west and results east.
   * - Engine
     - 167.56 to 199.10
     - Factor-and-solve engine, between the lanes and the matrix memories.
   * - Matrix memory
     - 199.10 to 207.46
     - Two ``fakeregfile_64x64`` flush with the east edge of the core, one in each corner, pins west towards the engine. The output formatter lies between them next to ``m_axis_``.

The ``fakeram_256x64`` has all its pins on the left edge, data out at the bottom and address and control at the top. The orientations are chosen so that both pin edges of a pair face their shared channel and the control pins face the read multiplexer:

.. list-table::
   :header-rows: 1

   * - Row
     - Column 0
     - Column 1
     - Column 2
     - Column 3
   * - North (set A)
     - R180
     - MX
     - R180
     - MX
   * - South (set B)
     - MY
     - R0
     - MY
     - R0

Placement rows are cut 2.16 um around each SRAM and 1.08 um around each lane, so the 10.8 um pin channels keep 6.5 um of rows for the buffers that the SRAM inputs need for hold.

Pins
----

.. list-table::
   :header-rows: 1

   * - Level
     - West
     - East
     - South
   * - Top
     - ``s_axis_*`` (67)
     - ``m_axis_*`` (75)
     - ``s_axil_*`` (98), clocks, resets, ``scan_*`` (15)
   * - Lane
     - ``snap_*`` (257)
     - ``res_*``, ``busy`` (74)
     - clock, reset, ``lane_id``, ``clear``, ``finish``, ``loading``, scan

Pins are on M4 (west and east) and M5 (south). Each bus is kept together in bit order. The clocks enter the top within 1.5 um of x = 141.7 um, the middle of the lane column, and the lane's clock enters at the middle of its south edge. From release 1.2 on, every top pin is placed from ``flow/stap.pins``, the pin table of release 1.1.1's layout (written by ``scripts/pin_table.py``), so the pin order does not change with the netlist, and ``irq`` stays after the last south pin.

The nine root gates (the ``ICGx1`` of each ``stap_clock_gate``) are found as the clock gates that a clock port feeds through buffers alone. They are placed in a column just north of the clock pins, one in every other row so that no stretch of rail feeds two of them, and held there (FIRM).

The other ends that the clock ports reach through buffers alone (the always-on flops of both clocks and the register file's clock gates) are placed in a region west of the root gate column, 8.1 um high and as wide as the cells need at 40% density (about 19 um). The flops that sample ``s_axis_tvalid`` and drive ``s_axis_tready`` are placed in a region 3 um wide at the west edge beside their pins. The regions are dropped once the cells are placed, and these ends are held (FIRM) from the clock tree on, because the tree builder moves clock gates towards their registers. The own floorplan check requires the two handshake flops within 3 um of the west edge and of their pins.

Spare cells
-----------

The spare groups (doc/spec.rst, "Spare cells") stand on a staggered grid over the core of each level. Its rows lie at y = core yMin + 15r and its points at x = core xMin + 30c along each row, with every odd row shifted by 15 um. The pitches and the reach are ``spare_row_pitch``, ``spare_point_pitch`` and ``spare_reach`` in ``flow/LEVEL.cfg.tcl``. In the drawing below an ``o`` is a point, the slanted lines bound the places that each point serves, and x and y are in um from the core's lower left corner::

     45 +     o     +     o     +     o     +   row 3
          /       \   /       \   /       \
            /   \       /   \       /   \
     30 o     +     o     +     o     +     o   row 2
            \   /       \   /       \   /
          \       /   \       /   \       /
     15 +     o     +     o     +     o     +   row 1
          /       \   /       \   /       \
            /   \       /   \       /   \
      0 o     +     o     +     o     +     o   row 0
        0           30          60          90

The places within 15 um of a point by a route (the Manhattan distance) form a diamond whose corners lie 15 um from the point along the axes. Its area is 2 x 15 x 15 = 450 um2, the same as the grid's 30 x 15 um per point, and neighbouring diamonds share their edges, so the diamonds tile the plane with no gap, and every place lies within 15 um of a point. The core's upper and right edges lie beyond the reach of the last row and the last point of a row, so the grid takes one row and one point more there and clamps them onto the edge. A square grid reaches only as far as its pitch, because the centre of a square is half a pitch from its corners in each direction, so it would need a pitch of 15 um and twice as many groups.

Points that fall where no group can stand are moved or dropped:

* A point on a macro or its halo, in one of the top's placement regions (the always-on cluster and the input handshake flops at the west edge), on a placement blockage or off the rows moves to the nearest free place in the rows.
* A point with no free place within 15 um is dropped.

A moved group can lie up to 15 um further than its point from the places of its diamond, so near macros the grid alone does not give the reach. The spare stage therefore walks the free rows (every fourth row, every micron) once the points are placed, and where a place lies further than 13.5 um from every group's box, one more group goes to the nearest free place. It is named after its grid row, with a column from 50 up. The floorplan check measures the reach for every placed standard cell.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid points used
     - Dropped
     - Added at gaps
     - Groups
     - Spare cells (share of placed cells)
     - Worst reach
   * - lane
     - 13
     - 0
     - 2
     - 15
     - 285 (3.6%)
     - 13.1 um
   * - top
     - 74
     - 9
     - 15
     - 89
     - 1,691 (4.1%)
     - 13.1 um

The figures are those of the release 1.3 layouts (runs 30 and 33). The extra row and point at the core's far edges weigh most in the small lane, and the gap groups stand along the memories, so the share is about twice the 2% that one group for each 450 um2 would give. On the final 1.3 top, 10 of the 89 groups have no placed standard cell within the reach (along the west edge and beside and above snapshot set A), and none of the lane's 15 (run 34). Only a new placement can move them, so they are an open item for a later area release.

The groups are placed by ``flow/spares.tcl`` after global placement, in a stage of their own (``4_spares``), and legalized with the other cells. A group takes four rows of at most 2.5 um centred on its place, a flop and the clock gate, the other flop and the latch, then the wider logic cells, then the small logic cells and the ties, so that it fits the channels between the memories. A free place must hold that width. The groups are held against repair, resizing and removal by a don't-touch on the combinational spares, the ties and the tie nets. The flops, the clock gate and the latch carry none, because the tree builder stops on a sequential cell that is held, and no other step edits them. The lane's groups are placed inside the lane, so they show in the lane's picture, and the top's picture shows only the top's own groups.

A layout that an ECO has changed is judged in a mode of its own (``--in-use`` with the ECO's record, run 36). The spares off their ties must be exactly those that the record lists, every other spare must still be on its ties, and the mix of every group must be as placed. The reach is then measured to the groups that still have an unused cell of every logic role. It is reported and not judged, since an ECO uses up the groups beside its logic and cannot place new ones. On the 1.3.1 top the two groups in use gave up their inverters, so 1,155 cells around the register file lie up to 25.9 um from a full group.

.. image:: images/stap_spares.png
   :width: 100%

.. image:: images/stap_cov_lane_spares.png
   :width: 60%

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Top: width / pitch (um)
     - Lane: width / pitch (um)
   * - M1, M2
     - rails
     - 0.018, every row
     - 0.018, every row
   * - M5
     - vertical
     - 0.12 / 2.16
     - 0.12 / 0.756
   * - M6
     - horizontal
     - 0.288 / 5.4
     - 0.288 / 2.16 (supply pins)
   * - M7
     - vertical
     - 0.544 / 10.8, and 0.544 / 5.4 over the snapshot SRAMs
     -
   * - M8
     - horizontal
     - 1.6 / 10.0
     -
   * - M9
     - vertical
     - 1.6 / 8.0
     -

The pitch is that of a VDD and VSS pair. M6 and M8 both run horizontally, so the sparse M7 straps join them, and they also cross the lanes' M6 supply pins. The V6 and V7 arrays use a cut pitch of 0.078 um and the V8 arrays 0.114 um, to keep the cut spacing of the rule deck. The SRAM supply pins are M4 lines, taken up by the M5 straps. The core's own M6 straps are kept off the lanes while the grid is built, because the lane abstract leaves M6 open between its supply pins for the top's signals. The M8 and M9 straps carry nothing but power, and the M9 pitch of 8 um puts at least two straps of each net under every bump pad.

IR drop
~~~~~~~

The top is fed by bump pads of 16 um on the M9 straps, one VDD and one VSS pad in each 40 x 40 um cell of a grid that starts at the die origin (pad centres at 10 um and 30 um within the cell). Pads that lie wholly on the die are used, which gives 20 VDD and 15 VSS pads. ``scripts/bump_sources.py`` reads them from the grid's DEF and writes a source file for each net and a ``[power]`` table of feed points every 2 um along the straps under each pad (``build/stap/bumps.toml``). The lane is fed on all its M6 pins.

The analysis runs at the typical corner (0.70 V) with the default switching activity. Each ``fakeram_256x64`` draws 3.5 mW, each ``fakeregfile_64x64`` 2.0 mW and each lane 15.6 mW, the lane's own figure at placement. The limits are 2.5% at the top and 0.5% in the lane.

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Grid
     - VDD drop
     - VSS drop
   * - Lane, placed
     - M5 pitch 5.4, M6 pitch 5.4
     - 2.08%
     - 2.34%
   * - Lane, placed
     - M5 pitch 0.756, M6 pitch 2.16
     - 0.46%
     - 0.43%
   * - Top, floorplan (macros alone)
     - as in the table above
     - 0.72%
     - 0.85%
   * - Top, placed
     - M5 pitch 5.4
     - 2.04%
     - 2.07%
   * - Top, placed
     - M5 pitch 2.16, no denser M7 over the SRAMs
     - 1.13%
     - 1.34%
   * - Top, placed
     - M5 pitch 2.16, M7 pitch 5.4 over the SRAMs
     - 1.15%
     - 1.34%

In both levels the drop sits in the cell rows, in the rails and the via stacks between M2 and M5, and the density of M5 straps decides it. Over the SRAM rows the drop stays below 0.3%, and the denser M7 there changes the top's figure by less than 0.02%. The densest M5 in the lane blocks about a third of its top signal layer. Sign-off's own IR check needs the workload's power on the routed netlist, so these figures are estimates until then.

Scan
----

After the floorplan every ``DFFHQNxN`` is swapped for the ``SDFHxN`` of the same drive and threshold, with SE on ``scan_en``. The four ``DFFASRHQNx1`` of the reset synchronizers have no scan twin and stay off the chains. After global placement each chain is stitched by location: flops are grouped by root gate, the groups are taken from west to east, and each group is walked in 4 um bands of alternating direction. A clock domain with several chains is cut into equal parts.

The SDFH has only QN, so each flop passes the inverse of its SI on. The stitch joins QN to SI, and the shift simulation must count one inversion for each flop and each inverter that repair puts on a chain (``scripts/check_floorplan.py`` prints the count per chain). Where a chain passes from one root gate's branch to another, a ``DLLx1`` lockup latch, clocked by the launching flop's clock and open while that clock is low, holds the bit for half a cycle. The order of each chain is written to ``build/LEVEL/scan_chains.tsv``.

At both levels the chains are ordered again once the clock tree stands (stage ``7_scan_order``), because a scan path has no logic to absorb the skew between two leaves of the tree. At the top the four ``core_clk`` chains are ordered as one family and the ``cfg_clk`` chain as another (from release 1.2; before it the ``cfg_clk`` chain kept its stitch). The lane's one chain is ordered from release 1.3, since the leaf balance moves its leaves apart, and it ends on its own ``scan_out`` port, ungated, which moves to the new last flop. Flops are grouped by leaf, the tree buffer or clock gate that drives their clock pins, and each leaf by its branch, the root gate above it. The leaves are walked from the family's first scan input, each time to the leaf of least cost: its distance from the last flop in microns, 30 um for each picosecond by which its clock arrival lies more than 2 ps from that of the leaf before, and 20 um for a change of branch, 200 um where the chain leaves a clock gate. Within a leaf each next flop is the nearest one left, and each family's order is cut into equal chains on the same ports. A lockup latch goes where the scan input after a crossing has less hold slack than the repair margin, where the two clocks arrive more than 2 ps apart on the placement estimates, where the chain passes between branches, and where either flop hangs on the trunk, but never on a leaf that a clock gate drives, since those leaves have no clock slew to spare. The estimates differ from the routed layout by about 2 ps at single leaves, by whole branches (the output branch about 5 ps later, the loader's 5 to 9 ps earlier) and at the trunk by 3 to 14 ps (run 29), hence the tight step and the latches between branches. Up to the 1.2 trial layout the ``core_clk`` leaves were walked in 12 um bands instead, 20 um of a band at a time from the latest clock arrival to the earliest, which left 125 neighbour pairs more than 8 ps apart at FF, 103 of them on the unordered ``cfg_clk`` chain (run 28). The chain list is written again from the reordered layout. On the routed top the clock trim then holds every step under 6.5 ps on sign-off's extraction (doc/spec.rst, "Designed clock arrival"), which mends a step that the estimates misread. The table gives the chains of the release 1.3.2 layout (run 39).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Elements
     - Lockup latches
   * - core0 to core3
     - ``scan_in[0:3]``, ``scan_out[0:3]``
     - ``core_clk``
     - 1,891, 1,896, 1,896, 1,907 (1,874 flops each)
     - 17, 22, 22, 33
   * - cfg
     - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 770 (726 flops)
     - 44
   * - lane0, lane1
     - ``scan_in[5:6]``, ``scan_out[5:6]``
     - ``core_clk`` (lane branch)
     - one lane each, 2,311 elements inside (2,302 flops)
     - 9 inside each lane

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on both placed levels. It holds the starting utilization to 54% (within 2 points) and the placed one to at most 70%, the aspect to 1.5:1, the cells out of the macro halos, every port to its side, the SRAM orientations and pairs, the matrix memories and lanes to their places, the routing and supply layers to the settings, and every scan flop to exactly one chain from its ``scan_in`` to its ``scan_out`` port with SE on ``scan_en``. At both levels it also holds every spare group to the mix and ties of the settings, the spare flops off the chains, and every placed standard cell to within 15 um of a group by a route. It must fail on a copy of each placed layout without the group whose loss leaves the widest gap, which it writes itself. A missing input fails the check. The flow itself stops on a macro outside the core or on another, an unconnected supply pin, an untimed endpoint or an unclocked register.
