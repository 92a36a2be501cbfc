lane-strip-7: the strip at six threads, through detailed routing
================================================================

``lane-strip-6`` again from the strip's floorplan (``make lane-drt VARIANT=strip``, then
``make lane VARIANT=strip``), at six threads in place of three (``strip_threads``; the setting is
in the strip's part of the configuration, so every strip stage ran again), on the databases of
``lane-base-12``, flow of commit ``4e13886``, beside the top's ECO rounds (``top-base-15``, eight
threads).

Figures
-------

Floorplan, placement, clock tree and global route repeat ``lane-strip-6`` exactly at six threads:
placement +68.2 ps setup and -13.9 ps hold (34,414 cells, 57.1 % of the free area), clock tree
+48.6 ps and +4.8 ps (35,604 cells), global route after its one repair round 37,318 cells and
6,160.5 um2 with no overflow.

Detailed routing
----------------

Violations after each pass: 29,297 (the same count as ``lane-strip-6``'s first pass at three
threads; 34 minutes), 7,845, 6,050, 361, 55, 20, 20, 1, 1 and 0, in 2 hours 26 minutes at six
threads (peak 14.9 GB). The twenty left after the sixth and seventh passes were metal spacing on
M3 (6), shorts on M2 to M4 (6), end-of-line keep-outs on M2 and M4 (6) and two rechecks on M4; the
router cleared them itself. This is the first strip run routed in detail without violations.

The fill stage followed, and the first ECO round (whole reroute) was started beside the top's
hold round and sign-off.

First ECO round
---------------

The flow's extraction of the filled database read +7.1 ps setup at SS and -11.5 ps hold at FF.
The round moved 271 of the 842 port registers to other leaves (towards their mean clock arrival
of 276.5 ps), repaired, and changed 397 cells. It then stopped in the incremental global route
(``global_route -end_incremental``) with ``GRT-0232`` (routing congestion too high): with
``eco_reroute_all`` every signal wire of the database is destroyed first (38,992 nets), so the
incremental router has to lay the whole design again, which the base (50 % of its free area)
passes and the strip (57.1 % after placement) does not. The full global route that follows it in
the same round, and that the router's guides come from, was not reached. No ``9_eco.odb`` of the
strip exists.

The fix belongs to the shared ECO script (``eco.tcl``): for example, with ``eco_reroute_all``,
to let the incremental route end without judging congestion, since the full route after it makes
the guides and is judged itself. Any such change must leave the base's database the same; it
also changes the base's stage key, so the base's ECO and its later stages run again once (about
three hours at twelve threads). It was not made in this run.
