Run 02: lane, tree aimed at every pin, port buffers
===================================================

The lane was routed again with the two fixes of run 01: the clock slew aim
set on every clock path, and a buffer on every input port that meets logic.
Sign-off ran whole with ``--record``, which wrote the lane's first 11 rows of
``signoff.csv``.

.. code-block:: text

   [INFO CTS-0901]  Latency 171.7 - 192.5 ps, skew 20.8 ps, largest slew at a register 45.6 ps, wire 3547 um
   [INFO RSZ-0027] Inserted 298 BUFx3_ASAP7_75t_L input buffers.
   TIMING: timing_routed setup WNS 20.0 ps, TNS 0.0 ps, hold WNS 10.9 ps
   SIGNOFF FAIL stap_cov_lane (not signed off): 19 passed; failed: design, bench, coverage, mutants, gatesim, power, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Setup WNS, signoff (SS)
     - +24.0 ps
     - +27.5 ps
   * - Hold WNS, signoff (SS and FF)
     - +7.6 ps
     - +10.6 ps
   * - TNS, setup and hold
     - 0 and 0
     - 0 and 0
   * - Own clock slew check, SS
     - 82.0 ps (363 pins over 60 ps)
     - 48.7 ps (none over)
   * - Own clock slew check, TT
     - 64.4 ps (10 pins over)
     - 35.0 ps (none over)
   * - Global-route overflow
     - 0
     - 0
   * - Router DRC markers, sign-off ``drc``
     - 0, pass
     - 0, pass
   * - Cell area
     - 1,732.2 um2
     - 1,743.5 um2
   * - Core utilization, routed
     - 70.3%
     - 70.7%

Every layout and timing check passes (clocks, slack, electrical, corners,
parasitics, routing, DRC, LVS, grid and placement). What fails lies outside
the layout:

- ``design``: the lane's design description named ``flow/stap_cov_lane.mk``
  as its flow configuration, and no such file exists.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``:
  the workload of the testbench fails on the RTL itself, within a cycle of
  the end of reset, so the gate-level runs and the activity for power and IR
  have nothing to run on.

.. code-block:: text

   fail run/test=workload,seed=1: BENCH FAIL workload: write offered with no response waiting was not taken (core edge 39, 40425)

The testbench followed an older text of the AXI4-Lite timing. It was aligned
with the interface, and the design description corrected, before run 06, in
which ``design``, ``bench``, ``power`` and ``ir`` pass on the lane.

Not checked here: power and IR drop of the routed lane, and every check that
needs the workload.
