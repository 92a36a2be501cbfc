lane-strip-13: the strip revision on the frozen outline, to detailed routing
=============================================================================

The strip revision of the partition from its floorplan (``make lane VARIANT=strip``, six threads)
on the current RTL, cut from ``lane-base-16``'s floorplan (the frozen outline, 173.826 um wide)
and stitched with the chains of its clock-tree stage. The tree stage now places the RAM clock
buffers FIRM on strap pairs of their own and stops on its drop estimate (commit ``5676670``).

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Flow
     - Placement and tree
     - Global route
   * - a
     - ``2fdc207``: input band (50 %) and east band (75 %) capped, as in ``lane-strip-12``
     - 57.2 % of the free area; setup +74.5 ps, hold -14.2 ps; drop estimate 0.578 % (VDD)
     - first route cleared its overflow after 14 extra iterations (54.25 % of the derated
       resources, 545,138 um); the full route after the repair round ended with 273 edges over
       (GRT-0116), about 240 of them horizontal within 4 um below the east RAMs' tops at the
       mouths of the channels (x 110 to 172 um); stopped
   * - b
     - ``5101f58``: also a band 8 um over the RAMs' tops from x = 100 um, capped at 50 %
     - 57.2 %; setup +87.3 ps, hold -14.3 ps; drop estimate 0.632 %
     - first route left six edges one track over at the next channel's mouth (x 86 to 90 um)
       after 50 extra iterations (GRT-0116); stopped
   * - c
     - ``42acc66``: the band over the RAMs' tops spans every channel
     - 56.9 %; setup +88.5 ps, hold -14.7 ps; drop estimate 0.612 % (VDD), 0.606 % (VSS)
     - no overflow after 21 extra iterations (550,534 um); after one repair round setup
       +26.7 ps, hold -30.9 ps (TNS -2.37 ns, left to the ECO rounds), 38,348 cells,
       6,192.3 um2

Detailed route
--------------

Try c's detailed route (six threads, beside ``lane-base-16``'s rounds and sign-off) left
38325 14105 11932 4598 3623 3237 2978 2861 2521 2333 violations after its first ten passes (the
base's ends with none after ten), mostly end-of-line keep-out and shorts on M2 to M4, at 15.1 GB;
it was stopped in its eleventh pass, after about two hours, at the end of the working session.
The strip has no routed database, and its ECO rounds, final database, sign-off and the strip top
were not run. The congestion at the channel mouths, which three tries moved but did not remove,
is the strip's open cause: at 57 % of its free area the strip leaves the router less room at the
RAMs' tops than the base does.
