Run 20: directed cases for the top's surviving mutants
=======================================================

The release 1.0 mutant run of the top caught 27 of 30 mutants over all modules and 18 of 20 in control logic (run 18). We took three of the survivors, two in the factor-and-solve engine's arithmetic and one in its reset, and worked out from the RTL what each changes. The release 1.0 RTL and testbench stay as they are. The new cases go into the numeric run of the release 1.1 testbench as ``eco/bench_numeric.patch``, which touches only that run's code, with their data in ``tests/cases/directed.hex`` (see the README there).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
     - Change
     - Outcome
   * - 8 (all)
     - ``stap_rsqrt.sv:206``
     - ``u_solve.rsqrt.part_low[19]`` stuck at 0
     - caught by directed case 0
   * - 21 (all)
     - ``stap_fma.sv:185``
     - bit 5 of the count constant inverted in ``u_solve.fma_0``
     - caught by directed case 1
   * - 110 (control)
     - ``stap_solve.sv:610``
     - reset of ``u_solve.tag_valid[0]`` lost
     - not observable at any port, stays a survivor

Mutant 8: the rsqrt's low partial product
-----------------------------------------

The reciprocal square root runs its five Newton products through one multiplier, with the multiplier operand split at bit 14 into two partial products that the next cycle adds. Each step keeps a window of the sum (from bit 24 for U, 28 for T and 29 for Y). Bit 19 of the low partial product reaches the window only through a carry, which needs the sum's bits below the window to be less than 2^19. No pair of the case set gives a pivot for which this changes an output beat.

We ran the rsqrt over every fraction of both exponent parities with the bit forced to zero. It changes the result for 7,306 of the 2^24 operands, always by one LSB. In a diagonal matrix with unit steering a one-LSB change of r(0) reaches an output only if it moves w(0) = r(0)^2 across a rounding step of its 18-bit value. We kept the pivots for which it does and took 0x4E980F23. Its fourth product (X times T1) has 419,632 below the window, so the mutant gives r(0) = 0x37EAE044 instead of 0x37EAE043. Directed case 0 makes this the first pivot of a diagonal matrix (configuration 0, loading 2^20) whose other diagonal entries are larger, so w(0) sets the shared exponent, and cells 32 to 63 carry 16-bit samples on degree 0.

Mutant 21: the FMA's normalization count
----------------------------------------

As the mutant analysis reads the RTL, the leading-zero count is a priority chain over the 74-bit sum whose top two count bits come from one 6-bit select. Bit 5 of that select is bit 6 of the count, so the mutant gives a count of 126 instead of 62 when the sum's leading one is bit 11. The normalized sum is then zero, the exponent 64 too low and the mantissa lost. The sum field has the product's LSB at bit 0, so bit 11 needs a cancellation down to 2^-36 of the product. No pair of the case set gives FMA 0 such a sum in a way that changes an output.

The Cholesky update A(1,1) - L(1,0)^2 is such a cancellation when the 2x2 block is singular, because the exact result is zero and the FMA returns the rounding residue. Directed case 1 (configuration 1, loading 0) puts the same two samples on degrees 0 and 1, so the block is singular, and keeps degrees 2 to 7 apart. We swept the power of the two samples and took 969,238,272, for which the residue is positive and 2,399 units of the product's LSB. The pivot of column 1 is then 0x3C15F000 (about 0.0091) and r(1) = 0x412740DB. The mutant turns the pivot into 2^-71, so every weight grows by about 2^64 and the shared exponent (``m_axis_tuser``) changes from 0x82 to 0xC2 in every beat.

Mutant 110: a stale result tag across a core reset
---------------------------------------------------

The mutant keeps ``tag_valid[0]`` through the core reset, while ``tag_valid[1..3]`` are still cleared. In every other respect the engine resets as before. We traced it as follows.

- ``tag_valid[0]`` is 1 at the reset only if the engine issued an operation in the cycle before, that is during a solve. The tag registers have no reset, so they then hold the destination of the last operation issued before the reset (cache entry, vector entry, matrix address, the rsqrt start, or a mix of these).
- All clock gates are forced open while the reset is asserted. After the logic reset rises, the engine branch sees exactly one more edge, which moves the stale 1 into ``tag_valid[1]``, and then stops because the engine is idle.
- The branch next runs when the lanes of the first good problem after the reset deliver their results (``engine_run = solve_busy || cov_results``). The stale tag reaches ``done_valid`` on the second edge of that wake, and a stale ``to_mem`` becomes a write into matrix 0 on the fourth. After a core reset both the lanes and the engine use matrix 0.
- The lanes may write only once ``engine_live`` is up, two cycles after the wake request, and their first result leaves the conversion pipeline later still. Across every wake in the numeric run, one reset run and one frame run the first lane write came 13 or more edges after the wake edge, so the stale write always lands first and is overwritten, because the lanes write all 36 lower-triangle addresses. A stale address in the upper triangle (possible only from a random power-up state) is never read.
- A stale ``to_vector`` or ``to_cache`` write is replaced before use, because ``vector`` is loaded with the steering vector at the solve start and ``cache`` in each column's scale phase. A stale rsqrt start in the idle phase leaves ``failed``, ``recip_pending`` and ``recip_ready`` cleared by the idle phase, and the rsqrt has finished its 16 cycles long before the next pivot. The write and the lane writes never meet in one cycle, so the matrix memory's assertion cannot fire.

No output, status flag or register can therefore differ from the specification, and every state that the stale tag changes is overwritten before it is read. It is not a latent fault of release 1.0, whose reset clears ``tag_valid[0]``, and no test can catch the mutant. The bench's reset runs never reset the core during a solve. We added such a reset to a copy of the testbench and moved it from 1,800 to 2,400 cycles after a single problem's first beat, mostly in 50-cycle steps. From 2,000 to 2,200 the reset met the solve and the mutant kept a stale tag. Two of these tags wrote the matrix (address 0x2A at 2,050 and 0x2C at 2,150), each 10 cycles before the first lane write, and the others a vector entry or nothing. Every run passed. That copy is not committed, since it cannot fail on either RTL.

Runs
----

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder (for 21, as a parameter set on ``fma_0`` alone). Each run used a design description in the build folder that names that copy and the patched testbench, or the 1.0 testbench for the before column, and a sign-off configuration that includes ``signoff/stap.limits.toml`` and otherwise follows ``signoff/stap.toml``. Every run was ``signoff run CONFIG --only design,bench -j 4 --out build/signoff/NAME``. The times are wall-clock times of the whole command, with the simulator's build.

.. list-table::
   :header-rows: 1

   * - RTL
     - 1.0 testbench
     - Patched testbench
   * - 1.0
     - pass (run 18)
     - pass, 12 of 12 runs, 21.9 s
   * - mutant 8
     - pass, 26.5 s
     - numeric run fails, 21.1 s
   * - mutant 21
     - pass, 24.8 s
     - numeric run fails, 20.0 s
   * - mutant 110
     - pass, 29.7 s
     - pass, 20.1 s

.. code-block:: text

   mutant 8:  BENCH FAIL numeric: problem 16 configuration 0, output beat 16: expected tuser 60 tdata 1d0416401b82d3e1, got tuser 60 tdata 1d0416401b82d3e0
   mutant 21: BENCH FAIL numeric: problem 17 configuration 1, output beat 0: expected tuser 82 tdata 0d63054a0380ff6d, got tuser c2 tdata 0fae06320419ff54

On the 1.0 RTL the numeric run now prints ``directed cases checked: 2 of 2``. It simulates 108 us instead of 106 us, in 0.70 s of wall time, and the twelve runs together took 3.9 s of simulator wall time against the 40 s limit. With the two extra problems the run's capacity figure moves from 637.5 to 643.4 cycles per problem, which is within the 2% of ``runs/signoff.csv``.

We then ran the sign-off mutant analysis on the 1.0 RTL with the patched testbench (``--only mutants -j 4``, 288 s). It drew the same 50 mutants as the last sign-off run and now catches 8 and 21 in the numeric run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 288 s
   all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control pass 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
           note: survivor 9 (all): rtl/stap_sram_64x64.sv:13: u_mat.g_matrix[0].u_sram.rclk inverted at pin wclk of u_mat.g_matrix[0].u_sram.u_macro
           note: survivor 109 (control): rtl/stap_snap_mem.sv:136: u_snap.lane_grant inverted as the condition of 'lane_set_first <= lane_set;', in the logic of u_snap.lane_set_first
           note: survivor 110 (control): rtl/stap_solve.sv:610: u_core_reset.logic_second inverted in 'tag_valid[n] <= 1'b0', in the logic of u_solve.tag_valid

The new checks were each seen to fail once on a bad input. The testbench stops with ``tests/cases/directed.hex is missing or out of range`` when the file is absent and with ``case 1 is incomplete`` when it is cut short. ``gen_directed.py --check`` fails on one changed digit, and the generator's assertions fail on a changed pivot or sample.

Open
----

- Mutant 110 stays a survivor in the control draw (18 of 20 with 109). Showing it harmless needs the gated engine clock and a whole covariance phase, which the mutant analysis does not decide in its minute.
- Mutants 9 (all) and 109 (control) were not looked at here.
- The directed cases ran on the RTL alone. Gate-level simulation, coverage and the full sign-off of release 1.1 were not run. They take the cases once the 1.1 testbench is built from the patches in ``eco/``, after the interrupt cases.
