Run 15: top, scan chains ordered after the clock tree
=====================================================

The top's four ``core_clk`` chains were stitched by location after global placement
(``5_stitch``), grouped only by root clock gate. The clock tree did not exist then, so
neighbours in a chain often hang on different leaves of the tree, and a scan path (a flop's
``QN`` straight into the next ``SI``) has no logic to absorb the skew between them. Hold repair
at ``8_repair`` of the signed-off layout started from a scan input:

.. code-block:: text

   [INFO RSZ-0046] Found 490 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -47.098 | -3581.507 | u_train/remaining\[36\]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 1022 hold buffers.

We counted the hold buffers of that layout by what they reach (``scripts/hold_buffers.py``).
Of 2,887 in the final layout, 663 reach a scan input. The rest reach flop data inputs (1,326),
memory inputs (598) and other logic (300), so the larger part comes from the tree's skew and
not from the chains. Of the 624 scan inputs that took buffers, 619 followed a flop on another
leaf and five a port or a lockup latch. The 3,622 scan inputs that followed a flop of the same
leaf took none.

Stage ``7_scan_order``
----------------------

A new stage (``flow/scan_order.tcl``) runs at the top between ``7_cts`` and ``8_repair``, and
repair now reads its database (``REPAIR_FROM`` in ``flow/layout.mk``). It works on whatever tree
``7_cts`` built:

- Each chain is traced from its ``scan_in`` port through any repeaters that repair has added.
- The flops of the four core chains are grouped by their leaf, the tree buffer or clock gate
  that drives their clock pin.
- The leaves are walked in 12 um bands that alternate direction. Along a band they are taken
  20 um at a time, and within each stretch from the latest clock arrival (fast corner) to the
  earliest, so that the capturing flop is mostly clocked no later than the launching one. Inside
  a leaf the next flop is the nearest one left.
- The order is cut into four chains of 1,873, 1,873, 1,873 and 1,870 flops on the same ports,
  as before. The old lockup latches and any repeater that served only a chain are removed.
- A lockup latch (``DLLx1_ASAP7_75t_R``, ``scan_lockup_*``) clocked by the launching leaf goes
  only where the scan input after a crossing has less hold slack than the repair margin (10 ps).
  A crossing that leaves a clock gate never gets one, because an ``ICGx1`` drives its flops
  directly and a latch's clock pin on one such leaf took the slow corner's clock slew to 59.8 ps.
- New cells are legalized with ``detailed_placement``, and ``build/stap/scan_chains.tsv`` is
  written again by tracing every chain, the ``cfg_clk`` and lane chains unchanged.

.. code-block:: text

   SCAN: 7489 flops and 6 lockup latches on 4 chains, 18389 um of chain, 173 scan inputs under the hold margin, as stitched
   SCAN: 1378 leaves, 1376 crossings between them, 147 lockup latches, 20504 um of chain, 5 scan inputs under the hold margin, as ordered
   [INFO RSZ-0046] Found 353 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -39.032 | -3529.682 | u_loader/in_data\[9\]$_DFFE_PP_/D

Before the clock-gate rule, we ran the stage on the same tree with plain bands and with
stretches of 10, 20, 30 and 40 um. They gave 270, 176, 150, 133 and 121 lockup latches for
16.5, 18.3, 20.5, 21.9 and 24.1 mm of chain. We kept 20 um. The layout built with 150 latches
had one of them on an ``ICGx1`` leaf at 59.8 ps of clock slew against the limit of 60 ps, which
led to the rule above.

Results
-------

Both columns were built by ``make layout-top THREADS=3 PLACE_THREADS=3``. The "before" layout
was rebuilt from this branch's parent and came out identical to the layout of the last passing
top sign-off (same final DEF hash), so its sign-off figures are those of run 10 and
``runs/signoff.csv``. Hold buffers are counted in the stage's DEF. Chain length is the sum of
the distances between consecutive chain elements at the ``7_cts`` placement, for the four core
chains. Cell area counts standard cells without fill and taps, as sign-off does (both give
7,330.5 um2 for run 10).

.. list-table::
   :header-rows: 1

   * - Figure
     - Stitch at placement
     - ``7_scan_order``
   * - Hold buffers at ``8_repair`` (of them reaching a scan input)
     - 1,101 (191)
     - 1,014 (99)
   * - Hold endpoints under the margin at the last hold repair of ``8_repair``
     - 490, worst -47.1 ps
     - 353, worst -39.0 ps
   * - Hold buffers in the final layout (of them reaching a scan input)
     - 2,887 (663)
     - 2,434 (231)
   * - Scan inputs after a crossing between leaves, all chains (with hold buffers)
     - 4,572 (619)
     - 1,736 (216)
   * - Lockup latches
     - 6
     - 147
   * - Core chain length
     - 18,389 um
     - 20,504 um
   * - Cell area at ``8_repair``, final
     - 7,104.5 um2, 7,330.5 um2
     - 7,134.1 um2, 7,272.4 um2
   * - Placed standard cells, final
     - 46,417
     - 45,884
   * - Hold WNS, sign-off, SS and FF
     - +30.6 ps, +10.6 ps
     - +34.5 ps, +8.5 ps
   * - Setup WNS, sign-off, SS
     - +8.1 ps
     - +4.6 ps
   * - Worst clock slew, slow corner (``check-clock-slew``)
     - 54.4 ps
     - 52.3 ps

Sign-off of the new layout with ``--only timing,structure`` passed every check that it ran:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 30 s
           note: latches that are listed: 147
   PASS  slack        42 of 42 items passed, 274 s
   PASS  clocks       16 of 16 items passed, 866 s
   figures: period_ns=1.017 setup_slack_ns=0.004586 hold_slack_ns=0.008491 timed_endpoints=38469 exceptions=7 excepted_endpoints=16 max_delays_ns=13.051
   SIGNOFF PARTIAL stap (not signed off): 9 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, rebuilt, levels, goals, faults, record

Three more runs, with ``--only equiv,crossings,placement``, ``--only routing,gatesim`` and
``--only lvs,grid,power,ir``, passed too. Sign-off's cell area agrees with the table, and the
routed wire length is within 0.1% of run 10's 406,603 um:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 52 s
           note: compared only with scan_en = 0
   PASS  crossings    3 of 3 items passed, 68 s
   figures: die_area_um2=29168 core_area_um2=28420 cell_area_um2=7272.4
   PASS  routing      6 of 6 items passed, 316 s
   PASS  gatesim      24 of 24 items passed, 1232 s
   figures: wire_length_um=4.0672e+05
   PASS  grid         7 of 7 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 167 s
   PASS  power        4 of 4 items passed, 292 s
   PASS  ir           2 of 2 items passed, 362 s
   figures: power_mw=57.9

The workload's power fell from 62.3 to 57.9 mW. The standard cells' part is within 0.1 mW of
run 10 (clock 3.53 mW, sequential 1.60 mW, combinational 2.05 mW), and the difference lies in
the memories (55.1 to 50.7 mW), whose power rests on the abstract views and is an estimate.
The IR drop is 1.83%, as in run 10.

A run with ``--only drc`` passed on the windows that the deck drew:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1305 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others

Our power check (``make power-ratio``) passed with the idle ratio at 11.03% (limit 12%, 10.97%
in the last passing record) and the quarter-load ratio at 34.83% (limit 40%), with 12.682 mW of
standard-cell power at full load.

``make scan-shift`` passed on the final netlist, every chain shifting with 0 mismatches:

.. code-block:: text

   scan_shift: chain core0 on port 0: 1873 flops, inverting
   scan_shift: chain core3 on port 3: 1870 flops, not inverting
   scan_shift: chain 0: length 1873, inverting 1, 686 bits checked, 0 mismatches (first after edge -1)
   scan_shift: passed

The scan shift check used to take a missing path between two listed elements as a note. It
now fails on a chain list that does not follow the netlist, and on a scan flop that is on no
chain or on one twice. With two flops of ``core0`` swapped in the list, the old check passed
and the new one fails:

.. code-block:: text

   scan_shift: no repeater path from _01152_ to u_bank/ack_second$_DFFE_PP_/SI
   scan_shift: FAIL the chain lists do not follow the netlists (3 faults)

Open points
-----------

- The stage judges a crossing on placement estimates of the clock wires. After routing, 216
  crossings without a latch still took 223 hold buffers. In the layout built with 150 latches,
  137 of the 168 core-chain scan inputs that took buffers had shown 10 to 20 ps of estimated
  hold slack in this stage.
- The ``cfg_clk`` chain keeps its stitch and still takes 84 hold buffers on its scan inputs
  (132 in run 10). The same stage could order it.
- Hold buffers on flop data and memory inputs (1,693 of 2,434) are the tree's skew and are
  unchanged by this stage.
- The core chains are 11% longer.
- Sign-off setup at SS fell from +8.1 to +4.6 ps (``m_axis_tready`` to the output stage's clock
  gate enables, as before) and hold at FF from +10.6 to +8.5 ps (loader data into a snapshot
  SRAM). Neither is a scan path. The routed layout failed nothing, so the ECO stage repaired
  nothing, where in run 10 it mended -2.8 ps of setup and left 11.1 ps of hold.
- ``make flat-timing`` passes with +0.3 ps of setup at SS (``u_wapply/xb_im[3]`` to
  ``u_wapply/re_low[21]``, inside the weight-apply) where the last passing record had +1.0 ps,
  and +9.7 ps of hold at FF (+9.8 ps before).
- Sign-off's ``clock_skew_ns`` figure rose from 35.6 to 58.1 ps. Queried on the final layout,
  the registers' latest clock arrivals at SS spread over 30.3 ps, with the latches inside that
  range, and we did not find what the figure measures. No limit applies to it.
- Counts from one run each. Repair is not monotonic: the final layout's buffers on other logic
  rose from 300 to 509 while the total fell.

Not run: the whole sign-off of the new layout. Only ``timing``, ``structure``, ``equiv``,
``crossings``, ``placement``, ``routing``, ``gatesim``, ``lvs``, ``grid``, ``power``, ``ir``
and ``drc`` ran on it. The RTL proof, the macros and goals checks and the record check did not,
nor did the checks of the RTL and bench, which this stage does not touch. Of our own checks only
``scan-shift``, ``flat-timing``, ``power-ratio`` and the top's ``check-clock-slew`` (slow, typical
and fast in ``func``, slow in ``shift``) ran, and ``x-after-reset`` and ``check-floorplan`` did
not. The lane's repair stage ran again, since its script changed, and its DEF and views came out
identical to those of the last passing sign-off.
