RTL timing margin
=================

The first placement met setup at both levels only after repair, and the top's
worst paths were select logic in front of arithmetic (``placement.rst``). This
run moved that logic in the RTL and placed both levels again. The old and the
new RTL were placed in scratch builds with the same flow, so that only the RTL
differs between the columns below.

Changes
-------

- Reciprocal square root: the step decode and the operand multiplexer (fanout
  15 to 17) fed the partial products directly. The operands now come from
  registers. The latency grows from 13 to 17 cycles and the solve from 579 to
  595 cycles, still inside its budget of 760. The output packet starts 16
  cycles later, and the throughput is unchanged.
- Covariance lane: the accumulator select is split, so each flop drives 40
  loads instead of 80.
- Weight apply: the 512-bit word select is decoded a cycle ahead of the
  alignment.

Every unit bench matched the model bit for bit after the change.

Results
-------

Slacks are at the top in the functional mode at SS, before repair, unless
stated.

.. code-block:: text

   stap before_repair PROBE rsqrt_y   -44.8 ps  u_solve/rsqrt/part_low[21]$_DFFE_PP_/QN -> u_solve/rsqrt/y_q[25]$_DFFE_PP_/D
   stap before_repair PROBE rsqrt_y     6.6 ps  u_solve/rsqrt/part_high[11]$_DFFE_PP_/QN -> u_solve/rsqrt/y_q[26]$_DFFE_PP_/D
   stap before_repair PROBE fma       -15.7 ps  u_solve/fma_1/b_q[6]$_DFFE_PP_/QN -> u_solve/fma_1/part_low_1[30]$_DFFE_PP_/D
   TIMING: timing_before_repair setup WNS -15.7 ps, TNS -78.2 ps, hold WNS -5.9 ps
   TIMING: timing_placed setup WNS 13.5 ps, TNS 0.0 ps, hold WNS -6.0 ps

.. list-table::
   :header-rows: 1

   * - Path
     - Old RTL
     - New RTL
   * - rsqrt partial products to ``y_q``
     - -44.8 ps
     - +6.6 ps
   * - rsqrt partial products to ``v_q``
     - -35.5 ps
     - +14.0 ps
   * - rsqrt partial products to ``t_q``
     - -42.6 ps
     - +16.1 ps
   * - weight apply alignment (two placements of the old RTL)
     - +36.4 ps, +50.0 ps
     - +22.3 ps
   * - lane accumulator, placed after repair
     - +70.9 ps
     - +82.4 ps
   * - top WNS
     - -44.8 ps (rsqrt)
     - -15.7 ps (FMA)

The rsqrt is no longer the limit. The worst path is now inside the FMA
(``u_solve/fma_1/b_q[6]`` to ``part_low_1[30]``), which repair closes at
placement. We left it alone, because a longer FMA costs the solve 30 to 70
cycles a stage. The weight apply's alignment now starts at the decoded word
select (``word_select[0][0]``) and reads +22.3 ps, less than either placement
of the old RTL gave. It stays positive before repair, so we did not pursue
it.

What failed
-----------

The top's placement stage stopped after repair on two unconstrained endpoints:

.. code-block:: text

   Warning: There are 2 unconstrained endpoints.
     scan_out[5]
     scan_out[6]

At that time the lane gated its own scan output with ``scan_en``, which made
the output constant in the functional mode, so the lane's timing view lost the
arc. The lane now leaves its scan output ungated and the top gates every
chain at its own ports. The placed top then met setup at +27.5 ps with no
unconstrained endpoint.

Not checked here: hold, the clock tree, routing and sign-off. The TNS after
repair and the cell areas were not kept.
