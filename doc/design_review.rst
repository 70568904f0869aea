Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A second reading of the plan added the cases D1 to D5. Each finding below is fixed in the plan and in doc/spec.rst or doc/interface.rst. The last column names the testbench run (``+test=NAME`` in design.json) or flow run that covers it.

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
