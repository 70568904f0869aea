Run 21: one definition of each cell in the merged GDS, and a hand-off per release
=================================================================================

The top's GDS is streamed from its final DEF by ``scripts/def_to_gds.py``, which reads the kit's three cell libraries and then the lane's own GDS into the same layout. Sign-off reads that file, and ``make handoff`` copies it into the hand-off after ``scripts/check_gds_cells.py``. This run fixed the merge on the signed-off 1.0 layouts of run 18, without touching the top's database or DEF, and split the hand-off into one folder per release.

Cause
-----

KLayout adds the shapes of a cell read a second time to the cell of that name that is already in the layout. The lane's GDS holds every standard cell that the lane uses and its via cells, so each of these was drawn once from the kit's library (or, for a via, by the DEF reader) and once more from the lane. In the 1.0 GDS, 156 standard cells and 8 via cells held each shape twice. These are the cells that the top shares with the lane, and they carry most of the top's placements, so the placed shape count was nearly doubled. The drawing itself was unchanged, which is why sign-off's DRC and LVS passed on it and why the existing check, which compares merged areas, did not see it.

Fix
---

- ``scripts/def_to_gds.py`` clears the LEF outlines to ghost cells, which the first read fills, and reads every later GDS with KLayout's ``SkipNewCell`` conflict mode. A cell that is already drawn keeps its one definition, and the lanes' and the top's instances share it. Before skipping a cell, the script compares the new copy with the one already read, layer by layer (merged area and labels), and stops if they differ.
- ``scripts/check_gds_cells.py`` takes the cell libraries (``--cells``) and holds every cell that a library or the lane's own GDS defines to that definition's shape count on every layer. The hand-off runs it on each release.
- ``scripts/gds_compare.py`` counts the shapes of two GDS files by layer, once per definition and once as placed, and checks that both files hold the same cells and placements and draw the same area and labels in every cell.

The GDS rules of ``flow/layout.mk`` are unchanged. Their stamp includes ``scripts/def_to_gds.py``, so ``make THREADS=4 handoff-1.0`` streamed both levels again (``layout: stap_cov_lane GDS``, ``layout: stap GDS``) and rebuilt nothing else, apart from the lane's synthesis timing model, which was missing from this build folder and came out the same (the top's synthesis stamp did not change). The top's ``final.def`` and ``12_final.odb`` keep their dates and contents, and sign-off's input hash of ``final.def`` is ``da1f0505...`` in both deck runs below.

Shape counts
------------

``scripts/gds_compare.py build/stap_final_before.gds build/handoff/1.0/stap.gds --top stap``, where the first file is a copy of the 1.0 GDS (``b8ed2aae...`` by MD5, the same as the last hand-off's ``stap.gds``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Cell definitions
     - 240
     - 240
   * - Cells that hold shapes twice
     - 164 (156 standard cells, 8 vias)
     - 0
   * - Shapes in the cell definitions
     - 696,969
     - 679,012
   * - Shapes as placed (each definition times its placements)
     - 44,079,058
     - 23,630,527
   * - File size
     - 101,809,232 bytes
     - 100,633,632 bytes

.. code-block:: text

      layer  defined before   defined after   placed before    placed after
       2/0             3770            2190         7058750         3533380
      18/0            11678            6920         6398392         3211723
      19/0             5493            4075         3191434         1601022
      20/0           246679          246613         1631660          962449
      30/0           236058          236054         1274151          779778
      85/0              196             196          142688          142688
      total          696969          679012        44079058        23630527
   gds_compare: pass, 240 cells compared, 0 differences in what is drawn

On the layers of the cells (fin 2/0, V0 18/0, M1 19/0) the placed counts halve. On the routing layers the definitions lose only the doubled shapes of the 8 shared via cells, but these vias are placed in the top's wiring as well as in the lanes', so the placed counts of M2 and M3 fall by about 40%. M8 (85/0), which no shared cell uses, is unchanged. The new lane GDS draws the same as the old one too (``gds_compare: pass, 166 cells compared``, with 130,573 shapes defined in both).

The hand-off's GDS check gives, on the old and the new file:

.. code-block:: text

   before: check_gds_cells: 225 of 240 cell definitions compared shape for shape with their sources
           check_gds_cells: OA331x2_ASAP7_75t_R holds 276 shapes where .../asap7sc7p5t_28_R_220121a.gds has 138, differing on 16 layers
           check_gds_cells: FAIL, 320 faults in build/stap/final.gds
   after:  check_gds_cells: 225 of 240 cell definitions compared shape for shape with their sources
           check_gds_cells: pass, 0 faults in build/stap/final.gds

The 320 faults are the 156 standard cells against their library and again against the lane's GDS, and the 8 vias against the lane's GDS. The other 15 definitions are the top, the two memories and 12 vias that only the top's DEF uses.

We saw the new checks fail on bad input, on copies in a scratch folder. With one M1 shape of ``INVx4_ASAP7_75t_R`` moved by 9 database units in the lane's GDS, the merge stopped (``GDS: INVx4_ASAP7_75t_R in .../lane_spoilt.gds differs from the cell of that name already read``). With one M1 shape of ``AO22x1_ASAP7_75t_R`` moved in the new top GDS, ``gds_compare`` failed (``AO22x1_ASAP7_75t_R differs on layer 19/0 over 0.000252 um2``).

DRC and LVS
-----------

``signoff run signoff/stap.toml --only decks -j 4`` ran on the old GDS (``--out build/signoff/stap.decks_before``) and on the new one as handed off (``--out build/signoff/stap.decks_after``, top GDS ``3489b53b...`` by SHA-256, the same file as ``build/handoff/1.0/stap.gds``):

.. code-block:: text

   before: PASS  lvs          7 of 7 items passed, 256 s
           PASS  drc          3 of 3 items passed, 1168 s
                   note: 71776 markers lie in 14 rules that stock blocks break too, and are not judged
   after:  PASS  lvs          7 of 7 items passed, 159 s
           PASS  drc          3 of 3 items passed, 751 s
                   note: 71776 markers lie in 14 rules that stock blocks break too, and are not judged

Every item gives the same text in both runs, apart from the folder of the marker file: no wire, via, pin or cell differs from the database, 0 of 48,973 nets open, 0 shorts, 0 of 259 ports without a label, and 258 rules run on 59 of the die's 294 windows. The two ``drc/violations.txt`` files are identical once sorted, the same 71,776 stock markers at the same places. The run times are not compared, because other jobs shared the machine. An earlier run into the same folder, on a top GDS streamed from the old lane GDS, gave the same items and markers.

Hand-off per release
--------------------

``make handoff`` now writes ``build/handoff/1.0`` and ``build/handoff/1.1``, each with the same 18 files, and then removes anything else under ``build/handoff``. The rules are one make function, ``handoff_release``, evaluated per release with three settings: the top's layout folder, the constraints folder and the sign-off folder (``build/stap``, ``constraints``, ``build/signoff/stap`` for 1.0, and ``build/stap_irq``, ``build/stap_irq/src/constraints``, ``build/signoff/stap_irq`` for 1.1). The top's abstract and timing views are written by ``flow/stap_abstract.tcl`` from the release's ``12_final.odb`` with its own functional constraints, one corner per session. The corners now run one after another, because each session rewrites the folder's ``abstract.sdc`` before reading it. The lane's netlist and parasitics are written once into ``build/stap_cov_lane/handoff`` and copied with its Liberty into both releases. ``make handoff-check`` runs ``handoff-check-1.0`` and ``handoff-check-1.1``, each against its own sign-off folder, and fails if either fails or lacks its ``report.json``.

``make THREADS=4 handoff-1.0`` ended with status 0 in 9 minutes 40 seconds. ``make THREADS=4 handoff RELEASES=1.0`` then removed the 18 files of the last hand-off from ``build/handoff``, leaving ``1.0`` alone. Against the last hand-off, every 1.0 file is the same apart from the GDS, the date line of the two SPEF files, and the order of two ``set_timing_derate`` lines on the memories in the two typical SDC files.

``make THREADS=4 handoff-check-1.0`` ended with status 0 in 9 minutes 14 seconds, every figure within 0.005 ps of the 1.0 sign-off report:

.. code-block:: text

   mode   corner   figure          sign-off  lane view    diff       flat
   func   slow     setup              6.526      6.526   0.000      6.526
   func   fast     hold              11.566     11.566   0.000      9.477
   handoff_compare: pass, 36 figures within 0.5 ps of sign-off, 0 faults

``make THREADS=4 handoff-check`` then passed 1.0 and failed on 1.1 with ``No rule to make target 'build/signoff/stap_irq/report.json', needed by 'handoff-check-1.1'`` (status 2). ``handoff-check-1.0`` pointed at the partial folder ``build/signoff/stap.decks_before`` failed with ``FAIL, 0 figures within 0.5 ps of sign-off, 55 faults``.

Not run
-------

- The 1.1 path was not run, because the ECO's layout, constraints and sign-off folder do not exist yet. ``make -n handoff-check-1.1``, with the three release settings pointed at stand-in files, expanded every rule: the abstract sessions with the 1.1 constraints, the netlist, parasitics and six SDC files, the copies, the GDS check and the twelve timing runs. Without them, ``make handoff-1.1`` stops at ``No rule to make target 'build/stap_irq/final.gds'`` and ``make handoff-check-1.1`` at ``No rule to make target 'build/signoff/stap_irq/report.json'``.
- Only the decks group of the top's sign-off ran on the new GDS. The lane's GDS draws the same as before but differs in its dates, and the top's levels check wants the lane's report on the same GDS. A ``make -n signoff`` meant as a dry run executed the sign-off recipe, because it calls make recursively: the lane's whole sign-off under the release bars ran on the restreamed lane GDS (``cb8df308...``) and gave ``SIGNOFF PASS stap_cov_lane`` in this build folder, and the top's whole run that followed was stopped unfinished. The top's 1.0 report in ``build/signoff/stap`` was then restored from the signed-off copy, and ``handoff-check-1.0`` passed on it again. The top has no whole sign-off on the new GDS.
- The ECO's GDS must be streamed by the fixed script. A 1.1 GDS streamed before this change holds the shared cells twice, and ``handoff-1.1`` stops at its GDS check.
- ``make handoff-arcs`` was not run.
