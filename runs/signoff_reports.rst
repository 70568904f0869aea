Sign-off reports
================

These are the check lines of whole sign-off runs that passed. Release 1.3.2 is run 42: ``make signoff`` on a clean clone of commit 1744cdf, the lane first, with the top's clock cells trimmed. Run 40 signed off the same top untrimmed, from a clean clone of commit 3edc7a6. Release 1.3.1 is run 38: ``make signoff`` on a clean clone of commit f841237, which signed off the lane (27 passed) and the 1.3 top (31 passed) with the same checks as run 33, and then the ECO top below. Release 1.3 is run 33: ``make signoff`` on a clean clone of commit 9adb2df, under ``--release``, four jobs, the lane first. Release 1.2 is run 29, on a clean clone of commit 0d91935. Before it come the first passing runs of the lane (run 07) and of the top reading the lane's views (run 10). Times are seconds from the start of each run.

Release 1.3.2 top (run 42)
--------------------------

The lane gave ``SIGNOFF PASS stap_cov_lane: 27 passed``. The top's lines follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 56 s
   PASS  size         2 of 2 items passed, 65 s
   PASS  design       14 of 14 items passed, 71 s
   PASS  structure    7 of 7 items passed, 71 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  crossings    3 of 3 items passed, 601 s
   PASS  routing      6 of 6 items passed, 1408 s
   PASS  power        4 of 4 items passed, 1705 s
   PASS  electrical   13 of 13 items passed, 1725 s
   PASS  parasitics   3 of 3 items passed, 1726 s
   PASS  slack        42 of 42 items passed, 1730 s
   PASS  corners      11 of 11 items passed, 1731 s
   PASS  bench        16 of 16 items passed, 2023 s
   PASS  equiv        6 of 6 items passed, 2064 s
   PASS  ir           2 of 2 items passed, 2507 s
   PASS  coverage     3 of 3 items passed, 2507 s
   PASS  exceptions   3 of 3 items passed, 2552 s
   PASS  clocks       16 of 16 items passed, 2553 s
   PASS  constrained  19 of 19 items passed, 2553 s
   PASS  sdc          21 of 21 items passed, 2554 s
   PASS  rtl          7 of 7 items passed, 2782 s
   PASS  macros       15 of 15 items passed, 2987 s
   PASS  gatesim      24 of 24 items passed, 5036 s
   PASS  drc          3 of 3 items passed, 5203 s
   PASS  mutants      2 of 2 items passed, 5471 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 895 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap: 32 passed; not applicable: frozen, antenna

Release 1.3.2 top, untrimmed (run 40)
-------------------------------------

The lane gave ``SIGNOFF PASS stap_cov_lane: 27 passed``. The top's lines follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 80 s
   PASS  size         2 of 2 items passed, 91 s
   PASS  design       14 of 14 items passed, 92 s
   PASS  structure    7 of 7 items passed, 98 s
   PASS  grid         7 of 7 items passed, 132 s
   PASS  lvs          7 of 7 items passed, 516 s
   PASS  crossings    3 of 3 items passed, 785 s
   PASS  routing      6 of 6 items passed, 1244 s
   PASS  parasitics   3 of 3 items passed, 1433 s
   PASS  electrical   13 of 13 items passed, 1434 s
   PASS  slack        42 of 42 items passed, 1438 s
   PASS  corners      11 of 11 items passed, 1438 s
   PASS  macros       15 of 15 items passed, 1632 s
   PASS  coverage     3 of 3 items passed, 1984 s
   PASS  bench        16 of 16 items passed, 2201 s
   PASS  equiv        6 of 6 items passed, 2255 s
   PASS  exceptions   3 of 3 items passed, 2599 s
   PASS  constrained  19 of 19 items passed, 2600 s
   PASS  clocks       16 of 16 items passed, 2600 s
   PASS  sdc          21 of 21 items passed, 2601 s
   PASS  rtl          7 of 7 items passed, 2897 s
   PASS  power        4 of 4 items passed, 3034 s
   PASS  ir           2 of 2 items passed, 4069 s
           note: 1.75% on VDD and 1.83% on VSS
   PASS  drc          3 of 3 items passed, 4826 s
           note: 70828 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 5192 s
   PASS  mutants      2 of 2 items passed, 5464 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       15 of 15 items passed, 836 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap: 32 passed; not applicable: frozen, antenna

Release 1.3.1 ECO top (run 38)
------------------------------

.. code-block:: text

   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 52 s
   PASS  design       14 of 14 items passed, 69 s
   PASS  frozen       10 of 10 items passed, 97 s
   PASS  crossings    3 of 3 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  grid         7 of 7 items passed, 283 s
   PASS  parasitics   3 of 3 items passed, 316 s
   PASS  electrical   13 of 13 items passed, 316 s
   PASS  routing      6 of 6 items passed, 316 s
   PASS  slack        42 of 42 items passed, 317 s
   PASS  corners      11 of 11 items passed, 317 s
   PASS  clocks       16 of 16 items passed, 550 s
   PASS  constrained  19 of 19 items passed, 550 s
   PASS  exceptions   3 of 3 items passed, 550 s
   PASS  sdc          21 of 21 items passed, 550 s
   PASS  bench        16 of 16 items passed, 611 s
   PASS  power        4 of 4 items passed, 720 s
   PASS  macros       15 of 15 items passed, 722 s
   PASS  rtl          7 of 7 items passed, 863 s
   PASS  coverage     3 of 3 items passed, 891 s
   PASS  ir           2 of 2 items passed, 1117 s
   PASS  drc          3 of 3 items passed, 1767 s
   PASS  gatesim      24 of 24 items passed, 1968 s
   PASS  mutants      2 of 2 items passed, 2067 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       10 of 10 items passed, 200 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap_refused: 33 passed; not applicable: antenna

Release 1.3 top (run 33)
------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  structure    7 of 7 items passed, 28 s
   PASS  design       14 of 14 items passed, 39 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  crossings    3 of 3 items passed, 158 s
   PASS  lvs          7 of 7 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 292 s
   PASS  electrical   13 of 13 items passed, 292 s
   PASS  slack        42 of 42 items passed, 293 s
   PASS  corners      11 of 11 items passed, 293 s
   PASS  routing      6 of 6 items passed, 431 s
   PASS  power        4 of 4 items passed, 533 s
   PASS  exceptions   3 of 3 items passed, 670 s
   PASS  constrained  19 of 19 items passed, 670 s
   PASS  clocks       16 of 16 items passed, 670 s
   PASS  sdc          21 of 21 items passed, 671 s
   PASS  equiv        6 of 6 items passed, 733 s
   PASS  ir           2 of 2 items passed, 838 s
   PASS  rtl          7 of 7 items passed, 869 s
   PASS  macros       15 of 15 items passed, 879 s
   PASS  bench        16 of 16 items passed, 910 s
   PASS  coverage     3 of 3 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1817 s
   PASS  gatesim      24 of 24 items passed, 1869 s
   PASS  mutants      2 of 2 items passed, 2016 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults

Release 1.3 lane (run 33)
-------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 5 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    7 of 7 items passed, 16 s
   PASS  design       14 of 14 items passed, 19 s
   PASS  lvs          7 of 7 items passed, 41 s
   PASS  grid         7 of 7 items passed, 104 s
   PASS  equiv        5 of 5 items passed, 119 s
   PASS  routing      5 of 5 items passed, 155 s
   PASS  parasitics   3 of 3 items passed, 213 s
   PASS  slack        30 of 30 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 260 s
   PASS  crossings    2 of 2 items passed, 270 s
   PASS  exceptions   3 of 3 items passed, 359 s
   PASS  clocks       10 of 10 items passed, 359 s
   PASS  constrained  19 of 19 items passed, 359 s
   PASS  sdc          20 of 20 items passed, 359 s
   PASS  power        3 of 3 items passed, 361 s
   PASS  bench        7 of 7 items passed, 367 s
   PASS  rtl          6 of 6 items passed, 388 s
   PASS  ir           2 of 2 items passed, 404 s
   PASS  gatesim      8 of 8 items passed, 416 s
   PASS  drc          3 of 3 items passed, 535 s
   PASS  mutants      2 of 2 items passed, 580 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Release 1.2 top (run 29)
------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 26 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  structure    7 of 7 items passed, 36 s
   PASS  design       14 of 14 items passed, 40 s
   PASS  grid         7 of 7 items passed, 45 s
   PASS  crossings    3 of 3 items passed, 124 s
   PASS  lvs          7 of 7 items passed, 176 s
   PASS  parasitics   3 of 3 items passed, 555 s
   PASS  electrical   13 of 13 items passed, 555 s
   PASS  slack        42 of 42 items passed, 556 s
   PASS  corners      11 of 11 items passed, 556 s
   PASS  bench        16 of 16 items passed, 603 s
   PASS  power        4 of 4 items passed, 604 s
   PASS  equiv        6 of 6 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 611 s
   PASS  macros       15 of 15 items passed, 796 s
   PASS  exceptions   3 of 3 items passed, 848 s
   PASS  constrained  19 of 19 items passed, 848 s
   PASS  clocks       16 of 16 items passed, 848 s
   PASS  sdc          21 of 21 items passed, 848 s
   PASS  routing      6 of 6 items passed, 853 s
   PASS  ir           2 of 2 items passed, 917 s
   PASS  rtl          7 of 7 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 1622 s
   PASS  gatesim      24 of 24 items passed, 1863 s
   PASS  mutants      2 of 2 items passed, 1993 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS stap: 31 passed; not applicable: frozen, antenna, faults

Release 1.2 lane (run 29)
-------------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   macros       the layout holds no macro
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 6 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  lvs          7 of 7 items passed, 38 s
   PASS  crossings    2 of 2 items passed, 57 s
   PASS  equiv        5 of 5 items passed, 74 s
   PASS  grid         7 of 7 items passed, 106 s
   PASS  routing      5 of 5 items passed, 185 s
   PASS  parasitics   3 of 3 items passed, 214 s
   PASS  slack        30 of 30 items passed, 214 s
   PASS  electrical   13 of 13 items passed, 214 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  bench        7 of 7 items passed, 222 s
   PASS  power        3 of 3 items passed, 254 s
   PASS  exceptions   3 of 3 items passed, 334 s
   PASS  constrained  19 of 19 items passed, 334 s
   PASS  clocks       10 of 10 items passed, 334 s
   PASS  sdc          20 of 20 items passed, 334 s
   PASS  ir           2 of 2 items passed, 415 s
   PASS  rtl          6 of 6 items passed, 436 s
   PASS  gatesim      8 of 8 items passed, 475 s
   PASS  drc          3 of 3 items passed, 545 s
   PASS  mutants      2 of 2 items passed, 586 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS stap_cov_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Top (run 10)
------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 35 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  design       14 of 14 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  crossings    3 of 3 items passed, 163 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  lvs          7 of 7 items passed, 262 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   13 of 13 items passed, 354 s
   PASS  slack        42 of 42 items passed, 355 s
   PASS  corners      11 of 11 items passed, 355 s
   PASS  routing      6 of 6 items passed, 662 s
   PASS  exceptions   3 of 3 items passed, 715 s
   PASS  constrained  19 of 19 items passed, 715 s
   PASS  clocks       16 of 16 items passed, 715 s
   PASS  sdc          21 of 21 items passed, 715 s
   PASS  bench        16 of 16 items passed, 760 s
   PASS  power        4 of 4 items passed, 832 s
   PASS  rtl          7 of 7 items passed, 836 s
   PASS  coverage     3 of 3 items passed, 847 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  macros       15 of 15 items passed, 1171 s
   PASS  gatesim      24 of 24 items passed, 1953 s
   PASS  drc          3 of 3 items passed, 2166 s
   PASS  mutants      2 of 2 items passed, 2328 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stap: 30 passed; not applicable: frozen, antenna, faults, record

Lane (run 07)
-------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 17 s
   PASS  size         2 of 2 items passed, 26 s
   PASS  structure    6 of 6 items passed, 27 s
   PASS  grid         7 of 7 items passed, 31 s
   PASS  design       14 of 14 items passed, 32 s
   PASS  lvs          7 of 7 items passed, 65 s
   PASS  equiv        5 of 5 items passed, 97 s
   PASS  routing      5 of 5 items passed, 144 s
   PASS  crossings    2 of 2 items passed, 164 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 298 s
   PASS  slack        30 of 30 items passed, 299 s
   PASS  electrical   13 of 13 items passed, 299 s
   PASS  corners      11 of 11 items passed, 301 s
   PASS  bench        7 of 7 items passed, 344 s
   PASS  rtl          6 of 6 items passed, 472 s
   PASS  clocks       10 of 10 items passed, 516 s
   PASS  exceptions   3 of 3 items passed, 516 s
   PASS  constrained  19 of 19 items passed, 516 s
   PASS  sdc          20 of 20 items passed, 516 s
   PASS  power        3 of 3 items passed, 527 s
   PASS  gatesim      8 of 8 items passed, 529 s
   PASS  ir           2 of 2 items passed, 598 s
   PASS  drc          3 of 3 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 718 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS stap_cov_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
