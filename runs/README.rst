Runs
====

Each row is one run of the flow from synthesis. Setup and hold are at SS with 5 % derates and
25 ps setup uncertainty, with ideal clocks before the tree and propagated clocks after it, on
placement parasitics unless the stage says otherwise. Overflow is that of global routing. The DRC
count is the detailed router's. Area is the standard-cell area after the last stage, with the
core. Runs before ``lane-base-6`` were made on working trees whose history was not kept, so they
name no commit and cannot be rebuilt. Figures of the top rest on an abstract and timing model of
the partition, and every figure on a path through a RAM rests on the register files'
typical-only view, so these are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``lane-base-1``
     - first complete lane, before ``LRP_COUNT`` 1
     - placement
     - 44,168
     - -139.3 ps
     - -282.2 ns
     - -14.4 ps
     - not run
     - not run
     - 7,019 um2 in 186.4 x 93.2 um
   * - ``lane-base-2``
     - decoder under rework
     - placement
     - 38,315
     - +65.2 ps
     - 0
     - -14.1 ps
     - 0
     - not run
     - 6,268 um2 in 177.1 x 88.6 um
   * - ``lane-base-3``
     - ``LRP_COUNT`` 1, decoder not yet committed
     - placement
     - 34,206
     - +75.7 ps
     - 0
     - -14.4 ps
     - 1 (M4)
     - not run
     - 5,788 um2 in 171.7 x 85.9 um
   * - ``lane-base-4``
     - earlier tree, ``LRP_COUNT`` 1
     - placement
     - 34,220
     - +67.7 ps
     - 0
     - -14.3 ps
     - 0
     - not run
     - 5,787 um2 in 171.7 x 85.9 um
   * - ``lane-base-4``
     - earlier tree, ``LRP_COUNT`` 1
     - clock tree, hold repaired
     - 40,209
     - +17.8 ps
     - 0
     - +3.2 ps
     - not run
     - not run
     - 5.6 % more than at placement
   * - ``top-base-2``
     - earlier top; lane as a scratch model
     - placement
     - 32,978
     - -786.2 ps
     - -135.8 ns
     - +16.1 ps
     - not run
     - not run
     - 5,579 um2 in 1516.8 x 191.2 um
   * - ``top-base-6``
     - earlier top with the read-chain row stages; lane as a scratch model
     - placement
     - 31,219
     - -92.1 ps
     - -16.7 ns
     - +16.1 ps
     - not run
     - not run
     - 4,788 um2 in 1516.8 x 191.2 um
   * - ``top-base-7``
     - earlier top with pipelined counters; lane as a scratch model
     - placement, clock tree
     - 31,884 placed, 38,326 after the tree
     - -37.7 ps placed, -73.9 ps after the tree
     - -0.13 ns placed, -0.24 ns after the tree
     - +9.5 ps at FF after the tree
     - not run
     - not run
     - 4,896 um2 placed, in 1516.8 x 191.2 um
   * - ``lane-base-5``
     - earlier tree, ``LRP_COUNT`` 1
     - global route
     - 36,318
     - -29.9 ps (route parasitics)
     - -29.9 ps
     - +9.4 ps
     - 0
     - not run
     - 6,211 um2 in 171.7 x 85.9 um
   * - ``lane-base-6``
     - ``e354b64``
     - GDS, views, sign-off
     - 36,318
     - -14.0 ps (extracted, sign-off)
     - -30.1 ps
     - +5.2 ps (FF)
     - 0
     - 0 (router); sign-off drc passes
     - 6,211 um2 in 171.7 x 85.9 um
   * - ``lane-base-7``
     - ``98ddd99`` (branch of the flow); M5 straps at 2.7 um
     - detailed route, stopped in its fourth round
     - 37,189
     - +20.0 ps (route parasitics)
     - 0
     - -3.7 ps
     - 0
     - 16,228 after three rounds
     - 6,223 um2 in 171.7 x 85.9 um
   * - ``top-base-8``
     - earlier top; lane as a scratch model
     - repair after the tree
     - 40,804
     - -20.8 ps
     - -0.05 ns
     - +10.4 ps
     - 4 (south channel), fixed
     - not run
     - 1516.8 x 191.2 um
   * - ``top-base-9``
     - ``a727f7d``; lane's early model
     - detailed route, stopped
     - 36,192
     - -317.6 ps (route parasitics)
     - -3.81 ns
     - +2.1 ps (FF)
     - 0
     - not reached
     - 5,466 um2 in 1472.3 x 189.0 um
   * - ``top-base-10``
     - ``bbac27c``; lane's early model
     - GDS, sign-off
     - 36,385
     - +0.4 ps (extracted, flow)
     - 0
     - -2.6 ps (FF, flow)
     - 0
     - 6 (router, M6 shorts at lane 0)
     - 5,499 um2 in 1472.3 x 189.0 um
   * - ``top-base-11``
     - ``2ba7bf8``; lane's final views of ``lane-base-6``
     - GDS, sign-off without the routing check
     - 36,049
     - -33.7 ps (extracted, sign-off)
     - -0.18 ns
     - -2.8 ps (FF, sign-off)
     - 0
     - 7 (router, M6 shorts at lane 0)
     - 5,433 um2 in 1472.3 x 189.0 um
   * - ``lane-base-8``
     - ``07f99cb``; RAM clock buffers on M5 strap pairs
     - detailed route, stopped in its 43rd round
     - 36,044
     - +17.4 ps (route parasitics)
     - 0
     - -20.9 ps
     - 0
     - 13 when stopped
     - 6,132 um2 in 171.7 x 85.9 um
   * - ``lane-base-9``
     - ``5bd080f``; fixes for the misses of ``lane-base-6``
     - detailed route, stopped in its third round
     - 37,655
     - +12.8 ps (route parasitics)
     - 0
     - -2.0 ps
     - 0
     - 4,953 when stopped
     - 6,187 um2 in 171.7 x 85.9 um
   * - ``top-base-12``
     - ``328ec18``; lane's final views of ``lane-base-6``; measured clock balance, east stages halfway
     - GDS without the ECO (its route killed for memory), sign-off without routing and DRC
     - 30,900
     - -12.2 ps (flow's extraction)
     - -0.01 ns
     - -41.1 ps (FF, flow's extraction)
     - 0
     - 0
     - 4,015 um2 in 1472.3 x 189.0 um
   * - ``lane-base-10``
     - ``ebd6aee`` to ``e090b1b``; fixes for the misses of ``lane-base-6`` to ``-9``, ECO in three rounds
     - GDS and views, whole sign-off (25 passed, one slew pin open)
     - 37,859
     - +19.5 ps (flow's extraction); met in sign-off
     - 0
     - +1.9 ps (FF, flow's extraction); met in sign-off
     - 0
     - 0
     - 6,211 um2 in 171.7 x 85.9 um
   * - ``top-base-13``
     - ``c534042`` to ``536cd17``; lane's final views of ``lane-base-10``; clock nets renamed before any SPEF is read
     - ECO on the filled database (see its record)
     - 31,092 before the ECO
     - -3.4 ps (true extraction, before the ECO)
     - -0.01 ns
     - -39.8 ps (FF, true extraction, before the ECO)
     - 0
     - 0
     - 4,041 um2 in 1472.3 x 189.0 um

   * - ``lane-base-11``
     - ``be6bcef`` to ``c2f7247``; ``lane-base-10``'s flow rebuilt from synthesis, the last ECO's long-net buffers, the second ECO round's whole reroute
     - GDS and views, whole sign-off (25 passed; hold -1.0 ps at FF, port skew and clock slew open)
     - 38,197
     - +8.7 ps (flow's extraction); met in sign-off
     - 0
     - -1.0 ps (FF, flow's extraction and sign-off)
     - 0
     - 0
     - 6,246 um2 in 171.7 x 85.9 um

   * - ``lane-base-12``
     - ``649af71`` to ``c7749c2``; ECO in two rounds (leaves capped at 30 sinks, copies beside the leaf driver, hold margin 15 ps) and a local hold round
     - GDS and views, whole sign-off (see its record)
     - 39,659
     - +18.0 ps (flow's extraction)
     - 0
     - +4.7 ps (FF, flow's extraction)
     - 0
     - 0
     - 6,352 um2 in 171.7 x 85.9 um

   * - ``lane-base-13``
     - ``c7749c2`` rebuilt from synthesis, then ``c0ccd42`` (8 % hold buffers in the last round) to ``55f8cd2`` (port register moves and own leaves in the hold round)
     - GDS and views; SIGNOFF PASS on the fourth final database (commit ``d637236``)
     - 40,122
     - +10.7 ps (sign-off)
     - 0
     - +3.0 ps (FF, sign-off)
     - 0
     - 0
     - 6,385 um2 in 171.7 x 85.9 um

   * - ``top-base-14``
     - ``315c02b``; against the first-ECO-round views of ``lane-base-12``
     - detailed route (first pass 8,181 violations), no sign-off
     - 32,583 at global routing
     - -16.7 ps (global route, after its repair)
     - -1.82 ns
     - -7.0 ps (FF, global route)
     - 0
     - not reached
     - 4,188 um2 in 1472.3 x 189.0 um

   * - ``top-base-15``
     - ``32db694``; ``top-base-14``'s filled database, ECO and hold round against the final views of ``lane-base-12``
     - final database and GDS; sign-off started, not ended
     - 35,121
     - -4.5 ps (final, extraction; -33.1 ps after the ECO's reroute)
     - -4.5 ps
     - -3.8 ps (FF, final, one endpoint)
     - 0
     - 0 after the ECO
     - 4,439 um2 in 1472.3 x 189.0 um
   * - ``top-base-16``
     - ``0bc6cf0``; ``top-base-15``'s routed result, 14 cells moved between Vt flavours
     - final database and GDS; sign-off not ended (slack and electrical open)
     - 35,121
     - +3.2 ps (flow, two-corner reference); -27.5 ps in sign-off (691 endpoints)
     - -7.62 ns (sign-off)
     - +3.7 ps (FF, flow); met in sign-off
     - 0
     - 0 (no wire changed)
     - 4,439 um2 in 1472.3 x 189.0 um
   * - ``top-base-17``
     - ``038e241``; port budgets by each corner's own reference, against the first-ECO-round views of ``lane-base-13``
     - global route, no sign-off
     - 30,929 at global routing
     - +7.7 ps (global route, after its repair)
     - 0
     - +1.3 ps (FF, global route)
     - 0
     - not reached
     - 4,019 um2 in 1472.3 x 189.0 um
   * - ``top-base-18``
     - ``038e241`` to ``d26ce53``; ``top-base-17`` routed, ECO rounds against ``lane-base-13``'s final views with derated input checks and an 80 ps input slew budget
     - final database and GDS; sign-off of slack, electrical and clocks only
     - 32,321
     - -0.3 ps (flow's final report)
     - -0.7 ps
     - -6.2 ps (FF, flow's final report; ``u_lane1``'s equalizer inputs)
     - 0
     - 0 in each of three routes
     - 4,160 um2 in 1472.3 x 189.0 um
   * - ``top-strip-1``
     - ``c94b35b``; the top's strip revision, against the first-ECO-round views of ``lane-strip-9``
     - global route, no sign-off
     - 36,064 at global routing
     - -45.0 ps (global route, after its repair)
     - -0.12 ns
     - +10.1 ps (FF, global route)
     - 0
     - not reached
     - 5,429 um2 in 1472.3 x 182.5 um

Hold before the tree is taken against ideal clocks and is repaired only after clock tree
synthesis. Every figure rests on the register files' typical-only view, so figures on paths through
a RAM are estimates.

The strip revision is listed apart. Its runs start from the base's databases of ``lane-base-6``
and stop before detailed routing. Records: :doc:`lane-strip-1`, :doc:`lane-strip-2` (with
``lane-strip-3``), :doc:`lane-strip-4` (with ``lane-strip-5``). From ``lane-strip-4`` on, the strip takes the base's scan chains
from its clock-tree stage and starts from ``lane-base-11``'s databases.

.. list-table:: Strip revision of the partition
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``lane-strip-1``
     - ``bd58146``; strip revision on the databases of ``lane-base-6``
     - clock tree, global-route probe of the placement; the global-route stage overflowed
     - 34,068 placed, 36,714 after the tree
     - +54.3 ps placed, +42.5 ps after the tree
     - 0
     - +6.2 ps after the tree
     - 0 (probe), 3,035 (stage)
     - not run
     - 5,784 um2 placed, in 171.7 x 80.2 um
   * - ``lane-strip-2``
     - ``lane-strip-1`` with the north-west input band capped at 50 % in global placement
     - global route
     - 37,567
     - +21.6 ps (route parasitics)
     - 0
     - -2.2 ps (FF, one endpoint)
     - 0
     - not run
     - 6,240 um2 in 171.7 x 80.2 um
   * - ``lane-strip-3``
     - the flow of ``lane-strip-2`` again
     - global route
     - 37,330
     - -3.9 ps (route parasitics)
     - -14.8 ps
     - -4.0 ps (FF)
     - 0
     - not run
     - 6,220 um2 in 171.7 x 80.2 um
   * - ``lane-strip-4``
     - ``c970072``; chains from the base's clock-tree stage, on ``lane-base-11``
     - global route, stopped on overflow after its second repair round
     - 35,604 after the tree
     - +24.9 ps (route parasitics, round 1)
     - 0
     - -14.5 ps (FF, round 1)
     - 441 (band over the east macros)
     - not run
     - not reached
   * - ``lane-strip-5``
     - ``c2f7247``; ``lane-strip-4`` with the band over the east macros capped at 55 % in global placement
     - clock tree, stopped in legalisation after 4,190 hold buffers (two flops unplaced)
     - 34,548 placed
     - +47.5 ps placed
     - 0
     - -13.7 ps placed
     - not reached
     - not run
     - 5,717 um2 placed, in 171.7 x 80.2 um
   * - ``lane-strip-6``
     - ``e3e6860``; one repair round at global routing, on ``lane-base-12``
     - detailed route, stopped in its second pass (memory for the top)
     - 37,318 after global routing
     - +24.9 ps (route parasitics)
     - 0
     - -14.5 ps (FF, route parasitics)
     - 0
     - 29,297 after the first pass
     - 6,161 um2 in 171.7 x 80.2 um
   * - ``lane-strip-7``
     - ``4e13886``; ``lane-strip-6`` at six threads
     - detailed route without violations; first ECO round stopped in its incremental global route (GRT-0232)
     - 37,318 after global routing
     - +24.9 ps (route parasitics)
     - 0
     - -14.5 ps (FF, route parasitics)
     - 0
     - 0 (ten passes)
     - 6,161 um2 in 171.7 x 80.2 um
   * - ``lane-strip-8``
     - ``cb8640f``; ``lane-strip-7``'s filled database, first ECO round with the incremental route allowed congestion
     - first ECO round routed without violations (``9_eco.odb``); last round stopped in placement (DPL-0036)
     - not read
     - +17.6 ps (extraction of ``9_eco.odb``)
     - 0
     - +4.8 ps (FF, extraction)
     - 3 one-track overflows on clock leaves (full route, not stopped)
     - 0 (ten passes)
     - not read
   * - ``lane-strip-9``
     - ``fb0d28d`` to ``ca92056``; rebuilt on ``lane-base-13``'s floorplan and clock tree, last round at the 8 ps hold margin
     - both whole-reroute ECO rounds without violations; hold round stopped in its incremental global route
     - 37,318 after global routing
     - -0.4 ps (extraction of ``11_eco.odb``)
     - 0
     - -12.8 ps (FF, extraction of ``11_eco.odb``)
     - 0
     - 0 (nine passes)
     - 6,161 um2 at global routing, in 171.7 x 80.2 um
   * - ``lane-strip-10``
     - ``2630f9e`` to ``8dea247``; ``lane-strip-9``'s hold round in four tries, ``clk_lane`` routed to its pin again, threshold-voltage round
     - final database, sign-off OPEN (26 passed; electrical, clocks, ir open)
     - 37,774
     - +3.2 ps (sign-off)
     - 0
     - +3.1 ps (FF, sign-off)
     - 3 edges of one track, left to the detailed route
     - 0 (ten passes)
     - 6,210 um2 in 171.7 x 80.2 um
   * - ``lane-base-14``
     - ``aef5148`` (deinterleaver change), flow of ``a6a3b5b``; hold round also on ``7db3ba1`` and ``bef09d3``
     - last ECO round and its views; hold round stopped with 187 router violations
     - 36,209 after global routing
     - +28.3 ps (extraction of ``11_eco.odb``)
     - 0
     - +8.4 ps (FF, extraction of ``11_eco.odb``)
     - 0
     - 0 in the detailed route and both whole-reroute rounds; 187 in the hold round
     - 6,031 um2 at global routing, in 171.7 x 85.9 um
   * - ``top-base-19``
     - ``0a8489f`` (reset note), flow of ``ec70808`` at twelve threads; against ``lane-base-14``'s first-ECO-round views
     - filled database
     - 13,115 after synthesis
     - +4.5 ps (global route)
     - 0
     - +9.1 ps (FF, global route)
     - 0
     - 0 (eight passes)
     - not measured
   * - ``lane-strip-11``
     - ``aef5148`` (deinterleaver change), flow of ``a6a3b5b`` and ``22d8d44``; rebuilt from ``lane-base-14``'s floorplan and clock tree
     - global route, stopped by overflow after its first repair round
     - 36,978 after the clock tree
     - +27.0 ps (global route, before repair)
     - 0
     - -17.4 ps (global route, before repair)
     - 2,895 edges after the repair round's full route, up to 73 tracks
     - not reached
     - not measured
   * - ``lane-base-15``
     - ``0a8489f``, flow of ``e55d7ff`` (hold round as a whole reroute); ``lane-base-14``'s database up to its last ECO round
     - final database, GDS and views; sign-off FAIL (ir, goals), electrical open
     - 38,984 (final)
     - +23.9 ps (sign-off)
     - 0
     - +10.6 ps (FF, sign-off)
     - 0 (hold round's full route)
     - 0 (eight passes in the hold round)
     - 6,251 um2 in 171.7 x 85.9 um
   * - ``top-base-20``
     - ``0a8489f``, flow of ``ec70808`` (top) at twelve threads; ``top-base-19``'s filled database, ECO rounds against ``lane-base-15``'s final views
     - final database and GDS; sign-off FAIL (levels), slack, electrical and clocks open
     - 34,246 top cells (final)
     - +4.4 ps (sign-off)
     - 0
     - -3.6 ps (FF, sign-off, 2 endpoints)
     - 0
     - 0 in the ECO round and the hold round
     - 4,352.5 um2 of top cells
   * - ``lane-strip-12``
     - ``0a8489f``, flow of ``e55d7ff`` (east band capped at 75 %); rebuilt from the strip's floorplan
     - global route; detailed route stopped three times for memory
     - 37,521 after global routing
     - +25.3 ps (global route)
     - 0
     - -6.3 ps (global route)
     - 0
     - not reached
     - 6,122 um2 at global routing, in 171.7 x 80.2 um

   * - ``lane-base-16``
     - ``0a8489f``, flow of ``506ad34`` at nine threads (frozen outline, RAM clock buffers FIRM on strap pairs, slew pass on the hold round's new global route); rebuilt from the floorplan
     - final database, GDS and views; **SIGNOFF PASS**
     - 39,648 (final)
     - +9.5 ps (sign-off)
     - 0
     - +8.5 ps (sign-off)
     - 0 (23 edges one track over in the hold round's full route, left to the router)
     - 0 (ten passes in the hold round)
     - 6,350 um2 in 171.7 x 85.9 um
   * - ``top-base-21``
     - ``0a8489f``, flow of ``2fdc207`` (top) at twelve threads; from the floorplan, against ``lane-base-16``'s early views with slew budgets
     - global route
     - 35,935 top cells after global routing
     - -4.9 ps (global route, after repair)
     - -161.3 ps
     - -11.2 ps (FF, global route)
     - 0
     - not reached
     - 4,520.2 um2 of top cells
   * - ``lane-strip-13``
     - ``0a8489f``, flow of ``42acc66`` at six threads (band over the RAMs' tops capped at 50 %); cut from ``lane-base-16``'s floorplan
     - detailed route, stopped unfinished (third try; the first two stopped at global routing)
     - 38,348 after global routing
     - +26.7 ps (global route)
     - 0
     - -30.9 ps (global route)
     - 0 (third try)
     - 2,333 after ten passes (stopped)
     - 6,192 um2 at global routing, in 171.7 x 80.2 um
   * - ``lane-base-17``
     - ``0a8489f``, flow of ``6a09750`` rebuilt from synthesis; hold round again on ``8cc9676`` (12 ps margin, threshold-voltage round)
     - final database, GDS and views; first final SIGNOFF FAIL (hold -8.6 ps at FF), second final see its record
     - 39,774 (final)
     - +14.1 ps (final report)
     - 0
     - +4.9 ps (FF, final report)
     - 0 (1 edge one track over in the hold round's full route, left to the router)
     - 0 (eight passes in each routed round)
     - 6,362 um2 in 171.7 x 85.9 um
   * - ``top-base-22``
     - ``0a8489f``, flow of ``6a09750`` (top) at twelve threads, rebuilt from synthesis against ``lane-base-17``'s early views
     - filled database
     - 35,434 top cells after global routing
     - -20.4 ps (global route, after repair)
     - -672.9 ps
     - -3.5 ps (FF, global route)
     - 0
     - 0 (detailed route)
     - 4,522.4 um2 of top cells
   * - ``top-base-23``
     - ``0a8489f``, flow of ``0c9b356`` (clock tree: no far clock wire at a register); ``top-base-22``'s placement
     - global route
     - 35,377 top cells after global routing
     - -26.9 ps (global route, after repair)
     - -1,395.6 ps
     - +3.0 ps (FF, global route)
     - 0
     - not reached
     - 4,520.8 um2 of top cells
   * - ``lane-strip-14``
     - ``0a8489f``, flow of ``7f68a94`` at six threads (chains stitched before global placement, east and over-RAM bands uncapped); cut from ``lane-base-17``'s floorplan
     - first ECO round (third try; the first stopped on overflow after its repair round)
     - 37,344 after global routing
     - +44.0 ps (global route)
     - 0
     - -3.1 ps (global route)
     - 0
     - 0 after eight passes
     - 6,156 um2 at global routing, in 171.7 x 80.2 um
   * - ``lane-base-18``
     - ``0a8489f``, flow of ``b4414af`` at nine threads (channel pairs over the halo rows, RSZ-0074 wrapper), rebuilt from synthesis
     - first ECO round and early views (build lost in the last ECO round)
     - 37,425 after global routing
     - -11.8 ps (SS, before the first ECO round)
     - not read
     - +0.2 ps (FF, before the first ECO round)
     - 0
     - 0 (eight passes in the first ECO round)
     - not read
   * - ``lane-strip-15``
     - ``0a8489f``, flow of ``b4414af`` at six threads (channel pairs over the halo rows); cut from ``lane-base-18``'s floorplan
     - filled database (stopped in the first ECO round's extraction)
     - 38,881 after global routing
     - +42.8 ps (global route)
     - 0
     - -32.3 ps (global route)
     - 0
     - 0 after nine passes
     - not read
   * - ``lane-base-19``
     - ``0a8489f``, flow of ``ef08894`` at nine threads (edge strap pairs), rebuilt from synthesis on a new machine; second final from the last ECO round on, flow of ``2a695c3`` (clock leaf copies)
     - final database, GDS and views (first final: SIGNOFF FAIL on clock slew; second: SIGNOFF PASS)
     - 39,730 (first final), 39,783 (second)
     - +10.9 ps (first final), +5.7 ps (second, sign-off)
     - 0
     - +3.7 ps (FF, first final), +5.1 ps (FF, second, sign-off)
     - 0
     - 0 (every routed round)
     - 6,355 um2 (first), 6,360 um2 (second) in 171.7 x 85.9 um
   * - ``top-base-24``
     - ``0a8489f``, flow of ``ef08894`` (top) at twelve threads, against ``lane-base-19``'s early views
     - global route (detailed route stopped for memory)
     - 36,333 top cells after global routing
     - -18.3 ps (global route, after repair)
     - -3,352.5 ps
     - -37.9 ps (FF, global route)
     - 0
     - not reached
     - 4,572.1 um2 of top cells
   * - ``lane-strip-16``
     - ``0a8489f``, flow of ``ef08894`` at six threads (edge strap pairs); cut from ``lane-base-19``'s floorplan
     - hold round without violations (fifth try, flow of ``7f10e00``, after a last round again on the flow of ``2a695c3``); the clock pin stage's second attempt stopped unfinished
     - 37,235 after global routing
     - +40.5 ps (global route)
     - 0
     - +2.5 ps (global route)
     - 0
     - 0 (detailed route, ECO rounds and the hold round's fifth try; 2,514 in its fourth)
     - 6,086 um2 at global routing, in 171.7 x 80.2 um
Records: :doc:`lane-base-1`, :doc:`lane-base-4`, :doc:`lane-base-5`, :doc:`lane-base-6`, :doc:`top-base-6`,
:doc:`top-base-7`, :doc:`top-base-8`, :doc:`top-base-9`, :doc:`top-base-10`, :doc:`lane-base-7` (with ``lane-base-8``), :doc:`top-base-11`,
:doc:`lane-base-9`, :doc:`lane-base-10`, :doc:`top-base-12`, :doc:`top-base-13`, :doc:`lane-base-11`, :doc:`lane-base-12`, :doc:`lane-strip-6`, :doc:`top-base-14`, :doc:`top-base-15`, :doc:`lane-strip-7`, :doc:`lane-strip-8`, :doc:`top-base-16`, :doc:`lane-base-13`, :doc:`top-base-17`, :doc:`lane-strip-9`, :doc:`top-base-18`, :doc:`lane-strip-10`, :doc:`lane-base-14`, :doc:`top-base-19`, :doc:`lane-strip-11`, :doc:`lane-base-15`, :doc:`lane-strip-12`, :doc:`top-base-20`, :doc:`lane-base-16`, :doc:`top-base-21`, :doc:`lane-strip-13`, :doc:`lane-base-17`, :doc:`top-base-22`, :doc:`top-base-23`, :doc:`lane-strip-14`, :doc:`lane-base-18`, :doc:`lane-strip-15`, :doc:`lane-base-19`, :doc:`top-base-24`, :doc:`lane-strip-16`.
