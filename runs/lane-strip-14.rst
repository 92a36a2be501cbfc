lane-strip-14: the strip revision with its chains laid by the placer
====================================================================

The strip revision of the partition from its floorplan (``make lane VARIANT=strip``, six threads)
on the current RTL, cut from the floorplan of ``lane-base-17`` (the rebuild of ``lane-base-16``'s
flow on this machine, whose floorplan equals ``lane-base-16``'s: the strip's placement of try a
repeated ``lane-strip-13``'s try c to the last figure).

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Flow
     - Placement and tree
     - Global route
   * - a
     - ``6a09750``, the flow of ``lane-strip-13``'s try c again
     - 56.9 % of the free area; setup +88.5 ps, hold -14.7 ps; legalised wire length 379,275 um;
       tree: setup +62.2 ps, hold -1.9 ps, 37,040 cells; drop estimate 0.612 % (VDD)
     - first route without overflow after 21 extra iterations (547,357 um, 54.46 % of the derated
       resources), hold -57.3 ps before repair (1,395 endpoints within the margin); the full
       route after the repair round ended with 406 edges over (GRT-0116), 237 vertical and 169
       horizontal, most under the north-west input pins (x 10 to 70 um, y 76 to 86 um), where
       ``lane-strip-13``'s try c had routed without overflow
   * - b
     - the east band and the band over the RAMs' tops no longer capped
     - 57.1 %; setup +89.2 ps, hold -14.3 ps; legalised wire length 384,663 um; stopped after
       placement for try c
     - not run
   * - c
     - ``7f68a94``: also the chains stitched before global placement
     - 57.2 %; setup +105.8 ps, hold -14.5 ps; legalised wire length 309,379 um; tree: setup
       +69.7 ps, hold +8.9 ps, 36,562 cells; drop estimate 0.672 % (VDD), 0.614 % (VSS)
     - first route without overflow (441,671 um, 43.58 %), hold -17.0 ps before repair (546
       endpoints); after one repair round setup +44.0 ps, hold -3.1 ps, 37,344 cells, no
       overflow

Diagnosis
---------

Try a's hold misses at global routing were on scan inputs (146 endpoints, worst -57.3 ps) and on
registers of the aligner and the output select (399), against 10 and 49 in the base's global
route of the same stage (``lane-base-17``, worst -20.1 ps). Two causes that the strip alone has
were read from the stages' own lines:

- The strip stitched the frozen base's chains after its global placement, so each hop ran
  between the places that the strip's placer, which never saw the chains, gave the two flops.
  On the placed database the nets with a scan input spanned 160,986 um and 2,715 of them were
  over 20 um; the base's, stitched by location after its placement, span 88,801 um with 1,146
  over 20 um. The chains now stay in the frozen order but are stitched before the strip's global
  placement, so that the placer lays their hops with the other nets: 86,282 um, 1,205 over
  20 um.
- Each partial blockage counts its capped share as fixed area. With the east band (75 %) and
  the band over the RAMs' tops (50 %), the placer's utilisation of the area left was 88.0 %, so
  it raised its target density from 0.62 to 0.89 for the whole core (GPL-0302); the base's is
  61.1 %. Without those two bands it is 72.2 %. Try b alone did not shorten the wires (384,663
  um); with try c's stitching the legalised wire length is 309,379 um, below the base's
  341,139 um.

Detailed route
--------------

Try c's detailed route (six threads, beside the partition's hold round and the top's stages) left
24383 5795 4307 302 8 1 1 0 violations by pass: none after eight passes, in 64 minutes at
14.3 GB, where ``lane-strip-13``'s had left 2,333 after ten. The first ECO round followed on the
filled database.

First ECO round
---------------

On the flow's extraction of the filled database: setup +33.6 ps at SS, hold +2.8 ps at FF; 122
of 794 port registers moved to another leaf; 163 changed cells, 38,933 nets routed again. Its
detailed route of every signal wire left 24695 5593 4587 violations after its first three passes
(the strip's own detailed route had left 24383 5795 4307) and was stopped in its fourth pass, at
the end of the session, about 55 minutes in. The strip has routed and filled databases
(``7_drt.odb``, ``8_fill.odb``) in the build folder of this machine; its ECO, hold and
threshold-voltage rounds, final database and sign-off, and the strip top, were not run.
