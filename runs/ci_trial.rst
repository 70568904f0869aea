CI trial on a clean clone
=========================

We ran ``make ci`` once on a clean clone of the repository, to see that CI
builds from its own checkout and to time it. At that time the target stopped
at the first step that failed.

Mutants of the lane
-------------------

The testbench passed at both levels (7 of 7 runs for the lane, 16 of 16 for
the top), and CI then stopped at the lane's mutant check, 1 min 58 s in:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 78 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)
           note: survivor 100 (control): rtl/stap_cov_lane.sv:422: res_last stuck at 1 in 'res_valid && res_ready && res_last', in the logic of busy

Several lane outputs (``busy``, the result valid after reset, the last flag)
are not visible at the top's ports, so the top's testbench cannot catch a
mutant there. We added a bench of the lane's own ports as an extra bench of
the lane's sign-off. It drives the lane from 19 generated cases (empty sets,
full-scale inputs, every loading corner, rounding ties and every magnitude
length of the converter), with clears and resets in every phase, and checks
every result and the handshake in each cycle. The lane then covers every line
and branch.

The rest of the steps
---------------------

We ran the remaining steps by hand on the same clone: synthesis, placement of
both levels, early sign-off on the lane's netlist and the top's placed DEF,
and the placed equivalence. They took 5 min 16 s. Early sign-off gave
SIGNOFF PARTIAL on both levels with no failure, and the placed top was proved
equal to the RTL. The floorplan check then failed on the top:

.. code-block:: text

   FAIL scan: 58 flops with SE off the scan enable, such as u_regs/g_staging[1].g_byte[3].g_flop.value[1]$_DFFE_PP_
   FAIL scan: net u_wapply/_00857_ feeds 0 scan loads
   FAIL scan: net scan_out[6] feeds 0 scan loads
        scan: 8205 flops, chains core0 1873 (1875 inversions), core1 1873 (1963 inversions), core2 1873 (1875 inversions), core3 1870 (1900 inversions), cfg 716 (718 inversions), lane0 1 (0 inversions), lane1 1 (0 inversions)
   check_floorplan: stap FAILED, 8 faults

Both faults were in the check, not in the layout. Repair drove part of the
scan enable through ``CKINVDC`` inverters, which the check did not take for
repeaters, so 58 flops read as off the enable. The new AND gate at the end of
each top chain stopped the chain trace, which is why both lane chains read as
one element long. The check now follows both, and the placed top passes with
all seven chains traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial
     - After the fixes
   * - Lane mutants caught, all
     - 29 of 30
     - 30 of 30
   * - Lane mutants caught, control (at least 14)
     - 13 of 20
     - 17 of 20
   * - Floorplan check, lane
     - passed
     - passed
   * - Floorplan check, top
     - 8 faults
     - passed

Not checked here
----------------

- Early sign-off of the lane ran on its synthesized netlist, although the
  lane had been placed, because the layout include names no placed DEF for
  the lane. Its placement was judged only by the floorplan check.
- The make target now runs every step even when one fails, and ends with a
  count of passed and failed steps. The full ``make ci`` was not repeated on a
  clean clone in this run, so its total time is not known from it.

Second trial
------------

After the lane's own bench and the floorplan-check fix, the whole CI script ran on a clean clone of commit e54f408, with a copy of the locked limits beside it and an empty home folder:

.. code-block:: text

   ci: model-check passed
   ci: bench passed
   ci: mutants passed
   ci: synth passed
   ci: ci-layout passed
   ci: early passed
   ci: equiv-placed passed
   ci: ci-settings passed
   8 passed, 0 failed

   real    8m29.257s

The layout step built the lane to its final views and the top through detailed placement at eight threads.
