Run 33: release 1.3
===================

A clean clone of commit 9adb2df, beside the locked limits, ran ``make signoff`` as the README gives it, with ``build`` a link to an empty cache folder and nothing else running on the machine for most of the run. It rebuilt both levels from the RTL, signed off the lane and the top under ``--release`` and ran every own check. The commit holds the fixes of run 32 and the flow of run 30's t7.

- Lane: SIGNOFF PASS under ``--release``, 27 passed; frozen, macros, antenna, rebuilt, levels, goals and faults not applicable.
- Top: SIGNOFF PASS under ``--release``, 31 passed; frozen, antenna and faults not applicable. The record check passed on the cell area that run 32 recorded.
- Every own check passed: floorplan and the spare grid (and its failure without one group), clock slew, scan shift, outputs after reset, flat timing and the lane views, register skew and arrival, hold buffers, power ratios and the release's power targets, ungated clock power, netlist figures, the hand-off timing and Liberty arcs, and the control gate checks.

The run took 63.6 minutes and exited 0. The final DEFs and GDS files of both levels are those of run 30's t7 and run 32 byte for byte (top DEF 83f2d2ea233afb91, top GDS 2540cb61bd338f33, lane DEF bcf8c990e4392290, lane GDS 0834c31b5e776318, the first 16 hex digits of their SHA-256).

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults
   check-floorplan: stap with a spare group removed fails the reach, as it must
   CLOCK SLEW: stap_func slow, 15459 tree pins, worst 59.1 ps at clkbuf_0_u_regs__0220_/A, limit 60.0 ps, 0 over
   register_skew: PASS core_clk mean register arrival at SS 319.7 ps, -0.3 ps from the designed 320.0 ps (limit 5.0 ps)
   register_skew: PASS cfg_clk mean register arrival at SS 325.3 ps, +5.3 ps from the designed 320.0 ps (limit 10.0 ps)
   register_skew: PASS cfg_clk mean register arrival at FF 183.4 ps, +0.7 ps from the core_clk mean 182.7 ps (limit 10.0 ps)
   register_skew: PENDING nominal register skew at SS 42.4 ps (limit 10.0 ps, pending as nominal_register_skew: ...)
   register_skew: PASS scan neighbour skew at FF 6.1 ps (limit 8.0 ps), 12664 pairs, 0 over
   hold_buffers: apart from the hold buffers, 1691 spare cells and 54 clock pads (12 leaf, 22 branch, 20 trunk)
   hold_buffers: PASS 579 hold buffers, limit 685
   power_ratio: PASS full-load standard-cell power 12.187 mW, release limit 12.70 mW
   ungated_power: PASS ungated clock power at idle 0.356 mW, limit 0.500 mW
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults
   liberty_arcs: pass, 40 arcs compared within 2.0 ps, 0 faults, Liberty less flat

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 29)
     - 1.3 (this run)
     - Target
   * - Spare cells, top / each lane
     - none
     - 89 groups, 1,691 cells (4.1%) / 15 groups, 285 cells (3.6%)
     - about 2%
   * - Worst spare reach, top / lane
     - none
     - 13.1 um / 13.1 um
     - at most 15 um
   * - Mean ``core_clk`` register arrival at SS
     - 318.7 ps
     - 319.7 ps (-0.3 ps from the designed 320 ps)
     - within 5 ps of the designed arrival, at most 325 ps
   * - Mean ``cfg_clk`` register arrival, SS / FF against ``core_clk``
     - 335.2 ps / not judged
     - 325.3 ps (+5.3 ps) / +0.7 ps
     - within 10 ps
   * - Nominal register skew at SS, both clocks
     - 52.2 ps (34.0 ps over ``core_clk``)
     - 42.4 ps
     - at most 10 ps (missed, in signoff/pending)
   * - Scan neighbour skew at FF
     - 9.5 ps, 1 of 12,702 pairs over
     - 6.1 ps, none of 12,664 over
     - at most 8 ps
   * - Hold buffers in the final top layout
     - 685
     - 579
     - at most 685
   * - Idle ratio
     - 3.26% (0.408 of 12.510 mW)
     - 3.54% (0.432 of 12.187 mW)
     - at most 7.0%
   * - Ungated clock power at idle
     - 0.331 mW
     - 0.356 mW
     - at most 0.5 mW
   * - Quarter-load ratio
     - 31.88%
     - 31.86%
     - at most 34.9%
   * - Full-load standard-cell power
     - 12.51 mW
     - 12.19 mW
     - at most 12.70 mW
   * - Setup at SS, top / lane / flat (func)
     - +23.1 / +24.8 / +20.9 ps
     - +13.5 / +29.4 / +6.0 ps
     - >= 0
   * - Hold at FF, top / lane / flat (func)
     - +4.7 / +7.7 / +4.6 ps
     - +4.2 / +8.4 / +4.2 ps
     - >= 0
   * - Setup at TT and FF, top (func)
     - +161.9 / +233.7 ps
     - +160.4 / +228.1 ps
     - >= 0
   * - Hold at SS and TT, top (func)
     - +17.4 / +10.3 ps
     - +15.7 / +12.2 ps
     - >= 0
   * - Shift mode, top: setup at SS, hold at FF
     - +4,690.7 / +4.7 ps
     - +4,717.7 / +4.2 ps
     - >= 0
   * - Port register skew, top
     - 18.8 ps
     - 18.9 ps
     - at most 50.9 ps
   * - Cells over both levels from synthesis / placed top cells
     - 51,619 / 44,246
     - 51,619 / 45,518 (1,691 of them spares)
     -
   * - Cells of the final netlists, both levels, without / with spares
     - not counted apart
     - 67,221 / 69,482
     -
   * - Top cell area, with / without spares
     - 7,137.3 um2
     - 7,312.3 / 7,088.0 um2
     -
   * - Static IR drop, top / lane
     - 1.84% / 0.03%
     - 1.83% / 0.04%
     - 2.5% / 0.5%
   * - Gated flops / SLVT cells, spares left out
     - 99.6% / 2.4%
     - 99.6% / 2.5%
     - at least 92% / at most 25%
   * - Mutants, all / control, top
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - 26 of 30 / 14 of 20
   * - Coverage, lines / branches, top
     - 100% / 99.6%
     - 100% / 99.6%
     - 90%
   * - DRC markers in stock rules, top
     - 70,640
     - 71,917
     - no class beyond a stock block's

The top's cell area without spares counts 89 groups of 2.52 um2 out. Hold buffers by class in the final layout:

- 1.2: flop data none within branches and 14 between; memory inputs 339; scan inputs 26; ports 306; lane pins none.
- 1.3: flop data none within branches and 167 between (97 on the snapshot copy into the weight apply, 70 on the staging copy into the configuration banks); memory inputs 198; scan inputs 31; ports 183; lane pins none. Apart from them: 1,691 spare cells and 54 clock pads (12 leaf, 22 branch, 20 trunk).

The hold repair now takes the kit's delay cells, which brought the memory and port classes down; the copy paths between branches took more than in 1.2, where the launching registers happened to lie a few ps later. Setup at SS has less in hand at the top (+13.5 against +23.1 ps) and flat (+6.0 ps). Its cause was not traced. The leaf balance moves early leaves later, which gives back the skew that paths launched there had, and the layouts of run 30 ranged from +13.5 to +24.1 ps at the top.

Not run
-------

- The control gate checks' planted faults (``make control-faults``) are not part of ``make signoff`` and were not run: the RTL is 1.2's.
- No ECO into the spares was made; that is the next release.
- Only one top layout of the release flow was timed with the lane views that time each input alone (run 31).
