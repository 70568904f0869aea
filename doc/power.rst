Power
=====

Onomichi-STAP keeps its power low between problems by stopping whole clock branches at the root gates beside the clock entry. Every branch runs only while it has a problem, and the loader wakes on ``s_axis_tvalid``. 99.1% of the flops (12,697 of 12,813 in the final netlists of both levels) sit behind a clock gate, against the specification's 92%.

Figures
-------

The figures below are standard-cell power of the final routed netlists of both levels with their extracted parasitics, at the typical corner, with the activity of the testbench's ``workload``, ``quarter`` and ``idle`` runs over each run's power window. They were measured by ``make power-ratio`` on the layouts that passed sign-off (runs/README.rst, run 10). The SRAM column rests on the abstract views of the memories, whose Liberty carries no measured power, so it is an estimate and is not part of the ratios.

.. list-table::
   :header-rows: 1

   * - Load
     - Standard cells
     - of which clock
     - of which leakage
     - SRAMs (estimate)
     - Ratio to full load
     - Specification's limit
   * - Full load (one problem per 1,024 cycles)
     - 12.755 mW
     - 5.964 mW
     - 0.056 mW
     - 20.5 mW
     - 100%
     -
   * - Quarter load (one problem per 4,096 cycles)
     - 4.438 mW
     - 2.386 mW
     - 0.059 mW
     - 7.8 mW
     - 34.8%
     - 40%
   * - Idle
     - 1.399 mW
     - 1.214 mW
     - 0.077 mW
     - 1.3 mW
     - 11.0%
     - 12%

The sign-off command's own power check, on the same workload at the typical corner, gives 62.3 mW for the whole block, of which 55.1 mW is counted on the macros (the lanes at their own measured power and the SRAMs at the specification's 3.5 mW and 2.0 mW). That figure feeds the IR-drop check, which reads 1.83% at the top against its 2.5% share and 0.03% inside a lane against 0.5%.

Idle
----

At idle most of the standard-cell power (1.21 of 1.40 mW) is the clock on the ungated trunk: the tree from the clock pins to the eight root gates and to the 116 flops that must see every edge (the AXI4-Lite handshake, the input wake logic, the reset synchronizers and the gate enables). The idle ratio has 1 point of margin, so a change that lengthens the ungated trunk must be checked against it.

Not covered
-----------

- The SRAM figures are estimates from abstract views, as stated above.
- Power is computed at the typical corner only. Leakage at the slow corner is several times higher, but it is below 1% of the full-load figure here.
- Glitches are not counted, since the activity comes from a zero-delay simulation.
