lane-strip-15: the strip revision on the grid whose channel pairs span the RAMs' halo rows
========================================================================================

The strip revision of the partition from its floorplan (``make lane-strip-cts VARIANT=strip``,
then ``make lane VARIANT=strip``, six threads) on the current RTL, cut from ``lane-base-18``'s
floorplan.

Why
---

A clean build of commit ``a79b074`` on another machine stopped in the strip's tree stage on its
drop estimate (over 0.75 % on VDD). The same stage on this machine, with that commit's flow,
read 0.672 % on VDD at ``place2613`` (65.93, 40.77 um) and 0.614 % on VSS, as ``lane-strip-14``
had. The worst VDD pins lay along the top row of the channel between two deinterleaver RAMs
(``g_branch[0].g_ram[1]`` and ``g_ram[2]``), rising towards its east end at 66.26 um. A channel's
rows reach 0.54 um past the RAMs' outline into their halo, but the copied strap pair at the
channel's east end (x 66.012 um) and its via stacks spanned only the RAMs' height (6.768 to
40.368 um), so the rows at 40.50 and 40.77 um drew their supply from the pair 5 um west along
their M1 and M2 rails. ``lane-strip-10``'s sign-off had read its worst VDD drop, 0.832 %, at
(65.8, 40.8 um).

The grid of that placed tree (``a79b074``'s flow) was rebuilt by a scratch script outside the
repository (the power-grid stage's commands on the placed database, with its supply wires
removed first) and the estimate run again:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - as built (check that the rebuild repeats the stage)
     - 0.672 % at ``place2613`` (65.93, 40.77 um)
     - 0.614 % at ``_27783_`` (172.50, 85.86 um)
   * - channel pairs over the halo rows too (commit ``badadba``)
     - 0.567 % at the north-east corner (171.96, 86.67 um)
     - 0.614 %, unchanged
   * - the same and a pair near the core's east edge over the rows above the RAMs (not adopted)
     - 0.607 % at (25.27, 42.39 um)
     - 0.588 % at (24.62, 42.12 um)

The last line was run on this run's own tree (below), where the adopted grid reads 0.607 % and
0.650 %. An east-edge pair would stand 1.2 um from the east pins' M4 shapes and was not adopted.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Floorplan and grid
     - ``b4414af``
     - 54.8 % of the free area (core 171.666 x 80.190 um); seven channel strap pairs
   * - Placement
     -
     - 57.1 % of the free area; setup +110.5 ps, hold -14.5 ps, 34,485 cells
   * - Tree
     -
     - setup +69.3 ps, hold +7.7 ps, 37,272 cells; drop estimate 0.607 % (VDD, ``place2720`` at
       25.27, 42.39 um), 0.650 % (VSS, at the north-east corner), both under 0.75 %
   * - Global route
     -
     - no overflow (44.49 % of the derated resources, 454,382 um); before repair setup +44.4 ps,
       hold -55.5 ps; after its one repair round setup +42.8 ps, hold -32.3 ps (TNS -5.78 ns),
       38,881 cells
   * - Detailed route and fill
     -
     - 26204 6387 5014 526 56 5 4 4 0 violations by pass: none after nine passes, 59 minutes,
       14.3 GB

The build was stopped in the extraction ahead of its first ECO round, to leave the machine's
cores and memory to the base partition's last rounds and the base top. Its ECO, hold and
threshold-voltage rounds, final database and sign-off, and the strip top, were not run from this
build, whose machine was then lost.
