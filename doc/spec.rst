Onomichi-STAP specification
===========================

Onomichi-STAP is the clutter-suppression engine of the radio unit. It takes the angle-Doppler cube on a 64-bit AXI4-Stream, forms an 8x8 sample covariance for each problem, factors and solves it in FP32 against a programmed steering vector, and filters the problem's 64 range cells with the adaptive weights. It runs at 983.04 MHz (1.017 ns) on ASAP7 and sustains one problem per 1,024 cycles. Ports, registers and reset behaviour are in doc/interface.rst.

Data flow
---------

A problem is 8 degrees of freedom over 64 range cells: 512 complex samples in 256 beats. A snapshot is one range cell's 8 samples (256 bits, 4 beats).

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Snapshot loader
     - ``stap_loader``
     - Counts beats and writes beat ``k`` of each snapshot into SRAM ``k`` of the filling set. Frames problems as doc/interface.rst states.
   * - Snapshot memory
     - ``stap_snap_mem``
     - Eight ``fakeram_256x64`` in sets A and B of four. Address = slot x 64 + range cell. One read returns a whole snapshot. One read arbiter per set, the weight apply first.
   * - Covariance lane
     - ``stap_cov_lane``
     - One complex MAC per cycle and an exact 40-bit accumulator pair per owned element. Adds the loading to the diagonal, converts to FP32 and writes the matrix memory.
   * - Matrix memory
     - ``stap_mat_mem``
     - Two ``fakeregfile_64x64`` (1R1W). The lanes write one while the engine factors in place in the other.
   * - Factor and solve
     - ``stap_solve``, ``stap_fma`` (two), ``stap_rsqrt``
     - Cholesky factorization, forward and back substitution.
   * - Weight apply
     - ``stap_wapply``
     - Converts the weights to 18-bit fixed point with a shared exponent, and filters the 64 range cells, two complex MACs per cycle.
   * - Output
     - ``stap_axis_out``
     - Two cells a beat, 32 beats, ``tuser`` = exponent. 8-beat buffer.
   * - Control
     - ``stap_axil_regs``, ``stap_seq``
     - AXI4-Lite register file (``cfg_clk``). Sequencer for sets, matrices, units and root clock gates (``core_clk``).
   * - Wrappers
     - ``stap_sram_256x64``, ``stap_sram_64x64``, ``stap_clock_gate``, ``stap_reset_sync``
     - The only modules that name a memory macro, a clock-gate cell or a synchronizer.

Problem pipeline
----------------

The loader fills the four slots of one snapshot set while the other set serves. A set changes from filling to serving when its four slots are full, or when the input has had no beat for 1,024 cycles and the other set has been released. The quiet time counts only while no packet is in progress. A set changes back to filling after the last weight-apply read of its last problem. No frame marker closes a set.

While a set serves, its problems go through three stages in a pipeline. The covariance of problem k+1 runs during the solve of problem k, and the weight apply of problem k runs during the solve of problem k+1. The two matrix memories alternate between problems: the lanes write one while the engine factors in the other.

The stage lengths, in ``core_clk`` cycles, are:

* Covariance: ``C = 32 x 36 / LANES + 40``. Each training snapshot is read once and shared by all lanes, and each lane spends one cycle on each of its elements. The 40 cycles cover the read latency, the loading and conversion, and the writes into the matrix memory. C is 616 at two lanes and 424 at three by this count. The RTL measures 644 at two lanes, because the lanes write their results one at a time.
* Solve: ``S``, from the engine's start to its last weight. The budget is 760. With an FMA latency of 4 and an rsqrt latency of 17 the engine takes 595 cycles for every matrix without a pivot error. Its schedule does not depend on the data, and back substitution alone is a chain of 64 dependent operations (256 cycles).
* Weight apply: ``A = 64 x 8 / 2 + 24 = 280``, two complex MACs per cycle over 64 cells of 8 degrees of freedom.

At steady input (256 beats every 1,024 cycles) the other set fills in 4,096 cycles, so a full set must serve in ``C + 4 S + A <= 4,096``. With C = 616 and A = 280 this needs S <= 800, and the budget of 760 leaves 160 cycles. With the measured C = 644, S = 595 and A = 278 a full set serves in 3,302 cycles. A partly filled set of m <= 3 problems serves in ``C + m S + A <= 3,176`` cycles, so it is released before the other set can fill, and ``s_axis_tready`` never falls at steady input. Each FMA stage adds about 30 to 70 cycles to S, because the critical chain of each column and of each substitution step is a few FMA latencies long.

At two lanes the covariance is the longest stage, so the problems of a full set leave one covariance period apart. Measured at the output port at steady input (run 12), the packets of a set end 649 or 650 cycles apart (C with the start of the next covariance), and the testbench's workload run fails a spacing above 650 cycles.

Each snapshot set has one read arbiter. The weight apply has priority, and a lane read that loses waits one cycle, which the lanes' 18-cycle snapshot period absorbs. A set therefore sees at most one access a cycle.

Number formats
--------------

These rules fix every result bit. The reference model (model/stap_model.py) implements them, and the RTL matches it bit for bit.

Notation: ``x[c][d]`` is the input sample of range cell ``c`` and degree of freedom ``d``, a complex number with signed 16-bit parts. ``RNE`` is rounding to the nearest value, ties to even.

Training cells
~~~~~~~~~~~~~~

The training set ``T`` is the set of range cells whose mask bit is 1. If more than 32 bits are set, ``T`` holds the 32 lowest of them and ``MASK_OVER`` is set. If the mask is zero, ``T`` is empty and ``MASK_EMPTY`` is set.

Covariance
~~~~~~~~~~

For ``i >= j`` (36 elements, lower triangle including the diagonal)::

    R[i][j] = sum over c in T of x[c][i] * conj(x[c][j])
    re = sum (xi.re * xj.re + xi.im * xj.im)
    im = sum (xi.im * xj.re - xi.re * xj.im)

Both parts are exact 40-bit signed integers. Each product of two 16-bit values is at most 2^30, so a part is at most 32 x 2^31 = 2^36 in magnitude. The diagonal's imaginary part is zero.

The loading ``Ld`` (40-bit unsigned) is added to each diagonal element as a 41-bit unsigned sum ``D = R[i][i].re + Ld``, at most 2^36 + 2^40 - 1. Off-diagonal parts are converted from 40-bit signed integers, the diagonal from the 41-bit unsigned sum, each to FP32 by RNE. Zero converts to +0.

Matrix layout
~~~~~~~~~~~~~

Element ``(i, j)`` with ``i >= j`` is word ``8i + j`` of a matrix memory: bits [31:0] the real part and bits [63:32] the imaginary part, both FP32. The engine factors in place, so after the factorization word ``8i + j`` (``i > j``) holds ``L[i][j]`` and word ``9j`` holds ``r[j] = 1/L[j][j]`` with an imaginary part of +0. The upper-triangle words ``8j + i`` (``i > j``) are free for the engine.

FP32 operations
~~~~~~~~~~~~~~~

Every floating-point result is made by one of two operations.

``fma(a, b, c)`` returns ``a * b + c`` rounded once:

* An operand with exponent field 0 is read as zero of its sign (subnormals flush to zero). An operand with exponent field 255 is read with exponent field 254 and its own fraction, so no infinity or NaN is ever produced.
* The exact value ``x = a * b + c`` is rounded to a 24-bit significand by RNE, with an unbounded exponent.
* If ``x`` is exactly zero, the result is -0 only when the product (sign ``sa xor sb``) and ``c`` are both zero and both negative. Every other exact zero, including two terms that cancel, gives +0.
* If the rounded magnitude is 2^128 or more, the result is the largest finite value (0x7F7FFFFF) with the sign of ``x``.
* If the rounded magnitude is below 2^-126, the result is zero with the sign of ``x``.

``mul(a, b)`` is ``fma(a, b, -0)``, which is ``a * b`` rounded once, with the product's sign kept on zero.

``rsqrt(d)`` is defined for a positive normal ``d`` with exponent field ``e`` and fraction ``f`` in integer fixed point:

1. ``M = 2^23 + f``. If ``e`` is odd, ``X = 2 M`` and ``k = (e - 127) / 2``. If ``e`` is even, ``X = 4 M`` and ``k = (e - 128) / 2``. ``X / 2^24`` lies in [1, 4), and ``d = (X / 2^24) * 2^(2k)``.
2. Seed: ``p = 1`` if ``e`` is even, else 0, and ``i = f[22:18]``. ``S = floor(256 / sqrt(mid) + 1/2)`` with ``mid = (1 + p) * (1 + (2i + 1) / 64)``. ``Y0 = S * 2^20``.
3. Two Newton steps, for ``n = 0, 1``, all values unsigned integers and shifts truncating::

       T = (Yn * Yn) >> 28
       U = (X * T) >> 24
       V = 3 * 2^28 - U
       Yn+1 = (Yn * V) >> 29

4. ``Y = max(Y2, 2^27)``. ``m = RNE(Y / 16)`` (24 bits plus a carry). If ``m = 2^24``, the result has fraction 0 and exponent field ``127 - k``. Otherwise it has fraction ``m - 2^23`` and exponent field ``126 - k``. The sign is +.

The model checks, over every fraction of both parities, that ``V`` stays positive and that step 4 never clamps by more than 2 LSB of the result (32 units of ``Y``). Over all 2^24 inputs the smallest ``V`` is 531,591,200 and ``Y2`` never falls below 2^27 + 2, so the clamp never acts.

Cholesky factorization
~~~~~~~~~~~~~~~~~~~~~~

Right-looking, column by column, in place. For ``j = 0`` to 7::

    dj = A[j][j].re
    if dj is not a positive normal number: pivot error, stop
    r[j] = rsqrt(dj)
    for i = j+1 .. 7:
        L[i][j].re = mul(A[i][j].re, r[j])
        L[i][j].im = mul(A[i][j].im, r[j])
    for k = j+1 .. 7, for i = k .. 7:
        a = L[i][j], b = L[k][j]
        if i == k:
            t = fma(-a.re, a.re, A[k][k].re)
            A[k][k].re = fma(-a.im, a.im, t)
        else:
            t = fma(-a.re, b.re, A[i][k].re)
            A[i][k].re = fma(-a.im, b.im, t)
            t = fma(-a.im, b.re, A[i][k].im)
            A[i][k].im = fma(a.re, b.im, t)

This is ``A[i][k] -= L[i][j] * conj(L[k][j])`` with a fixed order of the two terms. A pivot word with its sign bit set or its exponent field 0 (including -0) is a pivot error. After a pivot error the matrix words that the engine leaves behind are not specified. The diagonal's imaginary part is not updated and stays +0. Negation flips the sign bit only.

Forward and back substitution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``s`` is the problem's steering vector. Forward, ``L y = s``, for ``j = 0`` to 7::

    t = s[j]
    for k = 0 .. j-1:
        t.re = fma(-L[j][k].re, y[k].re, t.re)
        t.re = fma( L[j][k].im, y[k].im, t.re)
        t.im = fma(-L[j][k].re, y[k].im, t.im)
        t.im = fma(-L[j][k].im, y[k].re, t.im)
    y[j].re = mul(t.re, r[j])
    y[j].im = mul(t.im, r[j])

Back, ``L^H w = y``, for ``j = 7`` down to 0::

    t = y[j]
    for k = j+1 .. 7:
        t.re = fma(-L[k][j].re, w[k].re, t.re)
        t.re = fma(-L[k][j].im, w[k].im, t.re)
        t.im = fma(-L[k][j].re, w[k].im, t.im)
        t.im = fma( L[k][j].im, w[k].re, t.im)
    w[j].re = mul(t.re, r[j])
    w[j].im = mul(t.im, r[j])

The engine may interleave these operations in any order that respects their data dependences. Each chain above is evaluated in the order written, so the result does not depend on the schedule. A pivot error makes every weight zero.

Weight apply
~~~~~~~~~~~~

The 16 weight parts are converted to signed 18-bit integers with one exponent. ``E`` is the largest exponent field among the 16 parts. If ``E`` is 0 (every part is zero, or the problem had a pivot or frame error), every ``q`` is 0 and the packet's ``tuser`` is 0. Otherwise ``tuser = E``, and each part with exponent field ``e`` and significand ``M = 2^23 + f`` (``M = 0`` when ``e = 0``) becomes::

    s = E - e + 7
    q = sign * min(RNE(M / 2^s), 2^17 - 1)

For each range cell ``c``, with ``q[d]`` the converted ``w[d]``::

    acc.re = sum over d of (q[d].re * x[c][d].re + q[d].im * x[c][d].im)
    acc.im = sum over d of (q[d].re * x[c][d].im - q[d].im * x[c][d].re)
    out    = clamp(floor((acc + 2^17) / 2^18), -32768, 32767)

This is ``conj(w) * x`` summed over the degrees of freedom, exact in a 38-bit accumulator, and then rounded half up. A clamped part counts once in ``SAT_COUNT`` and sets ``STATUS.SATURATION``. The filtered value is ``out * 2^(tuser - 125)``.

Accuracy against a double-precision solve
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model also solves each problem in double precision from the same integer covariance and loading. For a matrix whose condition number is below 1,000 and a steering vector whose largest part lies between 2^-60 and 2^60 in magnitude, every weight part agrees with the double-precision one within 2^-13 of the largest weight magnitude, and every output part within 2 LSB plus 2^-12 of the largest output magnitude of that problem. Outside that range of steering magnitudes the FMA's clamp at 2^128 and its flush below 2^-126 can put the weights off by orders of magnitude, exactly as the number rules give them.

Clocks, gating and resets
-------------------------

``core_clk`` and ``cfg_clk`` enter at the south edge from one source and are timed together. The registers of both are aimed at one designed arrival (below), so the registers that exchange data between the clocks (the register file's staging outputs, the commit handshake, the status events and the counters) see them together.

Every flip-flop sits behind a clock gate except a small always-on set (below). The gated-flop share must be at least 92%.

* Root gates. Nine integrated clock gates on ``core_clk`` (loader, set A, set B, each lane, engine, weight apply, output, control) sit in a column beside the clock entry. Each enable comes from a flop beside its gate, so the enable path is short. The sequencer decides one cycle earlier over a normal path across the block.
* Fine gates are inferred by synthesis for each register group with a common enable inside the units. Multiplier operands are held in gated input registers, which isolates the multipliers without adding logic to their paths.
* The snapshot SRAM clocks hang on their set's branch, and the matrix SRAM clocks on the engine's branch. Each takes the clock 30 ps (within 20 ps) before the mean arrival of its clock's registers, from a net higher in its own branch and through a buffer of its own, because the memories need about 50 ps of hold on their inputs and give their read data late. A memory far from that net takes it through a chain of relay buffers at most 30 um apart, so that no net on the way passes the slew aim, and a later memory of the same branch may start from a relay of an earlier chain. A memory behind a clock gate of its own goes no higher than that gate.
* The tree is built to a slew aim of 50 ps at SS on placement estimates (``cts_max_slew``), under the 60 ps clock slew limit. A clock gate drives its part of the tree from one weak output, where extraction can read over 20 ps above the estimate (61 against 38 ps at a register-file gate that drives one ``BUFx12f``), so the routed top sizes every tree buffer on a gate net over 58 ps one size down (``eco_gate_slew``).
* While a domain's reset is asserted every gate enable of that domain is on, so the synchronous reset reaches every branch.
* ``scan_en`` drives the test enable of every gate, so every branch runs during shift.

Control branch
~~~~~~~~~~~~~~

The ``control`` gate clocks the sequencer (``u_seq``), the training-cell unit (``u_train``), the ``core_clk`` side of the snapshot memory (its read arbiters and read registers), the problem counters and the top's lane bus registers. At idle the whole branch stops, so only the always-on set and the trunk run. Its enable flop ``control_enable`` takes these terms:

.. list-table::
   :header-rows: 1

   * - Term
     - Reason
   * - ``IDLE`` low
     - an accepted problem is not yet sent
   * - ``loader_stay``, the loader gate's own wake term, in the same cycle
     - a wake on ``s_axis_tvalid`` costs no cycle beyond what the loader costs
   * - core reset (``gate_force``)
     - the synchronous reset reaches the branch
   * - ``control_hold`` not zero, a count of ``CONTROL_HOLD_CYCLES`` (4) edges loaded while ``IDLE`` is low
     - margin after ``IDLE`` rises. The run requests fall and the last status event clears by the edge on which the enable flop first sees ``IDLE`` high, so the hold is not needed for function. The control gate checks hold it to that (tests/control/README.rst).
   * - ``sat_clear`` from the register file
     - a ``SAT_COUNT`` clear must reach the sequencer on the first ``core_clk`` edge after ``sat_clear`` rises, as it did when the sequencer ran on the trunk. ``sat_clear`` is therefore also ORed into the gate's enable pin after the enable flop. It is a ``cfg_clk`` flop output and is timed at the gate's clock-gating check.
   * - ``scan_en``
     - through the gate's test enable

The control branch changes no port's behaviour in any cycle. The sequencer's quiet count runs only while the fill set holds a problem, which is the only time it can seal a set, so that it stands still when the branch stops.

Always-on set
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Ungated ends
   * - ``core_clk``
     - the reset synchronizer (4 flops), the input wake logic ``u_wake`` (7 flops, behind two inferred gates of its own where it counts), the nine root enable flops, the control hold count (3 flops), the three ``DONE`` event flops, and the nine root gates
   * - ``cfg_clk``
     - the reset synchronizer (4 flops), and the register file: its 20 ungated flops (AXI4-Lite handshake, ``DONE``, ``irq``, the sticky flags) and the 169 clock gates of its register groups, because AXI4-Lite must answer at any time

These flops and gates of both clocks are placed in one cluster beside the root gate column at the clock entry. Two exceptions stay at the west edge, within 3 um of their pins: the flop that samples ``s_axis_tvalid`` and the ``s_axis_tready`` flop, because every port is registered at the boundary. They are fed by one buffered always-on run from the ``core_clk`` trunk.

Trunk
~~~~~

The trunk is everything ungated between a clock port and the first gate or register: one root buffer at the clock entry, a driver for the nine root gates, one short sub-tree for each clock's always-on cluster, and the run to the two west-edge flops. The tree builder builds the branches below the root gates and below the register file's gates. A script (flow/clock_trunk.tcl) then takes out the trunk that the tree builder made, finding the root gates and always-on ends by tracing the clock ports, and builds it again:

* The root gates hang on their own driver, so every branch starts at the same arrival.
* The always-on ends are grouped by the arrival that they need and driven by leaf buffers. A chain of small buffers gives the leaves their delay, and each leaf is sized last to land on its target.
* Where the tree builder had put delay above a root gate, delay buffers go below it, inside the gated branch.

Every register is aimed at the designed arrival at SS:

* Each gated ``core_clk`` branch gets pads below its root gate, enough to bring its registers from their mean after the leaf balance to the designed arrival. The other branches are never padded up to a slow one. A branch that comes out more than 4 ps after the designed arrival is built again on its own, once for each of three sink-cluster settings (24 sinks within 20 um, 16 within 15 um, 32 within 30 um), and keeps the fastest tree that holds the slew aim, its first one included. Each build also makes the trees below the branch's fine clock gates, so the kept tree is recorded and put back with them. One that is still late after the leaf balance has the buffers of its first two levels sized and moved to the centroid of their loads.
* The tree builder may leave 60 ps of skew at the top (``cts_max_skew``), so that it does not delay the large branches to match one another. With its bound at 30 ps it built the engine and weight-apply branches 6 to 14 ps deeper on two development placements, and within 2 ps of the 60 ps trees on the release placement (run 30).
* The output branch is planned 5 ps later, because its clock gates take their enables from ``m_axis_tready``, and a gate's check falls well before the mean arrival from which the port delay counts. The control branch is planned 4 ps later, because its snapshot registers hand 256 bits to the weight apply's over short paths.
* A lane's registers count at its clock pin plus the insertion delay that the lane's timing view gives at the pin's slew. Each lane's pin is aimed from its arrival and slew as they stand once the trunk is built, and its branch is padded like the others.
* The always-on ``core_clk`` flops take the designed arrival, so that the paths to and from the branches they serve see no skew.
* The ``cfg_clk`` registers take the designed arrival too, planned 5 ps later, the register file's behind its own gates included. Its staging registers hand 616 bits to the ``core_clk`` configuration banks over short copy paths, so ``cfg_clk`` must not come before ``core_clk`` (design review, G3). A target of its own would leave ``cfg_clk`` well before ``core_clk``, since the register file sits beside the clock entry, and those copy paths would need a hold buffer a bit at FF.

Designed clock arrival
~~~~~~~~~~~~~~~~~~~~~~

The block has one designed register arrival at SS, set by ``core_clk``. Its value is ``clock_designed_arrival`` in flow/stap.route.cfg.tcl, 320 ps, and it must not exceed 320 ps, so that the leaf balance and a small change of placement both stay under the 325 ps limit. It is counted without derates, as sign-off's extraction gives it. Up to release 1.2 the trunk brought every branch up to the slowest one that the tree builder made, so the mean arrival followed that branch. In run 29 a change of 0.2 ps in the lane's views put the top's deepest branch 25 ps later and the mean at 339.4 ps.

A register in a gated branch takes its clock through four parts:

* the trunk, from the clock port through the root buffer and the root gates' driver to the root gate's clock pin, which every branch shares
* the root gate
* the branch's pads, delay buffers between the root gate and the branch's tree
* the branch's tree after the leaf balance, from its first level to the mean of its registers

The trunk and the root gate are common to every branch, so the branches differ only in their trees and pads. The designed arrival lies at or above the trunk, the root gate and the slowest tree together, and every other branch makes up the difference with pads. A tree that comes out slower in a later layout is built again, and the designed arrival stays where it is. The derivation with the figures of the release layout is in runs/30_spares_and_clock_arrival.rst.

The flow aims on placement estimates of the wires, with the constraints' 5% derates taken off. The estimates read later than sign-off's extraction, by ``clock_estimate_excess`` at the top's registers (7 ps for ``core_clk``, 3 ps for ``cfg_clk``, whose ends the trunk drives) and by ``clock_block_excess`` (12 ps) at a lane's registers through its timing view, so the flow aims at the designed arrival plus that excess. The excess was measured on the development layouts of run 30, and between layouts it moved by a few ps, which the 5 ps tolerance of the mean must hold.

Once the trunk has set the branches' arrivals, and before the memories are taken up their branches, the leaves of each branch are balanced, at both levels. A unit is what one pad moves: the flops that a tree net drives straight, or a fine clock gate with the flops below it.

* The driver of the latest unit is sized, while that brings the branch's latest register earlier and the net that drives it keeps the slew aim.
* A leaf driver whose units arrive earlier than the branch's latest less ``clock_leaf_window`` (10 ps) is sized to bring its earliest register closest to that point without passing the latest. A driver that also feeds tree buffers keeps its size, since that would move the tree below it.
* A unit that is still early gets pads, on the flops' clock net or on the fine gate's clock input, so the gate and its flops move together and the gate's enable keeps its margin. A pad adds at least 15 ps at SS, and the pads switch at every edge of their branch, so a level takes at most ``clock_leaf_pad_limit`` of them (12 at the top, 4 in the lane), for the earliest units first. At 2.4 uW each at full load, 64 pads had taken the full-load figure over its limit (run 30).
* Memory clock pins, the always-on sub-trees and the lockup latches are not padded. The memories take the clock 30 ps early by design (above), and the always-on ends are set by the trunk.

The leaf balance moves the branches' means, so each branch's pads are sized again to bring it back to its target once the memories have moved. Setup at SS is timed again after the balance, by the repair after the tree, because a padded leaf that launches a path gives back the skew that the path had. The scan chains of both levels are then ordered on the arrivals of this tree (doc/floorplan.rst, "Scan").

Once the top is routed, its clock cells are trimmed on the wires as sign-off extracts them (stage ``11_trim``, run 41). A clock cell of the top may take another threshold-voltage flavour with the same footprint and pins, which moves every register below it by 2.6 to 21 ps at SS and moves no wire. The swaps are taken one at a time, each the one that narrows the spread of the register arrivals at SS the most, while

* every scan neighbour step at FF stays under 6.5 ps,
* the ``core_clk`` mean stays within 4 ps of the designed arrival and the ``cfg_clk`` mean within 9 ps,
* the slew at the swapped cell's loads stays under 58 ps at SS, and
* no hold slack at FF and no setup slack at SS falls below 3 and 5 ps where it lay above them.

The swaps are then timed again in both modes at SS, TT and FF, and the stage fails where a figure comes out worse than foreseen. The settings are the ``TRIM_`` variables of flow/layout.mk. The lane is not trimmed, because its registers lie well inside the top's spread.

.. list-table::
   :header-rows: 1

   * - Pad
     - Cell names
     - Where
   * - Leaf pad
     - ``clock_leaf_pad_N``
     - on the clock net of an early unit's flops, or on the clock input of a fine clock gate
   * - Branch pad
     - ``CLOCK_branch_delay_N``
     - below a root gate, ahead of the branch's tree
   * - Always-on pad
     - ``CLOCK_trunk_pad_N``
     - on the trunk, ahead of an always-on leaf

Leaf and branch pads stay below the root gates, so none of them runs at idle. They are counted with their power at full load, which must stay within the full-load target. The always-on pads run at every edge and count in the ungated clock power below. The hold-buffer count leaves every pad out.

Ungated clock power
~~~~~~~~~~~~~~~~~~~

The ungated clock power at idle (trunk buffers and their wires, the west-edge run, root gates, always-on flops and gates, both clocks) must be at most 0.5 mW at the typical corner. With release 1.1's trunk it was 1.32 mW, of which 1.10 mW was 182 trunk buffers, 84 of them ``BUFx12f``, padding the ungated units' own gates 40 to 80 um away to the gated branches' insertion delay.

The estimate for the 1.2 structure follows from ``P = a C V^2 f`` at 0.7 V, with ``a = 1`` on the clock nets:

* ``core_clk`` at 983 MHz, about 0.48 uW for each fF switched. About 20 small trunk buffers and 150 um of run wire, with the pins they drive, switch some 150 fF (about 0.07 mW). The 26 always-on flops and 9 root gates add their internal clock power, about 0.9 uW a flop (0.03 mW).
* ``cfg_clk`` at 492 MHz, half that rate. About 30 small trunk buffers and the clock pins of 169 gates and 24 flops switch some 500 fF (about 0.12 mW), and the gates and flops add about 0.05 mW.

That is about 0.3 mW, with the run to the west edge the largest single net. The measured figure is in the README's targets table.

Resets are synchronous inside the logic, because no scan flop has an asynchronous reset. ``stap_reset_sync`` asserts asynchronously and releases through two flops, and the logic reset is its output through two more flops. The port masking and the minimum reset lengths are in doc/interface.rst.

Clock skew target
~~~~~~~~~~~~~~~~~

The tree costs a register-to-register path the skew between the two clock pins and the 5% derates on the part of the two clock paths that they do not share. If the paths part at latency ``Lp`` and reach the registers at ``L``, the derates add 0.05 (``L`` - ``Lp``) on each side, 0.1 (``L`` - ``Lp``) in all. Setup pays this at SS with the launch late, hold pays it at FF with the capture late. CRPR gives back the shared part.

* Hold. The shortest paths are the scan shift steps, from QN of one ``SDFHx1`` straight to SI of the next. At FF, clock to QN is 35 ps and the SI hold time 7.5 ps. After the 8 ps hold uncertainty and the margin that hold repair keeps in hand until routing (6 ps at the top, 10 ps in a lane), a step needs no hold buffer while the tree costs it at most 35 - 7.5 - 8 - 6 = 13.5 ps at the top and 35 - 7.5 - 8 - 10 = 9.5 ps in a lane. The insertion delay at FF is about 185 ps, so two flops whose clocks part at the root gates pay about 17 ps in derates alone. Only chain neighbours on one leaf driver, with about 15 ps of unshared path and so 1.5 ps of derates, meet the step, and then with at most 12 ps of skew at the top and 8 ps in a lane. The target below takes the lane's 8 ps for both levels.
  Hold repair buffers only the ends that miss its margin. From release 1.3 it may also use the kit's delay cells (``HB1xp67`` to ``HB4xp67``), which the platform's dont-use list bars with the other weak cells. One gives the delay of two or three small buffers, and on the same flow the hold buffers fell from 928 to 727 (run 30).
* Setup. Placement leaves the worst paths of the top about 10 ps of slack against ideal clocks (``timing_placed`` in run 09). Between registers under different root gates the clock paths part about 30 ps from the port, so at 325 ps of insertion delay the derates take 0.1 x 295 = 30 ps at SS. That is recovered only by repair after the tree, and the nominal skew must not add more than the slack that placement leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
   * - Nominal skew: spread of the late arrivals at the registers of both levels, over the registers of ``core_clk`` and ``cfg_clk`` together, at SS
     - at most 10 ps
   * - Skew between scan chain neighbours, at FF
     - at most 8 ps, so neighbours share a leaf driver
   * - Insertion delay: mean ``core_clk`` register arrival at SS
     - within 5 ps of the designed arrival, and at most 325 ps
   * - Mean ``cfg_clk`` register arrival at SS
     - within 10 ps of the designed arrival
   * - Mean ``cfg_clk`` register arrival at FF
     - within 10 ps of the mean ``core_clk`` register arrival at FF

The arrivals are counted without derates, on sign-off's extraction.

Every 10 ps of insertion delay adds 1 ps of derates to each path between root branches, so the insertion delay must not grow to buy skew. The spread that flat timing prints (the latest late arrival less the earliest early arrival) also holds the early-to-late difference of the whole insertion delay, so it is not the target itself.

Timing budgets
--------------

The specification's port delays count from the mean clock arrival at the registers. With 30 ps of setup uncertainty the logic inside the block gets 1,017 - 30 - 410 = 577 ps on the input stream, 1,017 - 30 - 530 = 457 ps on the output stream and 2,034 - 30 - 915 = 1,089 ps on AXI4-Lite. Every port is registered at the boundary, so these budgets hold one input or output buffer and the wire to the edge.

The lane's ports face registers in the top a short distance away. Its budgets are set in its constraints (constraints/), so that the two levels add up to one ``core_clk`` period with margin for the clock skew between them.

Power
-----

At idle ``core_clk`` keeps running, so whole branches stop at the root gates. The loader wakes on ``s_axis_tvalid``, and every other branch runs only while it has a problem. The targets are standard-cell power at idle within 12% of full load, and at quarter load (one problem per 4,096 cycles) within 40% of full load. They are measured on the final netlist with parasitics, with the activity of testbench runs at full load, quarter load and idle.

The IR-drop budget of 3% per rail is shared out as 0.5% inside a lane and 2.5% at the top. The floorplan, power grid and bump model are in doc/floorplan.rst.

Cell budget
-----------

.. list-table::
   :header-rows: 1

   * - Part
     - Estimate (cells)
     - Specification's ceiling
   * - Each lane
     - 8,000
     - 16,000
   * - Top without lanes
     - 36,000
     - 72,000
   * - Whole block at two lanes
     - 52,000
     -

At most 25% of the cells may be SLVT. The measured counts are in runs/synthesis.rst. The spare cells are added in the layout, so the synthesized counts hold none of them.

Spare cells
-----------

Both levels carry spare cells, so that a late fix can be made by changing metal alone. Release 1.1 needed new placement for 93 cells and 170 rerouted nets, and with spares such a change keeps every cell where it is. The spares stand in groups of 19 RVT cells (2.52 um2 a group), chosen for the changes that a metal-only ECO usually makes:

* Logic: two inverters (``INVx1``, ``INVx2``), two buffers (``BUFx2``, ``BUFx4``), ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI22x1``, ``OAI22x1`` and ``XOR2x1``. They cover a changed decode, a term added to an enable, a select in front of a D pin (as the 1.1 ECO added) and a driver that is too weak.
* Hold: the delay cells ``HB1xp67`` and ``HB2xp67``, for a hold miss found late.
* Registers: two scan flops (``SDFHx1``), a clock gate (``ICGx1``) and a lockup latch (``DLLx1``). The flops are scan flops, so a flop taken into use can join a chain by metal. The gate lets it sit behind an enable of its own, as every flop of the design does, and the latch lets its chain cross to another branch.
* Ties: a ``TIEHIx1`` and a ``TIELOx1`` of the group's own.

The groups stand on a staggered grid over the standard-cell rows of each level, the channels between macros included, and every placed standard cell must lie within 15 um of a group, measured as a route runs (the Manhattan distance). That takes one group for each 450 um2 of core. The grid and the rules for points on macros are in doc/floorplan.rst. The lane's groups are inside the lane, so each lane instance carries its own.

Every input of the ``NAND2x1``, ``AND2x2`` and ``OAI22x1`` is tied to the group's high net and every other input to its low net. Each logic input then sits at the value that does not decide the cell's output, so an ECO that takes some inputs of a cell can leave the others on their ties. The flops' CLK, D, SI and SE, the gate's CLK, ENA and SE and the latch's CLK and D are on the low net, so the flops are on no scan chain and add no clock load, and neither the clock tree nor the scan chains see anything of them. Every output is left open.

Spares are counted apart from the function's cells. Every cell count, the gated-flop and SLVT shares and the scan figures say whether they include the spares, and the hold-buffer count leaves them out. Their leakage is in the power figures.

Interrupt output
----------------

In release 1.0 software learns of an error or of the end of the work only by polling ``STATUS``. The SoC's interrupt controller takes one level interrupt from each instance, so release 1.1 added the output ``irq``, and release 1.2 keeps it unchanged.

Function
~~~~~~~~

The register map and behaviour of release 1.0 stay, except for the following changes, made in release 1.1. Word numbers are the byte offset divided by 4.

* ``STATUS[5]`` (``DONE``) is a sixth sticky flag, written 1 to clear like ``STATUS[4:0]``. It is set when ``IDLE`` (``STATUS[8]``, unchanged and read-only) rises. ``IDLE`` is 1 when every accepted problem has been sent and the loader branch is stopped.
* ``IRQ_ENABLE`` is a new read and write register at byte offset 0x1C (word 7), reset to 0. Bits [5:0] enable ``STATUS[5:0]`` one for one. Release 1.0 answers ``DECERR`` at that offset.
* The new output ``irq`` is an active-high level. It is the OR over k = 0 to 5 of ``IRQ_ENABLE[k]`` AND ``STATUS[k]``, registered on ``cfg_clk``, so it follows a flag set, an enable write or a write-1-to-clear one ``cfg_clk`` cycle later.
* ``PARAM[15:8]``, the register map version, reads 2 (1 in release 1.0). ``PARAM[7:0]`` still reads the lane count, 2.

The cycle-level rules, the resets and the ordering cases are given in doc/interface.rst.

Design choices
~~~~~~~~~~~~~~

``DONE`` is the interrupt source for the end of the work, and ``IDLE`` drives no interrupt. ``IDLE`` is state. As a source it would hold ``irq`` high for as long as the block is idle, and because a write of 1 to ``STATUS[8]`` does nothing, the handler would be entered again at once. ``IDLE`` can also be high for a single ``core_clk`` cycle at quarter load, when the last output beat is taken on the ``core_clk`` edge before the one at which ``s_axis_tvalid`` wakes the loader. ``cfg_clk`` either misses such a pulse or raises an interrupt whose cause has gone from ``STATUS`` by the time it is read. ``DONE`` holds the rise until software clears it.

The rise of ``IDLE`` is detected in the core domain by three flops on the ungated ``core_clk`` (``IDLE`` is 1 in a cycle after a cycle in which it was 0), in the always-on cluster, because every gated branch may stop once ``IDLE`` has risen. The rise is carried to the register file as an event held for two ``core_clk`` cycles, as the other five flags are, so a rise that lasts one ``core_clk`` cycle still sets ``DONE``. A hardware set and a software clear of ``DONE`` in the same ``cfg_clk`` cycle leave it set, as for the other flags.

``irq`` comes from a flop so that the pin carries no glitch from the flag and enable logic, and so that the port is registered at the boundary like every other port. This costs one ``cfg_clk`` cycle of latency. The ``irq`` flop and ``DONE`` are on the ungated ``cfg_clk`` trunk, because they must see every edge. Most ``cfg_clk`` tree ends in the register file are clock gates of register groups, and a flop behind one of them would update only when its group is written.

While ``cfg_rst_n`` is low, ``irq`` is forced low at once by the asynchronously asserted reset, as the AXI4-Lite ready and valid outputs are. The logic reset asserts only on a clock edge two flops later, and the interrupt controller must not see an interrupt whose cause the reset is clearing. ``IRQ_ENABLE`` and the flags return to 0 in that reset, so after release ``irq`` stays low until a flag is set again with its enable set. ``core_rst_n`` alone keeps ``IRQ_ENABLE`` and the flags, so an ``irq`` that is high stays high through a core reset. ``IDLE`` rises when the core leaves reset with nothing in flight and ``s_axis_tvalid`` low until the loader's branch has stopped, so ``DONE`` is set then.

Releases
~~~~~~~~

Release 1.1 was built as a functional ECO on the routed 1.0 top, because the SoC floorplan already held the 1.0 abstract. Release 1.2 holds the interrupt in the RTL and rebuilds both levels with the control branch and the trunk above, on the same die, macro places and pin order as 1.1, with ``irq`` after the last pin of the south edge. Release 1.3 rebuilds both levels from the 1.2 RTL with the spare cells and the designed clock arrival, on the same die, macro places and pin order. Release 1.3.1 adds the refused-write flag in metal alone on the routed 1.3 top ("Refused writes" below). Release 1.3.2 holds the flag in the RTL, takes an input beat only when a slot, a packet or a drop in progress has room for it (doc/interface.rst, "Input acceptance and idle"), and lays the top out again from that RTL on the same die, macro places and pin order, with the 1.3 lane. The README's table of releases says how each one is rebuilt.

Refused writes
--------------

The register file answers a write that it refuses with ``SLVERR`` or ``DECERR``, and an interconnect that drops write responses leaves software with no record of it. Release 1.3.1 adds a sticky flag for such writes and an interrupt enable for it. The cycle-level rules are in doc/interface.rst.

* ``STATUS[6]`` (``REFUSED``) is set by every write answered ``SLVERR`` or ``DECERR``, on the edge that takes the write, and is cleared by writing 1 to bit 6 with ``wstrb[0]`` high. ``cfg_rst_n`` clears it and ``core_rst_n`` keeps it. A write to ``STATUS`` is never refused, so a set and a clear never meet.
* ``IRQ_ENABLE[6]`` enables it onto ``irq``, and bits [31:7] read 0.
* ``PARAM[15:8]``, the register map version, reads 3.

Metal-only build
~~~~~~~~~~~~~~~~

Release 1.3.1 made the flag in metal alone on 18 spare cells of the routed 1.3 top, with no cell added, removed, moved or resized. Its RTL and testbench patches, layout stages and sign-off configuration (``signoff/stap_refused.toml``) stay in ``eco/`` and run at the commit that declared it. From release 1.3.2 the flag is in the RTL, and the top is synthesised and laid out with it.
