First placement
===============

This run set the outlines and the power grids of both levels. It is the first
placement of the lane and of the top, from the first netlists after the scan
swap, through the floorplan, power grid, scan, global placement, stitching
and detailed placement stages (``6_placed``) with repair at placement. The
sizes are derived in the floorplan notes, and this record keeps what the
placed layouts gave.

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Core
     - Starting utilization
     - Placed utilization
   * - ``stap_cov_lane``
     - 49.626 x 49.680 um
     - 60%
     - 62.8%
   * - ``stap``
     - 206.388 x 137.700 um
     - 53.9%
     - 55.3%

Both stay well under the 70% that the floorplan check allows after
placement, which leaves room for the clock tree and the hold buffers.

Timing
------

Setup is timed in the functional mode at SS with placement estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Before repair
     - After ``repair_timing``
   * - ``stap_cov_lane``
     - +23.2 ps
     - +41.3 ps
   * - ``stap``
     - -20.5 ps (TNS -143 ps)
     - +15.2 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Slack
     - Note
   * - ``stap``
     - ``u_solve/rsqrt/step[3]`` to ``u_solve/rsqrt/part_low[39]``
     - worst before repair
     - 34 stages. The operand select drives 15 to 17 loads and feeds the
       full adders of the partial products directly.
   * - ``stap``
     - ``u_wapply/prep_count[0]`` to ``u_wapply/align_sticky[1]``
     - -17 ps before repair
     - Word select of the weight apply in front of the alignment.
   * - ``stap_cov_lane``
     - ``col_re[10]`` to ``re_high[24]``
     - +41.3 ps after repair
     - 16x8 partial products.

Repair closes the top at placement, but only by 15 ps, and the two paths that
needed it most are an operand select and a word select rather than
arithmetic. We took that margin back in the RTL (``rtl_timing.rst``).

IR drop
-------

The analysis runs at the typical corner (0.70 V) with the default switching
activity. Each ``fakeram_256x64`` draws 3.5 mW, each ``fakeregfile_64x64``
2.0 mW and each lane 15.6 mW at its supply pins, the lane's own figure at
placement. The top is fed by its 16 um bump pads.

.. code-block:: text

   Net              : VDD
   Total power      : 8.21e-02 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 8.02e-03 V
   Percentage drop  : 1.15 %

.. list-table::
   :header-rows: 1

   * - Level and stage
     - Grid
     - VDD drop
     - VSS drop
     - Limit
   * - Top, floorplan (macros alone)
     - as built
     - 0.72%
     - 0.85%
     - 2.5%
   * - Top, placed
     - as built
     - 1.15%
     - 1.34%
     - 2.5%
   * - Lane, placed
     - stock M5 and M6 pitch
     - 2.08%
     - 2.34%
     - 0.5%
   * - Lane, placed
     - M5 pitch 0.756 um, M6 pitch 2.16 um
     - 0.46%
     - 0.43%
     - 0.5%

The lane failed its 0.5% share with the stock strap pitch, because its drop
sits in the rails and the via stacks below M5. We made its M5 and M6 dense,
which costs about a third of its top signal layer. The top has room in its
share at both stages.

Not checked
-----------

- Hold, the clock tree and routing were not run. Hold was first repaired in
  the lane in run 01 and at the top in run 04.
- The IR figures are estimates. They use typical-corner currents, the
  default activity and the abstract SRAM views, and the lane's power is its
  figure at placement.
- Sign-off was not run on these layouts.
