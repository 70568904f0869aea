Run 41: clock trim of the routed top
====================================

The 1.3.2 top of run 40 missed two clock figures. The nominal register skew
was 46.7 ps at SS, above the 42.4 ps of the 1.3 layout that the locked open
item holds it to, and one scan neighbour pair lay 9.7 ps apart at FF against
8 ps.

Cause
-----

The tree is built and balanced on placement estimates. Against sign-off's
extraction of the routed layout, whole branches came out several ps off the
plan: the loader's registers 7.6 ps before the mean, ``u_lane0``'s 7.9 ps
before it and 5.2 ps before ``u_lane1``'s, and the engine's 9 ps after it. The
router's own extraction does not help there. On the same layout it differs
from sign-off's by 1.4 ps on average at SS and by up to 4.8 ps at single
leaves, and it reads the four latest registers 4 ps early. The scan pair over
8 ps was a step from a leaf behind a ``BUFx2`` leaf pad, which the estimates
had put under 2.6 ps.

The wires that sign-off extracts are reproduced exactly by
``scripts/handoff_layout.tcl``, which the lane's views already use. On the
routed top, its arrivals equal sign-off's to the last digit at SS and at FF at
all 12,830 registers.

Fix
---

A new top stage between the ECO and the finish (``11_trim``):

- extracts the ECO stage's wires as sign-off does, and times the top flat
  with its lanes (``flow/trim_arrivals.tcl``);
- tries every other threshold-voltage flavour of each of the top's 3,677
  clock cells and notes the change at every register and clock gate below it,
  at SS and at FF;
- takes one swap at a time, the one that narrows the SS register spread most
  (``scripts/clock_trim.py``), while every scan neighbour step at FF stays
  under 6.5 ps, the means stay near the designed arrival, the slew at a
  swapped cell's loads stays under 58 ps, and no hold slack at FF or setup
  slack at SS on the paths under 15 and 30 ps falls below 3 and 5 ps;
- times the swaps again in both modes at SS, TT and FF, and fails where the
  spread, the steps, the means or a worst slack came out worse than foreseen.

The flavours share one footprint and one set of pin shapes, so the swaps move
no cell and no wire. On the 1.3.2 layout the stage took 22 swaps in about
4 minutes: 12 cells to SLVT (``BUFx12f``, ``BUFx8`` and one ``BUFx4``, on
the late engine, weight-apply and ``cfg_clk`` subtrees) and 10 to RVT (the
first buffers of ``u_lane0``'s and the loader's branches, and fine-gate
subtrees and leaves that arrived early or began a wide scan step). The list is
``build/stap/trim/swaps.tsv``.

Results
-------

Main build, the 1.3.2 layout before and after the trim, both on sign-off's
extraction. The trimmed top ran ``signoff --only parasitics,slack,clocks,electrical,equiv,structure``
(6 passed) and the register skew check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Foreseen
     - After
   * - Nominal register skew, SS
     - 46.7 ps
     - 34.7 ps
     - 34.7 ps
   * - Scan neighbour skew, FF
     - 9.7 ps, 1 pair over 8 ps
     - 6.1 ps
     - 6.1 ps, none over
   * - ``core_clk`` / ``cfg_clk`` mean at SS
     - 322.6 / 324.2 ps
     - 323.7 / 323.7 ps
     - 323.8 / 323.7 ps
   * - Flat hold, func and shift FF
     - +3.4 ps
     - +4.7 ps
     - +4.8 ps
   * - Flat setup, func SS
     - +6.0 ps
     - +5.1 ps
     - +6.0 ps
   * - Top hold FF / setup SS (sign-off, lane views)
     - +3.4 / +21.2 ps
     -
     - +4.8 / +21.2 ps

.. code-block:: text

   register_skew: PENDING nominal register skew at SS 34.7 ps (limit 10.0 ps, pending as nominal_register_skew: ...)
   register_skew: PASS scan neighbour skew at FF 6.1 ps (limit 8.0 ps), 12663 pairs, 0 over
   PASS  clocks       16 of 16 items passed
   PASS  slack        42 of 42 items passed

The engine branch alone still spans 304.8 to 339.5 ps, from fine clock gates at
different depths of its tree, and no further swap narrows the spread within the
limits above. The first version of the choice left out the lanes' registers,
because it followed their clocks only to the lane's port; a swap on the trunk
then moved them unseen, and the trial read 38.7 ps against 34.7 ps foreseen.

Bad inputs
----------

The stage's own judgement was run on inputs made from the good ones by hand:

.. code-block:: text

   one more swap (the trunk's root-gate driver to RVT):
   clock_trim: FAIL spread 42.0 ps against 34.7 ps foreseen
   clock_trim: FAIL the mean arrivals lie off the designed one
   a func FF log edited to a worst hold slack of 1.0 ps:
   clock_trim: FAIL func FF hold slack 1.0 ps, under 3.0 ps
   the shift TT log left out:
   clock_trim: FAIL the timing runs before (12) and after (10) the swaps do not match

Not checked here
----------------

Power, IR, DRC, LVS and the bench on the trimmed top are left to the release
run (run 42). The leakage of the 12 SLVT cells was not estimated.
