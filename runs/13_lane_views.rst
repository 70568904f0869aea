Run 13: lane views against flat timing
======================================

The top is signed off through the lane's Liberty views, one per corner, which
``flow/abstract.tcl`` writes from the lane's final layout. Our flat check times
both netlists with every wire. On the layouts of runs 07 and 09 the top's
sign-off read +8.1 ps at func SS setup and the flat check +1.0 ps, so the
views looked 7 ps optimistic. We timed the same paths both ways on the same
layouts, changing one input at a time, and ran sign-off's timing group again
at both levels (``--only timing``) for the figures below. Both repeated their
earlier slack exactly.

Where the 7 ps came from
------------------------

Both analyses have their worst setup path inside the top, on the weight-apply
multiplier, with no lane pin on it. The common stretch from
``u_wapply/_17499_`` to the endpoint took 680.9 ps flat and 675.4 ps in
sign-off, most cells 0.2 to 0.3 ps slower flat because their loads were larger:

.. code-block:: text

   sign-off, func SS
     1    2.3129    0.0137    0.0297    0.6419 v u_wapply/rebuffer3532/Y (BUFx3_ASAP7_75t_L)
                                        0.0081   slack (MET)
   flat check before this run, func SS
     1    2.4   13.9   29.8  644.8 v u_wapply/rebuffer3532/Y (BUFx3_ASAP7_75t_L)
                               1.0   slack (MET)

The flat check read the flow's ``final.spef`` of each level, which the router
extracts, while sign-off extracts the layout afresh. The router's extraction
gives the wires 8 to 13% more capacitance: 8.63 against 7.66 pF over the
lane's nets and 74.0 against 68.2 pF over the top's, with a median of 1.10 on
the lane's nets above 2 fF. Taking one input at a time gives this for the
worst func SS setup slack:

.. list-table::
   :header-rows: 1

   * - Timer
     - Top wires
     - Lane
     - Worst setup
   * - sign-off's (the ``--only timing`` run)
     - sign-off's
     - views
     - +8.1 ps
   * - sign-off's, own session
     - sign-off's
     - views
     - +8.1 ps
   * - OpenSTA alone
     - sign-off's
     - flat, sign-off's lane wires
     - +8.1 ps
   * - the router's
     - sign-off's
     - views
     - +7.6 ps
   * - the router's
     - sign-off's
     - flat, sign-off's lane wires
     - +7.6 ps
   * - the router's (the flat check before)
     - the flow's
     - flat, the flow's lane wires
     - +1.0 ps

The parasitics account for 6.5 ps, the timers for 0.6 ps and the views for
none of it. OpenSTA alone, flat on sign-off's parasitics, also gives +9.5 ps
at FF hold on a path inside a lane, as the lane's own sign-off does.

The lane's ports both ways
--------------------------

We then timed the worst setup and hold path through each of the 758 lane
ports flat, and again through the views as sign-off does, with the same timer
and sign-off's parasitics. In func mode ten of them carry no path in either
analysis: ``busy``, which the top leaves unread, ``scan_en``, held by case
analysis, and the tied ``lane_id`` bits. The items we looked at came out as follows:

- Clock pin. The view gives ``core_clk`` 7.25 fF, so the top's leaf buffer
  ``clkbuf_leaf_0__04093_`` drives 10.6 fF through the view and 10.2 fF flat.
  The clock reaches the view's pin at 115.1 ps and the lane's first buffer at
  117.1 ps (func SS, early), the rest lying inside the view's arcs.
- Driving cell. The views are written without the clock port's driver, and no
  fixed offset shows at any port.
- Derates and CRPR. The views keep the lane SDC's 5% derates, and the
  reconvergence credit sits in the top's tree in both analyses.
- Loads and slews. ``u_lane0/res_data[17]`` drives 12.5 fF at 80.4 ps through
  the view and 77.8 ps flat.

.. code-block:: text

   lane_views: func SS setup: views at most 3.6 ps optimistic (u_lane0/snap_data[203]), at most 7.7 ps pessimistic (u_lane0/snap_valid)
   lane_views: func SS hold: views at most 5.9 ps optimistic (u_lane1/res_data[62]), at most 4.1 ps pessimistic (u_lane1/snap_data[203])
   lane_views: func FF hold: views at most 3.1 ps optimistic (u_lane0/scan_in), at most 1.9 ps pessimistic (u_lane1/snap_data[203])

Most of what remains has one cause. The views are characterized on the
router's extraction of the lane, so the lane's own delays read longer in them
than in sign-off's wires. Outputs are then late, which is pessimistic for
setup and optimistic for hold, by 2.4 to 5.9 ps at SS and 0.9 to 2.6 ps at
FF. In a scratch session we wrote the views again from sign-off's extraction
of the lane, with the same script and the extraction replaced by a read of
sign-off's SPEF. Hold at the outputs then came within 1.6 ps at SS and 1.1 ps
at FF, and setup at the outputs within 2.4 ps. Read against the current top
layout, those views leave the top's worst slack where it was (+7.6 ps setup
at SS and +10.6 ps hold at FF with the router's timer).

``scan_in`` is 2.9 to 3.8 ps optimistic at FF hold with either view. Its
path starts at the top's ``scan_in`` port, whose input delay counts from the
register nearest the mean clock arrival. Flat, that mean takes the lanes'
registers too, and through the views only the top's. The chosen register's
clock arrives at 156.1 ps flat and at 160.2 ps through the views, so the
difference lies in the port's reference and not in the view.

In shift mode the view of ``scan_out`` is also 3.6 ps optimistic at FF
hold, where the flat slack is +99.9 ps.

The smallest flat slack at any lane port is +72.7 ps for hold at SS and
+26.8 ps at FF, so none of these errors comes near a failure.

Fix
---

The views stay as they were, since they do not cause the gap. The flat check
now reads what sign-off reads:

- the netlists and parasitics that sign-off wrote for each level
  (``build/signoff/LEVEL/layout/final.v`` and ``parasitics/SS.spef`` or
  ``FF.spef``), and it stops when sign-off's ``layout/final.def`` is not the
  build's
- func and shift, each at SS and FF, with setup and hold at both corners
- a failure on negative slack, a missing input, a loaded driver without
  parasitics, a missing slack line, or an endpoint report that disagrees with
  the worst slack
- one summary per mode and corner (the old one kept the fast corner alone)

Each run also times every lane port through the views (``scripts/lane_views.tcl``)
and prints how far they stray, as in the lines above.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off through the views
     - Flat before
     - Flat after
   * - func SS setup
     - +8.1 ps
     - +1.0 ps
     - +7.6 ps
   * - func SS hold
     - +30.6 ps
     - +30.9 ps
     - +30.5 ps
   * - func FF hold
     - +10.6 ps
     - +9.8 ps
     - +9.5 ps
   * - shift SS setup
     - +4,681.8 ps
     - +4,676.1 ps
     - +4,679.0 ps
   * - shift SS hold
     - +30.6 ps
     - +30.9 ps
     - +30.5 ps
   * - shift FF hold
     - +10.6 ps
     - +9.8 ps
     - +9.5 ps

Sign-off and flat now agree within 0.5 ps at func SS setup and 1.1 ps at FF
hold. The flat FF hold path lies inside a lane (``u_lane0/acc_re[14][39]`` to
``u_lane0/acc_re[16][39]``, and the same in ``u_lane1``), where the lane's own sign-off reads +9.5 ps as
well. Shift SS setup differs by 2.8 ps on a lockup latch path inside the top,
which the two timers read apart. Through the views the router's timer gives
the flat worst setup slack at SS in both modes.

.. code-block:: text

   flat_timing: func SS setup: worst slack 7.6 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: func FF hold: worst slack 9.5 ps, total 0.0 ps, 0 failing endpoints
   lane_views: func SS setup: worst slack 7.6 ps through the views
   lane_views: func FF hold: worst slack 10.6 ps through the views

The check was seen to fail on bad inputs:

- a lane sign-off folder of another layout (``FLAT_LANE_SIGNOFF`` set to the
  top's): ``FAIL ... is not the sign-off of build/stap_cov_lane/final.def``
- a lane folder without parasitics: ``FAIL missing input`` and ``FAIL no setup
  slack`` for every mode and corner
- the lane's parasitics with the net ``clknet_leaf_1_core_clk`` taken out:
  ``FAIL driver u_lane0/clkbuf_leaf_1_core_clk/Y has loads and no
  parasitics``, while FF hold fell from +9.5 to +7.6 ps, which the old check
  would have passed
- a copy of the func SDC with 39 ps of setup uncertainty: ``worst slack -1.4
  ps, total -3.1 ps, 3 failing endpoints`` and exit 1
- a flat port list that names a port the view lacks, and a view file that is
  not there: ``lane_views: FAIL``

Its first real run also failed, on the four unread AXI4-Lite address inputs,
which have neither a load nor parasitics. The test now looks for loads on
ports as it does on pins.

Not done
--------

- The views were not rewritten, and the top was not laid out again. Views
  from sign-off's extraction would remove most of the remaining error, but
  the view stage would then need the lane's sign-off parasitics before the
  top's floorplan.
- The split of the 7 ps and the views written from sign-off's extraction
  come from sessions of our own outside the repository's targets. The lane
  port figures and the results table come from ``make flat-timing`` and the
  ``--only timing`` run.
- The typical corner is not timed flat.
- The flat check can only run after sign-off, whose folders it reads.
