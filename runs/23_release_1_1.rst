Run 23: release 1.1 from a clean clone
======================================

This run cloned commit 56744b5 beside the locked limits into an empty build folder and ran ``make signoff THREADS=8 SIGNOFF_JOBS=10``. It rebuilt the lane, the 1.0 top and the ECO, signed off all three under ``--release`` and ran every own check on both tops, with the hand-off of both releases. The final DEFs of the three layouts are byte for byte those of the main build: the lane's and the 1.0 top's those of runs 17 and 18, the ECO's that of the sign-off subset in run 22 after the gate change.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS stap_irq: 32 passed; not applicable: antenna, faults

The lane and the 1.0 top passed on GDS streamed by the merge of run 21, which holds each cell once. The ECO's record check passed against the rows of run 22.

Figures of the ECO
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 top
     - 1.1 top (ECO)
   * - Setup, func SS / TT / FF
     - +6.5 / +140.7 / +214.4 ps
     - +6.5 / +141.5 / +214.1 ps
   * - Hold, func and shift, SS / TT / FF
     - +32.2 / +18.8 / +11.6 ps
     - +32.2 / +18.8 / +11.6 ps
   * - Setup, shift SS
     - +4,787.7 ps
     - +4,787.8 ps
   * - Flat setup at SS, hold at SS and FF
     - +6.4, +30.5, +9.5 ps
     - +6.4, +30.5, +9.5 ps
   * - Flat ``cfg_clk`` spread at SS
     - 58.4 ps
     - 86.8 ps (``irq`` 256.6 ps, ``IRQ_ENABLE[4]`` 343.3 ps)
   * - Port register skew (limit 50.9 ps)
     - 9.7 ps
     - 26.9 ps
   * - Static IR drop, top
     - 1.83%
     - 1.83%
   * - Standard-cell power, full / quarter / idle
     - 12.692 / 4.418 / 1.396 mW
     - 12.701 / 4.427 / 1.405 mW
   * - Quarter and idle ratios (limits 40% and 12%)
     - 34.8%, 11.0%
     - 34.9%, 11.1%
   * - Gated flops, SLVT cells
     - 99.1%, 1.8%
     - 99.1% (12,703 of 12,824), 1.8%
   * - Sign-off power on the workload
     - 62.24 mW
     - 62.25 mW
   * - Cells added, removed, moved, resized; nets rerouted
     -
     - 93, 0, 0, 0; 170
   * - Mutants, all / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6%
   * - Worst clock slew on a tree pin, SS
     - 51.4 ps
     - 51.4 ps
   * - DRC stock markers
     - 71,776
     - 71,788

The own checks on the ECO's layout passed: scan shift through all seven chains with chain 4 at 727 cells, no control output unknown after reset (18 outputs with ``irq``, on the RTL, the synthesised and the final netlist), flat timing in both modes at SS and FF, the power ratios, the gated-flop and SLVT shares, clock slew at three corners in both modes, and the floorplan check with 260 signal pins on their edges.

Hand-off
--------

``make handoff`` wrote both releases' views into ``build/handoff/1.0`` and ``build/handoff/1.1``, 18 files each. The 1.1 LEF, the top's Liberty at the three corners, the netlist, the parasitics and the plain SDC of both modes at the three corners all carry ``irq``. The merged GDS of each release passed the cell check, each cell held once and compared shape for shape with its source (225 of 240 definitions in 1.0, 227 of 242 in 1.1, the others being the memories' empty outlines and the lane), and both place the 12 macros as their DEF does.

.. code-block:: text

   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.0 against build/signoff/stap)
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.1 against build/signoff/stap_irq)

Time
----

``make signoff`` took 77 min 38 s with 8 threads for the layout and 10 jobs for sign-off. The last check of each sign-off ended 304 s (lane), 955 s (1.0 top) and 971 s (ECO) into its run.
