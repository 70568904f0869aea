Run 12: mutants and coverage on the benches that count at a release
===================================================================

A release run counts only the design's own bench. For the lane that is the
top's testbench with the lane as ``dut.u_lane0``, so the bench of the lane's
own ports, an extra bench of the lane's sign-off, does not count there. In
run 07 the top's testbench alone caught 13 of the lane's 20 control mutants,
one short of the bar of 14:

.. code-block:: text

   note: control: 65.0% by the design's own bench alone, which is what binds at a release

We took each lane control mutant that the top's testbench missed (numbers 90,
96, 100, 101, 102, 106 and 108 of the lane's draw) and worked out from the RTL
what it changes at the top's ports. We then compared the top's port traces
(both streams, the AXI4-Lite outputs and the scan outputs) in all twelve runs
of the top's testbench with and without each mutant.

Cause and fix
-------------

Only mutant 102 changes the ports. It inverts the next value of ``res_valid``
outside reset and clear. Every result still reaches the matrix memory, but
each one is offered a cycle late against the alternating ``res_ready`` of the
two lanes, so the covariance stage grows by six cycles. The results stay
right and only the timing moves. At steady input the packets of a full set
then end 655 or 656 cycles apart instead of 649 or 650. The workload run now
fails a spacing above 650 cycles inside a set, and the specification gives
that figure ("Problem pipeline"). The check was seen to fail on the mutant:

.. code-block:: text

   BENCH FAIL workload: packets 0 and 1 of one set ended 655 cycles apart (at most 650) (core edge 27568, 28037545)

The other six leave every port trace identical in all twelve runs, and we
found no input that could change that:

- 90 and 106 change ``res_data`` and ``res_addr`` only while ``res_valid`` is
  low. The matrix memory takes them only with ``res_valid`` and ``res_ready``,
  and the lane's interface leaves them free while ``res_valid`` is low, so the
  lane's own bench misses them too.
- 96 clears the imaginary addend in idle cycles instead of holding it. A held
  product could reach a result only if a snapshot arrived during a
  conversion, which neither the top nor the lane's interface allows.
- 100 drops ``busy`` when the first result is taken instead of the last. At
  the top ``busy`` feeds only the assertion that ``clear`` never meets a busy
  lane, and an early fall cannot trip it.
- 101 never clears ``finish_pending``, so the lane converts its accumulators
  again after each conversion. The repeated results carry the same values to
  the same addresses, and the top stops taking results once both lanes have
  sent their last one, until the next ``clear`` drops the rest.
- 108 recomputes ``add_last`` in every cycle, which matters only if the
  conversion stalls in the cycle after its last read. At the top
  ``res_ready`` alternates between the lanes through the whole result phase,
  and a lane can stall only on its first result. In the twelve runs neither
  lane stalled between its first and its last result.

The lane's own bench catches 100, 101, 102 and 108. On the top's testbench
the lane now stands exactly at the bar of 14. No further case in that
testbench can raise it, because the top drives the lane in one fixed pattern.

Results
-------

Both levels were run with ``--only lock,design,bench,coverage,mutants`` at
three threads (run 12). ``--release`` cannot be combined with ``--only``:

.. code-block:: text

   SIGNOFF ERROR: a release runs every check: drop --only

The figures that count at a release are therefore taken from the notes that
give each share on the design's own bench alone. The top has no extra bench,
so its figures are the same either way.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 117 s
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 70.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 07 (lane) and 10 (top)
     - Run 12
   * - Lane mutants, all, with the lane's own bench
     - 30 of 30
     - 30 of 30
   * - Lane mutants, all, top's testbench alone (bar 26)
     - 29 of 30
     - 29 of 30
   * - Lane mutants, control, with the lane's own bench
     - 17 of 20
     - 17 of 20
   * - Lane mutants, control, top's testbench alone (bar 14)
     - 13 of 20
     - 14 of 20
   * - Lane coverage, lines and branches, top's testbench alone
     - 100% (193 of 193), 100% (92 of 92)
     - 100% (193 of 193), 100% (92 of 92)
   * - Top mutants, all (bar 26)
     - 27 of 30
     - 27 of 30
   * - Top mutants, control (bar 14)
     - 18 of 20
     - 18 of 20
   * - Top coverage, lines
     - 100% (1,614 of 1,614)
     - 100% (1,614 of 1,614)
   * - Top coverage, branches
     - 99.6% (797 of 800)
     - 99.6% (797 of 800)
   * - Bench runs, time of all runs together
     - lane 1.2 s, top 2.7 s
     - lane 1.2 s, top 3.1 s

The recorded bench figures did not move: 1,024 cycles per problem, the power
window from 7,185.1 to 19,682.0 ns, and a capacity of 637.5 cycles per problem.

The top's survivors are the same five as in run 10: mutants 8 (bit 19 of the
rsqrt's low partial product stuck at 0), 9 (the matrix memory's write clock
inverted), 21 (one leading-zero count of the FMA's normalizer changed), 109 (the set
index of a lane read taken outside a grant) and 110 (the first result tag of
the solve kept through reset). Their port traces were identical in all twelve
runs as well. Mutant 9 moves each write half a cycle earlier, and no address
is read in the cycle that writes it. Mutant 109 differs only when the
covariance set changes in a grant cycle, and the set changes only between
problems, when no lane read is granted. Mutant 110 keeps a stale result tag
through a core reset. In a trial copy of the resets run we placed a core
reset at four points of a solve's issue stream, and the ports still did not
change. We did not trace where the stale result goes. Mutant 21 acts only
when the leading one of the FMA's 74-bit sum falls at bit 11, 36 bits below
the top of the product, so the product and the addend must agree in about 35
bits. Mutant 8 reaches a result only through a borrow into the kept bits of
the rsqrt's product. We wrote no case for these two.

CI
--

``make coverage`` runs the coverage check of both levels into its own
folders, and CI runs it after the mutants. We timed the steps that the new
check and the new step touch with ``make STEP THREADS=3``, since three threads
were all that this run could use. CI runs them at eight.

.. list-table::
   :header-rows: 1

   * - Step
     - Time at three threads
   * - ``bench``
     - 47 s
   * - ``mutants``
     - 7 min 4 s (lane 81 s, top 340 s in the check)
   * - ``coverage`` (new)
     - 1 min 3 s and 1 min 10 s in two runs

Not run
-------

- The whole ``signoff run signoff/stap_cov_lane.toml --release`` and the
  top's, since a release runs every check and only one whole run may go at a
  time.
- ``make ci`` as a whole, at the eight threads that CI uses.
- The gatesim check with the new check in place. As a trial we built the
  workload run on the final netlists of both levels from the last sign-off
  runs, and it passed from three random starts and from all ones, with a
  longest spacing of 650 cycles. The synthesized netlists were not tried.
