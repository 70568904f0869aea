Run 07: lane, port buffers kept through repair
==============================================

At the top, run 08 showed that repair had taken out the buffer that
``buffer_ports`` put on ``s_axis_tvalid``, and that the gated scan outputs,
constant in the functional mode, got none. The repair stage now sets
``set_opt_config -keep_port_buffers 1`` before ``buffer_ports`` and buffers
every input and output port that still meets logic directly. We routed the
lane again with the same stage, since it shares it with the top. The lane's
own scan output stays ungated. Sign-off ran whole with ``--record``, with the
bench of the lane's own ports in place.

.. code-block:: text

   [INFO RSZ-0027] Inserted 301 BUFx3_ASAP7_75t_L input buffers.
   TIMING: timing_routed setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 9.8 ps
   PASS  mutants      2 of 2 items passed, 718 s
   SIGNOFF PASS stap_cov_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Setup WNS, signoff (SS)
     - +29.4 ps
     - +25.8 ps
   * - Hold WNS, signoff (worst, FF)
     - +9.5 ps
     - +9.5 ps
   * - TNS, setup and hold
     - 0 and 0
     - 0 and 0
   * - Clock slew at registers, TT (signoff)
     - 30.1 ps
     - 30.4 ps
   * - Own clock slew check, every tree pin
     - SS 51.6 ps
     - SS 50.8, TT 33.9, FF 30.8 ps
   * - Port skew, worst (limit 50.9 ps)
     - 6.3 ps
     - 6.3 ps
   * - Clock latency and skew
     - 172.7 and 12.3 ps
     - 173.1 and 12.1 ps
   * - Global-route overflow
     - 0
     - 0
   * - Router markers, sign-off ``drc``
     - 0, pass
     - 0, pass
   * - Cell area, utilization
     - 1,739.4 um2, 71.1%
     - 1,739.4 um2, 71.1%
   * - Power (workload), IR drop
     - 2.17 mW, 0.032%
     - 2.16 mW, 0.032%
   * - Mutants caught, all and control
     - 29 of 30, 13 of 20
     - 30 of 30, 17 of 20

The lane signs off. The flow's own setup slack is lower than in run 06
(+15.9 against +23.3 ps), while the extracted sign-off figure is +25.8 ps. The
mutant check, which failed in run 06, passes with the lane's own bench beside
the top's testbench. On the top's testbench alone the control share is still
65%, and sign-off notes that this share is the one that binds at a release.

.. code-block:: text

   note: control: 65.0% by the design's own bench alone, which is what binds at a release

Not checked here: the top on these views.
