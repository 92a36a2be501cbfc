lane-base-19: the base partition with strap pairs at the core's east edge
=======================================================================

The base revision of the partition from synthesis on a new machine, flow of ``ef08894`` (the
channel pairs span the RAMs' halo rows, and the core's east edge gets a strap pair of its own),
nine threads, started by ``make signoff``. That run of ``make signoff`` stopped its base top on a
race between two makes stamping the same key (fixed in ``a475b6d``) and was then ended by hand; the
partition's build went on (``make lane VARIANT=base``), and the base top was built by hand
(``top-base-24``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis to placement
     - placement at 52.4 % of the free area, setup +84.7 ps, hold -13.4 ps, 34,812 cells (as in
       ``lane-base-17`` and ``lane-base-18``)
   * - Power grid
     - seven channel pairs; east edge pairs over the rows 1.080 to 6.228, 40.908 to 50.836 and
       61.004 to 86.940 um (the east pins lie at 52.848 to 58.992 um)
   * - Tree
     - setup +54.8 ps, hold +7.7 ps, 36,602 cells; drop estimate 0.571 % on VDD (``place2760``
       at 8.83, 41.31 um), 0.508 % on VSS (``clkbuf_1_1_0_clk_lane_regs``), both under 0.75 %;
       ``lane-base-18``'s tree, without the edge pairs, read 0.585 % on VSS at the north-east
       corner
   * - Global route
     - no overflow (42.93 % of the derated resources, 472,588 um); before repair setup +3.9 ps,
       hold -12.1 ps; after two repair rounds setup +11.0 ps, hold -2.5 ps, 37,391 cells
   * - Detailed route and fill
     - 23144 5307 4756 347 28 7 7 0 violations by pass: none, 33 minutes, 15.8 GB
   * - First ECO round
     - before it setup -5.1 ps (SS), hold +4.8 ps (FF) on the flow's extraction; 236 of 789 port
       registers moved; no net held after RSZ-0074 (the error did not occur); 316 cells changed,
       39,030 nets routed again; 23499 5525 5075 363 42 2 2 0 violations by pass: none,
       35 minutes, 18.0 GB. Early views: largest derated increase ``scan_in[0]``, -112.26 to
       -39.95 ps; 577 equalizer inputs at 80 ps, 32 others at 200 ps
