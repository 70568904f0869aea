Interface
=========

Onomichi-STAP is seen from outside through two AXI4-Stream ports, one AXI4-Lite slave, two clocks, two resets and the scan ports, and from release 1.1 on an interrupt output. Release 1.2 behaves exactly as release 1.1 at every port in every cycle; it changes only the clocking inside. This note gives everything that a testbench or a driver needs. Numeric rules are in the specification (doc/spec.rst, "Number formats").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 983.04 MHz (1.017 ns). Streams, data path and sequencer.
   * - ``cfg_clk``
     - in
     - 491.52 MHz (2.034 ns), edge-aligned with ``core_clk`` from the same source. Every rising edge of ``cfg_clk`` coincides with a rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - Active low. Asserted asynchronously, released through a two-stage synchronizer on ``core_clk``.
   * - ``cfg_rst_n``
     - in
     - Active low. Asserted asynchronously, released through a two-stage synchronizer on ``cfg_clk``.

The two clocks are timed as one synchronous system. Signals that pass between the domains need no synchronizer, but a single ``core_clk`` cycle is not always seen by ``cfg_clk``, so every event that goes from the core to the register file is held for two ``core_clk`` cycles.

Port streams
------------

Input stream (west edge, ``core_clk``):

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``s_axis_tdata``
     - 64
     - Two complex samples. Bits [15:0] I and [31:16] Q of the even degree of freedom, bits [47:32] I and [63:48] Q of the odd one. Signed two's complement.
   * - ``s_axis_tvalid``
     - 1
     - Beat valid.
   * - ``s_axis_tready``
     - 1
     - Beat accepted when high together with ``s_axis_tvalid``.
   * - ``s_axis_tlast``
     - 1
     - Last beat of a problem.

Output stream (east edge, ``core_clk``):

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``m_axis_tdata``
     - 64
     - Two filtered range cells. Bits [15:0] I and [31:16] Q of the even cell, bits [47:32] I and [63:48] Q of the odd cell.
   * - ``m_axis_tuser``
     - 8
     - Shared exponent of the packet, the same on all 32 beats.
   * - ``m_axis_tvalid``
     - 1
     - Beat valid.
   * - ``m_axis_tready``
     - 1
     - Sink ready.
   * - ``m_axis_tlast``
     - 1
     - High on beat 31 of every packet.

AXI4-Lite slave (south edge, ``cfg_clk``): ``s_axil_awaddr[7:0]``, ``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``, ``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``. There are no protection signals.

Interrupt (south edge, ``cfg_clk``, from release 1.1 on):

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``irq``
     - 1
     - Active-high level, registered on ``cfg_clk``. High when a flag of ``STATUS[5:0]`` (``STATUS[6:0]`` from release 1.3.1 on) is set with its bit of ``IRQ_ENABLE`` set ("Interrupt"). Release 1.0 has no such port.

Scan (south edge): ``scan_en``, ``scan_in[6:0]`` and ``scan_out[6:0]``. In functional operation ``scan_en`` is held at 0 and ``scan_in`` is ignored. The chains are listed in the specification ("Scan").

Problem framing
---------------

A problem is 256 beats: range cell ``c`` (0 to 63) occupies beats ``4c`` to ``4c+3``, and beat ``4c+k`` carries degrees of freedom ``2k`` and ``2k+1`` of that cell. The degree of freedom ``d`` is ``beam + 4 * doppler_bin``. ``s_axis_tlast`` must be high on beat 255 and nowhere else.

Every input packet (the beats up to and including one with ``s_axis_tlast`` high) gives exactly one output packet, in order. A packet of any length other than 256 beats is a bad problem:

* An early ``s_axis_tlast`` (on beat ``n < 255``) closes the problem at that beat.
* A missing ``s_axis_tlast`` on beat 255 closes the problem at beat 255. The beats that follow are accepted and dropped up to and including the next beat with ``s_axis_tlast`` high, and framing restarts after it.

A bad problem sets ``STATUS.FRAME`` and produces an output packet of 32 beats with ``m_axis_tdata`` zero and ``m_axis_tuser`` zero.

Output packet
-------------

Beat ``b`` (0 to 31) carries range cells ``2b`` and ``2b+1``. Each output sample is the filtered value of its range cell, rounded and saturated to 16 bits. The filtered value is ``tdata_sample * 2^(tuser - 125)`` (doc/spec.rst, "Weight apply"). A problem with a pivot error, a bad frame or all weights zero sends zeros with ``m_axis_tuser`` zero.

The block holds up to 8 output beats when ``m_axis_tready`` is low. Once they are full, the weight apply stops, and input backpressure follows (``s_axis_tready`` falls) when both snapshot sets are busy.

Input acceptance and idle
-------------------------

``s_axis_tready`` is registered on the ungated clock. It is low while the loader's clock branch is stopped. The first ``core_clk`` edge that sees ``s_axis_tvalid`` high with the branch stopped starts the branch, ``s_axis_tready`` rises on the second edge after that one, and the beat is taken on the third. ``s_axis_tready`` then stays high while a set slot is free. The source must hold a beat while ``s_axis_tready`` is low, as AXI4-Stream requires, so no beat is lost across a wake-up.

The loader's branch stops again once no packet is in progress and ``s_axis_tvalid`` has been low for 16 cycles. With ``s_axis_tvalid`` low on the 16 edges after the last edge that saw it high, ``s_axis_tready`` is still high on the 17th edge and low from the 18th, when the branch stops. A beat offered on that 17th edge is taken, and ``s_axis_tready`` stays high for its packet. After ``core_rst_n`` the first of the 16 edges is the fourth after the pin rises.

``s_axis_tready`` also falls when no slot of the filling set is free (both sets serving), except while beats are dropped after a missing ``s_axis_tlast``, since those need no slot. It is low on the edge after the one that takes the beat that fills the last free slot, or the last beat of such a drop, so a beat is taken only when a slot, a packet in progress or a drop in progress has room for it. At the specified rate of one problem per 1,024 cycles it never falls.

AXI4-Lite transfers
-------------------

* ``s_axil_awready`` and ``s_axil_wready`` are registered and rise together for one cycle. They rise on the ``cfg_clk`` edge after the first edge that samples both ``s_axil_awvalid`` and ``s_axil_wvalid`` high with no write response valid after it, so the write is taken on the second edge after that sampling edge. A response accepted on the sampling edge no longer waits. The response is valid from the cycle after the edge that takes the write until ``s_axil_bready``.
* ``s_axil_arready`` is registered and rises for one cycle, on the edge after the first edge that samples ``s_axil_arvalid`` high with no read response valid after it, so the read is taken on the second edge after that sampling edge. The data is valid from the cycle after the edge that takes the read until ``s_axil_rready``.
* A read returns the register's value at the edge that takes it. A read and a write taken on the same edge are independent, and if they address the same register the read returns the value from before the write. A hardware event on that edge shows on the next read.
* Bits that the register map does not name read 0.
* ``s_axil_wstrb`` selects bytes for the staging registers. For ``CONTROL``, ``STATUS``, ``SAT_COUNT`` and, from release 1.1 on, ``IRQ_ENABLE`` only byte 0's strobe is read; a write with ``wstrb[0]`` low has no effect there and is still answered ``OKAY``.
* Responses: ``OKAY`` (0), ``SLVERR`` (2) for a write to a read-only register or to a staging register while ``CONTROL.COMMIT`` reads 1, and ``DECERR`` (3) for an address outside the map (reads then return 0). A write that is answered with an error changes nothing. Offset 0x1C is outside the map in release 1.0 and answers ``DECERR`` there. From release 1.1 on it holds ``IRQ_ENABLE``, and reads and writes of it answer ``OKAY``.
* From release 1.3.1 on, every write answered ``SLVERR`` or ``DECERR`` sets ``STATUS.REFUSED`` on the edge that takes it, whatever its strobes. A write answered ``OKAY`` never sets it, and a read never does. A staging write taken on the edge at which ``COMMIT`` clears can be answered either way ("Configuration commit"), and ``REFUSED`` follows the answer that it gets.
* The low two address bits are ignored.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - 0x53544150
     - Block identifier.
   * - 0x04
     - ``PARAM``
     - RO
     - 0x00000102 (1.0), 0x00000202 (1.1 to 1.3), 0x00000302 (from 1.3.1)
     - [7:0] number of covariance lanes (2), [15:8] register map version (1 in release 1.0, 2 from release 1.1 on, 3 from release 1.3.1 on).
   * - 0x08
     - ``CONTROL``
     - RW
     - 0
     - [0] ``COMMIT``. Writing 1 requests that the staging registers be copied into a configuration bank. It reads 1 until the copy has been made. Writing 0, or writing while it reads 1, has no effect.
   * - 0x0C
     - ``STATUS``
     - RW1C
     - 0
     - Sticky flags, cleared by writing 1: [0] ``MASK_OVER``, [1] ``MASK_EMPTY``, [2] ``PIVOT``, [3] ``FRAME``, [4] ``SATURATION``, from release 1.1 on [5] ``DONE`` (``IDLE`` has risen), and from release 1.3.1 on [6] ``REFUSED`` (a write was answered ``SLVERR`` or ``DECERR``). Read-only state: [8] ``IDLE`` (every accepted problem has been sent and the loader branch is stopped), [9] ``LOADER_AWAKE`` (the loader branch runs). Bit 5 reads 0 in release 1.0, and bit 6 before release 1.3.1.
   * - 0x10
     - ``SAT_COUNT``
     - RW
     - 0
     - Output samples that saturated, I and Q counted apart; holds at 0xFFFFFFFF. Any write clears it.
   * - 0x14
     - ``PROBLEMS_IN``
     - RO
     - 0
     - Input packets accepted, modulo 2^32.
   * - 0x18
     - ``PROBLEMS_OUT``
     - RO
     - 0
     - Output packets completed, modulo 2^32.
   * - 0x1C
     - ``IRQ_ENABLE``
     - RW (1.1 on)
     - 0
     - From release 1.1 on. [5:0] enable ``STATUS[5:0]`` one for one onto ``irq``, and from release 1.3.1 on [6] enables ``STATUS.REFUSED``. The bits above read 0 and are ignored on write ([31:6] before release 1.3.1, [31:7] from it). Not a staging register, so a write takes effect at once and is accepted while ``CONTROL.COMMIT`` reads 1. Outside the map in release 1.0 (``DECERR``).
   * - 0x20
     - ``MASK_LO``
     - RW, staging
     - 0xFFFFFFFF
     - Training mask, range cells 0 to 31 (bit ``c`` selects cell ``c``).
   * - 0x24
     - ``MASK_HI``
     - RW, staging
     - 0
     - Training mask, range cells 32 to 63.
   * - 0x28
     - ``LOAD_LO``
     - RW, staging
     - 0
     - Diagonal loading, bits [31:0] of a 40-bit unsigned value.
   * - 0x2C
     - ``LOAD_HI``
     - RW, staging
     - 0
     - Diagonal loading, bits [39:32] in [7:0]; bits [31:8] read 0.
   * - 0x40 + 4n
     - ``STEER[n]``
     - RW, staging
     - 0
     - Steering vector, n = 0 to 15, FP32. ``STEER[2d]`` is the real part and ``STEER[2d+1]`` the imaginary part of element ``d``.

The counters ``SAT_COUNT``, ``PROBLEMS_IN`` and ``PROBLEMS_OUT`` are kept in the core domain and cleared by ``core_rst_n``. ``STATUS`` (``REFUSED`` included), the staging registers and, from release 1.1 on, ``IRQ_ENABLE`` are kept in the configuration domain and cleared by ``cfg_rst_n``.

Configuration commit
--------------------

Software writes the staging registers and then writes 1 to ``CONTROL.COMMIT``. At the next problem start (the first accepted beat of an input packet) the staging values are copied into one of two configuration banks, and ``COMMIT`` clears. That problem and all later ones use the new bank until the next commit. Every problem keeps the bank that it started with until its output packet is sent. A read of ``CONTROL`` taken on the third ``cfg_clk`` edge after the copy, or later, returns ``COMMIT`` = 0.

* While ``COMMIT`` reads 1, a write to a staging register is refused with ``SLVERR`` and changes nothing, so a commit always copies the values that were present when it was set.
* A second commit waits, with ``COMMIT`` still reading 1, until no problem in flight uses the older bank.
* A commit and a problem start in the same cycle: the copy is made for that problem if the commit was set in an earlier ``core_clk`` cycle; a commit written in that very cycle is taken at the next problem start. A staging write taken on the edge of a commit's copy is not part of it (it is refused anyway while ``COMMIT`` reads 1).
* A bank counts as in use until the last output beat of every problem that uses it has been taken on ``m_axis``. A last beat taken on the edge of a problem start still counts as in use for that start, and the bank is free for a start one edge later.
* After ``core_rst_n``, the first problem start always copies the staging registers into a bank, whether or not a commit is pending, and a pending commit is cleared by that copy. A staging write taken on the edge of that problem start, or earlier, is part of the copy. So the configuration in force after a core reset is the one that the registers read back.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - Drops every problem in flight and the output buffer, frees both snapshot sets, and clears the counters. The staging registers, ``STATUS`` and ``COMMIT`` are kept. From release 1.1 on ``IRQ_ENABLE`` and ``irq`` are kept too, from release 1.3.1 on ``REFUSED``. ``DONE`` is set once the core leaves reset with nothing in flight, if ``s_axis_tvalid`` stays low until the loader's branch has stopped, because ``IDLE`` rises then.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Returns the staging registers, ``CONTROL.COMMIT`` and ``STATUS`` to their reset values, and drops a pending AXI4-Lite response. Problems already accepted finish with their own configuration bank. From release 1.1 on ``IRQ_ENABLE`` and ``DONE`` return to 0 with the other flags, and from release 1.3.1 on ``REFUSED`` and ``IRQ_ENABLE[6]``. ``irq`` is low from the moment the reset pin falls, and after release it stays low until a flag is set again with its enable set.
   * - both
     - the longer of the two
     - Both effects. From release 1.1 on ``DONE`` is set afterwards if ``IDLE`` rises after the register file has left reset, and is lost otherwise. With ``s_axis_tvalid`` low, ``IDLE`` rises once the loader's branch has counted its quiet cycles after the core reset, so ``DONE`` is set when ``core_rst_n`` rises up to 14 ``core_clk`` cycles before ``cfg_rst_n``, or later, and lost when it rises 15 or more cycles before.

While a reset is asserted, and until its synchronizer has released it, the ports behind it accept and offer nothing: ``s_axis_tready`` and ``m_axis_tvalid`` are low during ``core_rst_n``, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` (and ``irq`` from release 1.1 on) are low during ``cfg_rst_n``. The masking acts as soon as the reset pin falls, without waiting for a clock edge. A transfer that a source holds through the reset is taken after release, as if it had just been offered.

The logic reset inside each domain is the synchronizer's output taken through two more flip-flops, so it asserts on a clock edge. All staging bits therefore clear in one ``cfg_clk`` cycle, and a commit that meets a ``cfg_rst_n`` is either copied whole before that edge or not at all.

The minimum lengths cover the asynchronous assertion and its two flip-flops, the clock-gate enable flip-flop and its gate (while a reset is asserted every clock gate of its domain is enabled), and the deepest pipeline that must clear. After the reset pin rises, ``s_axis_tready`` rises on the fifth ``core_clk`` edge, so a beat held through the reset is taken on the sixth. After ``cfg_rst_n`` rises, the AXI4-Lite ready outputs rise on the sixth ``cfg_clk`` edge, so a request held through the reset is taken on the seventh.

Status events
-------------

.. list-table::
   :header-rows: 1

   * - Flag
     - Set when
     - Output of that problem
   * - ``MASK_OVER``
     - the mask of a problem has more than 32 bits set
     - computed from the 32 lowest selected range cells
   * - ``MASK_EMPTY``
     - the mask of a problem is zero
     - computed from the loading alone
   * - ``PIVOT``
     - a pivot is zero or negative after flushing
     - zeros, ``tuser`` 0
   * - ``FRAME``
     - an input packet is not 256 beats long
     - zeros, ``tuser`` 0
   * - ``SATURATION``
     - an output sample saturates
     - saturated samples, counted in ``SAT_COUNT``
   * - ``DONE`` (from release 1.1)
     - ``IDLE`` rises
     - not tied to a problem

``FRAME`` and ``PROBLEMS_IN`` change when the loader closes a problem, ``MASK_OVER`` and ``MASK_EMPTY`` when its covariance runs, and ``PIVOT`` when its solve ends. ``PROBLEMS_IN`` and ``PROBLEMS_OUT`` step one ``core_clk`` edge after the beat that closes or completes the packet, so a read taken on the second ``core_clk`` edge after that beat, or later, returns the new count. A bad frame takes a slot like any problem but skips the covariance and the solve, so it never sets the mask or pivot flags and never saturates. ``SATURATION`` and ``SAT_COUNT`` count a beat when it enters the output buffer. ``PROBLEMS_OUT`` counts when the last beat of a packet is taken.

A hardware event and a software clear of the same ``STATUS`` bit in one cycle leave the bit set. A write to ``SAT_COUNT`` in a cycle that also counts saturations leaves the count at that cycle's saturations.

From release 1.1 on the rise of ``IDLE`` (``IDLE`` is 1 in a cycle after a cycle in which it was 0) is found in the core domain by flops on the ungated ``core_clk``. The rise is carried to the register file as an event held for two ``core_clk`` cycles, like the other five, so an ``IDLE`` that is high for a single ``core_clk`` cycle still sets ``DONE``. ``IDLE`` also rises when the core leaves a core reset with nothing in flight, if ``s_axis_tvalid`` stays low until the loader's branch has stopped.

Interrupt
---------

This section applies from release 1.1 on. ``irq`` is the OR over k = 0 to 5 of ``IRQ_ENABLE[k]`` AND ``STATUS[k]`` (k = 0 to 6 from release 1.3.1 on), registered on ``cfg_clk``. The register takes the flag and enable values that stand after each ``cfg_clk`` edge, so ``irq`` follows a flag set, an enable write or a write-1-to-clear one ``cfg_clk`` cycle later. For a write this is one ``cfg_clk`` cycle after ``s_axil_bvalid`` rises, and so it is for a refused write that sets ``REFUSED``. ``IDLE`` itself drives no interrupt.

What each reset does to ``irq``, ``IRQ_ENABLE`` and ``DONE`` is given in "Resets", and the cases in which a flag, a clear, an enable write or a reset meet are in "Shared resources".

Shared resources
----------------

The order of requests that can meet on one resource is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AXI4-Lite read and write of one register in one cycle
     - The read returns the old value.
   * - Register write and hardware status update in one cycle
     - The hardware set wins (``STATUS``), the count restarts from that cycle's increments (``SAT_COUNT``).
   * - Commit and problem start in one cycle
     - As in "Configuration commit".
   * - Weight apply and a covariance lane on one snapshot set
     - The weight apply reads first; the lane read waits one cycle. A set sees at most one access a cycle.
   * - Read and write of one matrix memory address in one cycle
     - Never issued: the engine orders its own accesses and the lanes write only the matrix that the engine does not use. The memory would return the old word.
   * - A reset in any cycle of a transfer between the clocks
     - ``cfg_rst_n`` during a commit: the copy happens whole or not at all. It is never made when ``cfg_rst_n`` falls 8 or more ``core_clk`` cycles before the problem start, and either outcome can occur inside that window. ``core_rst_n`` during a commit: the commit stays pending and is taken by the first problem start after the reset. A status event lost to ``core_rst_n`` is not reported.
   * - Hardware set of ``DONE`` and a write of 1 to clear it in one cycle (from release 1.1)
     - ``DONE`` stays set, and ``irq`` stays high if ``IRQ_ENABLE[5]`` is set.
   * - ``IRQ_ENABLE`` write and a hardware set of the same flag in one cycle (from release 1.1)
     - Both take effect at that edge, and ``irq`` rises one ``cfg_clk`` cycle later.
   * - A reset while ``irq`` is high (from release 1.1)
     - ``cfg_rst_n``: ``irq`` falls at once. ``core_rst_n`` alone: ``irq`` stays high, and ``DONE`` is set when the core leaves reset, as in "Resets".
   * - An access to 0x1C in the first cycle after either reset (from release 1.1)
     - Handled like any other access.
   * - A refused write and a read of ``STATUS`` taken on one edge (from release 1.3.1)
     - The read returns ``REFUSED`` from before that write, and the next read returns 1.
   * - A refused write and a write of 1 to ``STATUS[6]`` (from release 1.3.1)
     - They never meet, because a write to ``STATUS`` is never refused and one write is taken per edge. A clear of bit 6 with other flags clears them all at that edge, and a clear with ``wstrb[0]`` low changes nothing.
   * - A refused write and ``cfg_rst_n`` (from release 1.3.1)
     - No write is taken while the reset pin is low, so ``REFUSED`` is 0 after the reset whatever the pending write was. The flag clears on the edge at which the logic reset asserts, and no port shows it before the reset is released. A write held through the reset is taken after release, and sets ``REFUSED`` if it is refused then.
   * - A refused write during ``core_rst_n`` alone (from release 1.3.1)
     - The register file keeps working, so the write is answered and sets ``REFUSED``, and the flag is kept through the core reset.
   * - A refused write in the first cycle after either reset (from release 1.3.1)
     - Handled like any other write. ``REFUSED`` is set at the edge that takes it.

Covariance lane
---------------

Each covariance lane (``stap_cov_lane``) is a hardened block inside the top, so its ports are an interface of their own. The top ties ``lane_id`` and drives every input from registers beside the lane. The lane's clock is its root gate's output, and ``rst_n`` is the core domain's synchronous logic reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - The lane's branch of ``core_clk``.
   * - ``rst_n``
     - in
     - Synchronous reset, active low.
   * - ``lane_id[1:0]``
     - in
     - Lane number ``l``. The lane owns the elements whose index ``n = i (i + 1) / 2 + j`` gives ``n mod LANES = l``, in increasing ``n``.
   * - ``clear``
     - in
     - One-cycle pulse at a problem start. Work in progress is dropped and the accumulators restart from zero. A snapshot or ``finish`` in the same cycle belongs to the new problem.
   * - ``loading[39:0]``
     - in
     - Diagonal loading, held from ``clear`` until the last result is taken.
   * - ``snap_valid``, ``snap_data[255:0]``
     - in
     - One training snapshot, ``x[c][d]`` with I at bits ``[32d+15:32d]`` and Q at ``[32d+31:32d+16]``. Snapshots come at least ``LANE_ELEMENTS`` cycles apart (18 at two lanes).
   * - ``finish``
     - in
     - One-cycle pulse after the last snapshot, or alone for an empty training set.
   * - ``res_valid``, ``res_addr[5:0]``, ``res_data[63:0]``, ``res_ready``
     - out, out, out, in
     - The owned elements converted to FP32, in increasing ``n``, word ``8i + j`` of the matrix memory, with a valid and ready handshake.
   * - ``res_last``
     - out
     - High with the last owned result.
   * - ``busy``
     - out
     - High from ``clear`` until the last result is taken.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - The lane's scan chain, stitched in its layout. ``scan_out`` is tied low in the RTL.
