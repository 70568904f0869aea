Run 25: release 1.1.1, the ECO rebuilt at any thread count
==========================================================

Release 1.1 (commit 6b3e0a8) rebuilt only with ``THREADS=8``. From a clean clone, ``make signoff`` at the Makefile's default of four threads built the lane and the 1.0 top, and then the comparison of the 1.0 and 1.1 netlists listed six changed registers (``bresp[1:0]``, ``rresp[1:0]``, ``rdata[8]``, ``rdata[9]``) where the increment patches twelve, so that the ECO's first stage stopped. In a build folder first built at four threads, a second call at eight stopped again, because the list's file was not remade when the thread count changed. Release 1.1.1 changes the flow and not the design: the final DEFs of all three layouts are those of release 1.1, byte for byte.

Cause
-----

The 1.1 netlist holds 11 registers that the 1.0 netlist lacks (``done``, ``irq``, ``irq_enable[5:0]`` in the register file and ``done_first``, ``done_second``, ``idle_seen`` in the sequencer) and one more inferred clock gate. Synthesis numbers the gates that it infers in the order that it meets them, so the new gate shifted the numbers of the gates after it. Pairing by name then failed for those registers and gates, and the equivalence checker paired the rest by behaviour, which came out differently at four threads than at eight. The flow's two comparisons were:

- register by register, with clock gates as cells: inconclusive, six failing points, "points rest on registers without partner and were not compared in full";
- with clock gates as enables: not equivalent, with registers without partner, 602 failing points found and 16 reported. The pairing had matched bits of ``g_staging[3]`` with ``commit_pending``, and ``rdata[5:0]`` were not among the 16.

The script that read the two reports took the inconclusive one and the truncated list as complete lists. The reports' lines are in ``tools/logs/equivalence_changes.txt``; the lines above were made again here with the 1.1 jobs at four threads.

Fix
---

- The registers that only 1.1 holds are cut out of its netlist, each one's output driven by a new input that the 1.0 netlist also gets, unread, and the inferred clock gates of both netlists are named after the first instance that each clocks (``scripts/cut_registers.py``). Every register then pairs by name: 9,412 stores on each side, no register without partner.
- The first comparison (register by register, clock gates as cells) must end "not equivalent" with no reason, no register without partner, no note and every failing point that it found listed. Each listed point is shown to differ by a trace. Its 12 points are the data pins of ``bresp[1:0]``, ``rresp[1:0]``, ``rdata[5:0]``, ``rdata[8]`` and ``rdata[9]``.
- The second comparison cuts those 12 registers out of both netlists as well, and must prove the rest equal, with a checked certificate: 21,631 points. The list is then complete, whatever points the first comparison's search left undecided. Either comparison that gives no such answer stops the step and says why.
- Every equivalence proof of the flow (synthesis of both levels, the placed top in CI) now passes only when its report shows a decided proof: the verdict, a checked certificate, every comparable point compared, no difference and no truncated list (``tools/equivalence/report.py``).
- Every tool run takes ``TOOL_THREADS`` (8), whatever ``THREADS`` says. ``THREADS`` sets only the sign-off command's jobs. The count is among the summed inputs of each synthesis, layout and equivalence stage, so a stage built at another count is redone; the list of changed registers has its own stamp, with the count and the budget.
- In ``doc/images/stap_irq.png`` the root gates' square and name are drawn after the ECO's cells, the name east of the square, so the ECO's cells no longer cover it.

Seen to fail
------------

- ``make equiv-report-check`` (``tools/equivalence/test_report.py``, a CI step) writes 19 reports and runs the reader on each: it passes the good ones and fails the bad ones, among them an inconclusive report with registers without partner and 4,568 undecided points and a report of 602 failing points with 16 listed, as the four-thread comparisons gave. Two probes that took one check out of the reader (registers without partner; the listed against the found count) each made the test report a wrong result.
- On the real four-thread reports of the 1.1 jobs, the reader failed both: "verdict INCONCLUSIVE, exit 2" and "reasons given: unmatched-registers".
- With ``rdata[9]`` taken out of the list, the proof ended "not equivalent" at ``rdata[9]``'s data pin, and the step would stop there.

The thread count
----------------

- The first comparison, run 12 times side by side at 1, 2, 4, 8, 12 and 16 threads, listed the same 12 points every time. The points that its search left undecided went from 0 to 21,646 of 21,658 with the load and the count. The proof, 12 times side by side at one thread, was equivalent every time.
- The make step at ``TOOL_THREADS`` 1, 4, 8 and 16 in the main build gave the same list.
- A second clean clone of the release commit was built at four tool threads (below): the lane's synthesis and each of its stage DEFs, the list of changed registers and the final DEFs of the lane, the 1.0 top and the ECO are byte for byte those of the first clone and of release 1.1 (run 24). The GDS files differ only in the date fields that the writer stamps into each cell (1,002 bytes of the lane's 16,957,172). So the only result found to depend on the thread count was the equivalence search; synthesis, placement and routing gave the same result at four tool threads as at eight.

SHA-256 of the final DEFs, the first 16 digits, the same in run 24, in both clones of this run and in the main build:

.. code-block:: text

   efaa3b70cf40bf99  stap_cov_lane/final.def
   da1f050598838f9b  stap/final.def
   7c7136e5c2cbcd96  stap_irq/final.def

Release run
-----------

The first clean clone of commit ad1ff8d stood beside the locked limits, with an empty build folder, and ran ``make signoff`` as the README gives it: ``THREADS`` at its default of 4, so the sign-off command ran 4 jobs, and every tool at 8 threads. It took 112 min 29 s (beside the second clone's build and a CI run for part of the time) and ended with exit 0.

.. code-block:: text

   equivalence report report.json: 12 failing points on 12 registers, 0 points undecided by the sweep
   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS stap_irq: 32 passed; not applicable: antenna, faults
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.0)
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.1)

Every own check passed on both tops with the figures of runs 23 and 24: scan shift on all seven chains (chain 4 with 727 flops on the ECO), outputs after reset, flat timing (func setup +6.4 ps at SS and hold +9.5 ps at FF on both tops), the power ratios (ECO 11.06% idle and 34.85% quarter load; 1.0 11.00% and 34.81%), gated flops 99.1% (12,703 on the ECO) and SLVT 1.8%, clock slew, and the floorplan check of the lane, the 1.0 top and the ECO.

The second clean clone of the same commit, with an empty build folder, ran ``make TOOL_THREADS=4 build/stap_cov_lane/12_final.odb`` (28 s) and then ``make all TOOL_THREADS=4 THREADS=12`` (3 min 0 s), side by side with the first clone. It built the same list of changed registers and the same final DEFs, as above.

CI (``bash .ci/run``) passed on a clean clone of ad1ff8d: 11 of 11 steps, the new equivalence report test among them, in 8 min 33 s beside the first clone's sign-off. On a clean clone of 0f02859, which changes only the README and the run records after ad1ff8d, it passed 11 of 11 in 7 min 47 s.
