Own checks, first run
=====================

The project's own checks cover what the sign-off command does not measure:
scan shift through every chain, control outputs known after reset, flat
timing across both levels, and the power ratios with the gated-flop and SLVT
shares. Their first run was on copies of the builds taken during the layout
runs, with the routed top of run 04's generation on the old RTL. Each check
was also run once on an input that must fail, to show that it can.

Scan shift
----------

Every chain failed.

.. code-block:: text

   chain 0: length 1856, inverting 0, 685 bits checked, 685 mismatches (first after edge 1856)
   chain 4: length 716, inverting 0, 1825 bits checked, 1825 mismatches (first after edge 716)
   chain 5: length 2284, inverting 0, 257 bits checked, 257 mismatches (first after edge 2284)
   SCAN FAIL

Synthesis ties the test enable of the clock gates that it infers low. At the
top 1,184 of the 1,192 inferred gates had it tied, and in each lane all 393,
so the flops behind them stopped during shift and broke the chains. The scan
stage now joins every clock gate's test enable to ``scan_en`` and removes tie
cells left without a load. On a scratch copy with that fix all seven chains
passed (lengths 1,856 in each of the four ``core_clk`` chains, 716 in the
``cfg_clk`` chain and 2,284 in each lane):

.. code-block:: text

   chain 0: length 1856, inverting 0, 685 bits checked, 0 mismatches (first after edge -1)
   SCAN PASS

Outputs after reset
-------------------

The four-state simulation found eight of 17 control outputs unknown after
reset on the placed and final netlists, and two on the RTL and the
synthesized netlist.

.. code-block:: text

   unknown: s_axil_bresp, first 1 cycles after reset
   unknown: s_axil_rresp, first 1 cycles after reset
   unknown: scan_out[0], first 1 cycles after reset
   8 of 17 control outputs unknown in 64 idle cycles after reset
   XPROP FAIL

- ``s_axil_bresp`` and ``s_axil_rresp`` had no reset in the RTL. They now
  reset to OKAY.
- ``scan_out[0..3]``, ``scan_out[5]`` and ``scan_out[6]`` follow the last flop
  of each chain, which has no reset. An AND with ``scan_en`` now drives each
  top chain's port, which passes the chain unchanged in shift.

The RTL with the response fix reads ``0 of 17 control outputs unknown``.

Flat timing
-----------

Both levels were timed flat with their extracted parasitics. It passed on the
routed layouts, and failed as it must on the placed netlist before hold
repair.

.. code-block:: text

   flat_timing: func slow setup: worst slack 3.7 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: func fast hold: worst slack 9.8 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: func slow hold: worst slack -6.2 ps, total -450.9 ps, 110 failing endpoints

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
     - Hold WNS, placed before hold repair
   * - Slow
     - +3.7 ps
     - +29.6 ps
     - -6.2 ps
   * - Fast
     - +222.2 ps
     - +9.8 ps
     - -9.1 ps

Power
-----

Power is at the typical corner, with the activity of the testbench's
workload, quarter-load and idle runs on the routed netlists. The SRAM figures
come from the abstract views and are estimates. The ratios are of the
standard-cell power.

.. code-block:: text

   FIGURE power_idle_ratio 0.1132
   FIGURE power_quarter_ratio 0.3500
   power_ratio: passed

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - SRAM (estimate)
     - Ratio to full load
     - Limit
   * - Full (one problem per 1,024 cycles)
     - 12.557 mW (clock 5.871, leakage 0.057)
     - 20.3 mW
     -
     -
   * - Quarter (one per 4,096 cycles)
     - 4.395 mW
     - 7.8 mW
     - 35.0%
     - 40%
   * - Idle
     - 1.422 mW
     - 1.3 mW
     - 11.3%
     - 12%

With the root gates held open, the check failed as it must:

.. code-block:: text

   power_ratio: FAIL idle is 46.4% of full load, limit 12%
   power_ratio: FAIL quarter is 61.5% of full load, limit 40%

On the final netlist, 99.1% of the flops sit behind a clock gate (at least
92%) and 2.1% of the cells are SLVT (at most 25%).

Not checked here
----------------

- These figures are from the old RTL and from copies of the layouts, not from
  a build of the checkout. They must be taken again on the signed-off layout.
- The idle ratio is 0.7 points under its limit, the smallest margin of the
  power targets.
