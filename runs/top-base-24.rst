top-base-24: the base top against lane-base-19's early views, to global routing
==============================================================================

The base top from synthesis (``make top-fill VARIANT=base``, twelve threads) against the abstract
and timing models of ``lane-base-19``'s first ECO round, flow of ``ef08894`` with the stamp of
``a475b6d``. ``make signoff`` had started it beside the partition's last rounds and stopped on a
race between the two makes' stamps of the partition's power-grid key; this build was started by
hand after that fix.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 13,115 top cells (4,838 flops), partitions not counted
   * - Floorplan
     - die 1472.256 x 189.000 um, partition pitch 181.872 um, channels 8.046 um
   * - Placement
     - setup -19.4 ps at SS (TNS -60.0 ps), hold -20.3 ps at FF; 33,229 top cells
   * - Tree and its repair
     - before repair setup -162.9 ps at SS, hold -84.5 ps at FF; after it setup +11.4 ps at SS,
       hold +10.0 ps at FF; 35,146 top cells
   * - Global route
     - no overflow (13.47 % of the derated resources, 1,855,404 um); before repair setup
       -62.4 ps at SS, hold -84.5 ps at FF; after it setup -18.3 ps at SS (TNS -3,352.5 ps), hold
       -37.9 ps at FF (TNS -4,010.8 ps); 36,333 top cells, 4,572.1 um2
   * - Detailed route
     - stopped by hand at 06:57 in its first pass: beside the partitions' hold and ECO rounds
       memory ran short (a guard script killed the strip's last ECO round at 1 GB free),
       and the partitions' sign-off runs came first

Its detailed route, ECO, hold and threshold-voltage rounds against ``lane-base-19``'s final
views, final database and sign-off were not run. The hold figure after the global route's repair
is 34 ps worse than ``top-base-22``'s (-3.5 ps); the cause was not traced.
