Run 04: top, core_clk and cfg_clk balanced at the crossing registers
====================================================================

This was the first routed top. It went through ``12_final`` and the GDS
(``make layout-top``, with the lane views of run 02), and sign-off ran on its
timing checks (slack, clocks, electrical, corners and parasitics).

Clock balance
-------------

The tree builder balances each clock on its own. With 718 registers,
``cfg_clk`` came out 150 ps earlier than ``core_clk`` at the registers that
pass data between the two (the register file's staging outputs, the commit
handshake, status events and counters). That costs hold on every path from
``cfg_clk`` to ``core_clk`` and setup on every path back.

After the tree, the clock tree stage now finds the registers at both ends of
the paths between the clocks (``find_timing_paths`` in both directions). It
then adds delay buffers at the root of the earlier clock one at a time, each
time the cell among ``BUFx4`` (RVT), ``BUFx4`` (LVT) and ``BUFx2`` (LVT) that
brings the two means closest, until no cell brings them closer.

.. code-block:: text

   CLOCK: core_clk reaches the crossing registers 149.7 ps after cfg_clk
   CLOCK: BUFx4_ASAP7_75t_R on cfg_clk, core_clk now 116.4 ps after cfg_clk
   ... (three more BUFx4_ASAP7_75t_R)
   CLOCK: BUFx2_ASAP7_75t_L on cfg_clk, core_clk now -1.6 ps after cfg_clk
   CLOCK: core_clk registers at 354.6 to 382.4 ps, mean 372.5 ps
   CLOCK: cfg_clk registers at 367.2 to 378.9 ps, mean 373.1 ps

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``8_repair``
     - ``9_groute``
     - ``11_eco`` (extracted)
     - signoff
   * - Setup WNS (SS)
     - +4.8 ps
     - +1.5 ps
     - +3.7 ps
     - +12.5 ps
   * - TNS
     - 0
     - 0
     - 0
     - 0
   * - Hold WNS (SS and FF)
     - +9.2 ps
     - +10.1 ps
     - +9.8 ps
     - +9.5 ps
   * - Global-route overflow
     -
     - 0
     -
     -
   * - Router DRC markers
     -
     -
     - 0
     -
   * - Hold buffers added
     - 1,499
     - 1,466
     -
     -
   * - Placed utilization
     - 66.2%
     - 66.9%
     -
     -

Global routing left 35 edges over the 25% adjustment, all with free tracks.
Our own clock slew check read every tree pin of the final layout (14,288) in
both modes: 50.2 ps at SS, 38.8 ps at TT and 35.5 ps at FF, none over 60 ps.
Sign-off passed clocks (16 of 16), slack (42 of 42), electrical (13 of 13)
and corners (11 of 11).

Whole sign-off on this layout
-----------------------------

Sign-off later ran whole on this layout with ``--record``, after the RTL had
moved on, and wrote the top's 13 rows of ``signoff.csv`` (cell area
7,368.9 um2). Every layout, timing, power and IR check passed. These failed:

.. code-block:: text

   fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
   fail run/test=workload,seed=1: BENCH FAIL workload: s_axil_awready is 1 at edge 34, expected high at edge 0 (core edge 33, 34323)
   fail registers: 128 of 8152 registers' next states differ from the RTL: u_solve.fma_0.a_q[0], u_solve.fma_0.a_q[10], ...
   fail stap_cov_lane: build/signoff/stap_cov_lane/report.json says FAIL, but changed since: rtl/stap.sv, ...
   SIGNOFF FAIL stap (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim, rtl, structure, levels, goals

- ``structure``: the two low bits of each AXI4-Lite address are not read by
  the RTL. This still fails in run 08 and stays open.
- ``bench``: the testbench still followed the older AXI4-Lite timing, and
  seven of its twelve runs named tests that it did not have yet.
  ``coverage``, ``mutants`` and ``gatesim`` fail with it.
- ``rtl`` and ``levels``: the RTL had changed after this layout was built
  (``rtl/stap_rsqrt.sv`` among the files), and we take the register mismatch
  in ``u_solve`` to come from that. We did not look further, because the top
  was rebuilt on the new RTL in run 08.

Not checked here: the project's own checks, which were run on copies of
this layout (``own_checks_first.rst``). Power and IR drop at sign-off rest on
the abstract SRAM views and are estimates.
