top-base-22: the base top rebuilt from synthesis against lane-base-17's early views
===================================================================================

The base top from synthesis (``make top-grt``, then ``make top-fill``, twelve threads; commit
``6a09750``) on the current RTL, against the early views of ``lane-base-17`` (its first ECO
round's database and extraction, ``views_eco``). The build folder of the earlier sessions was not
there, so every stage of both levels ran again; the partition's last rounds ran beside it.

.. list-table:: Stage reports, 5 % derates
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 13,115 top cells (4,838 flops), 101 % of the estimate
   * - Floorplan
     - partition pitch 181.872 um, channels 8.046 um, die 1472.256 x 189.000 um
   * - Placement
     - setup +38.1 ps at SS, hold -21.6 ps at FF; 33,254 top cells
   * - Clock tree
     - partition insertion 354.0 ps from its slow model; 106 balance buffers; before repair setup
       -88.3 ps at SS, hold -72.3 ps at FF
   * - Repair
     - setup +7.8 ps at SS, hold +9.8 ps at FF; 35,135 top cells
   * - Global route, before repair
     - no overflow (13.62 % of the derated resources, 1,876,140 um); setup -81.1 ps at SS, hold
       -13.1 ps at FF
   * - Global route, after repair
     - setup -20.4 ps at SS (TNS -672.9 ps), hold -3.5 ps at FF (TNS -3.7 ps); 35,434 top cells
   * - Detailed route and fill
     - no violations, 73 minutes beside the partition's hold round and the strip's detailed route,
       23.1 GB at its peak

The top's ECO, hold and threshold-voltage rounds read the partition's final views. Those of
``lane-base-17``'s first final database read hold -8.6 ps at FF inside the partition, so its hold
round and a new threshold-voltage round were run again (commit ``8cc9676``) before the top's
rounds; they had not been run when this record was written.
