Run 03: top, memory clock pins on the tree
==========================================

This trial decided how the SRAM clock pins join the top's clock tree. We
built the tree twice on a scratch copy of the placed top (``6_placed``, with
the lane views of run 01). In the first build the memory clock pins were taken
off their nets before the tree and hung on its nearest leaves afterwards. In
the second they were left on their branches as ordinary sinks. Both were
judged on the latencies at SS with placement estimates and M5 clock wires.
Nothing else was timed.

.. code-block:: text

   CLOCK: u_snap/g_set\[0\].g_sram\[3\].u_sram/u_macro/clk on clknet_leaf_3__04097_, 76.9 um from its driver
   clkbuf_leaf_2__04098_/Y               320.00  371.55  -51.55 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Figure
     - Pins taken off, hung after
     - Pins left on their branch
   * - ``core_clk`` registers (mean, span)
     - 348.1 ps, 312 to 515 ps
     - 340.0 ps, 329 to 349 ps
   * - ``fakeram_256x64`` ``clk``
     - 436 to 515 ps
     - 340 to 344 ps
   * - ``fakeregfile_64x64`` ``wclk``, ``rclk``
     - 312 to 423 ps
     - 337 to 339 ps
   * - Worst clock net slew
     - 371.6 ps (``clkbuf_leaf_2__04098_/Y``)
     - within the 50 ps aim

The set A and set B branches hold 14 registers each, in the read multiplexer
channel, while their four memories lie along the die edges 20 to 77 um away.
Hung on the nearest leaf of its branch, a memory gets that whole wire, so the
memories were clocked 100 to 170 ps after the registers, and the leaf that
took four of them broke the library's 320 ps slew limit.

Left on their branches, the memory clock pins are sinks like any register,
and the tree builder places buffers for them. They then land inside the
registers' spread (340 to 344 ps against 329 to 349 ps). The clock tree stage
therefore keeps them connected, and it fails if any memory clock pin lies more
than 10 ps outside the span of its clock's registers.

Not checked here: repair, routing and timing of any kind beyond the clock
latencies.
