Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A second reading of the plan added the cases D1 to D5. Each finding below is fixed in the plan and in doc/spec.rst or doc/interface.rst. The last column names the testbench run (``+test=NAME`` in design.json) or flow run that covers it. The release 1.1 plan, which adds the interrupt output as an ECO on the routed 1.0 top, got the same review, and its findings are E1 to E5. Their last column names runs of the 1.1 testbench (the twelve runs of design.json, now tb/stap_tb.sv) and checks of the ECO's sign-off, all of which passed in the release run of 1.1. The release 1.2 plan, which rebuilds both levels with a control root gate and a short idle trunk, got the same review, and its findings are F1 and F2. The release 1.3 plan, which adds spare cells at both levels and sets the clock arrival by design, got the same review too, and its findings are G1 to G7. The release 1.3.1 plan, which adds the refused-write flag in metal alone on the 1.3 spares, got the same review, and its findings are H1 to H4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frames of 5 problems with a set closed at each frame end: the next problem finds no free set and the rate drops to about 1,600 cycles per problem.
     - serious
     - No frame marker closes a set. A set closes when full, or after 1,024 quiet input cycles once the other set is released.
     - bench ``frames`` (5, 6 and 7 problems, back to back and with gaps, each printing cycles per problem), ``quarter``
   * - R2
     - A commit taken at a set start tears a 20-word configuration, and a reset of the register file commits defaults to problems already accepted.
     - serious
     - Explicit ``COMMIT`` bit, two configuration banks in the core domain, a bank index carried by every problem, a second commit waits for the older bank.
     - bench ``config``
   * - R3
     - From a random start the root gates stay off during reset, so stopped branches are never reset, and ports complete a transfer on the reset edge.
     - serious
     - Every gate enable is forced on during its domain's reset. Ready and valid outputs are masked by the asynchronously asserted reset. Minimum reset lengths cover synchronizer, enable flop, gate and pipeline.
     - bench ``resets``, gate-level runs from all ones, four-state reset simulation
   * - R4
     - Beats 1 and 2 of a burst that starts at idle overwrite a single ungated capture register while the loader wakes.
     - serious
     - ``s_axis_tready`` is low while the loader branch is stopped, and an ungated flop watching ``s_axis_tvalid`` wakes it.
     - bench ``bursts`` (first idle cycle, gaps of 1 to 40 cycles)
   * - R5
     - M6 and M8 are both horizontal, so no via joins them.
     - serious
     - Sparse vertical M7 power straps join M6 to M8, with the cut pitch that the kit needs.
     - grid check at both levels, IR run at the floorplan
   * - R6
     - Diagonal plus loading overflows a 40-bit signed sum and gives a negative pivot.
     - serious
     - The loading is added in a 41-bit unsigned sum before the conversion.
     - bench ``numeric`` (loading 0, 2^39, 2^40 - 1, empty and full masks, full-scale inputs), model cases
   * - R7
     - About 28 mW of SRAM current in the west of the die drops near 5% from point sources 40 um apart.
     - serious (estimate)
     - Bumps are modelled as 16 um pads, one VDD and one VSS in each 40 x 40 um cell. IR is run from the floorplan with the macro currents, and the straps over the rows are made denser until the top is below 2.5%.
     - IR run at the floorplan (runs/)
   * - R8
     - Two readers address one single-port set in the same cycle.
     - minor
     - One read arbiter per set, the weight apply first.
     - assertion in ``stap_snap_mem``, bench ``workload``
   * - R9
     - The outline sized before the scan swap starts placement near 58%.
     - minor
     - The outline is sized from the cell area after the scan swap.
     - scripts/check_floorplan.py on the placed top
   * - D1
     - After ``core_rst_n`` alone the configuration banks are undefined, so the next problem may run with an empty mask while the registers read back the committed values.
     - serious
     - The first problem start after a core reset always copies the staging registers into a bank.
     - bench ``resets`` (first problem after a core reset)
   * - D2
     - ``cfg_rst_n`` falling just before a clock edge clears some staging bits and not others while the core copies them.
     - serious
     - The logic reset of each domain is the synchronizer's output through two more flops, so every staging bit clears on one edge and a copy is whole or absent.
     - bench ``resets`` (a reset in each cycle of a commit), crossings check
   * - D3
     - Staging writes after a commit but before its copy mix two configurations.
     - serious
     - While ``COMMIT`` reads 1, staging writes get ``SLVERR`` and change nothing.
     - bench ``config``
   * - D4
     - A problem with an early or missing ``tlast`` has no defined output, and a detector matching packets by order loses its place.
     - serious
     - Exactly one output packet per input packet. A bad problem gives 32 zero beats with ``tuser`` 0 and sets ``FRAME``.
     - bench ``stream``
   * - D5
     - The top's IR check gives the hardened lanes no current.
     - serious
     - The sign-off IR check draws each hardened block's own measured power at the top. The floorplan IR run adds each lane's estimated full-load power at its supply pins.
     - IR run at the floorplan (runs/), sign-off ``ir`` at the top
   * - E1
     - Offset 0x1C is outside the 1.0 map, so ``bresp`` and ``rresp`` answer ``DECERR`` there. An ECO that patches only the new flops and the read data lets a write of 0x1C take effect while it still answers ``DECERR``, against the rule that a write answered with an error changes nothing, and equivalence fails on ``bresp`` and ``rresp``.
     - serious
     - Equivalence of the 1.0 netlist with the resynthesised 1.1 netlist lists every register whose next state changed, and each one is patched: the read data bits of ``PARAM``, ``STATUS`` and ``IRQ_ENABLE``, ``bresp``, ``rresp`` and the new flops.
     - sign-off ``equiv`` and ``rtl`` of the ECO netlist against the patched RTL, bench ``+test=stream`` and ``+test=config`` (``bresp`` and ``rresp`` checked on every access to 0x1C)
   * - E2
     - With ``IDLE`` as an interrupt source, ``irq`` stays high while the block is idle and a write of 1 to ``STATUS[8]`` does nothing, so the handler is entered again. At quarter load ``IDLE`` can be high for one ``core_clk`` cycle (the last packet counted on the edge at which ``s_axis_tvalid`` wakes the loader), which ``cfg_clk`` either misses or sees as an interrupt with no cause left in ``STATUS``.
     - serious
     - A sticky ``DONE`` flag (``STATUS[5]``, write 1 to clear) is set when ``IDLE`` rises, carried as a core event held for two ``core_clk`` cycles from flops on the ungated trunk. ``IRQ_ENABLE[5:0]`` enable the six sticky flags, and ``IDLE`` drives no interrupt.
     - bench ``+test=idle`` (a wake swept across the cycle in which the last packet completes sets ``DONE`` and raises ``irq`` once, and a write of 1 clears it), bench ``+test=quarter`` (interrupts counted against problems)
   * - E3
     - Copying the read data cones from a fresh synthesis replaces the whole 32-bit read multiplexer, so hundreds of 1.0 cells are removed and the frozen placement check fails, and leaving them unloaded adds dead cells. An ``irq`` pin between two ``s_axil_`` pins changes the neighbour of the next pin, which fails pin order.
     - serious
     - The ECO is an increment on the 1.0 netlist. New decodes feed a select in front of the D pin of each changed register, and no 1.0 cell is removed. ``irq`` is placed after the last pin of the south edge.
     - sign-off ``frozen`` of the ECO (placement, clock tree, outline, pin order), with its figures of cells added, removed and moved
   * - E4
     - Synthesis ties the test enable of an inferred clock gate low, and only the 1.0 scan swap joins it to ``scan_en``, so the new ``IRQ_ENABLE`` gate stays closed in shift and chain 4 fails the shift simulation. An ``irq`` without a port buffer fails the electrical check.
     - minor
     - The ECO script swaps the new flops to SDFH with SE on ``scan_en``, joins the new gate's test enable to ``scan_en`` and buffers the port.
     - scan shift check through every chain and scripts/check_floorplan.py on the ECO layout, sign-off ``electrical`` of the ECO
   * - E5
     - Of about 186 ``cfg_clk`` tree ends in the 1.0 register file only about 16 are ungated, so the nearest leaf is usually a clock gate. An ``irq`` flop on a staging byte's gate updates only when that byte is written, so a ``PIVOT`` event with its enable set never raises ``irq``.
     - minor
     - The ``irq`` and ``DONE`` flops and the new gate are clocked from an ungated ``cfg_clk`` tree buffer found by query, near the mean ``cfg_clk`` arrival.
     - sign-off ``equiv`` (clock gates proved as enables), the interrupt cases of ``+test=config``, ``+test=idle`` and ``+test=resets`` on the ECO netlist (sign-off ``gatesim``), port register skew in sign-off ``clocks``
   * - F1
     - The plan put the whole always-on set in one cluster at the clock entry in the south centre, so the flop that samples ``s_axis_tvalid`` and the ``s_axis_tready`` flop would sit 100 to 240 um from their west-edge pins. ``s_axis_tvalid`` would then have two registers more than 100 um apart, and the port budget and port register skew checks would judge a register far from its pin.
     - minor
     - The two flops stay at the west edge within 3 um of their pins, held by a placement region, and are fed by one buffered always-on run from the ``core_clk`` trunk, which counts in the 0.5 mW ungated clock figure.
     - own ``check-floorplan`` (the two flops within 3 um of the west edge), sign-off ``ports`` (port budgets) and ``clocks`` (port register skew), own ``ungated-power`` on the idle run
   * - F2
     - The plan said that 1.1 meets every target while the same section gave its nominal register skew as about 29 ps against the specification's own 10 ps, so a before-and-after record would start from a baseline that hides a miss.
     - minor
     - The plan says that 1.1 meets every target of the requirements and misses the specification's own skew target, which is listed as open; the 1.2 comparison marks 1.1's skew as a listed miss.
     - the 1.2 release record's before-and-after table, with both skews measured by own ``register-skew``
   * - G1
     - With the arrival target allowed up to 325 ps and early leaves padded after the trunk has set each branch's mean, a branch whose leaves spread evenly over 25 ps moves its mean 3 to 4.5 ps later. The engine, weight apply and loader branches hold about two thirds of the registers, so the mean ends near 327 to 328 ps, within 5 ps of the target but over 325 ps. A padded leaf that launches a path also gives back the skew that the path had, against 23.1 ps of setup slack at SS.
     - serious
     - The leaves are balanced first, and the trunk then pads each branch from its mean after the balance. The designed arrival is derived after the balance and is at most 320 ps. A leaf is padded up to the branch's latest leaf less 10 ps, the latest leaves are made faster by sizing their drivers, and setup at SS is timed again after the balance.
     - own ``register-skew`` (mean arrival against the designed arrival and the 325 ps limit) on the release layout, sign-off ``slack`` (setup at SS)
   * - G2
     - In 1.2 the memory clock pins take the clock 30 ps early, so that the memory inputs meet hold. A balance that pads every early leaf brings them back to the 1.1 condition, which needed 570 hold buffers on memory inputs, and the count reaches about 1,255 against 685.
     - serious
     - Only leaves that end at registers are padded. Memory clock pins, the always-on sub-trees and the lockup latches are left out.
     - own ``hold-buffers`` (memory inputs class) on the release layout
   * - G3
     - The register file beside the clock entry gives ``cfg_clk`` a natural arrival well below that of ``core_clk``. A target derived for each clock on its own keeps that gap, while the staging registers hand 616 bits to the ``core_clk`` configuration banks. At FF a gap of 20 ps with 8 ps of hold uncertainty beats a copy path of about 28 ps, which costs about one hold buffer a bit.
     - serious
     - One designed arrival, set by ``core_clk``. The ``cfg_clk`` registers arrive within the skew target of it at SS, and within the skew target of the ``core_clk`` mean at FF.
     - own ``register-skew`` (the ``cfg_clk`` verdicts at SS and FF), own ``hold-buffers`` (by class)
   * - G4
     - On a square grid of 20 um a cell at the centre of a square is 20 um from every group by a route, and a point dropped in a macro halo leaves a cell along the macro's edge 27 um from the nearest group, over the 15 um reach.
     - serious
     - A staggered grid: rows 15 um apart, points 30 um apart along a row, every other row shifted by 15 um, which puts every place within 15 um of a point by the Manhattan distance. A blocked point moves to the nearest free place. The check measures the Manhattan distance.
     - own ``check-floorplan`` (spare reach) at both levels, and the same check on a layout with one group removed, where it must fail
   * - G5
     - A pad between a fine clock gate and its flops moves the flops later but not the gate's clock pin, so an enable launched from a padded leaf loses up to 15 ps at the gate.
     - minor
     - The pad goes on the gate's clock input, so the gate and its flops move together.
     - sign-off ``slack`` (clock gating setup at SS)
   * - G6
     - About 0.19 mW of full-load headroom remains over 1.2, and a clock pad costs about 2 uW, so about 95 pads use it up. A pad above a root gate would also run at idle.
     - minor
     - Every pad of the balance and of the branches stays below a root gate and is counted with its power inside the full-load target.
     - own ``power-ratio`` (full load and the ratios), own ``ungated-power`` on the idle run
   * - G7
     - A flop added in metal must sit behind a clock gate on its enable and may join a chain in another branch, and the group held neither a clock gate nor a lockup latch. The hold-buffer count would also mix the spare delay cells and the clock pads with the repair's buffers.
     - minor
     - Each group holds an ``ICGx1`` and a ``DLLx1``. The hold-buffer count leaves out the spare cells and the clock pads.
     - own ``check-floorplan`` (spare list), own ``hold-buffers`` (by class)
   * - H1
     - In the 1.3 RTL ``STATUS[6]``, ``IRQ_ENABLE[6]`` and ``PARAM[8]`` are constant 0, so synthesis removed their terms and the D pins of the ``rdata[6]``, ``rdata[8]`` and ``irq`` registers have no tie cell in their cones. With only spare pins moving off tie nets, a read of ``STATUS`` returns 0 at bit 6 after a refused write, ``irq`` never rises for it, ``PARAM`` still reads 0x00000202, no new flop can join a chain, and equivalence with the patched RTL fails on three registers.
     - serious
     - The ECO lists the existing pins that move to spare outputs: the D pins of ``rdata[6]``, ``rdata[8]`` and ``irq``, and the scan input of each new flop's chain successor. The ``[frozen]`` table of ``signoff/stap_refused.toml`` excepts exactly those five registers and the spares in use.
     - sign-off ``equiv`` and ``frozen`` of the ECO top, the ECO bench's ``REFUSED``, ``irq`` and ``PARAM`` cases on the ECO netlist (sign-off ``gatesim``), own ``scan-shift`` on the ECO top
   * - H2
     - The worst clock pin of 1.3 is at 59.1 ps at SS against 60 ps, on the output of a register-file clock gate. One more clock pin and about 10 um of route on such a net would take it to about 64 ps, and no cell can be resized in metal. The added load would also delay the flops already on that leaf.
     - serious
     - Each new clock connection is chosen before routing from its estimated slew and arrival at SS with the new pin and its route added. ``IRQ_ENABLE[6]`` joins the buffered leaf of the ``IRQ_ENABLE`` gate, and the flag's spare gate takes an ungated trunk leaf, through the group's spare buffer, whose flop arrival comes near the ``cfg_clk`` mean and whose registers stay inside the design's range of arrivals with a margin for the new route. A leaf without margin stops the stage, and bit 6 would then go behind a spare gate on the leaf gate's enable net.
     - own ``check-clock-slew`` and ``register-skew`` (nominal, scan neighbour and both means) on the ECO top
   * - H3
     - A GDS writer stamps the current time into its library and structure records, so a rebuilt 1.3 GDS would differ from run 33's in those bytes.
     - not a fault
     - None needed. The merge writes zero date stamps, and the 1.3 GDS files of runs 30, 32 and 33 are equal byte for byte.
     - the hashes of the lane and 1.3 top GDS in the declaring run against run 33's
   * - H4
     - The 1.3.1 arrival target held both means only to windows around the designed 320 ps, so a ``core_clk`` mean of 325.5 ps after the ECO would pass it while over the 325 ps cap.
     - minor
     - The ``core_clk`` mean keeps both its 5 ps window and the 325 ps cap. The ``cfg_clk`` mean keeps its windows at SS and FF, new flops included.
     - own ``register-skew`` on the ECO top
