Run 27: control branch, scripted trunk and hold at its causes
============================================================

Release 1.2 rebuilds the top from RTL that holds the interrupt and a ninth ``core_clk`` root gate, ``control`` (doc/spec.rst, "Control branch"). The die, the macro places and the pin order are release 1.1.1's: every pin is now placed from ``flow/stap.pins``, a table written by ``scripts/pin_table.py`` from the 1.1.1 final DEF, with ``irq`` after the last south pin. This record follows the top from its first 1.2 layout to the one that went to sign-off. The lane's RTL did not change, and its layout changed only through the hold repair below.

Every figure comes from a whole layout (``make build/stap/12_final.odb``, about 2 minutes), a sign-off timing run on it (``signoff run signoff/stap.toml --only timing``, all four timing groups passed every time) and the own checks ``hold-buffers``, ``register-skew``, ``power-ratio`` and ``ungated-power`` on that sign-off's netlist and parasitics. Release 1.1.1's figures are the same checks on run 25's build.

First layout
------------

With the tree builder's own trunk, the always-on ends already sit in one cluster (a placement region beside the root gate column) and the two input handshake flops at the west edge, but the builder still pads the register file's 169 clock gates to the branches' insertion delay: 109 buffers on ``cfg_clk``, 52 of them ``BUFx12f``, and 30 on ``core_clk``. The ungated clock at idle was 0.598 mW, against 0.5 mW, and the full-load standard-cell power 12.737 mW, over 1.1.1's 12.70 mW.

Trunk by script
---------------

``flow/clock_trunk.tcl`` takes the builder's trunk out and builds it again (doc/spec.rst, "Trunk"). After it the trunk holds 22 buffers on ``core_clk`` and 31 on ``cfg_clk``, all of them ``BUFx8`` or smaller except the root gates' driver.

- The root gates now all sit at 41 ps on one driver. The builder had them between 30 and 160 ps, so each branch's lost delay went below its gate as delay buffers, and every branch was then brought to one mean arrival, the latest that a branch reaches with none.
- The first version kept every register's old arrival. It gave up to 17 ps between branch means once the new buffers were legalized, and 2,880 hold buffers. The tree is now legalized before the trunk is built, the buffers below the gates and the leaves are sized again once placed, and the pads take cells up to ``BUFx16f``, which give finer steps on a heavy net. The branch means then lie within 1.2 ps of their target at the tree, except set B (6 ps).
- The output branch is planned 5 ps late: ``m_axis_tready`` feeds its clock gates' enables, whose check falls before the mean arrival that the port delay counts from, and global route missed setup there by 20.1 ps without it.
- The builder moved 151 of the register file's 169 clock gates out of the cluster, towards their registers. The clock ports' direct ends are now held (FIRM) from the tree on.

Hold at its causes
------------------

Hold buffers by the class of end that they serve (``make hold-buffers``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Total
     - Flop data, within / between branches
     - Memory inputs
     - Scan inputs
     - Ports
   * - 1.1.1 (run 25)
     - 2,640
     - 7 / 1,373
     - 584
     - 329
     - 347
   * - Scripted trunk, first version
     - 2,880
     - 6 / 1,690
     - 419
     - 415
     - 350
   * - Repair only at the ends that miss
     - 1,407
     - 7 / 605
     - 187
     - 259
     - 349
   * - Margin 6 ps before routing, memories moved
     - 1,216
     - not kept
     - 440
     - 231
     - 347
   * - Memory clocks on taps of their own
     - 773
     - 7 / 70
     - 134
     - 215
     - 347

- Repair padding. The router's hold repair also pads ends that meet the margin narrowly: at global route it put 1,169 buffers on 31 ends that missed, and the routed repair 1,349 on 17. All three repairs now buffer only the ends that miss (``hold_repair`` and ``routed_timing_repair`` in tools/pnr_hooks.tcl).
- Margin. Placement and global route keep 6 ps in hand instead of 10. The routed repair still mends every end under 5 ps on extracted wires.
- Memories. Each memory clock pin is taken up its own branch to the net that brings it 30 ps before its clock's register mean, through a tap buffer of its own (doc/spec.rst, "Clock skew target" and flow/clock_tree.tcl). Without the tap the memories' pin loads moved the set branches' flops by up to 100 ps (133 ps of skew in that layout).
- A planned ``cfg_clk`` 15 ps after ``core_clk`` at their crossing registers, meant for the register file's staging bytes into the loader's banks, took 1,855 buffers against 1,498 at 0 ps, because the reads from the core domain lost their hold. The plan stays at 0 ps.
- The ports class (347) did not move. Input ports count from the mean register arrival, and the port registers lie up to 15 ps after it inside their branches.

Skew and arrival
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Nominal skew at SS
     - Mean arrival at SS
     - Scan neighbours at FF
   * - 1.1.1 (run 25)
     - 26.0 ps
     - 305.8 ps
     - 20.4 ps, 9 pairs over 8 ps
   * - Scripted trunk, first version
     - 33.3 ps
     - 336.8 ps
     - not kept
   * - Memory clocks on taps of their own
     - 35.7 ps
     - 319.7 ps
     - 15.8 ps, 37 pairs over 8 ps

The skew target of 10 ps is missed, as in every release. The lanes spread their own registers over 13.7 ps, and the builder leaves 20 to 25 ps inside the engine, loader and weight-apply branches. Three changes to the builder were tried at the tree (the spread and mean of ``core_clk`` registers on placement estimates, against 27.2 and 337.8 ps):

- sink clusters of 16 ends and 12 um in place of 24 and 20 gave 30.7 and 362.7 ps
- ``BUFx16f`` added to the tree's buffers gave 28.8 and 360.3 ps
- a skew bound of 10 ps in place of 30 gave the same tree as before, so it tested nothing

The first two widened the spread and were dropped, and the skew stands in signoff/pending with its figure and cause. The mean register arrival is 14 ps later than 1.1.1's, because the root gates are reached at 41 ps rather than 30 and every branch is brought up to the slowest one. It still meets 325 ps.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Ungated clock at idle
     - Idle ratio
     - Quarter-load ratio
     - Full load, standard cells
   * - 1.1.1 (run 25)
     - 1.329 mW
     - 11.06%
     - 34.85%
     - 12.70 mW
   * - First 1.2 layout
     - 0.598 mW
     - 5.26%
     - 33.36%
     - 12.737 mW
   * - Memory clocks on taps of their own
     - 0.320 mW
     - 3.18%
     - 31.82%
     - 12.430 mW

Of the 0.320 mW, 0.243 mW is trunk buffers and their wires, 0.033 mW the register file's clock gates, 0.041 mW the always-on flops and 0.003 mW the root gates.

Last changes before sign-off
----------------------------

- Holding the cluster's ends (FIRM) from the tree on kept all 169 register file gates in the cluster, for 800 hold buffers against 773.
- The own clock slew check then found 209 tree pins over 60 ps at SS, the worst 133 ps at a register file leaf and 126 ps at a memory tap's input. Leaves, pads, memory taps and the nets that the taps join are now sized within the tree's slew aim (50 ps on placement estimates), and a memory that no net reaches within it stays late, inside its registers' spread (two of set B's four). The worst tree pin is then 57.7 ps at SS, and the layout has 870 hold buffers. Sign-off's timing groups passed on it, and it is the layout of run 28.

Not done
--------

- The skew bound of 10 ps left the tree as it was, so no bound that changes the tree was judged.
- No change to the scan chain order was tried. The scan neighbour skew target (8 ps) is missed by the 37 pairs above and stands in signoff/pending.
- The layouts above were judged by sign-off's timing groups alone. The whole sign-off of the layout that followed is run 28.
