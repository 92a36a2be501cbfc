lane-base-19: the base partition with strap pairs at the core's east edge
=======================================================================

The first final database below failed sign-off on clock slew at TT. A second final database was
built from the same first ECO round on the flow of ``2a695c3`` (see "Second final" at the end).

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

Clock slew, traced
------------------

Each stage's database was timed at TT (``lane-base-19-clock-slew-probe.tcl`` in this folder) with
the flow's own extraction of it, which on the final database gives sign-off's TT figures exactly
(65.58 ps on ``in_soft[70]$_DFF_P_/CLK`` in both), and before routing with the placement and
global-route estimates:

.. list-table::
   :header-rows: 1

   * - Database
     - Clock pins over 60 ps at TT
     - ``clknet_leaf_77`` (30 sinks, BUFx8)
     - cw_gearbox tail leaf (19 sinks, BUFx12f)
   * - tree (placement estimate)
     - 13
     - not among the 40 slowest pins
     - 67.1 ps
   * - global route (estimate)
     - 12
     - not among the 40 slowest pins
     - 65.3 ps
   * - filled database (extraction)
     - 0
     - not among the 40 slowest pins
     - 59.5 ps
   * - first ECO round (extraction)
     - 0
     - 56.2 ps
     - 58.5 ps
   * - last ECO round
     - 7
     - 58.3 ps
     - 61.4 ps
   * - hold round (and final)
     - 23
     - 65.6 ps
     - 61.9 ps

The leaf ``clknet_leaf_77`` of north input registers, which the first round's port-register moves
had filled to 30 sinks, rose by 7.3 ps in the hold round, whose whole reroute laid every clock
wire anew (its driver's output slew stayed at 31 to 32 ps; the wire's resistance grew from 2.90
to 3.03 kOhm). The last round had judged leaves at 66 ps at SS as the 60 ps bound at TT, but the
ratio of SS to TT slew is 1.15 on that leaf and 1.05 on the tail leaf (64.5 ps at SS, 61.4 ps at
TT after the last round), so the tail leaf was never copied. A swap of either leaf's driver to
SLVT would have gained 1 to 2 ps only.

Second final
------------

Flow of ``2a695c3`` from the first ECO round's result (unchanged), nine threads: the last round
and the hold round copy the leaves whose pins read over 60 ps at SS (no pin's slew at TT is
above its slew at SS with one extraction), and the hold round keeps the clock wires but for the
leaves that it changes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Last ECO round
     - before it setup +3.6 ps (SS), hold -4.9 ps (FF); four leaves copied (41 flops to eight
       copies, two of them at their group's centre: ``clknet_leaf_95``, ``clknet_leaf_77``,
       ``clknet_leaf_94`` and the tail leaf); 138 long nets buffered; no net held after
       RSZ-0074; 2,206 cells changed, 39,027 nets routed again; 23505 5216 4837 385 57 37 36 36
       0 violations by pass: none. Its result reads 0 clock pins over 60 ps at TT on its
       extraction (worst 52.2 ps, ``plain_data[95]``)
   * - Hold round
     - before it setup +8.8 ps (SS), hold +0.5 ps (FF); no leaf over the bound, no port register
       moved, no net held after RSZ-0074; 84 cells changed, 40,632 signal nets routed again with
       the clock wires kept; six edges one track over after the whole global route, left to the
       detailed route; hold -3.0 ps at FF on the global route's estimate; 22552 3741 2681 241 29
       21 21 0 violations by pass: none
   * - Threshold-voltage round
     - hold +5.1 ps at FF on the flow's extraction, over its 3 ps margin: no cell swapped
   * - Final database
     - setup +5.7 ps at SS, hold +5.1 ps at FF, +23.7 ps at SS; 39,783 cells, 6,359.5 um2, SLVT
       17 cells; GDS and views at three corners

Sign-off of the second final database: a first whole run on commit ``7f10e00`` passed every
clock item and failed clocks only on the stale pending row of the first final's clock slew, and
was stopped after that check. The row went (commit ``8417eac``), and the second whole run,
``signoff run signoff/ifec_lane.toml -j 4 --record --out build/signoff-manual/ifec_lane-base -D
variant=base`` on that commit beside the strip's hold round, gave **SIGNOFF PASS**, 28 checks
passed (N/A: frozen, antenna, rebuilt, levels, faults, record):

- clocks: clock slew 52.7 ps at TT (at most 60), worst ``plain_data[95]$_DFF_P_/CLK``, no pin over,
  in both modes; port skew 33.3 ps at SS (at most 42.3).
- slack: setup +5.65 ps at SS, hold +5.06 ps at FF and +28.4 ps at SS.
- electrical: no pin over its limit (worst slew 0.260 ns at SS against 0.32).
- ir: 0.483 % on VDD and 0.534 % on VSS (at most 0.75).
- power 58.3 mW at TT on the workload; die 15,300 um2; 39,783 cells; drc, lvs, routing,
  equivalence, bench, gate-level simulation (22 items) and mutants pass.

Layout picture of the second final database: ``lane-base-19-second.png``. The flow's hold-round
key changed afterwards with the text of its setting (commit ``7f10e00``, which makes the strip's
round route every signal wire, as the base's already did); the base's round behaves as in this
run, but ``make lane`` runs it again.
