Run 19: the release 1.1 testbench
=================================

Release 1.1 adds the interrupt output ``irq``, the sticky flag ``STATUS.DONE``
(bit 5) and the register ``IRQ_ENABLE`` (0x1C). The testbench for it is
``eco/bench.patch``, which make applies after the RTL and constraint patches
to the copy of ``tb/stap_tb.sv`` in ``build/stap_irq/src``, so the 1.0
testbench stays as it is. The patch keeps the twelve runs of the design
description and puts its cases into the existing runs. The ``+test=numeric``
part is not touched. Two 1.0 checks change to the 1.1 values: ``PARAM`` must
read 0x00000202, and the decode error case at 0x1C moves to 0x38.

Reference model
---------------

The bench keeps ``IRQ_ENABLE`` as a read would return it. A write of word 7
with ``wstrb[0]`` set replaces bits [5:0], and any other write there changes
nothing. Every access to word 7 must answer ``OKAY``, whether or not
``COMMIT`` reads 1, and a read must return bits [5:0] with zeros above.

``irq`` is judged in every ``cfg_clk`` cycle of every run. After a
``cfg_clk`` edge E it must equal the OR of ``IRQ_ENABLE`` and
``STATUS[5:0]`` as a read taken at E returns them. The bench samples ``irq``
after the core edge that coincides with E and again after the next core edge,
so a value that changes between ``cfg_clk`` edges also fails. While
``cfg_rst_n`` is low, and up to two core edges after it rises, ``irq`` must be
0 at every core sample. A reset pin is driven a quarter period after an edge
and sampled at three quarters, so no clock edge lies between the fall and the
first check, and only an asynchronous mask passes.

The bench cannot see ``IDLE`` in the core, so it keeps its own view of it in
each core cycle:

- Surely low while ``core_rst_n`` is low and up to two edges after it rises,
  while a problem is in flight, for 12 cycles after a beat is taken, and from
  the second edge after ``s_axis_tvalid`` is first seen.
- Surely high when no problem is owed, the last output beat was taken more
  than 4 cycles ago, the input has been quiet for more than 20 cycles and the
  core left reset more than 24 cycles ago.
- Either level otherwise.

``DONE`` may be set after any cycle in which ``IDLE`` can rise, and must read
1 from four cycles after a surely high cycle that follows a surely low one.
``IDLE`` cannot fall and rise again within 16 cycles of being surely high,
because a woken loader stays awake that long. A write 1 to clear leaves
``DONE`` possible only if ``IDLE`` could have risen in the three cycles before
it, since a hardware set in the cycle of the clear wins.

For the five 1.0 flags the bench keeps the 1.0 bounds, tightened in two ways:
no flag can be set before the loader has closed its problem, and ``FRAME``
must be set 16 cycles after the close rather than 16 cycles after the last
output beat. These bounds also tighten the 1.0 ``STATUS`` read checks.

Where the state of an enabled flag is open, ``irq`` may take either level.
Once ``irq`` is seen high with one flag open, that flag is taken as set until
it is cleared, so ``irq`` must then stay high. A ``STATUS`` read does the same
for every flag that it shows set, and a read that shows ``DONE`` clear, with
no possible rise since, closes that window.

.. list-table::
   :header-rows: 1

   * - Event
     - ``irq`` may take either level
     - Flag must be set
   * - ``DONE`` after the last output beat
     - from the edge that takes the beat
     - from 9 cycles after it (``irq`` rose 6 cycles after a beat on a ``cfg_clk`` edge, 5 after one between)
   * - ``DONE`` after the loader stops
     - from 13 cycles after the last beat
     - from 25 cycles after the last beat or ``s_axis_tvalid``
   * - ``DONE`` after ``core_rst_n``
     - from 3 cycles after the release
     - from 29 cycles after the release
   * - ``FRAME``
     - from the loader's close
     - from 16 cycles after the close
   * - ``MASK_OVER``, ``MASK_EMPTY``, ``PIVOT``, ``SATURATION``
     - from the loader's close
     - from 16 cycles after the last output beat

The runs print how many ``cfg_clk`` cycles they judged and in how many either
level was allowed. In the runs that never set an enable, ``irq`` must stay
low throughout.

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles judged
     - Either level allowed
   * - workload
     - 13,831
     - 0
   * - quarter
     - 11,849
     - 23
   * - idle
     - 30,801
     - 255
   * - frames, bursts, numeric
     - 25,081, 19,194, 52,186
     - 0
   * - config
     - 42,553
     - 3,362
   * - resets (seeds 6, 7, 8)
     - 24,522, 39,350, 23,856
     - 26 each
   * - stream (seeds 11, 12)
     - 13,743, 13,374
     - 1, 2,426

The open cycles of config and stream come from the 1.0 flags, whose core
cycle the ports do not show. A covariance, solve or weight-apply event can
come anywhere between the close and the output.

Directed cases
--------------

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Seen
   * - Each enable alone with its own flag: a problem and configuration pair whose only flag it is (``MASK_OVER``, ``MASK_EMPTY``, ``PIVOT``, ``SATURATION``), a 100-beat frame (``FRAME``), a clean problem (``DONE``)
     - config
     - ``irq`` rose once for each, stayed high when ``DONE`` alone was cleared without its enable, and fell when the flag was cleared
   * - Wake of the loader from 2 cycles before to 3 cycles after the edge that takes the last output beat, at both ``cfg_clk`` phases
     - idle
     - ``DONE`` stays clear up to 0 cycles and is set from 1 cycle on, at both phases, so the case of 1 cycle is an ``IDLE`` of a single core cycle. ``irq`` rose once in each case that set ``DONE`` and fell when it was cleared
   * - ``IRQ_ENABLE`` written one ``cfg_clk`` cycle before, on and after the edge that sets ``DONE``
     - idle
     - ``irq`` rose 2, 2 and 4 core cycles after that edge
   * - Write 1 to clear ``DONE`` one ``cfg_clk`` cycle before, on and after the edge that sets it
     - idle
     - ``DONE`` read 1, 1 and 0, ``irq`` rose 2 cycles after the set and, in the last case, fell 2 cycles after the clear
   * - Word 7 at each byte offset, with and without ``wstrb[0]``, while ``COMMIT`` reads 1, read and written in one cycle, and the words next to it
     - stream
     - every response ``OKAY``, every read as the model
   * - ``cfg_rst_n`` alone while ``irq`` is high, with a write and a read of 0x1C held through it
     - resets
     - ``irq`` low at once, both accesses taken on the first edge after the release, the read returns 0, ``STATUS`` reads 0 and ``irq`` stays low with every enable set
   * - ``core_rst_n`` alone while ``irq`` is high from ``FRAME`` and ``DONE``, with a write and a read of 0x1C on the first edge after it
     - resets
     - ``irq`` high throughout, enables and flags kept
   * - Flags cleared during ``core_rst_n``
     - resets
     - ``irq`` fell one ``cfg_clk`` cycle after the clear and rose once for ``DONE`` after the release
   * - Quarter load with ``DONE`` enabled and a handler that reads ``STATUS`` and writes the bits back
     - quarter
     - 6 ``DONE`` interrupts for 6 problems

The quarter run queues its packets before it writes the enable, so its power
window (4,427.0 to 21,089.5 ns) did not move. The idle run's new cases follow
its power window. The workload run is unchanged (1,024 cycles per problem,
power window 7,185.1 to 19,682.0 ns).

Checks seen to fail
-------------------

We changed a copy of the patched RTL by hand, one change at a time, and ran
all twelve runs on it. Every change failed at least one run.

.. list-table::
   :header-rows: 1

   * - Change
     - Runs failed
     - First failure
   * - ``irq`` not masked by ``cfg_rst_n``
     - 3 (resets)
     - ``irq is 1 while cfg_rst_n is low``
   * - ``DONE`` event held one core cycle
     - 6
     - ``quarter: irq is 0 just after a cfg_clk edge, expected 1``, and in idle ``the wake sweep did not reach the single-cycle IDLE``
   * - ``PARAM[15:8]`` reads 1
     - 12
     - ``PARAM reads 00000102, expected 00000202``
   * - A clear of ``DONE`` wins over its set
     - 1 (idle)
     - ``irq rose 0 times for DONE with a clear 0 cycles from its set``
   * - ``IRQ_ENABLE`` written with ``wstrb[0]`` low
     - 2 (stream)
     - ``irq is 0 just after a cfg_clk edge, expected 1``
   * - ``IRQ_ENABLE`` not reset
     - 3 (resets)
     - ``register 1c reads 00000011, expected 00000000``
   * - Word 7 answers ``DECERR`` on write
     - 8
     - ``write to 1c answered 3``
   * - ``IDLE`` history flop stuck at 0
     - 6
     - ``irq is 1 just after a cfg_clk edge, expected 0``
   * - ``DONE`` cleared with ``wstrb[0]`` low
     - 2 (stream)
     - ``STATUS reads 00000100, DONE must be set``
   * - ``DONE`` left out of ``irq``
     - 7
     - ``irq is 0 just after a cfg_clk edge, expected 1``
   * - ``IRQ_ENABLE`` reads back 5 bits
     - 5
     - ``register 1c reads 0000001f, expected 0000003f``
   * - ``DONE`` read at bit 7
     - 12
     - ``STATUS reads 00000090, with reserved bits set``
   * - ``DONE`` not reset
     - 4
     - ``STATUS reads 00000220, DONE cannot be set``
   * - ``DONE`` never set
     - 12
     - ``STATUS reads 00000110, DONE must be set``

Runs
----

Every run below used four threads. The coverage and mutant figures come from
the patch of commit 5e8f396, and the last commit of the patch changed one
comment, after which the bench run was repeated.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make eco-sources``
     - patches applied
     - 0.2 s
   * - ``signoff run signoff/stap_irq.toml --only lock,design,bench -j 4 --out build/signoff/stap_irq.bench``
     - design and bench pass (16 of 16), lock not applicable
     - 25 to 29 s in three runs (bench check 23 to 28 s, its build included)
   * - All twelve runs in the simulator, without the build
     - pass
     - 8.9 s (numeric 2.0 s, config 1.1 s, each other run 1.0 s or less)
   * - ``--only coverage --out build/signoff/stap_irq.coverage``
     - pass
     - 31 s
   * - ``--only mutants --out build/signoff/stap_irq.mutants``
     - pass
     - 5 min 14 s
   * - ``--only mutants --seed 2 --out build/signoff/stap_irq.mutants_seed2``
     - pass, not binding
     - 5 min 45 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 18)
     - Run 19
   * - Mutants caught, all (bar 26)
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control (bar 14)
     - 18 of 20
     - 18 of 20
   * - Coverage, lines
     - 100%
     - 100% (1,639 of 1,639)
   * - Coverage, branches
     - 99.6%
     - 99.6% (807 of 810)

The top has no extra bench, so the mutant figures are those that count at a
release. The survivors are the five of release 1.0 (mutants 8, 9, 21, 109 and
110), whose port traces run 12 found unchanged. The three branches not
reached are also those of 1.0: an FP32 exponent of 255 at either FMA input,
and a saturation count that reaches 0xFFFFFFFF.

Open points
-----------

- Neither draw placed a mutant in the interrupt logic, so the hand-made
  changes above stand in for it. The second draw caught 26 of 30 and 18 of 20.
  Its survivors (loader discard end, output buffer count, a solve wait
  constant, an FMA zero sign, and the solve's result tag and row reset) all lie
  in 1.0 logic.
- The gate-level check was not run. It needs the synthesized and the final
  ECO netlists.
- The lock check had no locked limits beside this worktree and was not
  applicable.
- The window of the 1.0 flags is the bench's bound, not the core cycle of the
  event, and shows in the open cycles of config and stream.
- We found no case in which the patched RTL disagrees with the specification.
