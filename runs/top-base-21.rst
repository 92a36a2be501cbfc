top-base-21: the base top on the frozen partition outline, to global routing
=============================================================================

The base top from its floorplan (``make top-grt VARIANT=base``, twelve threads) on the current
RTL, against the early views of ``lane-base-16`` (its first ECO round's database and extraction,
``views_eco``). Those views now carry the derated input arcs and the input slew budgets (80 ps
on the equalizer inputs, 200 ps on the other data inputs) as the final views do (commit
``2fdc207``): without the budgets, ``top-base-20``'s repair before routing had left 22 control
inputs over 200 ps on east-pin nets that its ECO rounds hold. The partition is 0.054 um narrower
than in ``top-base-20`` (the frozen outline), so the channels between partitions are 8.046 um.

.. list-table:: Stage reports, 5 % derates
   :header-rows: 1

   * - Stage
     - Figures
   * - Placement
     - setup +21.7 ps at SS, hold -18.6 ps at FF; 33,229 top cells
   * - Clock tree and repair
     - partition insertion 338.4 ps from its slow model; 97 balance buffers; after repair setup
       +8.8 ps at SS, hold +10.0 ps at FF; 35,164 top cells
   * - Global route, before repair
     - no overflow (13.56 % of the derated resources, 1,868,167 um); setup -93.9 ps at SS, hold
       -65.3 ps at FF
   * - Global route, after repair
     - setup -4.9 ps at SS (TNS -161.3 ps), hold -11.2 ps at FF (TNS -200.4 ps); 35,935 top cells;
       no pin over its slew limit (the flow's report lists only clock-tree fanout)

The setup and hold misses at global routing are against the early views' derated input arcs and
slew budgets, which ``top-base-19``'s global route (setup +4.5 ps, hold +9.1 ps) did not see; the
ECO rounds repair against the final views. Not done in this run: detailed routing, which takes
23 GB and waited for the partitions' runs, and the ECO, hold and threshold-voltage rounds, which
read the partition's final views.
