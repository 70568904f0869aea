Run 24: release 1.1 again, after the hold repair moved into the hooks
=====================================================================

Run 23 signed off commit 56744b5, whose stage ``eco/7_repair.tcl`` called the router's hold repair with an option of the router's own. That call now stands in ``tools/eco_hooks.tcl`` (commits eaddb3a and 6b3e0a8), and a rebuild of the ECO in the main build gave a final DEF byte for byte that of run 23.

This run cloned commit 6b3e0a8 beside the locked limits into an empty build folder and ran ``make signoff THREADS=8 SIGNOFF_JOBS=12``. The final DEFs of the lane, the 1.0 top and the ECO are byte for byte those of run 23.

.. code-block:: text

   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS stap_irq: 32 passed; not applicable: antenna, faults
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.0)
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults     (1.1)

Every own check passed on both tops, with the figures of run 23: flat setup +6.4 ps at SS and hold +9.5 ps at FF on both tops, the ECO's idle and quarter-load ratios 11.1% and 34.9% (1.0: 11.0% and 34.8%), gated flops 99.1% on both. ``make signoff`` took 66 min 38 s with 8 threads for the layout and 12 jobs for sign-off.
