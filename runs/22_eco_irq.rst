Run 22: the release 1.1 interrupt as an ECO on the routed 1.0 top
=================================================================

Release 1.1 adds ``irq``, ``STATUS.DONE`` and ``IRQ_ENABLE`` to the top as a functional ECO on ``build/stap/12_final.odb``, the routed database of release 1.0. The 1.0 sources and scripts are untouched. ``eco/`` holds the patches of the RTL, constraints, testbench and x-propagation bench, and the eight layout stages (``eco/1_increment.tcl`` to ``eco/8_final.tcl``) that ``make eco-layout`` runs into ``build/stap_irq``, each saving a database and redone when its inputs' content changes. The figures below are from the ``--record`` sign-off of ``signoff/stap_irq.toml`` on the layout of commit 8dc61c5 (SIGNOFF PASS, 31 checks passed, 26 min 44 s at ``-j 8``) and from ``make eco-checks`` on it.

Changed registers
-----------------

``make build/stap_irq/changes/registers.txt`` compares the 1.0 netlist with the resynthesised 1.1 netlist. Register by register, with clock gates as cells, six points differ (``rresp[1:0]``, ``bresp[1:0]``, ``rdata[8]``, ``rdata[9]``) and six more rest on registers that only 1.1 has. With clock gates as enables, those six are ``rdata[5:0]``, whose cones read ``IRQ_ENABLE`` and ``DONE``. The same comparison also names ``g_staging[8]`` byte 3 bit 4, whose cone reads no new register and which the register-by-register comparison does not list, so the script leaves it out. The list holds the 12 registers of finding E1, and stage 1 stops unless its selects cover exactly that list. Both failure paths were tried: a list without ``rdata[9]`` stopped stage 1, and a report marked equivalent stopped the list script. Release 1.1.1 replaced these two comparisons, whose pairing depended on the thread count, with a comparison on netlists where every register pairs by name and a proof of the rest (run 25).

What the ECO adds
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - What
   * - 1_increment
     - 90
     - decodes of words 1, 3 and 7, handshake terms, 12 selects, ``IRQ_ENABLE`` (6 flops, gate, next-state gates), IDLE formed again from the two problem counts and the loader enable with the three event flops, ``DONE``, the OR and the masked ``irq``, an inverter on the configuration reset branch
   * - 2_scan
     - 0
     - 11 flops to ``SDFHx1`` with SE on the nearest enable branch, the gate's test enable on ``scan_en``, two joins into chain 4
   * - 3_clocks
     - 0
     - ``clkbuf_leaf_18_cfg_clk`` (297.4 ps against a mean of 306.9 ps, 13.9 um away) for ``irq``, ``DONE`` and the new gate; ``clkbuf_leaf_53_core_clk``, the nearest ungated leaf (7.4 um), for the event flops
   * - 4_port
     - 1
     - ``irq`` on M5 at x 145.44 um, after ``s_axil_araddr[7]``, and its port buffer (``BUFx2``, as the other outputs)
   * - 5_place
     - 0
     - fillers removed, each new cell in the nearest free row gap, legaliser with every 1.0 cell locked (0 cells moved)
   * - 6_route
     - 0
     - 149 touched nets, 58 of them with wires, routed again incrementally: 0 markers, 0 wiring faults, 0 antenna violations
   * - 7_repair
     - 2
     - hold buffers on the two ends that missed (both scan hops between the clocks)
   * - 8_final
     - 0
     - fill, DRC check (0 violations), extraction

Sign-off's frozen check against the routed 1.0 DEF:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 128 s
           note: clock_tree: frozen.except allows 12 changes
           note: pin_order: frozen.except allows 1 changes
   cells_added 93, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 171

The goal on ``cells_added`` is at most 200, twice the estimate of about 100.

Before and after
----------------

1.0 is run 17 (the recorded sign-off of release 1.0), 1.1 this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Setup, func SS / TT / FF
     - +6.5 / +140.7 / +214.4 ps
     - +6.5 / +140.6 / +214.4 ps
   * - Setup, shift SS / TT / FF
     - +4,787.7 / +4,849.3 / +4,883.3 ps
     - +4,787.9 / +4,849.4 / +4,883.4 ps
   * - Hold, func and shift, SS / TT / FF
     - +32.2 / +18.8 / +11.6 ps
     - +32.2 / +18.8 / +11.6 ps
   * - Flat setup at SS, hold at SS and FF (own check)
     - +6.4, +30.5, +9.5 ps
     - +6.4, +30.5, +9.5 ps
   * - Flat ``cfg_clk`` spread at SS (own check)
     - 58.4 ps (276.3 to 334.6 ps)
     - 104.1 ps (257.3 to 361.4 ps)
   * - Port register skew (limit 50.9 ps)
     - 9.7 ps
     - 26.4 ps
   * - Static IR drop, top
     - 1.83% (12.8 mV)
     - 1.83% (12.8 mV)
   * - Sign-off power on the workload
     - 62.24 mW
     - 62.25 mW
   * - Standard-cell power, full / quarter / idle (own check)
     - 12.692 / 4.418 / 1.396 mW
     - see below
   * - Cell area
     - 7,280.9 um2
     - 7,292.4 um2
   * - Placed cells
     - 45,791
     - 45,884
   * - Mutants, all / control (bars 26 and 14)
     - 27 / 18 of 30 / 20
     - 29 / 18 of 30 / 20
   * - Coverage, lines / branches
     - 100% / 99.6%
     - 100% / 99.6% (807 of 810)

The worst paths of both modes are 1.0 paths, so the ECO left them as they were. Both ends of the wider ``cfg_clk`` spread are ECO flops: ``irq``'s register, early on its tree buffer (257.3 ps), and ``IRQ_ENABLE[4]`` behind the new gate (361.4 ps), which also widen the port register skew, still inside its limit. The figures of the lane are unchanged, since the lane is not touched.

What failed on the way
----------------------

- The first trial appended the new flops to the end of chain 4 and let the legaliser place the new cells. The chain ends at its output gate in the north-east, so the new flops got two hops of about 140 um (358 ps of slew at SS), and the legaliser put the core event flops 100 um from their logic, because the rows beside the problem counts are broken into gaps narrower than a flop. Each group of flops now joins the chain after the chain flop nearest its logic, start points come from rounds of averaging over the functional nets, and each cell takes the nearest row gap that holds it.
- Tapping the core reset at its synchronizer rerouted a net that also feeds the lanes, and setup fell to -12.4 ps on the lanes' reset path. The ECO now taps the branch of each reset's buffer tree that feeds a register of the same reset beside the new logic.
- The router's combined routed repair padded about 90 ends of the 1.0 logic that met hold narrowly (50 buffers, 7 1.0 cells resized) and, once hold was off, still split five tie nets at the matrix memories, a tie repair that it makes on every call, which sign-off counted as 5 cells removed against the goal of 0. Hold alone is now mended by a hold repair limited to the ends that miss (a hook in tools/) and an incremental route, and the combined repair runs only for setup, slew or load failures, with the 1.0 cells locked. One repair cell's legalisation had moved a 1.0 cell by one site before that lock.
- Sign-off found the scan enable branch of the core flops at 0.34 ns of slew (limit 0.32) and their clock at 72.7 ps at TT (limit 60), both from long wires the flow's extraction had not flagged. The enable branch is now the nearest with the shortest span, the core clock the nearest ungated leaf, and placement draws each new flop to its clock buffer.
- After this run the own clock slew check, which holds every tree pin at SS to 60 ps, found the ``IRQ_ENABLE`` flops at 88.8 ps: the new gate, an ``ICGx1``, drives its six flops with no tree below it. It is now an ``ICGx3``, and the worst tree pin is the 1.0 tree's again, 51.4 ps. The flat ``cfg_clk`` spread then falls to 86.8 ps (run 23). Sign-off's equiv, frozen, electrical, slack and clocks checks passed on the changed layout (93 cells added, 170 nets rerouted), and run 23 signed it off whole.
- The frozen table first listed the new combinational cells under ``except``. Sign-off reports only the new clock sinks and the new pin as changes and fails a name that matches nothing, so only those are listed.

Not run or open
---------------

- The standard-cell power of this run's layout from ``make eco-checks``: 12.702 mW at full load, 4.427 mW at quarter load (34.9%), 1.405 mW at idle (11.1%); gated flops 99.1%, SLVT 1.8%. Run 23 gives the figures of the released layout.
- The clock-tree skew target of doc/spec.rst stays unmet, as in 1.0.
- The mutant draw of the patched design put no mutant into the interrupt logic; the planted faults of run 19 stand in for it.
