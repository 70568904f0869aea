Integration notes
=================

Onomichi-STAP is delivered as one hard macro, ``stap``, with the two covariance lanes hardened inside it. The SoC carries two copies, one per sensing sector. This note lists what an integrator needs beyond doc/interface.rst, which gives the ports, registers and behaviour.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into ``build/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``stap.gds``
     - Merged with the lanes' layouts. The register-file macros have no layout of their own and stay as abstracts.
   * - Abstract
     - ``stap.lef``
     - Signal pins on M4 (the edges with horizontal tracks) and M5. The supply pins carry the whole grid up to M9, where the SoC connects, and every layer from M1 to M9 is obstructed.
   * - Timing
     - ``stap_slow.lib``, ``stap_typical.lib``, ``stap_fast.lib``
     - One view per corner, each written in a session of its own from the constraints without driving cells.
   * - Netlist
     - ``stap.v``, ``stap_cov_lane.v``
     - The final netlists. The top instantiates the lane twice (``u_lane0``, ``u_lane1``).
   * - Parasitics
     - ``stap.spef``, ``stap_cov_lane.spef``
     - Extracted from the final layouts. For a flat analysis the lane's file is read once for each instance.
   * - Constraints
     - ``stap_func.sdc``, ``stap_shift.sdc``
     - In ps and fF, one file per mode.

Clocks and resets
-----------------

Both clocks enter at the south edge and must come from one source, with every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``. The block times them as one synchronous system, so the SoC must keep their skew at the block's pins within the uncertainty of the constraints (30 ps for setup, 8 ps for hold).

The resets may be asserted at any time and need no relation to the clocks. Each must stay low for its minimum length (doc/interface.rst, "Resets"). The block masks its ports as soon as a reset pin falls.

Timing budgets
--------------

The port delays are the specification's, counted from the mean clock arrival at the registers: 410 ps on the input stream, 530 ps on the output stream and 915 ps on AXI4-Lite, for both inputs and outputs. The source of the input stream sits beside the west edge and the detector across the die beyond the east edge, so the SoC's wires must fit inside the rest of each period. Drivers are taken as ``BUFx2_ASAP7_75t_R`` and loads as 4 fF (8 fF on the output stream).

Floorplan and power
-------------------

The die is 208.5 x 139.9 um (1.49:1). Signals use M1 to M7 and the supplies M8 and M9. The SoC feeds the block through its M9 straps; the IR-drop analysis assumes a 16 um bump pad for VDD and one for VSS in each 40 x 40 um cell, and the block's share of the 3% budget is 2.5% at the top plus 0.5% inside a lane. The bump positions are in ``signoff/stap_bumps.toml``.

Power figures, with those that rest on the abstract SRAM views marked as estimates, are in doc/power.rst.

Test
----

Full scan runs at 10 ns on both clocks with ``scan_en`` high. There are seven chains: four on ``core_clk`` (``scan_in[3:0]``), one on ``cfg_clk`` (``scan_in[4]``) and one through each lane (``scan_in[6:5]``). Each chain inverts at every flop (the scan flops have only an inverted output), and the chain lengths and inversion counts are written by the layout flow with each build. The scan outputs read 0 while ``scan_en`` is low. The reset synchronizers' four flops have an asynchronous reset and stay off the chains.
