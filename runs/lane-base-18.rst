lane-base-18: the base partition on the grid whose channel pairs span the RAMs' halo rows
======================================================================================

The base revision of the partition rebuilt from synthesis (``make lane VARIANT=base``, nine
threads) with the flow of ``b4414af``: the channel strap pairs span the rows in the RAMs' halo,
and every repair of the ECO rounds runs under the RSZ-0074 wrapper (``repair_retry.tcl``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Placement
     - 52.4 % of the free area; setup +84.7 ps, hold -13.4 ps, 34,812 cells
   * - Tree
     - setup +54.8 ps, hold +7.7 ps, 36,598 cells; drop estimate 0.571 % on VDD (``place2760`` at
       8.83, 41.31 um) and 0.585 % on VSS, both under 0.75 %
   * - Global route
     - no overflow (43.06 % of the derated resources, 473,945 um); before repair setup +9.0 ps,
       hold -7.2 ps; after two repair rounds setup +7.1 ps, hold +3.5 ps, 37,425 cells
   * - Detailed route and fill
     - 23482 5181 4798 357 28 2 1 1 0 violations by pass: none, 38 minutes, 15.9 GB
   * - First ECO round
     - before it setup -11.8 ps (SS), hold +0.2 ps (FF); 170 of 737 port registers moved; 271
       cells changed, 39,082 nets rerouted; 22826 5354 4777 264 41 9 9 0 violations by pass:
       none, 37.6 minutes, 18.1 GB. The wrapper logged no net held after RSZ-0074 (the error did
       not occur). Early views written: the largest derated increase was ``seq_cmd_hold``, from
       -88.01 ps to -14.73 ps; 577 equivalence inputs at 80 ps, 32 others at 200 ps.

The tree stage's figures equal those of ``lane-base-16``, whose grid was the same up to the
channel pairs' span. The build was lost with its machine during the last ECO round; its later
rounds, final database and sign-off were not run.
