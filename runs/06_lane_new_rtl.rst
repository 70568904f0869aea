Run 06: lane, rebuilt on the latest RTL
=======================================

The RTL had moved on since run 02. The lane's accumulator select was split
(``rtl_timing.rst``), and the scan stage now joins every inferred clock gate's
test enable to ``scan_en`` (``own_checks_first.rst``). Make therefore took the
lane again from synthesis. No layout script changed. Sign-off ran whole with
``--record``.

.. code-block:: text

   [INFO CTS-0901]  Latency 177.0 - 188.3 ps, skew 11.3 ps, largest slew at a register 45.9 ps, wire 3812 um
   TIMING: timing_routed setup WNS 23.3 ps, TNS 0.0 ps, hold WNS 9.9 ps
   FAIL  mutants      1 of 2 items passed, 663 s
           fail control: 65 % (at least 70), 13 of 20 caught
   SIGNOFF FAIL stap_cov_lane (not signed off): 25 passed; failed: mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 06
   * - Synthesized cells
     - 7,158
     - 7,258
   * - Setup WNS, signoff (SS)
     - +27.5 ps
     - +29.4 ps
   * - Hold WNS, signoff (worst, FF)
     - +10.6 ps
     - +9.5 ps (SS +30.9 ps, TT +17.4 ps)
   * - TNS, setup and hold
     - 0 and 0
     - 0 and 0
   * - Clock slew at registers, TT (signoff, limit 60 ps)
     -
     - 30.1 ps
   * - Own clock slew check, every tree pin
     - SS 48.7, TT 35.0 ps
     - SS 51.6, TT 34.6, FF 31.5 ps
   * - Port skew, worst (limit 50.9 ps)
     -
     - 6.3 ps
   * - Clock latency and skew
     -
     - 172.7 ps and 12.3 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router markers, sign-off ``drc``
     - 0, pass
     - 0, pass
   * - Cell area, utilization
     - 1,743.5 um2
     - 1,739.4 um2, 71.1%
   * - Power (workload), IR drop
     - not run
     - 2.17 mW, 0.032% (limit 0.5%)

With the testbench aligned, every layout, timing, power and IR check of the
lane passes, and the checks that need the workload run for the first time.

The one miss is the testbench's. Mutants of the lane's control logic were
caught 13 times in 20, against a bar of 70% (14). Among the survivors:

.. code-block:: text

   note: survivor 10 (all): rtl/stap_cov_lane.sv:393: rst_n stuck at 1 in '!rst_n', in the logic of conv_valid
   note: survivor 90 (control): rtl/stap_cov_lane.sv:381: norm_valid stuck at 1 in 'advance && norm_valid', in the logic of res_addr
   note: survivor 100 (control): rtl/stap_cov_lane.sv:422: res_last stuck at 1 in 'res_valid && res_ready && res_last', in the logic of busy

The survivors sit on lane outputs that the top's ports do not show (``busy``,
the result valid after reset, the last flag). Nothing in the layout bears on
it. The fix is a bench of the lane's own ports, added as an extra bench of the
lane's sign-off (``ci_trial.rst``).

Not checked here: the top on the new lane views.
