lane-strip-12: the strip revision with its east band capped
=============================================================

The strip revision of the partition from its floorplan (``make lane VARIANT=strip``, six threads)
on the RTL of commit ``aef5148`` with the register port mend of ``0a8489f``, on the base's clock
tree of ``lane-base-14``, after ``lane-strip-11`` had stopped at global routing with overflow in
the north-east of the core.

Cause and change
----------------

Cell area in each 10 um bin of ``lane-strip-11``'s placement showed the east half's north 40 um
mostly at 85 to 100 % (the base's same region about 75 %), while the input band in the north-west, capped
at 50 %, and the macro row held far less. The first global route of that placement needed six
extra iterations to clear its overflow, and the repair round's 340 buffers tipped it over. The
strip's floorplan now caps the band from 100 um east of the core's west edge to its east edge,
40 um deep from the north edge, at 75 % during global placement (commit ``e55d7ff``).

.. list-table:: Cell area by 10 um bin, rows 40 to 80 um, x from 80 um east (after the tree)
   :header-rows: 1

   * - Run
     - x 80 to 100 um
     - x 100 to 170 um
   * - lane-strip-11
     - 67 to 88 %
     - 67 to 100 %
   * - lane-strip-12
     - 73 to 96 %
     - 57 to 82 %

.. list-table:: Figures
   :header-rows: 1

   * - Stage
     - lane-strip-12
   * - Clock tree and repair
     - setup +45.4 ps, hold +1.4 ps, 36,565 cells, SLVT 0
   * - Global route, first full route
     - no overflow (50.3 % of the derated resources); setup +26.9 ps, hold -24.2 ps
   * - Global route, repair round 1
     - no overflow; setup +25.3 ps, hold -6.3 ps, 37,521 cells, 6,121.5 um2
   * - Detailed route
     - stopped three times before its end, each time for memory: in its third pass (29,392
       violations after the first) by the session's memory guard, beside the top's ECO round and
       the base's slew trial; after 31 minutes, to make room for the top's sign-off run, which the
       kernel had killed for memory (16 GB); and after 20 minutes, when that run's timing
       sessions took 29 GB beside it

The bins just west of the band now carry some of the cells that it pushed out (73 to 96 %), and global
routing ended without overflow in both full routes.

Result
------

The strip reached global routing without overflow. Not done: its detailed route, ECO rounds,
final database, views and sign-off, and so the strip top. The strip revision is not laid out on
the current RTL.
