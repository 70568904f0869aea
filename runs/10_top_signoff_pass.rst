Run 10: top sign-off passes
===========================

We ran the whole sign-off again on the layout of run 09, unchanged, with ``signoff/stap.toml`` listing the four unread AXI4-Lite address bits and their reason.

.. code-block:: text

   SIGNOFF PASS stap: 30 passed; not applicable: frozen, antenna, faults, record

Every figure equals run 09: setup +8.1 ps (func SS), hold +10.6 ps (func FF), clock slew 32.4 ps at TT, port skew 15.0 ps, clock skew 35.6 ps, utilization 66.6%, IR drop 1.83%, 62.3 mW on the workload, 51,973 cells over both levels and 1,024 cycles per problem. The run wrote these figures to runs/signoff.csv.

Not applicable in this run: frozen (no ECO configuration), antenna (the kit has no antenna rules), faults (no project-specific fault is listed) and record (the first recorded run).
