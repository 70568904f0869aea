Run 39: the 1.3.2 top from the mended RTL
=========================================

The top is synthesised and laid out again from the RTL that holds the
refused-write flag and the mended input side, in the main build on a new build
machine, at commits f40529e to 3edc7a6. The lane's RTL is unchanged, and its
final DEF and GDS are run 33's byte for byte (bcf8c990, 0834c31b). The 1.3 top
built at f841237 on the same machine gives run 33's DEF and GDS byte for byte
too (83f2d2ea, 2540cb61), which served to compare clock trees.

Input side
----------

The ready lookahead of the loader now frames the beat that the port takes on
the same edge as well as the one in the input register, so no first beat is
held with no slot free, and ``s_axis_tready`` counts the beat taken on the
17th quiet edge. The top bench's new cases run inside the frames, config and
bursts runs (the bench allows twelve runs). On the 1.3.1 RTL they fail, and
on the mended RTL all twelve runs pass:

.. code-block:: text

   before  run/test=frames,seed=4: BENCH FAIL input_full: s_axis_tready high on edge 52501 with both snapshot sets serving (the eighth packet's last beat was taken on edge 52500)
   before  run/test=config,seed=5: BENCH FAIL input_commit: P8 (problem 12), first beat offered from edge 87517 and taken on edge 87517, while P0 was in flight, keeps B (4) while C (7) waits: expected configuration 4, but output beat 0 matches configuration 7
   before  run/test=bursts,seed=9: BENCH FAIL input_quiet: s_axis_tready low on edge 39787 for beat 1 of a packet begun on edge 39786 after 16 quiet cycles, with a slot free
   after   PASS  bench  16 of 16 items passed
   faults  PASS  faults 15 of 15 items passed     (signoff run --only faults, mended RTL)

Each input fault of the sign-off configuration fails its run: the port's beat
left out of the lookahead, a drop's end left out and a fourth close right
behind another close left out fail frames; the whole 1.3.1 input side fails
config (and frames and bursts); the quiet-edge beat left out fails bursts.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - 1
     - none, the 1.3 flow on the new netlist
     - the tree stage stopped: set A's SRAMs 1 and 3 at 349.9 and 361.1 ps against registers at 309.5 to 338.1 ps, every early enough net past the slew aim once the tap's wire loaded it
   * - 2
     - chains of ``BUFx12f`` relays at most 30 um apart for a far memory
     - every memory within 20 ps of its target; 512 clock pins over 60 ps at SS (worst 80.8 ps), full load 12.852 mW against the release's 12.70 mW
   * - 3
     - ``BUFx6f`` relays, shared by later memories of a branch (18 in all); the kept tree of a rebuilt branch recorded and put back below its fine gates, a trial held to the slew aim; leaf sizing keeps the driving net in the aim
     - 4 pins over (61.0 ps, two register-file trunk gates each driving one ``BUFx12f``); full load 12.286 mW
   * - 4
     - the routed stage sizes every tree buffer on a clock gate net over 58 ps one size down
     - 2 buffers, worst clock slew 57.6 ps; the release layout

The engine and weight-apply branches came out 6.2 and 5.8 ps after their
target and were built again, which the 1.3 layout never needed (its first
trees were within 4 ps). Each trial also rebuilt the trees below the branch's
fine clock gates, and only the buffers above the gates were put back, so the
last trial's ``BUFx12f`` pairs stayed on ``ICGx1`` outputs: 1,462 ``BUFx12f``
and 568 ``BUFx4`` tree buffers against 978 and 1,059 in the 1.3 tree. With
the whole branch recorded no trial was faster, and the first trees stayed.

.. code-block:: text

   CLOCK: u_snap/g_set[0].g_sram[0].u_sram/u_macro/clk takes 6 relays from core_clk_branch_delay_net_2776052
   CLOCK: u_snap/g_set[0].g_sram[1].u_sram/u_macro/clk takes 3 relays from u_snap/g_set[0].g_sram[0].u_sram/memory_clock_relay6861
   CLOCK: u_snap/g_set[1].g_sram[3].u_sram/u_macro/clk takes 0 relays from u_snap/g_set[1].g_sram[0].u_sram/memory_clock_relay7124
   CLOCK: u_snap/g_set[1].g_sram[3].u_sram/u_macro/clk at 319.2 ps once the branches are settled, target 300.9 ps
   ECO: 2 clock gate loads sized down: clkbuf_0_u_regs__0201_ clkbuf_0_u_regs__0215_
   CLOCK SLEW: stap_func slow, 15778 tree pins, worst 57.6 ps at u_snap/g_set\[1\].g_sram\[0\].u_sram/memory_clock_tap7065/Y, limit 60.0 ps, 0 over

Figures of layout 4
-------------------

From the own checks on the main build, and from a sign-off run of the top that
passed every check that it reached (24, from lock to ir) before the layout was
replaced by the trials below. Gatesim, mutants, DRC,
levels, goals, faults and record were not reached there, and the release run
judges them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 33)
     - Layout 4
   * - Router's routed setup and hold, SS and FF
     - not compared
     - +11.1 ps, +5.3 ps
   * - Flat timing, setup SS and hold FF
     - +6.0, +4.2 ps
     - +6.0, +3.4 ps
   * - Clock slew at SS
     - 59.1 ps
     - 57.6 ps
   * - Mean register arrival at SS, ``core_clk`` and ``cfg_clk``
     - 319.7, 325.3 ps
     - 322.6 (+2.6), 324.2 (+4.2) ps
   * - Nominal register skew at SS
     - 42.4 ps
     - 46.7 ps, earliest ``u_lane0/res_real[26]`` 300.9 ps, latest ``u_solve/vector[6][32]`` 347.6 ps
   * - Scan neighbour skew at FF
     - 6.1 ps, none over 8 ps
     - 9.7 ps, 1 of 12,663 pairs over (``u_solve/rsqrt/result[30]`` to ``u_solve/fma_1/c_q[31]``)
   * - Hold buffers
     - 579
     - 322
   * - Full load, idle, quarter load (standard cells)
     - 12.19 mW, 3.54%, 31.86%
     - 12.286 mW, 3.47%, 31.67%
   * - Ungated clock at idle
     - 0.356 mW
     - 0.353 mW
   * - Spare reach, groups out of reach (top, placed)
     - 13.1 um, 11
     - 13.2 um, 8
   * - ``cfg`` chain, lockup latches core0 to core3 and cfg
     - 724; 16, 30, 13, 23, 53
     - 726; 17, 22, 22, 33, 44

Misses
------

Two figures miss.

- **Nominal skew 46.7 ps**, against 42.4 ps on the 1.3 layout. The locked row
  lets it stand open only if it does not rise. The latest registers are in the
  engine and weight-apply branches, two or three buffers below an ``ICGx1``
  fine gate that drives one ``BUFx12f``, and those first trees are about 6 ps
  slower than 1.3's on this placement. A trial that sized the buffers above the
  latest register of each branch, the fine gates among them (``ICGx2`` and
  ``ICGx3``), gave no gain on the engine's latest register on the placement
  estimates (347.8 ps before and after) and sped up the set branches by 20 ps,
  so it was not kept.
- **Scan neighbour skew 9.7 ps** at FF on one pair, whose step the scan
  order read as under 2.6 ps on placement estimates. The ``rsqrt`` flop hangs
  below a leaf pad (``BUFx2``) of the clock balance. A rule that put a lockup
  latch at every crossing behind a leaf pad (18 more latches) moved enough
  cells that another pair came out at 9.9 ps, the nominal skew at 49.5 ps and
  one tree net over the slew limit at 65.4 ps after a detour of its first
  route, so it was not kept either. The router's extraction put the first pair
  5.8 ps apart and the second 16.0 ps apart at FF, against sign-off's 9.3 and
  9.9 ps, so a latch chosen on the routed stage's own timing was not tried.

The routed stage now also routes again a tree net over 58 ps at its far end,
as it did for the 65.4 ps net of the latch trial (119 um of wire against 179,
44.4 ps). On layout 4 no net reaches that, so the stage leaves it unchanged.

Not run
-------

- The unit benches: ``tools/unit_top.sh`` fails 2 of its 12 tests (registers
  and idle) on three reads that still expect release 1.0's register map
  (offset 0x1C answering ``DECERR``, ``STATUS`` bits 5 and 6 zero), which the
  RTL has left since the interrupt came into it in release 1.2. The bench is
  not in CI or the sign-off, and it is listed as a miss in the README. The
  arithmetic and data unit benches pass.
