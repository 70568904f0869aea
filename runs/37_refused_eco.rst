Run 37: the 1.3.1 ECO in metal on the 1.3 spares
=================================================

The refused-write flag (``STATUS[6]``), its enable ``IRQ_ENABLE[6]`` and
register map version 3 are made in metal on the routed 1.3 top, in the main
build at commits 65798a2 to ececb66, whose 1.3 layouts are run 33's byte for
byte (top DEF 83f2d2ea233afb91). The stages are in ``eco/`` and described in
doc/spec.rst ("Refused writes"). The figures below are from this build: the
ECO's sign-off (``signoff run signoff/stap_refused.toml --record``, which
wrote its rows of runs/signoff.csv) and ``make eco-checks``. The release run
that declares 1.3.1 is a run of its own.

What the stages did
-------------------

.. code-block:: text

   ECO: group r00c04 for {inv_a inv_b aoi22 nand2 or2}, 5.2 um from the centre of its loads
   ECO: group r01c04 for {flop_a gate latch buf_a inv_a inv_b nand2 aoi22 nor2}, 14.6 um from the centre of its loads
   ECO: group r01c04 for {flop_b and2 or2 oai22}, 11.4 um from the centre of its loads
   ECO: u_regs/rdata[22]$_DFFE_PP_/SI moves from net7072 to eco_lockup_q
   ECO: u_regs/irq_enable[3]$_DFFE_PP_/SI moves from u_regs/_0011_ to eco_enable6_n
   ECO: u_regs/irq$_DFF_P_/D moves from u_regs/_0494_ to eco_irq_next
   ECO: u_regs/rdata[6]$_DFFE_PP_/D moves from u_regs/_0673_ to eco_rdata6_next
   ECO: u_regs/rdata[8]$_DFFE_PP_/D moves from u_regs/_0696_ to eco_rdata8_next
   CLOCKS: IRQ_ENABLE[6] on clknet_0_u_regs__0230_: worst slew 11.7 -> 12.1 ps, route 1.86 fF, other sinks move 0.31 ps, arrival 340.9 ps
   CLOCKS: REFUSED gate on u_regs/cfg_clk_trunk_leaf_net_4554808 through the spare buffer, flop arrival 338.2 ps against 343.6 ps
   ROUTE: 41 nets touched, 23 of them had wires
   ROUTE: 0 markers, 0 wiring faults, 0 antenna violations
   REPAIR: routed ECO setup 2.9 ps, hold 5.1 ps, 0 slew and 0 load violations
   REPAIR: nothing fails on the routed ECO, so no spare is added for timing
   FINISH: 18 spares in use, 5 pins moved, 41 nets routed again, their wire 549.1 um against 242.9 um in 1.3 (+306.2 um)

The stage's own timing (the router's extraction, 6.6 ps under sign-off's)
reads the same setup and hold as on the 1.3 layout, so no spare was needed for
timing and no hold fix moved a pin. The estimates of the clock stage are with
the derates; the register skew check below reads the arrivals without them.

Spares in use, by group and kind:

.. list-table::
   :header-rows: 1

   * - Group
     - Kinds
     - Cells
   * - ``spare_r01c04``
     - ``SDFHx1`` (2), ``ICGx1``, ``DLLx1``, ``BUFx2``, ``INVx1``, ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1``
     - 13
   * - ``spare_r00c04``
     - ``INVx1``, ``INVx2``, ``NAND2x1``, ``OR2x2``, ``AOI22x1``
     - 5

The first clock choice
----------------------

The first version of the clock stage chose the flag gate's trunk leaf by the
flop's arrival alone and took ``u_regs/cfg_clk_trunk_leaf_net_4534806``,
whose estimate moved its other sinks by 1.3 ps. That leaf feeds the latest
``cfg_clk`` register of the design (``g_staging[1].g_byte[1]`` bit 5), and
the new route moved the registers behind it by up to 4.0 ps at SS, so the
register skew check read:

.. code-block:: text

   register_skew: PENDING nominal register skew at SS 46.4 ps (limit 10.0 ps, pending as nominal_register_skew: 42.4 ps ...)
   ... earliest core_clk u_lane0/res_real[26]$_DFFE_PP_ 298.4 ps, latest cfg_clk u_regs/g_staging[1].g_byte[1].g_flop.value[5]$_DFFE_PP_ 344.8 ps

The listed miss rose from 42.4 to 46.4 ps, against the release's rule that
the ECO must not raise it. The stage now takes a leaf only where the
registers behind it stay inside the range of all register arrivals by the
leaf's estimated shift and a 5 ps margin for the route, and where the new
flop arrives inside that range. Of the 15 trunk leaves within 60 um, one
meets both, ``u_regs/cfg_clk_trunk_leaf_net_4554808``, with four registers at
mid range. The nominal skew is back at 42.4 ps.

Sign-off of the ECO top
-----------------------

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 125 s
   PASS  slack        42 of 42 items passed, 139 s
   PASS  bench        16 of 16 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  gatesim      24 of 24 items passed, 1092 s
   PASS  mutants      2 of 2 items passed, 1170 s
   PASS  faults       10 of 10 items passed, 184 s
   SIGNOFF PASS stap_refused: 32 passed; not applicable: antenna, record

This run was not under ``--release`` and recorded the figures (so ``record``
was not compared). Its ``levels`` check read the lane's sign-off of run 33,
copied into the build, which judged the same lane GDS.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 top (run 33)
     - ECO top
   * - Cells added, removed, moved, resized
     - none
     - 0, 0, 0, 0
   * - Nets with changed wiring (``nets_rerouted``)
     - none
     - 51: the 41 nets that the ECO touched and 10 neighbours that the detailed router moved
   * - Setup at SS, TT, FF (func)
     - +13.5, +160.4, +228.1 ps
     - +13.5, +160.3, +228.0 ps
   * - Hold at FF, SS, TT (func)
     - +4.2, +15.7, +12.2 ps
     - +4.2, +15.7, +12.2 ps
   * - Shift mode, setup at SS and hold at FF
     - +4,717.7, +4.2 ps
     - +4,717.7, +4.2 ps
   * - Port register skew
     - 18.9 ps
     - 19.1 ps
   * - IR drop
     - 1.83%
     - 1.83%
   * - DRC stock markers
     - 71,917
     - 71,920
   * - Registers
     - 8,224
     - 8,226
   * - Whole-block power on the workload (sign-off)
     - 61.75 mW
     - 61.74 mW

The ten neighbours are ``_02391_``, ``_03593_``, ``_05340_``, ``net159``,
``net1926``, ``u_regs/_0007_``, ``u_regs/_0450_``, ``u_regs/_0501_``,
``u_regs/_0502_`` and ``u_regs/_0504_``: the detailed router moved their wires
to make room, with their pins unchanged.

Own checks on the ECO top
-------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3 (run 33)
     - ECO top
   * - Scan shift
     - 7 chains, ``cfg`` 724 flops
     - 7 chains, ``cfg`` 726 flops, passed
   * - Flat timing, func setup SS, hold FF
     - +6.0, +4.2 ps
     - +6.0, +4.2 ps
   * - Mean ``core_clk`` arrival, SS
     - 319.7 ps
     - 319.7 ps
   * - Mean ``cfg_clk`` arrival, SS and against ``core_clk`` at FF
     - 325.3 ps (+5.3), +0.7 ps
     - 325.4 ps (+5.4), +0.8 ps
   * - Nominal register skew, SS
     - 42.4 ps (pending)
     - 42.4 ps (pending)
   * - Scan neighbour skew, FF
     - 6.1 ps, 0 over
     - 6.1 ps, 0 over
   * - Hold buffers
     - 579
     - 579
   * - Idle ratio, quarter-load ratio, full load, ungated clock at idle
     - 3.54%, 31.86%, 12.19 mW, 0.356 mW
     - 3.55%, 31.86%, 12.189 mW, 0.357 mW
   * - Clock slew at SS, worst tree pin
     - 59.1 ps
     - 59.2 ps (same pin, ``clkbuf_0_u_regs__0220_/A``)
   * - Cells without and with the spares
     - 67,221 and 69,482
     - 67,239 and 69,482 (the 18 spares in use counted as the function's)
   * - Floorplan check
     - passed
     - passed; 18 spares in use, reach of the spares left 25.9 um (run 36)

The new flops arrive at 328.5 ps (``REFUSED``) and 323.0 ps
(``IRQ_ENABLE[6]``) at SS without the derates, and at 184.8 and 182.1 ps at
FF, where ``IRQ_ENABLE[6]`` is 0.4 and 0.6 ps from its chain neighbours
``irq_enable[5]`` and ``irq_enable[3]``. The flag's step to ``rdata[22]`` goes
through the lockup latch and is left out of the neighbour figure.

Not done
--------

- Ten nets that the ECO did not touch had their wires moved by the detailed
  router. Holding them needs the other nets taken as special wiring in a
  scratch session, which was not tried.
- The fall-back for a leaf without margin, a spare gate for bit 6 on the
  ``IRQ_ENABLE`` gate's enable net, is not built: the stage stops with the net
  that it would use, and the leaf had margin.
- The clock estimates are the timer's placement estimates, which moved the
  first leaf's sinks by 4.0 ps where they predicted 1.3 ps. The 5 ps route
  margin rests on that one case.
