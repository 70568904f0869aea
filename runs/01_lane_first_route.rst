Run 01: lane, first routed layout
=================================

The lane went through every stage to ``12_final``, the GDS and its views for
the first time, and sign-off ran whole on it. The clock tree was built with a
50 ps slew aim that, as it turned out, binds only the register clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS, TNS (SS, extracted)
     - +11.9 ps, 0 (signoff +24.0 ps)
   * - Hold WNS (SS and FF)
     - +8.4 ps (signoff +7.6 ps)
   * - Global-route overflow
     - 0 (10 edges over the 25% adjustment, all with free tracks)
   * - Router DRC markers
     - 0, and sign-off ``drc``, ``lvs`` and ``routing`` pass
   * - Die, core and cell area
     - 2,684.6, 2,465.4 and 1,732.2 um2
   * - Clock latency at SS
     - 178.6 to 192.8 ps, skew 14.2 ps

Clock slew
----------

.. code-block:: text

   [INFO CTS-0901]  Latency 178.6 - 192.8 ps, skew 14.2 ps, largest slew at a register 51.1 ps, wire 3533 um
   CLOCK SLEW: stap_cov_lane_func slow, 3812 tree pins, worst 82.0 ps at clkbuf_leaf_16_core_clk/A, limit 60.0 ps, 363 over
   CLOCK SLEW: stap_cov_lane_func typical, ... worst 64.4 ps at clkbuf_leaf_16_core_clk/A, limit 60.0 ps, 10 over

Below each of the 393 inferred ``ICGx1`` gates the tree builder put a
``BUFx12f`` leaf buffer (2.4 fF of input), and the gate output that drives it
reached 82 ps at SS and 64 ps at TT. Sign-off's clock check reads the register
pins only and passed. Our own check of every tree pin
(``scripts/clock_slew.tcl``) failed, which is also the first time it was seen
to fail on a real layout.

The clock tree stage now sets ``set_max_transition 50 -clock_path`` in its own
session, so the aim binds every pin of the tree.

Port buffers
------------

.. code-block:: text

   fail port_buffers: 31 ports meet logic with no buffer or pad between: clear, finish, lane_id[0], lane_id[1], loading[0] and 26 more

Placement had put no buffer on 31 input ports, the control inputs and
``scan_en`` among them. The repair stage now runs ``buffer_ports`` and gives
every input port that still meets logic directly a buffer of its own (this
is how ``scan_en``, held by case analysis, gets one). ``repair_design
-case_ports`` then builds the scan enable tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Own clock slew check, SS
     - 82.0 ps, 363 pins over 60 ps
     - 48.7 ps, none over
   * - Own clock slew check, TT
     - 64.4 ps, 10 pins over
     - 35.0 ps, none over
   * - Ports without a buffer
     - 31
     - 0

Other failures
--------------

Sign-off also failed ``design``, because the lane's design description names
a flow configuration (``flow/stap_cov_lane.mk``) that does not exist, and
``record``, because ``signoff.csv`` had no lane rows yet. The testbench's
workload fails on the RTL itself, so ``bench``, ``coverage``, ``mutants``,
``gatesim``, ``power`` and ``ir`` had nothing to run on (run 02).

Not checked here: power, IR drop, the testbench and gate-level simulation.
