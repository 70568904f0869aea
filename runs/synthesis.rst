First full synthesis
====================

This run decided the lane count. It is the first synthesis of the whole RTL,
both levels, at the slow corner (SS, 0.63 V, 100 C) with the functional
constraints. It was made by ``make synth`` and ``make figures``, which run the
settings and tool versions of tools/README.rst. The RTL was the first
complete version of all 20 files, with ``LANES = 2``.

Setup
-----

- Libraries: RVT, LVT and SLVT at SS, with the SRAM views last.
- Flip-flops: DFFHQN only, so that every one has an SDFH twin for the scan
  swap. The four asynchronous flops of the reset synchronizers use
  DFFASRHQNx1.
- Registers are kept by name and polarity.
- Clock gates: the root gates of the RTL, and inferred ICGx1 gates for
  enables of four bits or more.
- The lane is synthesized alone. The top keeps it as a black box, timed by a
  model that is written from the lane's netlist.

Cells per unit
--------------

Counts are standard cells, the memories and lane instances excluded.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``u_solve`` (factor and solve, both FMAs and the rsqrt)
     - 15,230
     - 15,000
   * - ``u_wapply``
     - 10,827
     - 8,000
   * - ``u_bank``, ``u_regs``, ``u_seq``, ``u_train``
     - 5,785
     - 7,000
   * - ``u_loader``, ``u_snap``, ``u_mat``, ``u_out``
     - 3,024
     - 6,000
   * - top level (snapshot bus registers, root gates, resets, wake)
     - 3,049
     -
   * - top without lanes
     - 37,915
     - 36,000
   * - ``stap_cov_lane``, each
     - 7,158
     - 8,000
   * - whole block at two lanes
     - 52,231
     - 52,000

The standard-cell area is 5,684 um2 at the top and 1,311 um2 in each lane,
8,307 um2 in all before the scan swap. The memories take 5,962 um2.

Lane count
----------

We synthesized the lane and the top again with ``LANES = 3`` in a scratch
copy of the package. At three lanes each lane owns 12 elements instead of 18,
so it is smaller, but the block grows by a third lane.

.. list-table::
   :header-rows: 1

   * - LANES
     - Lane (cells)
     - Top without lanes
     - Whole block
     - Distance from 52,000
   * - 2
     - 7,158
     - 37,915
     - 52,231
     - +231
   * - 3
     - 6,315
     - 38,066
     - 57,011
     - +5,011

Two lanes come nearest the planned size, so ``LANES`` stays at 2.

Shares
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Whole block
     - Target
   * - SLVT cells
     - 8.2%
     - 10.7% (5,605 of 52,231)
     - at most 25%
   * - Flip-flops behind a clock gate
     - 98.7%
     - 99.1% (12,598 of 12,712)
     - at least 92%

A lane's flops all count as gated in the block, since the lane's clock comes
from its root gate. The 114 flops on the free trunk are the sequencer's (61),
the AXI4-Lite handshake (16), the root-gate enables and their neighbours at
the top (11), the training and snapshot arbiters (16), the reset synchronizers
(8) and the input wake (2).

Timing
------

These slacks are the synthesis estimate of the layout (wires, clock tree and
port buffers estimated, no repair), at 1,017 ps with 30 ps of uncertainty and
the 5% derate.

.. list-table::
   :header-rows: 1

   * - Level
     - Worst path
     - Slack
   * - ``stap_cov_lane``
     - ``add_select[17]`` to ``acc_re[17][24]`` (accumulator select and 41-bit add)
     - 1 ps
   * - ``stap_cov_lane``
     - ``col_re[4]`` to ``re_low[24]`` (16x8 partial products)
     - 4 ps
   * - ``stap_cov_lane``
     - ``conv_value[1]`` to ``mag[40]`` (negation for the magnitude)
     - 6 ps
   * - ``stap``
     - ``u_wapply/xa_re[1]`` to ``u_wapply/im_low[27]`` (18x8 products)
     - 4 ps
   * - ``stap``
     - ``u_solve/rsqrt/part_low[16]`` to ``u_solve/rsqrt/y_q[25]`` (Newton step)
     - 4 ps
   * - ``stap``
     - ``u_out/m_axis_tvalid`` to the port
     - 5 ps

Both levels meet the clock in the estimate, with almost nothing to spare. The
lane's accumulator select drives 80 loads from one flop, which the estimate
counts as buffered. The output port path is short in the estimate only
because it charges the gated branch's whole clock tree to the port, whereas
sign-off counts port budgets from the mean arrival.

Equivalence and constraints
---------------------------

- Both netlists were proved equal to the RTL (``make equiv-synth``), the lane
  in about 10 s and the top in about 20 s.
- The top's RTL reads ``cache`` past the end of ``[1:7]`` in
  ``stap_solve`` (line 543), where simulation gives x. The top's check
  therefore lets an x of the RTL match any value.
- ``signoff run --early`` on each netlist gave SIGNOFF PARTIAL with no
  failure.

Not checked here: hold (synthesis does not time it), placement and the clock
tree.
