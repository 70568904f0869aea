Run 26: lane views on sign-off's extraction, derated output arcs and repeatable GDS
==================================================================================

Three steps that write views and layout files were changed after release 1.1.1. We tried them on the layouts of run 25 (the lane, the 1.0 top and the ECO top), in a copy of that build folder, and rebuilt no layout. The tools ran at four threads (``TOOL_THREADS=4`` on make's command line). Each layout stage holds the thread count among its summed inputs, so the final databases were given to make as old files (``-o build/stap_cov_lane/12_final.odb -o build/stap/12_final.odb``).

Lane views
----------

The lane's Liberty views were timed on the router's own extraction, which gives the lane's nets about 10% more capacitance than sign-off's (run 13). The lane's clock-to-output arcs were therefore late, which is optimistic for hold at the top.

- ``flow/abstract.tcl`` now reads the parasitics that ``scripts/handoff_layout.tcl`` extracts from the final DEF with the kit's rules and via resistances. The layout include writes them before the views, and the hand-off copies the same file. It is sign-off's ``parasitics/SS.spef`` of the lane byte for byte apart from the header (FF and TT are the same file), and it needs no sign-off run.
- Each corner is still written in a session of its own from a copy of the functional SDC without ``set_driving_cell``. The copy is now named after the corner (``abstract_slow.sdc``), so that sessions started side by side cannot read each other's file, and the top's corners no longer wait for each other.
- The lane's LEF is unchanged byte for byte.

``make flat-timing`` with ``CHECK_TOP_DIR=build/stap_irq``, ``CHECK_SIGNOFF=build/signoff/stap_irq``, ``CHECK_SDC_DIR=build/stap_irq/src/constraints`` and ``CHECKS_DIR=build/checks_irq`` timed the 1.1.1 top flat on sign-off's netlists and parasitics, and then every lane port again through the views. Before is run 25's log of the same check, with the same scripts. The figures are the largest difference between view and flat slack over the lane ports, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Outputs, hold, optimistic
     - Outputs, setup, pessimistic
     - Inputs, setup, optimistic
     - Inputs, hold, pessimistic
   * - func SS
     - 6.2 to 1.4
     - 7.1 to 2.2
     - 3.8 to 0.6
     - 5.8 to 4.0 (``scan_in``)
   * - func FF
     - 3.3 to 1.2
     - 3.9 to 1.7
     - 2.1 to 0.8
     - 2.5 to 1.0
   * - shift SS
     - 6.2 to 1.4
     - 14.7 to 8.3 (``scan_out``)
     - 3.8 to 0.6
     - 5.8 to 4.0 (``scan_in``)
   * - shift FF
     - 3.3 to 1.2
     - 3.9 to 1.7
     - 2.1 to 0.8
     - 2.5 to 1.0

.. code-block:: text

   lane_views: func SS hold: views at most 1.4 ps optimistic (u_lane1/res_data[59]), at most 4.0 ps pessimistic (u_lane1/scan_in)
   lane_views: func FF hold: views at most 1.2 ps optimistic (u_lane1/res_data[56]), at most 1.0 ps pessimistic (u_lane1/finish)
   lane_views: shift SS hold: views at most 1.4 ps optimistic (u_lane1/res_data[59]), at most 7.4 ps pessimistic (u_lane1/scan_out)

The worst slack through the views and flat is unchanged (func SS setup +6.4 ps both ways, FF hold +11.6 ps through the views and +9.5 ps flat, inside a lane). ``scan_in`` keeps its difference from the port's reference register, as run 13 found. ``scan_out`` in shift mode became 7.4 ps pessimistic for hold at SS (it was 0.9 ps pessimistic), on +227 ps of flat slack. The views are written from the functional constraints only, and we did not trace this port further.

The fast view carries the fast delays. At zero clock slew and 4 fF the clock-to-output arcs of the lane's 74 outputs span 298.8 to 386.7 ps in the slow view, 207.8 to 267.6 ps in the typical one and 157.2 to 201.4 ps in the fast one, and the FF comparison above agrees with flat timing within 1.2 ps.

Clock-to-output arcs of the top's Liberty
-----------------------------------------

The view writer applies the SDC's derates to the port checks and leaves the clock-to-output arcs nominal. We wrote the top's slow view with and without the ``set_timing_derate`` lines: the output pins came out identical, and ``m_axis_tdata[0]`` read 505.8 ps at 8 fF in both, against 531.31 ps on the derated path and 506.01 ps on the nominal one. The input arcs moved.

``flow/stap_abstract.tcl`` now times every output in the same session with the derates and again without them, and scales each output's max arcs by its late ratio and its min arcs by its early ratio. Only the cell delay tables change, not the transitions. Every corner logs the ratios, and make prints them:

.. code-block:: text

   ABSTRACT: 116 max clock-to-output arcs derated by 1.0500 to 1.0500
   ABSTRACT: 116 min clock-to-output arcs derated by 0.9500 to 0.9500

The step stops on an output arc without a timed path, on a combinational arc, and on a view without min or max arcs. A scratch copy of the flow whose writer output lost its ``sdf_cond`` lines stopped with ``ABSTRACT: .../stap_typical.lib has no min clock-to-output arc``.

The top's views are now also timed on the hand-off parasitics of their release, which are sign-off's extraction. That alone brought the input arcs from up to 3.5 ps to within 0.08 ps of flat at SS, and left the outputs 21 to 27 ps off. ``make handoff-1.2 handoff-arcs-1.2`` on the 1.0 top gave the following, where before is run 25's ``build/handoff/1.0`` against the same flat paths. The figures are Liberty less flat, in ps.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - SS before
     - SS after
     - FF before
     - FF after
   * - ``s_axis_tdata[0]``
     - setup / hold
     - -1.07 / 1.04
     - 0.01 / 0.02
     - 0.05 / -0.15
     - -0.06 / 0.05
   * - ``s_axis_tvalid``
     - setup / hold
     - 2.52 / -3.50
     - 0.01 / 0.06
     - 1.28 / -1.73
     - -0.06 / -0.01
   * - ``m_axis_tready``
     - setup / hold
     - -1.16 / 1.42
     - 0.02 / 0.04
     - -1.47 / 1.44
     - 0.02 / 1.48
   * - ``s_axil_awaddr[2]``
     - setup / hold
     - -0.14 / 0.09
     - 0.04 / -0.06
     - 0.23 / -0.18
     - 0.04 / -0.06
   * - ``s_axil_wdata[7]``
     - setup / hold
     - 0.56 / -0.74
     - 0.05 / -0.08
     - 0.58 / -0.49
     - 0.04 / -0.07
   * - ``m_axis_tdata[0]``
     - clock to output, max / min
     - -26.53 / 21.51
     - -0.13 / -0.39
     - -17.20 / 10.06
     - 0.00 / -0.35
   * - ``m_axis_tvalid``
     - clock to output, max / min
     - -20.23 / 27.72
     - 0.01 / -0.26
     - -12.32 / 14.49
     - 0.42 / -0.33
   * - ``s_axis_tready``
     - clock to output, max / min
     - -27.06 / 22.61
     - 0.09 / -0.17
     - -15.86 / 12.14
     - 0.16 / -0.06
   * - ``s_axil_rdata[0]``
     - clock to output, max / min
     - -19.22 / 25.43
     - -1.02 / -0.90
     - -10.66 / 12.94
     - -0.43 / -0.52
   * - ``s_axil_bvalid``
     - clock to output, max / min
     - -22.25 / 25.64
     - -0.40 / -0.45
     - -12.33 / 13.36
     - 0.05 / -0.33

``scripts/liberty_arcs.py`` now fails on an arc more than 2 ps off, and ``make signoff`` runs ``handoff-arcs``. On the new views it passes (``40 arcs compared within 2.0 ps, 0 faults``). On run 25's views with the same flat logs it fails with 22 faults, the 20 clock-to-output arcs and ``s_axis_tvalid`` setup and hold at SS.

The SoC must not derate the block's arcs again. doc/integration.rst says so, with the derate of 1.0 that it sets on the block's cell. The clock tree path arcs stay nominal. The lane's views keep nominal clock-to-output arcs, because the top's constraints derate the lane as any cell.

Repeatable GDS
--------------

``scripts/def_to_gds.py`` is the only step that writes a GDS: the lane's and the top's ``final.gds``. The hand-off copies the top's file with ``cp``. The writer stamped the time into the library and every cell, so the lane's GDS written twice by the old script two seconds apart differed in 334 bytes. The script now writes the stamps as zero.

- ``make build/stap_cov_lane/final.gds`` twice, with the file removed between the runs: ``cmp`` finds no difference (SHA-256 ``882c67be...`` both times).
- ``make build/stap/final.gds`` twice in the same way, on the new lane GDS: no difference (``0ce0924a...``).
- ``build/handoff/1.2/stap.gds`` is byte for byte ``build/stap/final.gds``, and the hand-off's GDS check passes (12 of 12 macros placed, 0 faults).
- Against run 25's files, the new ones have the same sizes, and ``scripts/gds_compare.py`` finds them drawing the same (166 and 240 cells compared, 0 differences). 2,338 bytes of the lane's file and 3,374 of the top's differ, and with the date fields of the library and cell records set to zero in both, the files are equal.

Not run
-------

- No sign-off ran on the new views or GDS. The lane's GDS has new bytes, so the lane must be signed off again before the top's levels check accepts it.
- ``make handoff-check-1.2`` against the 1.0 top's sign-off of run 25, which timed the lanes through the old views, fails on shift-mode output setup: 5,544.050 ps through the new views against sign-off's 5,537.405 ps (and 5,545.550 ps flat), at every corner 2.7 to 6.6 ps apart. The other 33 figures agree within 0.005 ps. The path leaves a lane at ``scan_out``, whose view was 8 ps pessimistic for setup before. A top signed off on the new views is the reference that this check needs.
- The top was not laid out again on the new lane views. Its floorplan stage holds the views among its inputs, so the next build of the top redoes it.
- The arcs were compared at ten ports and at SS and FF only. The top's view gives no arc for ``scan_out``, because it is written from the functional constraints.
