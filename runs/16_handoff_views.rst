Run 16: hand-off views
======================

The SoC places ``stap`` twice, once per sensing sector, as a hard macro. ``make handoff`` writes its views from the final layouts of both levels into ``build/handoff``, and ``make handoff-check`` times those files alone against the top's last passing sign-off report (setup +8.122 ps and hold +10.569 ps, the figures of runs 10 and 11). This run made both on the signed-off layouts, and ``make handoff-arcs`` compared the top's Liberty with flat timing.

What is written and how
-----------------------

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - Written by
   * - ``stap.gds``
     - 101,836,564
     - the layout flow's GDS stage, then ``scripts/check_gds_cells.py``
   * - ``stap.lef``
     - 44,302
     - ``flow/stap_abstract.tcl`` from the final database
   * - ``stap_slow.lib``, ``stap_typical.lib``, ``stap_fast.lib``
     - 707,946, 700,258, 713,431
     - ``flow/stap_abstract.tcl``, one session per corner
   * - ``stap_cov_lane_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 989,077, 995,636, 1,018,286
     - the lane's view stage, copied
   * - ``stap.v``, ``stap_cov_lane.v``
     - 7,763,644, 1,164,023
     - ``scripts/handoff_layout.tcl`` from each final DEF
   * - ``stap.spef``, ``stap_cov_lane.spef``
     - 87,472,613, 16,153,821
     - ``scripts/handoff_layout.tcl`` from each final DEF
   * - ``stap_func_slow.sdc`` to ``stap_shift_fast.sdc`` (six files)
     - 79,766 to 79,786 each
     - ``scripts/handoff_sdc.tcl``

The netlists leave out the tap cells, which have no timing view. The parasitics are extracted from the final DEF with the kit's rules and via resistances, as sign-off extracts them, and the top's file is byte for byte the sign-off SPEF apart from its header. We did not hand over the flow's own ``final.spef``: timed with it, the same netlist and constraints give +1.6 ps of setup slack at SS instead of +8.1 ps. Our flat-timing check reads those files in the router's own timer and reports +1.0 ps, where the flat session here gives +8.1 ps.

The constraints source a helper of the sign-off command, which places each port budget against the clock arrival of the register nearest the mean (``-reference_pin``). ``scripts/handoff_sdc.tcl`` reads the hand-off netlist and SPEF with the LEF views, evaluates the mode's constraints once the tree is built, writes them back with ``write_sdc`` and turns every referenced delay into a plain number. The timer takes the reference register's late arrival for ``-max`` and its early arrival for ``-min``, on inputs and outputs alike, so at SS in func the input stream reads 853.840 ps (530 + 323.84) for ``-max`` and 271.640 ps for ``-min``. The arrival depends on the corner, so there is one file per mode and corner. Each exception keeps the comment that stands above it in the source constraints.

Timing check against sign-off
-----------------------------

A fresh OpenSTA session reads only the hand-off netlists, SPEF and SDC with the kit's and the memories' Liberty. It fails on a missing file, on any message while reading the SDC, on a ``check_setup`` warning, and on a figure more than 0.5 ps from sign-off's. It times the top through the lane's views, as sign-off does, and again flat with both lanes' netlists and parasitics.

.. list-table:: Worst slack in ps; the port paths differ from sign-off by at most 0.005 ps
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
     - Setup, flat
     - Hold, flat
   * - func SS
     - 8.122
     - 8.122
     - 30.627
     - 30.627
     - 8.122
     - 30.465
   * - func TT
     - 149.520
     - 149.521
     - 18.626
     - 18.626
     - 149.521
     - 18.195
   * - func FF
     - 223.004
     - 223.006
     - 10.569
     - 10.569
     - 223.006
     - 9.477
   * - shift SS
     - 4,681.754
     - 4,681.754
     - 30.627
     - 30.627
     - 4,681.754
     - 30.465
   * - shift TT
     - 4,768.761
     - 4,768.761
     - 18.626
     - 18.626
     - 4,768.761
     - 18.195
   * - shift FF
     - 4,819.022
     - 4,819.022
     - 10.569
     - 10.569
     - 4,819.022
     - 9.477

.. code-block:: text

   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults

Flat timing gives the same setup slack, and up to 1.1 ps less hold slack (9.477 ps at FF), from paths that the lane's view does not see.

Shift mode first failed with the kit's sequential Liberty as shipped. The clock arcs of the ten clock gate cells carry ``when : "(ENA) + (!ENA * SE)"``, which the timer takes as false once ``scan_en`` is held at 1, so 14,617 endpoints lost their clock (``check_setup``) and the setup slack read 4,888 ps. Sign-off reads copies of those libraries without the condition. The hand-off sessions now do the same with copies that make writes into ``build/handoff_lib``, and doc/integration.rst tells the integrator.

We saw the check fail three times on bad input, with the top's func SS session:

- a port name misspelt in four lines of the SDC: ``FAIL 4 messages while reading the SDC``
- the setup uncertainty of ``core_clk`` raised from 30 to 31 ps: setup, input and output setup 1.0 ps from sign-off, ``FAIL, 3 faults``
- the lane's SS view missing: ``FAIL missing .../stap_cov_lane_slow.lib``

Liberty arcs against flat timing
--------------------------------

The top's Liberty is written from the functional constraints without their ``set_driving_cell`` lines, which also drops the clock ports' driver, in one session per corner. ``make handoff-arcs`` times the same ports flat under the same conditions (no drivers, zero uncertainty, each port against its clock's edge) and looks each arc up at zero slew and the SDC's load (8 fF on the output stream, 4 fF elsewhere). Figures are in ps, and the difference is Liberty less flat.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - SS Liberty
     - SS flat
     - SS diff
     - FF Liberty
     - FF flat
     - FF diff
   * - ``s_axis_tdata[0]``
     - setup / hold
     - -66.77 / 170.97
     - -66.90 / 171.36
     - 0.13 / -0.39
     - -62.16 / 111.82
     - -63.19 / 112.97
     - 1.03 / -1.15
   * - ``s_axis_tvalid``
     - setup / hold
     - 47.11 / 158.91
     - 44.13 / 162.08
     - 2.98 / -3.17
     - -3.14 / 111.25
     - -5.24 / 112.77
     - 2.10 / -1.52
   * - ``m_axis_tready``
     - setup / hold
     - 73.50 / 193.76
     - 71.97 / 194.40
     - 1.53 / -0.64
     - 30.89 / 112.24
     - 29.08 / 113.97
     - 1.81 / -1.73
   * - ``s_axil_awaddr[2]``
     - setup / hold
     - -104.40 / 204.18
     - -104.59 / 204.48
     - 0.19 / -0.30
     - -76.68 / 123.59
     - -77.25 / 124.19
     - 0.57 / -0.60
   * - ``s_axil_wdata[7]``
     - setup / hold
     - -98.37 / 198.25
     - -100.14 / 200.17
     - 1.77 / -1.92
     - -73.86 / 121.52
     - -75.23 / 122.80
     - 1.37 / -1.28
   * - ``m_axis_tdata[0]``
     - clock to output, max / min
     - 521.78 / 483.61
     - 544.65 / 457.02
     - -22.87 / 26.59
     - 287.74 / 271.77
     - 303.52 / 259.04
     - -15.78 / 12.73
   * - ``m_axis_tvalid``
     - clock to output, max / min
     - 569.37 / 488.51
     - 589.67 / 460.90
     - -20.30 / 27.61
     - 324.31 / 279.92
     - 336.28 / 265.97
     - -11.97 / 13.95
   * - ``s_axis_tready``
     - clock to output, max / min
     - 536.21 / 479.43
     - 561.21 / 452.92
     - -25.00 / 26.51
     - 289.57 / 272.25
     - 303.74 / 257.98
     - -14.17 / 14.27
   * - ``s_axil_rdata[0]``
     - clock to output, max / min
     - 466.67 / 439.58
     - 486.90 / 414.54
     - -20.23 / 25.04
     - 243.83 / 234.77
     - 255.02 / 222.15
     - -11.19 / 12.62
   * - ``s_axil_bvalid``
     - clock to output, max / min
     - 532.83 / 472.44
     - 556.51 / 447.19
     - -23.68 / 25.25
     - 280.51 / 255.12
     - 293.65 / 242.17
     - -13.14 / 12.96

The input checks agree within 3.2 ps. The Liberty's setup arcs are slightly pessimistic and its hold arcs up to 3.2 ps optimistic. The clock-to-output arcs are close to the nominal delays (544.65 / 1.05 = 518.7 against 521.78 for ``m_axis_tdata[0]`` at SS), while the flat paths carry the constraints' 5% derates. The SoC must therefore derate the block's arcs as it derates any cell, or its output paths are 11 to 25 ps optimistic for setup and 13 to 28 ps for hold.

Abstract and layout
-------------------

The abstract writer gave VDD and VSS the whole grid as pin shapes, on M1 to M9 with 43,440 vias, and obstructed M9 as well. ``flow/stap_abstract.tcl`` now keeps the 26 M9 straps of each (1.6 um wide, from y = 7.28 to 138.88 um), opens M9 and leaves M1 to M8 obstructed over the whole block. The via definitions that only the supply pins used are dropped too, and the LEF shrinks from 5.8 MB to 44 kB. It stops if a supply pin is left without an M9 shape, which we saw with the layer set to M10. The LEF reads back with 261 pins and obstructions on M1 to M8 and the threshold layers.

.. code-block:: text

   ABSTRACT: supply pin VDD keeps 26 shapes on M9
   ABSTRACT: supply pin VSS keeps 26 shapes on M9

The GDS check first failed on the signed-off ``final.gds``: the DEF reader had no size for the memories, so the seven flipped ones (S, FS and FN) lay off their sites by 28 or 42 um in y and 16.72 um in x. They are empty cells, which DRC and LVS cannot see (sign-off's ``gds/cells`` item passed on that GDS), but an integrator who fills them in would get them misplaced. The GDS stage now reads the macros' LEF views. Sign-off's DRC and LVS pass on the new GDS, with the same 72,654 markers of stock-block rules as before:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 250 s
   PASS  drc          3 of 3 items passed, 1851 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
           note: 72654 markers lie in 14 rules that stock blocks break too, and are not judged

The GDS check gives, on the old and on the new GDS:

.. code-block:: text

   before: check_gds_cells: 5 of 12 macros placed as in the DEF
   after:  check_gds_cells: 12 of 12 macros placed as in the DEF
           check_gds_cells: stap_cov_lane covers the area of build/stap_cov_lane/final.gds on 36 layers,
                            with 38328922 shapes against 2916562, placed 2 times

Both lanes are placed where the DEF puts them, and the merged lane cell covers exactly its own layout on each of its 36 layers. Every standard cell in the merged GDS holds each of its shapes twice, because the cell libraries are read once for the top and again inside the lane's GDS. The geometry is unchanged, but the file is larger than it needs to be.

Not run or not met
------------------

- The whole sign-off of the top was not run on the new GDS, only its DRC and LVS (``signoff run signoff/stap.toml --only drc,lvs`` with its own ``--out``). The DRC deck ran on 59 of the die's 294 windows, as in every sign-off run.
- The lane's own LEF, Liberty and GDS were copied as built. This run did not check them beyond the merge.
- The hand-off netlists leave out the tap cells and carry no supply pins. They were not tried for LVS against the GDS.
- The typical corner was not compared in the arc table, and only ten ports were compared.
