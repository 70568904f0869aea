Integration notes
=================

Onomichi-STAP is delivered as one hard macro, ``stap``, with its two covariance lanes hardened inside it. The SoC carries two instances, one per sensing sector, and each has its own ports, clocks, resets and supply connections. The ports, registers and behaviour are specified in doc/interface.rst, and this note adds what the SoC needs to place, clock, power and test the block.

The figures below come from the signed-off layouts of run 17, which built both levels at commit fdb29de and passed sign-off at each (runs/17_closure.rst). Release 1.0 (run 18, commit 508346c) rebuilt the same layouts byte for byte from a clean clone, so the figures hold for it. The lane's layout in that run is the one signed off in run 07, unchanged. Each table names its source.

Hand-off views
--------------

``make handoff`` builds every view from the final layouts into ``build/handoff/1.3.2`` (releases 1.3 and 1.3.1 wrote ``build/handoff/1.3`` and ``build/handoff/1.3.1`` at commit f841237, release 1.2 wrote ``build/handoff/1.2``, and releases 1.0 to 1.1.1 wrote ``build/handoff/1.0`` and ``build/handoff/1.1``, each from its own commit), and ``make handoff-check`` times the files alone against the sign-off report of the layout (runs/16_handoff_views.rst). On run 17's layouts every hand-off figure lies within 0.005 ps of sign-off.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``stap.gds``
     - Merged with the lanes' layouts, each standard cell defined once for the top and both lanes. The SRAM macros have no layout of their own and stay as empty cells, placed and oriented as in the final layout. The file carries no date stamps, so the same layout always gives the same bytes.
   * - Abstract
     - ``stap.lef``
     - Signal pins on M4 (the edges with horizontal tracks) and M5. The supply pins are the 26 M9 straps of each of VDD and VSS, where the SoC's grid meets the block. M1 to M8 are obstructed over the whole block and M9 is left open.
   * - Timing
     - ``stap_slow.lib``, ``stap_typical.lib``, ``stap_fast.lib``
     - One view per corner, each written in a session of its own from the constraints without driving cells, on the parasitics below. The setup, hold and clock-to-output arcs include the constraints' 5% derates, so the SoC must not derate the block again: its cell derate is set to 1.0 (``set_timing_derate -cell_delay -early 1.0`` and ``-late 1.0`` on ``[get_lib_cells */stap]``). The clock tree path arcs are nominal.
   * - Lane timing
     - ``stap_cov_lane_slow.lib``, ``stap_cov_lane_typical.lib``, ``stap_cov_lane_fast.lib``
     - The lane's views, for timing the top netlist as sign-off does. They are written on the lane's parasitics below, and their clock-to-output arcs are nominal, because the top's constraints derate the lane as any cell.
   * - Netlist
     - ``stap.v``, ``stap_cov_lane.v``
     - The final netlists without tap cells, which have no timing view. The top instantiates the lane twice (``u_lane0``, ``u_lane1``).
   * - Parasitics
     - ``stap.spef``, ``stap_cov_lane.spef``
     - Extracted from the final layouts with the kit's rules and via resistances, as sign-off extracts them. For a flat analysis the lane's file is read once for each instance (``read_spef -path``).
   * - Constraints
     - ``stap_func_slow.sdc`` to ``stap_shift_fast.sdc``
     - One file per mode and corner, in ps and fF, of plain SDC commands. The port delays count from the clock edge at the clock port.
   * - Spare cells
     - ``stap_spares.tsv``
     - Every spare group of both levels with the box of its cells in die coordinates (release 1.3 on, "Spare cells" below).

The kit's clock gates (the ten ``ICG*`` cells) carry a ``when`` condition on their clock arcs, which OpenSTA takes as false once ``scan_en`` is held at 1. With the kit's sequential Liberty as shipped, every gated register then loses its clock in shift mode (14,617 unconstrained endpoints at the top). The shift constraints must be timed with sequential libraries from which that condition has been removed, as ``make handoff-check`` does. The functional mode is not affected.

Clocks
------

Both clocks enter at the south edge. ``core_clk`` runs at 983.04 MHz (1.017 ns) and ``cfg_clk`` at 491.52 MHz (2.034 ns). They must come from one source with every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``, because the block times them as one synchronous system and has no synchronizer between them. The sign-off took both from ideal, aligned sources with 30 ps of setup and 8 ps of hold uncertainty, so any skew that the SoC adds between the two pins, together with its jitter, must fit inside those margins.

In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

The insertion delay is the network latency of the rising edge from the clock pin to the register clock pins of both levels. The mean is the sign-off command's figure and is the reference of the port budgets below. The range comes from our flat timing check, with the 5% derates of the constraints, which runs at the slow and fast corners only. The pin load is the input capacitance of the one buffer that each clock pin drives plus its wire, from the SPEF of the top's final layout, given as the range between rise and fall.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival at the registers
     - Range at the registers
     - Load on the clock pin
   * - ``core_clk``
     - SS
     - 294.2 ps
     - 258.9 to 336.9 ps
     - 2.57 to 3.14 fF
   * - ``core_clk``
     - TT
     - 214.9 ps
     - not measured
     - 2.78 to 3.32 fF
   * - ``core_clk``
     - FF
     - 170.8 ps
     - 149.5 to 198.5 ps
     - 3.06 to 3.59 fF
   * - ``cfg_clk``
     - SS
     - 304.8 ps
     - 276.3 to 334.6 ps
     - 0.57 to 0.71 fF
   * - ``cfg_clk``
     - TT
     - 220.4 ps
     - not measured
     - 0.61 to 0.74 fF
   * - ``cfg_clk``
     - FF
     - 171.9 ps
     - 156.6 to 188.3 ps
     - 0.66 to 0.79 fF

The mean arrivals are from the top's sign-off report of run 17, the ranges from the flat timing check on the same layouts, and the pin loads were measured on the final layout of run 17 with the slow, typical and fast libraries. The upper end of the ``core_clk`` range lies on a lockup latch of chain core3 at both corners. The hand-off SPEF, which is extracted as sign-off extracts, puts both pin loads within 0.03 fF of the table.

Resets
------

Both resets are active low. Each is asserted asynchronously, masks the ready and valid outputs of its ports at once and is released through a two-stage synchronizer. The logic reset inside each domain is synchronous, so the clocks must run while a reset is asserted, and the minimum lengths are counted in cycles of the domain's own clock. The two resets are independent. Either can be asserted alone or both together, in any order, and each needs no relation to the clocks. The constraints only bound the delay from each reset pin to one period of its clock and check no hold on it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Drops every problem in flight and the output buffer, frees both snapshot sets and clears the counters. The staging registers, ``STATUS`` and ``COMMIT`` are kept.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Returns the staging registers, ``COMMIT`` and ``STATUS`` to their reset values and drops a pending AXI4-Lite response. Problems already accepted finish with their own configuration.

At power-up both resets must be asserted for their minimum lengths with both clocks running. After ``core_rst_n`` rises, ``s_axis_tready`` rises on the fifth ``core_clk`` edge. A transfer that a source holds through a reset is taken after release.

Port budgets
------------

The external delays are the specification's. They count from the mean clock arrival at the block's registers (the clock table above), so an SoC path that ends or starts at a block pin must meet them against that arrival. The minimum delay is 0 on every port. The block was signed off with inputs driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` on the clocks) and outputs loaded with 4 fF (8 fF on the output stream).

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay, ``func``
   * - Input stream
     - ``s_axis_*``
     - ``core_clk``
     - 410 ps
   * - Output stream
     - ``m_axis_*``
     - ``core_clk``
     - 530 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 915 ps
   * - Scan, chains on ``core_clk``
     - ``scan_en``, ``scan_in`` and ``scan_out`` bits 0 to 3, 5 and 6
     - ``core_clk``
     - 407 ps
   * - Scan, chain on ``cfg_clk``
     - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 814 ps
   * - Resets
     - ``core_rst_n``, ``cfg_rst_n``
     - own clock
     - at most one period, no hold check

In the ``shift`` mode every port has 4,000 ps on its clock and the resets 10,000 ps.

The hand-off SDC gives each budget as a plain number from the clock edge at the clock port. It takes the clock arrival of the register nearest the mean, the late arrival for ``-max`` and the early one for ``-min``, and adds it to an input budget or subtracts it from an output budget. The arrival differs by mode and corner, so there is one file for each. The files are generated by ``scripts/handoff_sdc.tcl`` and say so in their first line. In the ``func`` files of run 17 the arrivals are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Late arrival (``-max``)
     - Early arrival (``-min``)
   * - ``core_clk``
     - SS
     - 320.32 ps
     - 268.10 ps
   * - ``core_clk``
     - TT
     - 233.98 ps
     - 195.89 ps
   * - ``core_clk``
     - FF
     - 185.15 ps
     - 156.53 ps
   * - ``cfg_clk``
     - SS
     - 328.78 ps
     - 280.78 ps
   * - ``cfg_clk``
     - TT
     - 236.25 ps
     - 204.55 ps
   * - ``cfg_clk``
     - FF
     - 184.50 ps
     - 159.38 ps

At SS the input stream therefore reads 730.32 ps for ``-max`` (410 + 320.32) and the output stream 209.68 ps (530 - 320.32). The ``shift`` files differ from these arrivals by at most 0.03 ps.

Pin map
-------

The die is 208.548 x 139.860 um. Positions are along the edge from the die's lower left corner, measured on the final layout of run 17, where every pin lies where it did in run 09. The north edge has no pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge and layer
     - Position (um)
   * - ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - 3
     - west, M4
     - y = 23.7 to 25.1
   * - ``s_axis_tdata``
     - 64
     - west, M4
     - y = 45.1 to 51.2
   * - ``m_axis_tvalid``, ``m_axis_tready``, ``m_axis_tlast``
     - 3
     - east, M4
     - y = 76.8 to 77.6
   * - ``m_axis_tuser``
     - 8
     - east, M4
     - y = 81.4 to 82.1
   * - ``m_axis_tdata``
     - 64
     - east, M4
     - y = 86.3 to 92.4
   * - ``core_rst_n``
     - 1
     - south, M5
     - x = 87.1
   * - ``scan_en``, ``scan_out``, ``scan_in``
     - 15
     - south, M5
     - x = 109.8 to 116.7
   * - ``s_axil_*``
     - 98
     - south, M5
     - x = 126.4 to 145.4
   * - ``cfg_rst_n``
     - 1
     - south, M5
     - x = 133.9
   * - ``core_clk``, ``cfg_clk``
     - 2
     - south, M5
     - x = 142.7, 143.1

Keep-outs
---------

The block routes signals on M1 to M7 over its whole area and carries its supply grid on M8 and M9, so no SoC cell or wire may lie over the die. The SoC connects only to the pins at the edges, on the pins' own layers, and to the M9 straps at the bump pads. The west, east and south edges need room for the wires to the pins.

Supply and IR drop
------------------

The specification allows a static IR drop of 3% per rail, shared out as 2.5% at the top and 0.5% inside each lane, because the drops of the two levels add. The figures below are at the typical corner with the sign-off command's power of the whole block (doc/power.rst), whose SRAM part is an estimate, so the drops are estimates too.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - VDD
     - VSS
     - Run
   * - Top
     - 2.5%
     - 1.78% (12.4 mV)
     - 1.83% (12.8 mV)
     - 17
   * - Lane
     - 0.5%
     - 0.032% (0.23 mV)
     - 0.031% (0.22 mV)
     - 17

These figures hold only for the supply that the analysis assumed. The SoC must feed each instance through 16 um bump pads on the block's M9 straps, in a 40 um grid tied to the die's lower left corner. VDD pads are centred at (10 + 40i, 10 + 40j) um and VSS pads at (30 + 40i, 30 + 40j) um, and only pads that lie wholly on the die are used, which gives 20 VDD and 15 VSS pads. The feed points under each pad are listed in ``signoff/stap_bumps.toml``, which ``make bumps`` writes from the top's power grid (``flow/stap.pdn.tcl``). The block's share is counted from the pads, so the drop in the SoC up to the pads is the SoC's own. Each of the two instances must be placed so that the SoC's bumps land in this pattern, or the IR-drop analysis must be run again with the bumps that the SoC provides.

The M9 straps run vertically, 1.6 um wide, with one VDD and one VSS strap in every 8 um. The M8 straps run horizontally, 1.6 um wide, with a pair in every 10 um.

Power of one instance
---------------------

At the typical corner and full load one instance draws 12.692 mW in its standard cells (run 17). Its SRAMs add an estimated 20.5 mW, which rests on the abstract memory views. The sign-off power check, which charges each SRAM the specification's IR-drop figure, gives 62.24 mW for the whole block (run 17). The idle and quarter-load figures and their conditions are in doc/power.rst.

Test
----

Full scan runs in the ``shift`` mode. ``scan_en`` drives the test enable of every clock gate, so every branch runs during shift, and the scan outputs are gated by ``scan_en`` and read 0 while it is low. The four flops of the reset synchronizers have an asynchronous reset and are not on any chain. The scan flops have only an inverted output, so a chain inverts the data when it passes an odd number of inversions.

The four core chains and the ``cfg_clk`` chain are ordered after the clock tree is built, leaf by leaf, where a leaf is the tree buffer or clock gate that drives a flop's clock pin, so that neighbours' clocks arrive close together (doc/floorplan.rst, "Scan"). A lockup latch goes where a chain crosses from one leaf to another and that crossing would otherwise have too little hold margin or too wide a clock step, and where it passes from one root gate's branch to another. It holds the bit for half a cycle and adds no shift cycle. The lanes' chains keep the order that they get in the lane's layout. Up to release 1.1.1 the ``cfg_clk`` chain also kept its placement order.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Length (shift cycles)
     - Lockup latches
     - Output
   * - core0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 1,874
     - 17
     - not inverted
   * - core1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``core_clk``
     - 1,874
     - 22
     - not inverted
   * - core2
     - ``scan_in[2]``, ``scan_out[2]``
     - ``core_clk``
     - 1,874
     - 22
     - not inverted
   * - core3
     - ``scan_in[3]``, ``scan_out[3]``
     - ``core_clk``
     - 1,874
     - 33
     - not inverted
   * - cfg
     - ``scan_in[4]``, ``scan_out[4]``
     - ``cfg_clk``
     - 726
     - 44
     - not inverted
   * - lane0, lane1
     - ``scan_in[6:5]``, ``scan_out[6:5]``
     - ``core_clk`` (lane branch)
     - 2,302 each
     - 9 inside each lane
     - not inverted

The lengths and inversions come from our scan shift check, which shifted every chain at 10 ns on the final netlists of release 1.3.2 (run 39), and the latch counts from the chain list of the same layout. The cut into chains fixes the lengths, but the order and the latches are rebuilt with every layout, so the latch counts and the inversions must be taken again after any new layout.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later fix can be made in metal alone (doc/spec.rst, "Spare cells"). Every group holds the 19 RVT cells below. Every input is tied to the group's own high or low net, driven by its tie cells, and every output is left open.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per group
     - Role in the name
     - Inputs tied
   * - ``INVx1_ASAP7_75t_R``
     - 1
     - ``inv_a``
     - low
   * - ``INVx2_ASAP7_75t_R``
     - 1
     - ``inv_b``
     - low
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - ``buf_a``
     - low
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - ``buf_b``
     - low
   * - ``NAND2x1_ASAP7_75t_R``
     - 1
     - ``nand2``
     - high
   * - ``NOR2x1_ASAP7_75t_R``
     - 1
     - ``nor2``
     - low
   * - ``AND2x2_ASAP7_75t_R``
     - 1
     - ``and2``
     - high
   * - ``OR2x2_ASAP7_75t_R``
     - 1
     - ``or2``
     - low
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - ``aoi22``
     - low
   * - ``OAI22x1_ASAP7_75t_R``
     - 1
     - ``oai22``
     - high
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - ``xor2``
     - low
   * - ``HB1xp67_ASAP7_75t_R``
     - 1
     - ``hold_a``
     - low
   * - ``HB2xp67_ASAP7_75t_R``
     - 1
     - ``hold_b``
     - low
   * - ``SDFHx1_ASAP7_75t_R``
     - 2
     - ``flop_a``, ``flop_b``
     - low (CLK, D, SI, SE)
   * - ``ICGx1_ASAP7_75t_R``
     - 1
     - ``gate``
     - low (CLK, ENA, SE)
   * - ``DLLx1_ASAP7_75t_R``
     - 1
     - ``latch``
     - low (CLK, D)
   * - ``TIEHIx1_ASAP7_75t_R``
     - 1
     - ``tie_high``
     - none, drives the high net
   * - ``TIELOx1_ASAP7_75t_R``
     - 1
     - ``tie_low``
     - none, drives the low net

A spare cell is named ``spare_rRRcCC_ROLE``, where ``RR`` is its group's row of the grid and ``CC`` the group's point along that row, and the group's tie nets are ``spare_rRRcCC_high`` and ``spare_rRRcCC_low``. The grid has a row every 15 um up from the core's lower edge and a point every 30 um along each row, with every other row shifted by 15 um (doc/floorplan.rst, "Spare cells"). A point that falls on a macro, in a halo or off the rows is moved to the nearest free place, so a group's position is not always its grid point. The lane's groups are inside the lane, so both lane instances carry them at the same places within the lane, under ``u_lane0`` and ``u_lane1``. A group that the spare stage adds where a moved point leaves cells out of reach takes a column from 50 up. ``make handoff`` writes every group of both levels into ``stap_spares.tsv`` in the hand-off folder, generated by ``scripts/spare_table.py`` from the final layouts: its level, its name, the box that holds its cells in die coordinates and its cells by role.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Share of the level's placed cells
   * - ``stap``
     - 89
     - 1,691
     - 4.1%
   * - ``stap_cov_lane``, in each lane
     - 15
     - 285
     - 3.6%
   * - whole block
     - 119
     - 2,261
     -

Every placed standard cell of both levels lies within 13.2 um of a group by a route on the release 1.3.2 layouts (run 39, the floorplan check).

The spare flops, gates and latches have their clock tied low. They are on no scan chain, so the chain lengths above do not count them, and they add no load to the clock tree. Their leakage is in the power figures.

What the SoC must not do
------------------------

- Write a staging register while ``CONTROL.COMMIT`` reads 1. The write is refused with ``SLVERR`` and changes nothing, so software must wait until ``COMMIT`` reads 0.
- Drive the two clocks from different sources, or change their phase or ratio.
- Stop a clock while its reset is asserted, or release a reset before its minimum length.
- Raise ``scan_en`` in functional operation.
- Withdraw or change a beat while ``s_axis_tready`` is low. At idle ``s_axis_tready`` is low until the loader's branch has woken, which takes two ``core_clk`` edges after the first one that sees ``s_axis_tvalid``.
- Send a packet of any length other than 256 beats. The block then sets ``STATUS.FRAME`` and sends a packet of zeros.

Release 1.1
-----------

Release 1.1 adds one output, the level interrupt ``irq``, as an ECO on the routed 1.0 top (doc/spec.rst, "Release 1.1: interrupt output"). The die and the macros are unchanged, and every 1.0 pin keeps its place. The figures above are those of release 1.0. The views of 1.1 are in ``build/handoff/1.1``, written by ``make handoff`` from the ECO's layout, and ``make handoff-check`` times them against the ECO's sign-off (run 23). The top then has 260 signal pins, and chain 4 (``cfg``) holds 727 cells, the 11 new flops among them.

``irq`` is a south-edge pin on M5, the layer of the ``s_axil_`` pins, 0.024 um wide at x = 145.440 um, one pin pitch (0.096 um) after ``s_axil_araddr[7]``, the last pin of that edge, so every 1.0 pin keeps its neighbours. It is driven through a port buffer from a flop on ``cfg_clk`` and has the AXI4-Lite budget:

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Output delay, ``func``
     - Minimum delay
     - Load
   * - ``irq``
     - ``cfg_clk``
     - 915 ps from the mean ``cfg_clk`` arrival
     - 0
     - 4 fF

In the ``shift`` mode it has 4,000 ps on ``cfg_clk``, like the other ports of that clock.

``irq`` is low from the moment ``cfg_rst_n`` falls, and the reset also clears ``IRQ_ENABLE`` and the status flags, so after release it stays low until a flag is set with its enable set. ``core_rst_n`` alone keeps ``IRQ_ENABLE``, the flags and ``irq``. The core sets ``STATUS.DONE`` when it leaves reset with nothing in flight and ``s_axis_tvalid`` low until the loader's branch has stopped, because ``IDLE`` rises then.

Software takes the interrupt as follows:

#. Write ``IRQ_ENABLE`` with the wanted bits of ``STATUS[5:0]``.
#. When ``irq`` is high, read ``STATUS`` and handle the causes that it shows.
#. Write the bits that were read back to ``STATUS`` (write 1 to clear).

``irq`` is low one ``cfg_clk`` cycle after the response to that write is given, unless a new enabled flag was set in the meantime, in which case it stays high and the handler runs again. Note that ``DONE`` can already be set when the interrupt is first enabled, because the core sets it on leaving reset. Software that wants only later completions writes 1 to ``STATUS[5]`` before it enables ``DONE``.

Release 1.3.1
-------------

Release 1.3.1 added the refused-write flag ``STATUS[6]`` (``REFUSED``) and its enable ``IRQ_ENABLE[6]`` in metal alone on the routed 1.3 top, on 18 spare cells beside the register file (doc/spec.rst, "Refused writes"). ``PARAM`` reads 0x00000302, register map version 3, so software can tell it from 1.3 by that read. Its views are written by ``make handoff`` at commit f841237.

Software takes the new flag as the others: it enables bit 6 of ``IRQ_ENABLE``, reads ``STATUS`` when ``irq`` is high, and writes 1 to bit 6 to clear it. A read of ``STATUS`` on the edge that takes a refused write returns the flag from before that write.

Release 1.3.2
-------------

Release 1.3.2 has the register map and function of 1.3.1, ``PARAM`` 0x00000302 included, with the flag in the RTL. The top is laid out again from that RTL on the 1.3 die, macro places, lane places and pin order (the same ``PINS`` section), and the lane is 1.3's. Every port budget and view format is unchanged. The views are in ``build/handoff/1.3.2``.

Three input-side faults of 1.3.1 are mended (doc/interface.rst, "Input acceptance and idle" and "Configuration commit"). They show only at the input stream, and never at the specified rate of one problem per 1,024 cycles:

* With both snapshot sets serving, ``s_axis_tready`` is low on the edge after the one that takes the beat that fills the last free slot, or the last beat of a drop. 1.3.1 took one more beat there and held it until a slot was freed.
* A problem's commit, its older bank's state and the commit level are those of the edge that takes its first beat. In 1.3.1 a held first beat had them decided when it entered a slot, which could take a later commit or lose one to ``cfg_rst_n``.
* ``s_axis_tready`` stays high when a beat is taken on the 17th edge of a quiet input. 1.3.1 dropped it for one cycle inside that packet and lost no beat.

All 1,691 spare cells of the top are unused again, and 285 are in each lane. The spare table in ``build/handoff/1.3.2/stap_spares.tsv`` lists them.
