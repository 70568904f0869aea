Run 05: lane, trial of the ECO stage
====================================

The ECO stage (``11_eco``) repairs the extracted routed layout in place.
Nothing failed on the routed layouts of either level, so the stage had only
ever passed them through unchanged. To see its repair branch work, we ran it
once on a scratch copy of the lane's ``10_route`` database, forced to repair
and with a hold aim of 15 ps, above the slack at hand.

Each round sizes or adds cells, removes and reroutes only the nets that it
touched, extracts again, and is undone if it loses setup, total slack, hold or
limits. In this run the first and third rounds were kept and the second was
undone.

.. code-block:: text

   ECO: 0 markers left after routing

.. list-table::
   :header-rows: 1

   * - Figure
     - ``10_route`` (extracted)
     - After the ECO
   * - Setup WNS (SS)
     - +23.3 ps
     - +22.6 ps
   * - TNS
     - 0
     - 0
   * - Hold WNS (SS and FF)
     - +9.9 ps
     - +15.1 ps
   * - Hold buffers added
     -
     - 406
   * - Router markers
     - 0
     - 0
   * - Run time (4 threads)
     -
     - 19 s

The stage raised hold by 5.2 ps for 0.7 ps of setup and left the routing
clean. No pin without access (``DRT-1231``) was met in the reroute. The
settings of the trial were not kept, and the stage still passes a layout
through when nothing fails.

Not checked here: sign-off and the project's own checks on the repaired copy,
and the stage on the top.
