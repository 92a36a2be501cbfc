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
