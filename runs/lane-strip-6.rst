lane-strip-6: the strip with one repair round at global routing
================================================================

The strip revision from its floorplan (``make lane VARIANT=strip``), three threads, on the
databases of ``lane-base-12`` (chains from its clock-tree stage), beside that run's routing and ECO
and the top's run ``top-base-14``. Against ``lane-strip-4`` it changes one thing: global routing
repairs once and routes in full once (``strip_grt_repair_rounds 1``), since ``lane-strip-4``'s
first round left no overflow and its second round's 108 hold buffers overflowed the band over the
east macros. The ECO rounds on the routed database repair the hold that is left.

Figures
-------

.. list-table:: Setup at SS and hold, 5 % derates; ideal clocks at placement
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 173.826 x 82.350 um, free area 9,986.6 um2 (8.88 % less than the base's), 54.8 % filled by
       the frozen netlist's cells and taps
   * - Placement
     - setup +68.2 ps, hold -13.9 ps; 34,414 cells, 5,706.1 um2, 57.1 % of the free area
   * - Clock tree and repair
     - setup +48.6 ps, hold +4.8 ps; 35,604 cells
   * - Global route, before repair
     - setup -8.7 ps, hold -23.4 ps
   * - Global route, after its one repair round
     - setup +24.9 ps, hold -14.5 ps (TNS -136.6 ps); 37,318 cells, 6,160.5 um2; no overflow in
       the final congestion report

Up to the global route's first repair round the run repeats ``lane-strip-4``.

The stage's first try stopped on its own check, not on the router: the check wanted every
congestion report file of the stage empty, and the full route's file listed five spots of the
two-dimensional route, each one track over, in the band over the east macros (x 137 to 159 um,
y 36 to 40 um), while the router's final congestion report, after layer assignment, had no
overflow and the router raised no ``GRT-0116``. The check now reads only the incremental round's
file, which the router does not judge itself (commit ``e3e6860``), and the stage was run again.

Detailed routing
----------------

At three threads the first pass took 80 minutes and left 29,297 violations (the base's:
22,275).
The run was stopped in its second pass, so that the top's detailed routing (``top-base-14``,
about 21 GB) could start beside the base partition's last ECO round (about 19 GB) within the
machine's memory; the strip's router held about 10 GB. The strip is not routed in this session.
