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
   * - Last ECO round
     - before it setup +3.6 ps (SS), hold -4.9 ps (FF); six flops over 66 ps of clock slew moved to
       two copies of their leaf's driver; 138 long nets buffered; no net held after RSZ-0074;
       2,179 cells changed, 39,027 nets routed again; 23879 5289 4958 391 65 14 14 0 violations
       by pass: none, 44 minutes, 18.1 GB
   * - Hold round
     - before it setup +10.8 ps (SS), hold +8.7 ps (FF), below its 12 ps margin; no port register
       moved; no net held after RSZ-0074; 61 cells changed; two edges one track over after the
       whole global route, left to the detailed route; hold +2.2 ps at FF on the global route's
       estimate; 23643 5526 5008 416 62 39 39 0 violations by pass: none, 47 minutes, 18.3 GB
   * - Threshold-voltage round
     - before it hold +0.6 ps at FF on the flow's extraction, under its 3 ps margin; one flop
       swapped from LVT to RVT; hold +3.7 ps at FF
   * - Final database
     - setup +10.9 ps at SS, hold +3.7 ps at FF, +22.0 ps at SS; 39,730 cells, 6,355.3 um2,
       SLVT 17 cells; GDS and views at three corners (largest derated increase of an input
       check: ``cfg_lane_id[2]``, 61.73 to 110.92 ps)

The build was made with the hold round's buffer cap at 1 % of the cells (``0304fd2`` made it a
setting at 2 % after the strip's round stopped on it); this round had changed 61 cells.

Sign-off
--------

Whole run, ``signoff run signoff/ifec_lane.toml -j 4 --record --out
build/signoff-manual/ifec_lane-base -D variant=base`` on commit ``a475b6d``, 30 minutes beside
the strip's last ECO round: **SIGNOFF FAIL**, 27 checks passed, failed: clocks.

- clocks: clock slew 65.583 ps at TT (at most 60) on 23 of 10,272 clock pins, worst
  ``in_soft[70]$_DFF_P_/CLK``, in both modes; port skew 34.6 ps at SS (at most 42.3), passes.
  Listed in ``signoff/pending``; its cause was not traced.
- slack: setup +10.9 ps at SS (``in_soft[93]`` to the aligner's lock count), hold +3.7 ps at FF
  and +22.0 ps at SS.
- electrical: no pin over its limit (worst slew 0.266 ns at SS against 0.32).
- ir: 0.503 % on VDD and 0.554 % on VSS (at most 0.75), both at input registers by the core's
  north edge (52.3, 86.1 um).
- power 58.3 mW at TT on the workload; die 15,300 um2 (at most 15,301); drc, lvs, routing,
  equivalence, bench (54 s of runs), gate-level simulation (22 items) and mutants (two survivors,
  as listed in the README) pass.

Layout picture: ``lane-base-19.png`` (the final database).
