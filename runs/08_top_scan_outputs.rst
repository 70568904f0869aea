Run 08: top, scan output nets and port buffers
==============================================

The top was rebuilt on the latest RTL (rsqrt operands registered, AXI4-Lite
responses reset) with the scan stage that gates every chain's output with
``scan_en`` at the top's ports. It reached ``12_final`` and the GDS. Sign-off
ran whole, and we stopped it once the checks below had reported, since the
layout had to change.

.. code-block:: text

   fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (scan_out_gate_lane0), (scan_out_gate_lane1)
   fail drivers: 2 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[5], scan_out[6]
   fail loops: only in the final netlist: the loop through scan_out[5], the loop through scan_out[6]
   fail port_buffers: 8 ports meet logic with no buffer or pad between: s_axis_tvalid, scan_out[0], scan_out[1], scan_out[2], scan_out[3] and 3 more

Scan output nets
----------------

For the two lane chains, the old port net (named ``scan_out[5]`` and
``scan_out[6]``) stayed between the lane and the new AND gate. The DEF
therefore held a net with the port's name that the port no longer sat on, and
sign-off read the port, the gate and that net as a loop with two drivers, in
both ``structure`` and ``equiv``. The scan stage now renames the old net
(``scan_out_5_chain``, ``scan_out_6_chain``) when the port leaves it.

Port buffers
------------

``buffer_ports`` leaves out ports that are constant in the functional mode,
as the gated scan outputs are, and a later rebuffering in repair had taken the
port buffer off ``s_axis_tvalid``. The repair stage now keeps port buffers
(``set_opt_config -keep_port_buffers 1``) and puts one on every input or output
port that still meets logic directly. The lane was routed again with the same
stage in run 07.

Results
-------

We rebuilt the top with both fixes. Its routed layout missed setup by 2.8 ps,
which the ECO stage repaired:

.. code-block:: text

   TIMING: timing_routed setup WNS -2.8 ps, TNS -6.9 ps, hold WNS 10.4 ps
   TIMING: timing_eco setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 11.1 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (old RTL)
     - Run 08 (stopped)
     - Rebuilt with the fixes
   * - Setup WNS, flow ``11_eco``
     - +3.7 ps
     - +6.9 ps
     - +1.0 ps (after the ECO repaired -2.8 ps)
   * - Hold WNS, flow ``11_eco``
     - +9.8 ps
     - +8.8 ps
     - +11.1 ps
   * - Setup and hold WNS, signoff
     - +12.5 and +9.5 ps
     - passed (values not kept)
     - not run

In run 08, slack, corners, parasitics, LVS, the grid and crossings passed
before we stopped it. The unread AXI4-Lite address bits of run 04 still fail
``structure``.

Not checked here: the whole sign-off of the rebuilt top, its own checks and
the remaining sign-off checks of run 08 (DRC, IR drop, power, the testbench
and the netlist comparisons).
