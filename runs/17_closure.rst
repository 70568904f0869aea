Run 17: both levels with the new tree, chain order and ECO rule
==============================================================

This run put the clock tree of run 14, the chain order of run 15 and the flat check of run 13 together at commit 906c213, built both levels with ``make all`` (four threads, eight for placement and routing) and signed them off with ``--record``. The first sign-off of the top failed. Two changes followed, and the second build at commit fdb29de passed at both levels.

What changed before the run
---------------------------

- The ECO stage used to run only when something failed on the routed layout. With the new tree, setup met once routed, the stage did nothing, and sign-off hold at FF fell to +3.6 ps on a loader write-data pin of a snapshot SRAM (run 14). The stage now also runs when the worst hold slack lies under its margin (``eco_hold_margin``, 5 ps), so the routed repair pads those ends as it did in run 09.

.. code-block:: text

   TIMING: timing_routed setup WNS -6.3 ps, TNS -18.6 ps, hold WNS 10.6 ps
   ECO: 0 markers left after routing
   TIMING: timing_eco setup WNS 2.0 ps, TNS 0.0 ps, hold WNS 11.6 ps

First sign-off
--------------

The lane passed. The top failed two checks:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 151 s
           fail slew/func/SS: 9 pins over; worst load_slew9621/A 0.3683 ns (at most 0.32), scan_out_gate_core0/B 0.3683 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail stap_cov_lane: no run of its own has judged this GDS; see 'signoff help levels'

The nine pins are the loads of one net, the scan enable behind its port buffer (``port_buffer4691``, a ``BUFx2`` at the south edge). That net runs to the scan output gates, the lanes' enable pins and a clock gate's test enable. The port buffer is kept at the size that port buffering gave it, and the timer computes no slew on a net that case analysis holds constant, so neither repair nor the ECO saw the slow edge. The new chain order moved the loads, and the routed net went over the limit at SS. Repair now gives the buffers of the ports listed in ``wide_constant_ports`` (the top's ``scan_en``) the port cell, ``BUFx4``, and marks them dont_touch. Without the mark the repair at global route sized it back to ``BUFx2``, which we saw in the first try of the fix. The worst slew at SS is now 271.8 ps on another net.

The levels check passed when we ran it again alone on the same files (``--only levels``). The lane's report and GDS hash were unchanged, and we did not find why the first run did not take them. The whole top run that followed passed it.

Results
-------

Sign-off figures are from the ``--record`` runs of both levels at commit fdb29de, and flat timing from ``make flat-timing`` on those runs' netlists and parasitics. Hold buffers are counted in the final DEF with ``scripts/hold_buffers.py``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 09 and 10
     - Run 17
   * - Sign-off setup, top func SS / TT / FF
     - +8.1 / +149.5 / +223.0 ps
     - +6.5 / +140.7 / +214.4 ps
   * - Sign-off hold, top SS / TT / FF
     - +30.6 / +18.6 / +10.6 ps
     - +32.2 / +18.8 / +11.6 ps
   * - Flat setup at SS, hold at FF (own check)
     - +1.0 / +9.8 ps (router's parasitics)
     - +6.4 / +9.5 ps (sign-off's parasitics)
   * - Flat spread of ``core_clk`` register arrivals, SS / FF
     - 90.2 / 53.1 ps
     - 77.9 / 49.1 ps
   * - Flat insertion delay of ``core_clk``, SS
     - 252.8 to 343.1 ps
     - 258.9 to 336.9 ps
   * - Mean clock arrival at SS, ``core_clk`` / ``cfg_clk`` (sign-off)
     - 297.7 / 307.3 ps
     - 294.2 / 304.8 ps
   * - Port register skew, worst (limit 50.9 ps)
     - 15.0 ps
     - 9.7 ps
   * - Hold buffers in the final layout (on scan inputs)
     - 2,887 (663)
     - 2,638 (332)
   * - Lockup latches
     - 6
     - 147
   * - Cell area (sign-off)
     - 7,330.5 um2
     - 7,280.9 um2
   * - Idle and full-load standard-cell power, idle ratio (limit 12%)
     - 1.399, 12.755 mW, 11.0%
     - 1.396, 12.692 mW, 11.0%
   * - Quarter-load ratio (limit 40%)
     - 34.8%
     - 34.8%
   * - Worst clock slew on any tree pin, SS (own check, limit 60 ps)
     - 54.4 ps
     - 51.4 ps
   * - Static IR drop, top
     - 1.83%
     - 1.83%

The lane's layout did not change. Its final DEF is byte for byte that of run 07, and its figures are run 07's (setup +25.8 ps, hold +9.5 ps at FF).

The top's sign-off and flat timing agree within 0.1 ps at SS setup. At FF hold the worst flat end lies inside a lane (+9.5 ps, ``acc_re[14][39]`` to ``acc_re[16][39]`` on the lane's chain), where the lane's own sign-off reads the same +9.5 ps. The top's sign-off, which sees the lane through its views, reads +11.6 ps on a top path. The hand-off check timed the same top path both ways within 0.005 ps (runs/16_handoff_views.rst, repeated on this layout).

Open points
-----------

- The register skew target in doc/spec.rst (10 ps nominal at SS) is not met. The nominal spread of the late arrivals is about 29 ps (run 14), and the flat spread with derates 77.9 ps.
- The idle trunk (182 buffers, about 1.1 mW) was measured in run 14 and left as it is, because every placement or sizing trial cost insertion delay or hold buffers. The idle ratio has one point of margin.
- Hold repair still adds 2,638 buffers. Most of them are on flop data (1,236) and memory inputs (570), from the tree's skew, and 332 reach scan inputs, nearly all after crossings between leaves.
- The ``cfg_clk`` chain keeps its placement stitch.

Not run
-------

The whole sign-off ran at both levels, and every own check passed: scan shift, outputs after reset, flat timing in both modes, the power ratios, the gated-flop and SLVT shares, clock slew and the floorplan check. The release bars were applied in run 18, not here, since a run with ``--record`` cannot also apply them.
