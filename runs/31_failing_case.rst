Run 31: the failing case of run 29 on the 1.3 clock structure
=============================================================

In run 29 the top was built on lane views that time each input of a gate alone. They moved by at most 0.2 ps, but the top's placement came out different, its deepest branch (``u_gate_engine``) reached its registers 25 ps later, the trunk brought every other branch up to it, and the mean register arrival at SS was 339.4 ps against 325 ps. The release keeps the lane views that agree best with the flat lane, those of the router's default timing.

This run built that case once more on the release 1.3 flow (commit dca41f2, the flow of release commit 29e4f3b), in a build of its own: ``make LANE_VIEWS_INPUTS_ALONE=1`` rewrites the lane's three views with each input timed alone and rebuilds the top on them from its floorplan. The lane's layout is the release's. Both levels were then timed by sign-off (``--only timing``), and the register skew and hold-buffer checks ran on its parasitics.

Result
------

The top's placement and trees came out different from the release layout's, as in run 29. The branches reached their registers, by the flow's estimate with no pad below their gates:

.. list-table::
   :header-rows: 1

   * - Branch
     - Release layout (run 30, t7)
     - This run
   * - engine
     - 327.6 ps
     - 326.1 ps
   * - weight apply
     - 328.3 ps
     - 327.4 ps
   * - loader
     - 298.7 ps
     - 300.2 ps
   * - control
     - 293.5 ps
     - 282.1 ps

Both large branches lie within 1 ps of the flow's aim of 327 ps, so none was built again, and the others were padded up to the aim.

.. code-block:: text

   register_skew: PASS core_clk mean register arrival at SS 320.7 ps, +0.7 ps from the designed 320.0 ps (limit 5.0 ps)
   register_skew: PASS cfg_clk mean register arrival at SS 327.2 ps, +7.2 ps from the designed 320.0 ps (limit 10.0 ps)
   register_skew: PASS cfg_clk mean register arrival at FF 184.3 ps, +0.3 ps from the core_clk mean 184.0 ps (limit 10.0 ps)
   register_skew: PENDING nominal register skew at SS 47.3 ps (limit 10.0 ps, ...)
   hold_buffers: PASS 681 hold buffers, limit 685

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29's case (1.2 flow)
     - This run (1.3 flow)
     - Release 1.3 layout
   * - Mean register arrival at SS
     - 339.4 ps
     - 320.7 ps
     - 319.7 ps
   * - ``cfg_clk`` mean at SS
     - not kept
     - 327.2 ps
     - 325.3 ps
   * - Nominal skew at SS, both clocks
     - not kept
     - 47.3 ps
     - 42.4 ps
   * - Scan neighbour skew at FF
     - not kept
     - 13.5 ps, 3 of 12,670 pairs over
     - 6.1 ps, none over
   * - Hold buffers
     - not kept
     - 681
     - 579
   * - Top setup at SS / hold at FF
     - not kept
     - +20.9 / +2.7 ps
     - +13.5 / +4.2 ps

The mean arrival now follows the designed arrival, within 1 ps, where in run 29 it followed the slowest branch. The scan neighbour skew is over its limit on this layout: the chains are ordered on placement estimates, and three pairs came out over 8 ps apart, the worst (13.5 ps) in the weight apply. Hold buffers came within 4 of the limit. Neither is a release figure, but both show how much these two have in hand against a change of placement.

On the way
----------

A first build of this case on the flow of t6 (run 30) brought the weight-apply branch 8.7 ps after its aim with its first tree. It was built again on its own with three cluster settings, the fastest tree (322.0 ps, 5 ps under the aim) was kept, and the mean arrival came to 320.8 ps. The flow changed after that build (leaf pads and sizing, run 30, t7), so this run was made again on the release flow and is the one recorded.
