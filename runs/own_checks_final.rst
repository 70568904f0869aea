Own checks on the signed-off layouts
====================================

We ran our own checks on the final netlists and parasitics of the lane (run 07) and the top (run 09), the layouts that passed sign-off.

.. code-block:: text

   scan_shift: chain 0 .. 6: 0 mismatches; scan_shift: passed
   x_after_reset: rtl / synth / final: 0 of 17 control outputs unknown in 64 idle cycles after reset
   flat_timing: func slow setup: worst slack 1.0 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: func fast hold: worst slack 9.8 ps, total 0.0 ps, 0 failing endpoints
   FIGURE power_idle_ratio 0.1097
   FIGURE power_quarter_ratio 0.3480

.. list-table::
   :header-rows: 1

   * - Check
     - First routed layout (old RTL)
     - Signed-off layouts
   * - Scan shift, seven chains
     - failed on every chain
     - passed (1,873 x 3, 1,870, 716, 2,302 x 2 elements)
   * - Control outputs unknown after reset (RTL, synthesis, final)
     - 2, 2 and 8 of 17
     - 0, 0 and 0 of 17
   * - Flat setup, func SS / shift SS
     - +3.7 ps / not kept
     - +1.0 / +4,676.1 ps
   * - Flat hold, func FF
     - +9.8 ps
     - +9.8 ps
   * - Standard-cell power, full / quarter / idle
     - 12.557 / 4.395 / 1.422 mW
     - 12.755 / 4.438 / 1.399 mW
   * - Quarter and idle ratios (limits 40% and 12%)
     - 35.0% and 11.3%
     - 34.8% and 11.0%
   * - Gated flops / SLVT cells
     - 99.1% / 2.1%
     - 99.1% / 1.8%

Flat setup is 7 ps tighter than the top's sign-off through the lane's Liberty, because the lane's own paths and the crossings into it are timed with every wire. It has 1 ps in hand at SS. The flat clock skew (328.5 ps for ``core_clk`` at SS) includes the root gates at the clock entry, whose early clock is by design; the spread at the registers is 90.2 ps.

The scan check ran each chain at 10 ns with its inversions counted from the netlist. The power check matched activity on 99.9% of the pins in every run. SRAM power (20.5, 7.8 and 1.3 mW) is an estimate from the abstract views and is left out of the ratios.
