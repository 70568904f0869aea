Run 35: the release 1.3.1 testbench
===================================

Release 1.3.1 adds the sticky flag ``STATUS.REFUSED`` (bit 6), its enable
``IRQ_ENABLE[6]`` and register map version 3 (``PARAM`` reads 0x00000302).
The testbench for it is ``eco/bench.patch``, which make applies after the RTL
patch to the copy of ``tb/stap_tb.sv`` in ``build/stap_refused/src``, so the
locked 1.3 testbench stays as it is. It was written from the interface
document alone, before the RTL patch was read. The design description already
holds twelve runs, the most that sign-off takes, so the new cases go into
existing runs and ``ECO_DESIGN_EDIT`` is unchanged: the register cases into
the two ``+test=stream`` runs and the reset cases into the three
``+test=resets`` runs.

On the 1.3.1 RTL the 1.3 testbench fails every run on ``PARAM``, which reads
0x00000302 where it expects 0x00000202. With the patch, ``make eco-bench``
passes all 16 items of the bench check (the twelve runs, the instance, the
clocks and the reset). The figures below come from that run and from
``make eco-mutants``, ``make eco-coverage`` and
``signoff run signoff/stap_refused.toml --only design,bench,faults``, all on
the bench of commit 45c511c.

Reference model
---------------

The bench keeps ``REFUSED`` as a read taken at the next edge would return it:

- Every write that the bench expects to be answered ``SLVERR`` or ``DECERR``
  sets it on the edge that takes it, whatever its strobes. A write answered
  ``OKAY`` and every read leave it alone.
- A ``STATUS`` write with ``wstrb[0]`` high and bit 6 set clears it.
- The fall of ``cfg_rst_n`` clears it, and ``core_rst_n`` does not touch it.
- A staging write taken near the end of a commit can be answered either way.
  Its flag stays open until ``s_axil_bvalid`` shows the answer, which comes
  before a read or ``irq`` can show the flag. No write of the twelve runs was
  in that state.

``IRQ_ENABLE`` is kept as seven bits, bits [31:7] read 0, and the per-cycle
``irq`` check of release 1.1 takes bit 6 into its OR. A ``STATUS`` read must
show bit 6 exactly as the reference holds it and bit 7 as 0. ``PARAM`` must
read 0x00000302.

``REFUSED`` has no port of its own, so the bench sees it only through
``STATUS`` reads and through ``irq``. To make ``irq`` show it in every
``cfg_clk`` cycle, every run writes ``IRQ_ENABLE`` = 0x40 right after its
start-up reset and keeps it until a test writes its own enables. The six runs
that never refuse a write (workload, quarter, idle, frames, bursts, numeric)
therefore check in each cycle that nothing sets the flag, for as long as bit 6
stays enabled (the whole run in four of them).

Each directed case prints ``case NAME: what it saw``. A test lists its cases
when it starts, and the run fails if one of them was not reached. We saw this
check fail once on a copy of the bench with the staging case taken out
(``BENCH FAIL stream: directed case "staging write while COMMIT reads 1" was
not reached``).

Directed cases
--------------

The register cases run in ``+test=stream``. Before each refused write the
flag is cleared and read back as 0. The lines below are from the run with
seed 11. Addresses are byte offsets, strobes are ``wstrb[3:0]`` and the
answers are ``bresp`` codes (0 ``OKAY``, 2 ``SLVERR``, 3 ``DECERR``).

.. list-table::
   :header-rows: 1

   * - Case
     - What it saw
   * - Write to ``ID``, ``PARAM``, ``PROBLEMS_IN`` and ``PROBLEMS_OUT``
     - Each answered 2 at 0x00, 0x05 (strobes 0000), 0x16 and 0x1B. STATUS
       0x120 before and 0x160 after. The registers read 0x53544150,
       0x00000302 and counts within their bounds.
   * - Writes in the gap 0x30 to 0x3C
     - 0x30, 0x34, 0x38 (strobes 0000), 0x3C and 0x3F each answered 3 and set
       the flag
   * - Writes above the map
     - 0x80, 0xC0 (twice), 0xFC (strobes 0000) and 0xFF each answered 3 and set
       the flag. The address is 8 bits wide, so 0x80 to 0xFF is all the space
       above the map.
   * - Writes answered ``OKAY``
     - 50 writes (every staging word with its own value, at full and random
       strobes and unaligned addresses, ``CONTROL``, ``STATUS`` without bits
       [6:0], ``SAT_COUNT``, ``IRQ_ENABLE``), then STATUS 0x120, and ``irq``
       low throughout with bit 6 enabled
   * - Reads
     - 64 reads over every word from 0x00 to 0xFF, the last answered 3, then
       STATUS 0x120
   * - Clear of bit 6 alone
     - STATUS 0x168 (``FRAME`` from a 12-beat packet), after writing 0x40 it
       reads 0x128
   * - Clear of bit 6 with another flag
     - STATUS 0x168, after writing 0xFFFFFF48 with strobes 0001 it reads
       0x120
   * - ``STATUS`` write with ``wstrb[0]`` low
     - 0xFFFFFFFF with strobes 1110, 0000 and 1010, each answered 0, and
       STATUS stays 0x160
   * - ``IRQ_ENABLE[6]`` on and off
     - A refused write with the enable set, the enable off, the enable on
       with the flag set, and a clear: ``irq`` went 1, 0, 1, 0, each time 2
       core edges (one ``cfg_clk`` cycle) after the edge of the write
   * - Read of ``STATUS`` on the edge of a refused write
     - Both taken at edge 3662. The read saw 0x120, the next read 0x160, and
       ``irq`` rose one ``cfg_clk`` cycle after
   * - Staging write while ``COMMIT`` reads 1
     - 0x28 with strobes 1110 answered 2, STATUS 0x120 then 0x160, CONTROL
       reads 1
   * - ``IRQ_ENABLE`` write while ``COMMIT`` reads 1
     - Answered 0, then STATUS 0x120

The reset cases run in ``+test=resets`` after the 1.1 interrupt cases, with
problems streaming in and out. The lines below are from the run with seed 6,
and seeds 7 and 8 saw the same.

.. list-table::
   :header-rows: 1

   * - Case
     - What it saw
   * - ``core_rst_n`` alone in mid-traffic, flag set and enabled
     - STATUS 0x250 at edge 10 of the reset and 0x250 after it, ``irq`` high
       throughout
   * - Refused write during ``core_rst_n``
     - Taken at edge 7 of the reset and answered 3. STATUS 0x250 at edge 13,
       and ``irq`` rose one ``cfg_clk`` cycle after the write
   * - Refused write and ``STATUS`` read in the first cycle after
       ``core_rst_n``
     - Both taken on the first ``cfg_clk`` edge after the pin rose. The
       write was answered 2, and STATUS read 0x210 on that edge and 0x250
       after
   * - ``cfg_rst_n`` alone in mid-traffic, flag set and enabled
     - The pin fell one core edge after the edge that took a refused write,
       whose response was lost. ``irq`` was low at the first sample after the
       fall, and after release STATUS read 0x200 and IRQ_ENABLE 0
   * - Refused write and ``STATUS`` read held through ``cfg_rst_n``
     - Both taken 14 core edges after the pin rose, the first edge that can
       take a request. The write was answered 3, and STATUS read 0x200 on
       that edge and 0x240 after
   * - Both resets, flag set and enabled
     - ``irq`` high before and low from the fall, and ``REFUSED`` 0 on the
       first edge after
   * - Refused write in the first cycle after both resets
     - Taken 14 core edges after the pins rose and answered 2. STATUS read
       0x200 on that edge and 0x140 after

Faults
------

After the bench passed, we read the RTL patch and planted ten faults in it.
Each is a patch of ``eco/rtl.patch`` under ``tests/faults/`` and a
``[[fault]]`` of ``signoff/stap_refused.toml``, built with
``make eco-sources``, which the bench must fail. The sign-off fault check
(``signoff run signoff/stap_refused.toml --only design,bench,faults``) caught
10 of 10. The runs column counts the failing runs of all twelve in our own
simulation of each fault, and the last column is the first failure that
sign-off reported.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs failing
     - Caught by
   * - ``refused_not_on_decerr``: only ``SLVERR`` sets the flag
     - 5
     - per-cycle ``irq`` (resets, refused write during ``core_rst_n``)
   * - ``refused_on_okay``: staging writes answered ``OKAY`` set it
     - 12
     - per-cycle ``irq`` (workload, the start-up configuration writes)
   * - ``refused_read_sets``: a read of an unmapped word sets it
     - 2
     - per-cycle ``irq`` (stream, the reads case)
   * - ``refused_clear_any_strobe``: the clear ignores ``wstrb[0]``
     - 2
     - per-cycle ``irq`` (stream, the ``wstrb[0]`` low case)
   * - ``refused_core_reset``: ``core_rst_n`` clears it
     - 3
     - per-cycle ``irq`` (resets, the commit sweep's core resets)
   * - ``refused_no_reset``: ``cfg_rst_n`` does not clear it
     - 4
     - ``STATUS`` read (config, after its ``cfg_rst_n``)
   * - ``refused_no_irq``: bit 6 left out of the ``irq`` OR
     - 6
     - per-cycle ``irq`` (config, a refused staging write)
   * - ``enable_bit6_dropped``: ``IRQ_ENABLE[6]`` not stored
     - 6
     - per-cycle ``irq`` (config), ``IRQ_ENABLE`` read (resets)
   * - ``refused_read_new_value``: a read on the refused edge returns the new
       flag
     - 5
     - ``STATUS`` read (resets, the first cycle after ``core_rst_n``)
   * - ``param_version_2``: ``PARAM`` keeps version 2
     - 12
     - ``PARAM`` read (every run)

Mutants and coverage
--------------------

``make eco-mutants`` and ``make eco-coverage`` ran on the patched RTL with
this bench. The locked limits set no bar of their own here, so sign-off
holds the figures to its defaults, and the release plan holds them to 1.3's.
Both are met.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 33)
     - 1.3.1 bench (this run)
     - Sign-off bar
   * - Mutants, all
     - 29 of 30
     - 29 of 30 (1 proved equivalent and replaced)
     - 85% (26 of 30)
   * - Mutants, control
     - 18 of 20
     - 18 of 20 (2 proved equivalent and replaced)
     - 70% (14 of 20)
   * - Coverage, lines
     - 100%
     - 100% (1,654 of 1,654)
     - 90%
   * - Coverage, branches
     - 99.6%
     - 99.6% (815 of 818)
     - 90%

The three survivors are those of 1.3: mutant 9 (a matrix SRAM's write clock
pin inverted), 108 (a snapshot arbiter's grant enable) and 109 (a result
tag's reset). They stay, since run 20 found no input that shows them at a
port. The draw holds one mutant in the register file (``commit_pending``,
caught) and none in the new flag's logic. The planted faults cover that
logic instead. The branches not covered are 1.3's three (the FMA's
exponent-255 operands and ``SAT_COUNT`` at its maximum).

Bench time
----------

The reset cases lengthen each ``+test=resets`` run by about 25 us of
simulated time, and the register cases each ``+test=stream`` run by 3 to
4 us. Gate-level simulation and the mutant runs repeat these runs, so they
grow by the same share.

.. list-table::
   :header-rows: 1

   * - Sign-off bench
     - 1.3 bench on 1.3 RTL
     - 1.3.1 bench on 1.3.1 RTL
   * - Simulated time, twelve runs
     - 634 us
     - 717 us
   * - Simulation wall time, twelve runs
     - 2.8 s
     - 3.3 s
   * - Longest run (``resets``, seed 7)
     - 80 us
     - 105 us

Open points in the interface
----------------------------

- A staging write taken on the edge where ``COMMIT`` goes from 1 to 0 may
  be answered ``OKAY`` or ``SLVERR`` ("Configuration commit" fixes only the
  third ``cfg_clk`` edge after the copy). The document does not say
  ``REFUSED`` for that write apart from its answer, so the bench takes the
  flag to follow the answer given.
- The document does not say on which edge the flag clears inside
  ``cfg_rst_n``. No port can show it while the reset is asserted, so the bench
  clears its reference when the pin falls and checks the flag after release.
- The AXI4-Lite address is 8 bits wide, so no offset above 0xFF exists to
  test.
- "Resets" lists ``irq`` among the outputs masked during ``cfg_rst_n`` "in
  release 1.1". We read it as every release from 1.1 on, as the 1.1 bench
  already does.

What was not run
----------------

- Gate-level simulation of the bench: the ECO netlist is made by the layout
  ECO, which is not part of this run, so sign-off ``gatesim`` was not run.
- The four-state bench on the patched RTL. It needs no patch, because
  ``REFUSED`` and ``IRQ_ENABLE[6]`` reset with ``cfg_rst_n`` and add no port,
  and ``irq`` is already among the outputs it checks. The reference model is
  numeric and has no register map, so it needs no patch either.
- The sign-off ``lock`` check is N/A in this worktree, which has no
  ``../shared/lock``.
- A second mutant draw (``--seed``) aimed at the new logic.
