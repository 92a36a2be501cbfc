top-base-19: the top on the register port's reset note, to its filled database
===============================================================================

The base top rebuilt from synthesis with an empty build folder (``make top-fill``, twelve threads,
commit ``ec70808``) on the RTL of commit ``0a8489f`` (the register port's reset note and the
deinterleaver change), against the first ECO round's views of ``lane-base-14``, beside that
run's last rounds. Twelve threads in place of eight, since the top now follows both partitions'
routes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - Synthesis
     - 13,115 top cells (13,095 in ``top-base-18``)
   * - Global route, before repair
     - setup -69.3 ps at SS, hold -12.4 ps at FF; 30,531 top cells
   * - Global route, after repair
     - setup +4.5 ps at SS, +181.3 ps at FF; hold +24.7 ps at SS, +9.1 ps at FF
   * - Detailed route
     - 8393 1500 1364 104 6 2 2 0 violations by pass, 1 h 16 min, 22.8 GB at its peak
   * - Fill
     - 4,779,193 fillers

The figures rest on the partition's first-ECO-round views, which keep ``write_timing_model``'s
nominal input arcs. Not done: the ECO, hold and threshold-voltage rounds, which take the
partition's final views, the final database, GDS and sign-off, since ``lane-base-14`` has no final
database.
