Run 09: top on the signed-off lane
==================================

We rebuilt the top from the latest netlist with the lane of run 07 (its LEF, GDS and three timing views) and the two fixes of run 08: the renamed lane chain nets and the kept port buffers. The whole sign-off ran on the result.

The routed top missed setup by 2.8 ps on extracted wires, on the weight-apply multiplier (``u_wapply/xb_im[3]`` to ``u_wapply/im_low[27]``, launched at 327 ps and captured at 268 ps of clock latency with the 5% derates). The ECO stage repaired it on the routed database in one round:

.. code-block:: text

   TIMING: timing_routed setup WNS -2.8 ps, TNS -6.9 ps, hold WNS 10.4 ps
   [INFO RSZ-0132] Resized 24 instances.
   [INFO RSZ-0032] Inserted 416 hold buffers.
   [INFO RCX-0911] Round 1 kept: setup slack 1.017, total 0.000, hold slack 11.133, pins at or over limits 0.
   ECO: 0 markers left after routing

Every layout and timing check then passed. The one failure was the structure check:

.. code-block:: text

   SIGNOFF FAIL stap (not signed off): 29 passed; failed: structure
     fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
       s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]

The register map ignores the two low address bits, as doc/interface.rst states, and the configuration of this run predates the entry that lists them with that reason. Run 10 repeats the sign-off with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04 (older RTL)
     - Run 09
   * - Setup WNS, signoff func SS / TT / FF
     - +12.5 ps / not kept / not kept
     - +8.1 / +149.5 / +223.0 ps
   * - Setup WNS, signoff shift SS
     - not kept
     - +4,681.8 ps
   * - Hold WNS, signoff SS / TT / FF
     - +9.5 ps (worst)
     - +30.6 / +18.6 / +10.6 ps
   * - Clock slew at registers, TT (limit 60 ps)
     - not kept
     - 32.4 ps
   * - Own check on every tree pin, SS / TT / FF
     - 50.2 / 38.8 / 35.5 ps
     - 54.4 / 37.5 / 36.1 ps
   * - Port skew (limit 50.9 ps)
     - not kept
     - 15.0 ps
   * - Clock skew / latency
     - not kept
     - 35.6 / 307 ps
   * - Global route overflow
     - 0
     - 0
   * - Router markers, signoff DRC and LVS
     - 0
     - 0, pass, pass
   * - Cell area / utilization
     - not kept
     - 7,330.5 um2 / 66.6%
   * - Power on the workload / IR drop (limit 2.5%)
     - not run
     - 62.3 mW / 1.83%

Hold repair added about 1,650 buffers after the tree and 1,400 at global route, most of them on scan-chain SI pins, from the 10 ps margin at both corners. Utilization rose from 64.1% placed to 66.8%. Nothing fails because of them, but a smaller margin at global route could give back area.
