lane-strip-9: the strip revision rebuilt from the base's rebuilt databases
==========================================================================

With the build folder gone, the strip revision of the partition was built again from scratch
(``make lane-eco VARIANT=strip``, then ``make lane VARIANT=strip``, six threads) on the databases
of ``lane-base-13``, which it takes from the base's floorplan and clock-tree stages. It ran beside
the base's rebuild at twelve threads and, for 25 minutes, the top's stages to global routing.
Its first stages used the flow of commit ``fb0d28d``, the last round ``c0ccd42`` (the last round's
buffer limit of 8 %, which the strip's own margin of 8 ps does not reach), and the hold round
``ca92056`` (the base's port register moves, up to eight to a leaf within 60 um; five registers
moved, all to one leaf whose sinks arrive at 303.2 ps against a mean of 279.0 ps).

Figures
-------

.. list-table:: The flow's figures, 5 % derates
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Other
   * - Floorplan
     -
     -
     - 54.8 % of the free area (cells and taps 5,469.9 um2), 33 rows and 129 taps removed
   * - Placement
     - +68.2 ps
     - -13.9 ps (ideal clocks)
     - 34,414 cells, 57.1 % of the free area
   * - Clock tree and repair
     - +48.6 ps
     - +4.8 ps
     - 35,604 cells
   * - Global route, after its repair round
     - +24.9 ps
     - -14.5 ps
     - 37,318 cells, no overflow
   * - Detailed route
     -
     -
     - 29297 7845 6050 361 55 20 20 1 1 0 violations by pass
   * - ECO round 1, extraction before it
     - +7.1 ps
     - -11.5 ps
     - 271 of 842 port registers moved, 397 cells changed, 0 violations
   * - Last round, extraction before it
     - +17.6 ps
     - +4.8 ps
     - 4 leaf copies, 188 slew buffers, 43 hold buffers, 0 violations
   * - Hold round, extraction before it
     - -0.4 ps
     - -12.8 ps
     - 5 port registers moved, 108 cells changed

Up to global routing the run repeats ``lane-strip-6`` and ``lane-strip-7`` figure for figure,
although the base's rebuild under it parts from ``lane-base-12`` after the clock tree, since the
strip takes only the base's floorplan and clock-tree stages. The last round, at its 8 ps hold
margin, needed 43 hold buffers for 39 endpoints, so its placement passed where ``lane-strip-8``'s
15 ps margin had needed about 2,500. Its whole reroute ended with no violations (30021 7714 6576
443 68 24 23 23 0). The whole reroute again moved hold and setup, to -12.8 ps at FF and -0.4 ps at
SS on its extraction, which the hold round repairs.

Hold round stopped
------------------

The hold round repaired hold to +5.0 ps at FF on the placement estimate of the changed nets, with
108 changed cells and 9,061 nets to route again, and then spent over 68 minutes on one core in
``global_route -end_incremental`` without a line of output. A stack taken from the running
process showed it in the global router's maze routing of the dirty nets
(``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::endIncremental``). It was stopped at
08:42 UTC so that the working session could end between runs. The base's hold round, which routes
about 4,000 nets again at 50 % of its free area, finished its incremental route in minutes.

The cause is the strip's congestion at 57 % of its free area, which also stopped the first ECO
round's incremental route in ``lane-strip-7`` (``GRT-0232``). The two whole-reroute rounds run
through ``strip_eco.tcl``, which lets that route end on congestion because a full global route
follows. The hold round has no full route after it, since its detailed route works from the
incremental guides, so the same wrapper would hand the router overflowing guides. A next try
should take fewer nets into the local reroute (the neighbours within ``eco_reroute_um`` of 108
changed cells made 9,061 nets here) or route the hold round's nets in a full global route with
the other nets' guides kept. The strip therefore has no final database, views or sign-off yet.
