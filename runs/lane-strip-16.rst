lane-strip-16: the strip revision with strap pairs at the core's east edge
========================================================================

The strip revision of the partition (``make lane VARIANT=strip``, six threads) on a new machine,
flow of ``ef08894``, cut from ``lane-base-19``'s floorplan and tree. ``make signoff`` started it;
after that run was ended by hand (see ``lane-base-19``) its make went on alone.

Before the edge pairs
---------------------

The first build of this session, on the flow of ``26f43e9`` (channel pairs over the halo rows,
no edge pair), estimated the drop of its tree at 0.668 % on VDD (``place2761``, 21.65, 42.39 um,
one of fourteen BUFx5 placement buffers in the rows just above the bypass RAMs) and 0.702 % on
VSS (``_28150_``, 172.56, 85.86 um, the core's north-east corner). The last strap pair stood at
168.8 um, 3.97 um short of the core's east edge, so the corner's rows ran that far on their M1 and
M2 rails. The grid rebuilt on that tree in a scratch session (outside the repository: the
power-grid stage's commands on the placed database with its supply wires removed, then the
estimate) read:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (the rebuild repeats the stage)
     - 0.668 %
     - 0.702 % at the north-east corner
   * - an east edge pair over the rows above the RAMs, less 2 um around the east pins
     - 0.668 %
     - 0.665 % at ``place2741`` (26.24, 42.12 um)
   * - the same, 0.5 um around the east pins
     - 0.668 %
     - 0.665 %

The base's tree (``lane-base-19``'s first build) read 0.583 % on VSS as built and 0.505 % with the
edge pair. That build was then stopped and both revisions started again with the edge pairs
(commit ``ef08894``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan and grid
     - 54.8 % of the free area (core 171.666 x 80.190 um); seven channel pairs, two east edge
       pairs (rows 40.908 to 50.836 and 61.004 to 86.940 um)
   * - Placement
     - 56.8 % of the free area; setup +107.0 ps, hold -14.4 ps, 34,342 cells
   * - Tree
     - setup +72.2 ps, hold +3.8 ps, 36,793 cells; drop estimate 0.645 % on VDD
       (``clkbuf_ram_2``, 36.02, 41.31 um), 0.632 % on VSS (``place3101``, 30.73, 42.66 um), both
       under 0.75 %
   * - Global route
     - no overflow (43.44 % of the derated resources, 440,493 um); before repair setup +38.5 ps,
       hold -0.4 ps; after one repair round setup +40.5 ps, hold +2.5 ps, 37,235 cells
   * - Detailed route and fill
     - 25419 5545 4258 238 20 11 11 0 violations by pass: none, 49 minutes, 14.2 GB
   * - First ECO round
     - before it setup +29.5 ps (SS), hold +4.0 ps (FF); 171 of 805 port registers moved, 42
       clock sinks over 66 ps moved to a nearer leaf; no net held after RSZ-0074; 249 cells
       changed; 25032 5220 4199 272 38 9 9 0 violations by pass: none, 60 minutes, 16.1 GB
   * - Last ECO round
     - first try killed at 06:44 by a memory guard script (1 GB free beside the base's hold round
       and the top's detailed route), in its detailed route's first pass; second try: before it
       setup +51.9 ps, hold -22.7 ps; four clock leaf copies, 140 long nets buffered; no net held
       after RSZ-0074; 895 cells changed; 26093 5732 3917 234 11 2 1 1 0 violations by pass:
       none, 66 minutes, 16.4 GB
   * - Hold round, first try
     - before it setup +55.9 ps (SS), hold -2.2 ps (FF), 965 endpoints under the 12 ps margin;
       stopped with RSZ-0060 (maximum buffer count) after 409 hold buffers, at 1 % of the cells,
       with hold at +10.5 ps
   * - Hold round, second try
     - cap at 2 % of the cells (commit ``0304fd2``): stopped with RSZ-0060 again after 817 hold
       buffers, with hold at +10.1 ps
   * - Hold round, third try
     - cap at 1 %, the repair's buffers kept at the cap (commit ``5e65be7``): 409 buffers, 412
       cells changed, 22,884 nets routed again; the whole global route without overflow; on its
       estimate setup +64.8 ps at SS, hold +2.6 ps at SS and -9.4 ps at FF

The third try's detailed route was stopped by hand at 09:11, at the end of the session, in its
second pass (29,482 violations after the first); its threshold-voltage round, final database,
views and sign-off, and the strip top, were not run in this session.

Continued on the clock-leaf flow
--------------------------------

The third try's database was left, and the run went on from the first ECO round's result (the
strip's stages up to it unchanged) on the flow of ``2a695c3`` and then ``7f10e00``, six threads,
beside the base's second final and its sign-off (``lane-base-19``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Last ECO round (flow of ``2a695c3``)
     - before it setup +51.9 ps (SS), hold -22.7 ps (FF); four leaves copied at 60 ps at SS (53
       flops to nine copies, eight of them at their group's centre: ``clknet_leaf_175`` and the
       ``clk_plain`` leaves 4_12, 4_10 and 4_13); 140 long nets buffered; no net held after
       RSZ-0074; 913 cells changed, 38,823 nets routed again; 25948 5465 4437 315 14 2 2 0
       violations by pass: none
   * - Hold round, fourth try (flow of ``2a695c3``, local route)
     - before it setup +47.4 ps (SS), hold -2.5 ps (FF); two ``clk_plain`` leaves that the last
       round's reroute had left over the bound copied (14 flops to four copies at their groups'
       centres, one leaf left without sinks and removed); no port register moved; the repair
       stopped at its cap of 1 % (RSZ-0060) and kept its buffers; 415 cells changed, 23,907 nets
       routed again; whole global route without overflow, hold -12.2 ps at FF on its estimate; the
       detailed route stopped once on DRT-1231 (``rsd_data[54]``) and, routed again, ended with
       2,514 violations, unchanged from its fifth pass on (1,047 Lef58EolKeepOut, 482 metal
       spacing, 319 shorts; 442 of them against VDD and VSS, under the west north inputs), so the
       stage stopped
   * - Hold round, fifth try (flow of ``7f10e00``: every signal wire routed again)
     - the same copies and repair; 427 cells changed, 39,493 nets routed again with the clock
       wires kept; whole global route without overflow; on its estimate setup +57.0 ps at SS, hold
       +15.3 ps at SS and +1.4 ps at FF; 24187 3783 2658 196 20 2 1 1 0
       violations by pass: none
   * - Clock pin route (``strip_pins.tcl``)
     - first attempt stopped on DRT-1231 (``b_hard[44]$_DFF_P_/SE`` has no access point), a cell
       that the stage had not touched; the stage now routes that cell's nets again and retries
       (commit ``4923280``); the second attempt got past pin access, and its detailed route
       read 79, 51 and 51 violations after its first three passes when it was stopped at the end of
       the session (20:37); whether it would have ended without violations is not known

Clock slew at TT on the hold round's result (the flow's extraction rules, run by hand, and
``lane-base-19-clock-slew-probe.tcl``): no clock pin over 60 ps, worst 49.1 ps
(``plain_data[89]``). On the third try's input, the previous last round's result, 25 pins had
read over 60 ps (worst 68.9 ps on ``plain_data[32]``), and sign-off of ``lane-strip-10`` had
read 86.7 ps on 18 pins.

The threshold-voltage round, final database, views and sign-off of the strip, and the strip top,
were not run in this session. Whether the hold round's route, which kept the clock wires, still
needs the clock pin stage (it was written for ``lane-strip-10``, whose hold round's local route
had left ``clk_lane`` open at its pin) was not checked.
