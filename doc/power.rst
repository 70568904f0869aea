Power
=====

Onomichi-STAP saves power between problems by stopping whole clock branches at the root gates beside the clock entry. A branch runs only while it has a problem, and the loader's branch wakes on ``s_axis_tvalid``. Inside the units, synthesis gates every register group that has a common enable.

The specification limits standard-cell power at idle and at quarter load to shares of the full-load figure, and sets a minimum share of flops behind clock gates. The limits stand in the tables below.

Figures
-------

All figures in the first table come from ``make power-ratio`` in run 17, on the layouts that run 17 built at commit fdb29de and signed off at both levels (runs/17_closure.rst). Release 1.0 (run 18) rebuilt the same layouts byte for byte and gave the same two ratios.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock
     - of which leakage
     - SRAMs (estimate)
     - Share of full load
     - Limit
   * - Full load, one problem per 1,024 cycles
     - 12.692 mW
     - 5.959 mW
     - 0.056 mW
     - 20.5 mW
     - 100%
     -
   * - Quarter load, one problem per 4,096 cycles
     - 4.418 mW
     - 2.382 mW
     - 0.059 mW
     - 7.8 mW
     - 34.8%
     - 40%
   * - Idle
     - 1.396 mW
     - 1.211 mW
     - 0.076 mW
     - 1.3 mW
     - 11.0%
     - 12%

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
     - Run
   * - Flops behind a clock gate, both levels
     - 99.1% (12,697 of 12,813)
     - at least 92%
     - 17, ``make figures-final``
   * - SLVT cells, both levels
     - 1.8% (1,268 of 69,739)
     - at most 25%
     - 17, ``make figures-final``
   * - Whole block on the workload, as sign-off computes it for the IR-drop check
     - 62.24 mW, of which 55.05 mW on the macros (estimate)
     -
     - 17, sign-off power check

Release 1.1
-----------

The ECO adds 93 cells to the top, 11 of them flops. Three flops (the DONE event) and the ``irq`` and ``DONE`` registers run on ungated clock buffers, because they must see every edge, and the six ``IRQ_ENABLE`` bits sit behind a gate of their own. The figures come from ``make eco-checks`` in run 23, on the ECO's layout and the 1.1 testbench's runs, measured as for 1.0.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock
     - Share of full load
     - Limit
     - 1.0 (run 17)
   * - Full load
     - 12.701 mW
     - 5.963 mW
     - 100%
     -
     - 12.692 mW
   * - Quarter load
     - 4.427 mW
     - 2.387 mW
     - 34.9%
     - 40%
     - 34.8%
   * - Idle
     - 1.405 mW
     - 1.215 mW
     - 11.1%
     - 12%
     - 11.0%

Flops behind a clock gate stay at 99.1% (12,703 of 12,824) and SLVT cells at 1.8% (1,268 of 69,832). Sign-off's whole-block figure on the workload is 62.25 mW, against 62.24 mW in 1.0, and the static IR drop of the top is 1.83%, as in 1.0. The idle figure rises by 0.009 mW, of which 0.004 mW is clock power, and the idle ratio keeps about one point of margin.

Release 1.2
-----------

Release 1.2 puts the sequencer, the training-cell unit, the snapshot memory's read side, the problem counters and the lane bus behind the ``control`` root gate, and builds the trunk that is left by script (doc/spec.rst, "Trunk"). At idle the ungated clock is then 22 trunk buffers on ``core_clk`` and 43 on ``cfg_clk`` (one of them the clock balance's delay), the nine root gates, 170 clock gates on the trunk (the register file's 169 and one of the input wake logic) and 50 always-on flops and latches of both clocks, five of them scan lockup latches on the trunk's leaves. The figures are those of the release 1.2 layout, signed off in run 29, measured as for 1.0 (``make power-ratio`` and ``make ungated-power``).

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock
     - Share of full load
     - Limit
     - 1.1.1 (run 25)
   * - Full load
     - 12.510 mW
     - 5.857 mW
     - 100%
     - at most 12.70 mW (1.1.1's)
     - 12.701 mW
   * - Quarter load
     - 3.988 mW
     - 1.996 mW
     - 31.9%
     - 40%, and at most 1.1.1's 34.9%
     - 34.9%
   * - Idle
     - 0.408 mW
     - 0.306 mW
     - 3.3%
     - 7.0%
     - 11.1%

.. list-table::
   :header-rows: 1

   * - Ungated clock at idle
     - 1.2
     - 1.1.1
   * - Trunk buffers and their wires
     - 0.256 mW
     - 1.101 mW
   * - Root gates
     - 0.003 mW
     - 0.003 mW
   * - Clock gates on the trunk
     - 0.029 mW
     - 0.092 mW
   * - Always-on flops and latches
     - 0.044 mW
     - 0.133 mW
   * - Total (limit 0.5 mW)
     - 0.331 mW
     - 1.329 mW

The derivation in doc/spec.rst ("Ungated clock power") estimated about 0.3 mW. Leakage (0.077 mW at idle) is now a fifth of the idle figure.

Release 1.3
-----------

Release 1.3 adds the spare cells of both levels and the designed clock arrival (doc/spec.rst). The spares are tied and have their clocks tied low, so they add only leakage. The leaf pads of the clock balance run at every edge of their branch, about 2.4 uW each at full load, so a level takes at most 12 (4 in each lane). The branch pads below the root gates run only while their branch runs. The tree builder's skew bound of 60 ps and the leaf balance's sizing also changed the clock trees. The figures are those of the release 1.3 layout (runs 30 and 33).

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock
     - Share of full load
     - Limit
     - 1.2 (run 29)
   * - Full load
     - 12.187 mW
     - 5.557 mW
     - 100%
     - at most 12.70 mW
     - 12.510 mW
   * - Quarter load
     - 3.882 mW
     - 1.895 mW
     - 31.9%
     - at most 34.9%
     - 31.9%
   * - Idle
     - 0.432 mW
     - 0.330 mW
     - 3.5%
     - at most 7.0%
     - 3.3%

Leakage is 0.055 mW at full load and 0.076 mW at idle, the spares' share included. The top's 1,691 spare cells leak 0.23 uW of it at the typical corner (a power report of those cells on a development layout of run 30 with the same spares), and nothing in them switches. The lanes' spares were not measured apart. At full load the 20 leaf pads (12 at the top, 4 in each lane) draw 0.034 mW and the 22 branch pads below the root gates 0.080 mW, from a power report of those cells with the workload activity of run 33. The ungated clock at idle is 0.356 mW against 0.5 mW (0.331 mW in 1.2), of which the trunk buffers and their wires take 0.280 mW (0.256 mW in 1.2) on 22 ``core_clk`` and 46 ``cfg_clk`` buffers. The power check judges the three limits of the release as well as the specification's shares. It failed as it must on a development layout whose 131 leaf pads took full load to 12.940 mW (run 30). One with 64 pads had read 12.780 mW before the check judged that limit.

Release 1.3.1
-------------

Release 1.3.1 takes 18 spare cells of the top into use for the refused-write flag (doc/spec.rst, "Refused writes"). Two flops, a clock gate and a lockup latch join the ``cfg_clk`` tree, the flag's gate on a trunk leaf and ``IRQ_ENABLE[6]`` on the ``IRQ_ENABLE`` gate's leaf, and switch only when a write is taken or the enable is written. The figures are those of ``make eco-checks`` on the ECO's layout in the main build (run 37), measured as for 1.3 with the 1.3.1 testbench's runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.3 (run 33)
     - 1.3.1 (run 37)
   * - Idle ratio
     - 7.0%
     - 3.54%
     - 3.55%
   * - Quarter-load ratio
     - 34.9%
     - 31.86%
     - 31.86%
   * - Full-load standard cells
     - 12.70 mW
     - 12.19 mW
     - 12.189 mW
   * - Ungated clock at idle
     - 0.5 mW
     - 0.356 mW
     - 0.357 mW

At idle the standard cells draw 0.433 mW, of which 0.332 mW is clock power, and the quarter load draws 3.884 mW. Flops behind a clock gate stay at 99.6% (12,785 of 12,830, the two new flops counted as the function's) and SLVT cells at 2.5%. Sign-off's whole-block figure on the workload is 61.74 mW (61.75 mW in 1.3), and the static IR drop of the top stays at 1.83%.

Release 1.3.2
-------------

Release 1.3.2 holds the refused-write flag in the RTL and lays the top out again (doc/spec.rst, "Releases"). Its tree has 18 ``BUFx6f`` relays that take far snapshot memories up their set's branch, and they run only while that set's branch runs. Hold repair leaves 322 buffers, against 579 in 1.3. The routed top's clock trim gives 12 clock buffers the SLVT flavour and 10 the RVT one (doc/spec.rst, "Designed clock arrival"). The figures are those of ``make power-ratio`` and ``make ungated-power`` in the release run (run 42), measured as for 1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - 1.3 (run 33)
     - 1.3.2 (run 42)
   * - Idle ratio
     - 7.0%
     - 3.54%
     - 3.48%
   * - Quarter-load ratio
     - 34.9%
     - 31.86%
     - 31.68%
   * - Full-load standard cells
     - 12.70 mW
     - 12.19 mW
     - 12.293 mW, of which 5.564 mW clock
   * - Ungated clock at idle
     - 0.5 mW
     - 0.356 mW
     - 0.350 mW

At idle the standard cells draw 0.427 mW, of which 0.325 mW is clock power, and the quarter load draws 3.894 mW. The untrimmed layout of run 40 drew 12.286 mW at full load and 0.426 mW at idle. Flops behind a clock gate are 99.6% (12,784 of 12,830) and SLVT cells 2.1%. A development layout whose rebuilt branches kept a trial's ``BUFx12f`` pairs below their fine gates drew 12.852 mW at full load, and the power check failed it against the 12.70 mW target (run 39).

How they were measured
----------------------

The standard-cell figures cover the cells of both levels. The final netlists of the top and of both lanes are read with their extracted parasitics and propagated clocks, at the typical corner (0.70 V, 25 C). The activity comes from netlist simulations of the testbench's ``workload``, ``quarter`` and ``idle`` runs, each over the power window that its RTL run prints: 12 problems at full load, 4 problems at quarter load, and about 8,200 cycles after the block has gone quiet at idle, with a ``STATUS`` read every 1,000 cycles. The simulation gives activity to 99.9% of the pins in every run.

The SRAM column rests on the abstract views of the memories, whose Liberty carries no measured power. It is an estimate and is left out of the ratios.

The sign-off figure is not comparable with the others. For the IR-drop check, sign-off charges every ``fakeram_256x64`` 3.5 mW and every ``fakeregfile_64x64`` 2.0 mW, as the specification asks, and each lane its own figure.

At idle most standard-cell power is clock power on the ungated trunk: the tree from the clock pins to the nine root gates and the always-on cluster, and the few flops that must see every edge (the AXI4-Lite handshake, the input wake logic, the reset synchronizers, the gate enables and the ``DONE`` event). ``make ungated-power`` measures it against 0.5 mW in every sign-off.

Not covered
-----------

- Power was computed at the typical corner only. The slow corner (100 C) and the fast corner were not run. Leakage is about a twentieth of the idle figure at the typical corner and grows with temperature, so the idle ratio at a hot corner would be higher than the one above.
- Glitch power is not counted, because the netlist simulation has no cell delays.
- The SRAM figures are estimates, as stated above.
