Run 34: the setup paths of release 1.3
======================================

Between release 1.2 and 1.3 the worst setup slack at SS fell from +23.1 to
+13.5 ps at the top and from +20.9 to +6.0 ps in flat timing, and run 33 left
the cause untraced. This run traced both on run 33's layouts, and compared
them with a build of release 1.2 that was still in the build cache. Its final
DEFs and GDS files carry run 29's hashes (top DEF 26915b89eb72dc34, lane DEF
f82d243f0908c058, top GDS 1bcf86e28e94dd96), and its flat check and sign-off
reports give run 29's +20.9 and +23.1 ps. No layout was built.

Every figure below comes from ``make setup-paths``, run once with the
sign-off folders of each release. It times the sign-off netlists and SS
parasitics twice: flat, as the flat check does, and the lane alone under
``constraints/stap_cov_lane_func.sdc``, as its sign-off does. Each of the two
is timed with the inputs of a gate switching together (the router's default,
which the flat check keeps) and with each input timed alone (the hook
``time_inputs_alone``, as sign-off and OpenSTA time them, tools/README.rst),
and each report is written with and without the 5% derates. Timed alone, the
flat top reads +13.53 ps and the lane +29.41 ps, which are sign-off's +13.5 and
+29.4 ps. On the 1.2 build it reads +23.01 and +24.75 ps, against sign-off's
+23.1 and +24.8 ps.

.. code-block:: text

   setup_paths: flat joint worst setup 6.00 ps
   setup_paths: flat alone worst setup 13.53 ps
   setup_paths: lane joint worst setup 29.08 ps
   setup_paths: lane alone worst setup 29.41 ps
   setup_paths: lane joint worst setup without derates 79.76 ps

Top
---

The five worst paths of the top's sign-off at SS (func) lie inside the weight
apply, from the operand register ``u_wapply/xb_im[3]`` to the product
registers. In the table, launch and capture are the clock arrivals at the two
registers' clock pins, and the clock term is launch less capture less CPPR.
The figures in brackets are without the derates.

.. list-table::
   :header-rows: 1

   * - Path (``u_wapply/``)
     - Launch (ps)
     - Capture (ps)
     - CPPR (ps)
     - Clock term (ps)
     - Data (ps)
     - Setup (ps)
     - Slack (ps)
   * - ``xb_im[3]`` to ``im_low[25]``
     - 348.3 (331.7)
     - 274.6 (289.0)
     - 26.7 (13.2)
     - 47.0 (29.5)
     - 899.9 (857.0)
     - 26.6
     - +13.5 (+73.9)
   * - ``xb_im[3]`` to ``re_low[27]``
     - 348.3 (331.7)
     - 275.9 (290.4)
     - 34.6 (15.8)
     - 37.7 (25.4)
     - 898.0 (855.3)
     - 37.5
     - +13.7 (+68.8)
   * - ``xb_im[3]`` to ``im_low[24]``
     - 348.3 (331.7)
     - 274.5 (289.0)
     - 26.7 (13.2)
     - 47.0 (29.5)
     - 888.2 (845.9)
     - 37.0
     - +14.7 (+74.5)
   * - ``xb_im[3]`` to ``re_low[22]``
     - 348.3 (331.7)
     - 279.8 (294.5)
     - 34.6 (15.8)
     - 33.9 (21.4)
     - 896.9 (854.2)
     - 38.5
     - +17.7 (+72.9)
   * - 1.2: ``xb_im[10]`` to ``re_high[25]``
     - 339.9 (323.7)
     - 272.4 (286.8)
     - 37.7 (17.8)
     - 29.7 (19.2)
     - 908.9 (865.6)
     - 25.4
     - +23.0 (+76.8)

The uncertainty is 30 ps in every row. The CPPR is not zero without the
derates, because the early and late sides take the low and high ends of the
library's pin capacitance ranges.

The cause is the weight apply's clock tree. In 1.3 the worst pairs part at the
branch's second level (``clkbuf_2_0_0__04095_``, 142 ps without derates), so
that about 190 ps of the launch clock lies outside the common path, and the
launch flop hangs from a late leaf: two leaf buffers in series (``clkbuf_leaf_6__04095_`` with 12
loads, then ``clkbuf_leaf_39__04095_``, a BUFx6f at 39 ps of slew) before its
clock gate, 331.7 ps in all. The capture flops arrive at 289 ps. In 1.2 the
worst pair parted at the fourth level (``clkbuf_4_6__f__04095_``, 209 ps),
with 115 ps of launch clock outside the common path. Against 1.2 the top lost
9.5 ps:

- 6.6 ps through the derates, nearly all on the longer unshared clock (the
  derates add 17.5 ps to the clock term, against 10.5 ps in 1.2);
- 2.9 ps without derates: the clock term is 10.3 ps worse, the data path 8.6
  ps shorter and the setup time 1.2 ps longer.

No clock pad lies on these clock paths. Which leaf a register hangs from follows the placement
and the tree builder, and run 30's seven layouts of the 1.3 flow ranged from
+13.5 to +24.1 ps. Putting the operand and product registers of the weight
apply under one sub-tree needs a new placement and tree, so it stays open for
a later release. A metal-only release cannot change it.

Flat timing
-----------

The flat check's worst paths at SS (func) are these. The two lane paths are
the same path in each lane.

.. list-table::
   :header-rows: 1

   * - Path
     - Launch (ps)
     - Capture (ps)
     - CPPR (ps)
     - Clock term (ps)
     - Data (ps)
     - Setup (ps)
     - Slack (ps)
   * - ``u_lane0/conv_value[2]`` to ``u_lane0/mag[40]``
     - 324.9 (309.4)
     - 272.4 (286.7)
     - 30.4 (13.2)
     - 22.1 (9.5)
     - 921.2 (877.3)
     - 37.7
     - +6.0 (+62.5)
   * - ``u_lane1/conv_value[2]`` to ``u_lane1/mag[40]``
     - 329.9 (314.2)
     - 276.5 (291.1)
     - 31.3 (13.7)
     - 22.1 (9.5)
     - 921.2 (877.3)
     - 37.7
     - +6.0 (+62.5)
   * - ``u_wapply/xb_im[3]`` to ``u_wapply/im_low[25]``
     - 348.3 (331.7)
     - 274.6 (289.0)
     - 26.7 (13.2)
     - 47.0 (29.5)
     - 900.2 (857.4)
     - 26.6
     - +13.2 (+73.5)
   * - ``u_wapply/xb_im[3]`` to ``u_wapply/re_low[27]``
     - 348.3 (331.7)
     - 275.9 (290.4)
     - 34.6 (15.8)
     - 37.7 (25.4)
     - 898.1 (855.3)
     - 37.5
     - +13.6 (+68.7)
   * - ``u_wapply/xb_im[3]`` to ``u_wapply/im_low[24]``
     - 348.3 (331.7)
     - 274.5 (289.0)
     - 26.7 (13.2)
     - 47.0 (29.5)
     - 888.6 (846.3)
     - 37.0
     - +14.3 (+74.1)

The lane path is the magnitude of the converted value: an increment chain of
AO21 gates whose B input is the sign bit ``conv_value[41]`` (through
``rebuffer141``) and whose A1 input carries the chain, so both inputs of each
gate carry the sign bit. The router's timer times such inputs as switching
together, and on the falling edge that adds 8 to 9 ps to each AO21 it charges.
Timed with each input alone, the same path reads +91.4 ps flat and in the lane
alone, on a rising edge, and the flat worst path is the top's own +13.5 ps.
The flat check's +6.0 ps is therefore the router's timer, not the layout.

In 1.2 the flat check's worst path was the weight apply's (``xb_im[10]`` to
``re_high[25]``, +20.9 ps, +23.0 ps timed alone), and the lane path read +25.4
ps (+89.5 ps alone). It lost 19.4 ps in 1.3 although, timed alone, it gained
1.9 ps. The last XOR2 (``_08786_``) is now XOR2x2 where 1.2 had XOR2x1, and
the path's worst edge at ``mag[40]`` turned from falling to rising. The data
path is 8.6 ps longer (the XOR2 alone 10.7 ps), the setup time 8.0 ps longer
and the clock term 2.8 ps larger. Flat, the timer charges the chain from
``_08761_`` on in both releases.

The lane alone and flat
-----------------------

The lane's sign-off reads +29.4 ps for the lane, and the same worst path
(``col_im[9]`` to ``im_high[24]``) reads +29.1 ps flat. The path
``conv_value[2]`` to ``mag[40]`` reads +41.2 ps in the lane alone and +6.0 ps
flat, with the router's default in both. Term by term:

.. list-table::
   :header-rows: 1

   * - Term
     - Lane alone
     - Flat, ``u_lane0``
   * - Clock source latency
     - 0
     - 0
   * - Arrival at the lane's clock root (``clkbuf_0_core_clk/A``), late / early
     - 11.8 / 9.5 ps (port and its BUFx4 driving cell)
     - 156.5 / 130.5 ps (trunk, lane gate, branch pad, two buffers)
   * - Clock slew there, late / early
     - 29.5 / 27.4 ps
     - 25.6 / 24.4 ps (``u_lane1``: 38.1 / 35.7 ps)
   * - ``clkbuf_0_core_clk``, the last common cell, late / early
     - 31.7 / 27.1 ps
     - 30.9 / 26.5 ps
   * - Launch clock below it (``clkbuf_2_2__f``, ``clkbuf_leaf_23``, ``clockgate$_42``, ``clkbuf_leaf_1__02344_``)
     - 34.6, 32.3, 30.7, 31.2 ps with wires, 137.5 ps
     - the same, 137.5 ps
   * - Capture clock below it (``clkbuf_2_4__f``, ``clkbuf_leaf_41``, ``clockgate$_40``, ``clkbuf_0__02342_``)
     - 23.9, 33.9, 31.0, 20.2 ps with wires, 115.4 ps
     - the same, 115.4 ps
   * - Launch / capture arrival
     - 181.0 / 152.0 ps
     - 324.9 / 272.4 ps
   * - CPPR
     - 6.9 ps
     - 30.4 ps
   * - Clock term with derates (without)
     - 22.1 (9.5) ps
     - 22.1 (9.5) ps
   * - Uncertainty, setup
     - 30.0, 37.7 ps
     - 30.0, 37.7 ps
   * - Data path, inputs together
     - 885.9 ps
     - 921.2 ps
   * - Data path, each input alone
     - 835.8 ps
     - 835.7 ps
   * - Slack, inputs together (alone)
     - +41.2 (+91.4) ps
     - +6.0 (+91.4) ps

Every path inside the lane parts below the lane's clock root, so CPPR removes
the whole of the clock above it, derates included. The lane's source latency
of 0 and its driving cell change only the common part. The slew at the root
changes the root buffer's own delay and leaves its output slew within 0.3 ps,
so the cells below it time the same to 0.1 ps. The derates cost 12.6 ps of
clock term in both sessions. The whole difference of 35.2 ps lies in the data
path: flat, the timer charges the switching-together delay on four more AO21
stages (``_08761_``, ``_08763_``, ``_08765_`` and ``_08767_``, 40.2 to 42.0 ps
against 31.6 to 33.2 ps in the lane alone). Why it charges them in one session
and not in the other was not found. The arrival windows of their A1 and B
inputs overlap in both.

The lane's constraints are therefore not kinder than its place in the top for
paths inside it, and its SDC needs no change to match flat timing there. The
difference comes from the timer setting, which no SDC states. Flat timing
with each input alone agrees with both sign-offs. Paths through the lane's
ports are held to the SDC's port budgets, which the flat check's lane-port
comparison covers and which this run did not judge.

Spare groups out of reach
-------------------------

The floorplan check now counts the spare groups with no placed standard cell
within the spare reach (15.0 um in both level settings), by the same Manhattan
distance as the reach item, from a cell's centre to the nearest member of the
group. Spare cells (the ties of every group included), tap cells, fill cells
and every cell that is not a standard cell (memories and the lane) are left
out. Function tie cells count as placed cells. The count is a ``FIGURE``
line and not a fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed layout (``6_placed.def``)
     - Final layout (``final.def``)
   * - Top
     - 11 of 89
     - 10 of 89
   * - Lane
     - 0 of 15
     - 0 of 15

.. code-block:: text

        spare: 11 of 89 groups have no placed standard cell within 15.0 um: spare_r06c00 at (1.3, 91.0), spare_r07c00 at (9.2, 106.1), spare_r08c00 at (1.3, 121.0), spare_r08c01 at (33.2, 121.0) and 7 more
   FIGURE stap_spare_groups_out_of_reach 11
        spare: 0 of 15 groups have no placed standard cell within 15.0 um
   FIGURE stap_cov_lane_spare_groups_out_of_reach 0

The eleven top groups are ``spare_r06c00``, ``r07c00``, ``r08c00``,
``r08c01``, ``r08c50``, ``r09c00``, ``r09c01``, ``r09c02``, ``r10c00``,
``r10c01`` and ``r10c03``: the west edge above the input stream pins and the
rows beside and above snapshot set A, where the die holds memories and no
logic. Together they hold 209 spare cells. On the final layout a buffer of the
clock tree or repair lies within reach of ``spare_r08c50``. The figure on the
final layout was read with the check run by hand on ``final.def``, where its
tie item fails because routing joins the tie nets to other pins. The check
judges the placed layout. Moving these groups needs a new placement, so it
stays open for a later area release.

The count was seen to change on a copy of the lane's placed DEF in which the
2,050 standard cells in a square reaching 17 to 18 um beyond the cells of
``spare_r01c01`` were made unplaced, by a short script not kept in the repository. The check then
reports ``2 of 15 groups`` (``spare_r01c01`` and its neighbour
``spare_r00c02``) and fails only on the unplaced cells.

Layout pictures
---------------

On ``doc/images/stap_spares.png`` the root gates' caption stood over
``u_lane1``, 53.5 um from the nearest gate, because the squares of the 1,691
marked spare cells, each kept clear by a text height, left no nearer free
place. A caption must now lie within four text heights of one of its own
cells (12.8 um at the top), and only the text labels are kept a text height
clear. The root gates' caption now stands 9.6 um from the nearest gate. A picture whose caption cannot be placed so fails, as a
copy of the script with a limit of two text heights did on the same DEF:
``picture: no free place within 6.4 um of the cells of the caption root
gates``. ``stap.png``, ``stap_spares.png`` and ``stap_cov_lane_spares.png``
were made again from run 33's final DEFs with the variables of ``make
pictures``, and ``stap_cov_lane.png`` came out unchanged.

Not checked
-----------

- Hold, the shift mode and the FF and TT corners were not traced.
- Why the router's timer charges the switching-together delay on four more
  AO21 stages flat than in the lane alone was not found. The lane's own flow
  timing and its views keep that default.
- Why the 1.3 tree parts the weight apply's operand and product registers at
  the second level was not traced to a placement or tree setting, nor whether
  the leaf balance resized the drivers of their leaves.
- The paths through the lane's ports were not compared term by term.
