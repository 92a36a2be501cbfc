lane-base-16: the base partition on the frozen outline, from its floorplan to its final database
==================================================================================================

The base partition from its floorplan (``make lane VARIANT=base``, nine threads, so that the
strip's six run beside it) on the current RTL, with three mends of ``lane-base-15``'s sign-off
misses (commit ``5676670``):

- the floorplan keeps the outline frozen with the RTL (core 171.666 x 85.860 um, die
  173.826 x 88.020 um), where it had sized the core from the synthesized cells, which the RTL
  mends grew by 2.9 um2;
- the RAM clock buffers stand FIRM on whole rows above the RAMs, each on a strap pair of its own,
  and the tree stage stops when its drop estimate is over 0.75 %;
- the hold round buffers the nets over its slew share again on the new global route of its
  whole reroute, before the detailed route (the strip's round too, commit ``2fdc207``).

Tries and stages
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Flow
     - Result
   * - Floorplan to tree, first try
     - ``5676670`` before the FIRM placement
     - the tree stage stopped on its estimate: VDD 0.760 % at ``clkbuf_ram_7`` (85.806,
       40.770 um), which legalising had moved down into a channel row cut short by the RAMs
   * - Floorplan to tree
     - ``5676670``
     - 50.0 % of the free area at the floorplan; tree: setup +54.8 ps, hold +7.7 ps, 36,598
       cells; drop estimate 0.572 % (VDD), 0.585 % (VSS)
   * - Global route
     - 
     - no overflow (43.11 % of the derated resources, 476,952 um); after one repair round setup
       +6.2 ps, hold +2.9 ps, 37,289 cells
   * - Detailed route and fill
     - 
     - no violations, 38 minutes, 16.4 GB
   * - First ECO round, first try
     - ``2fdc207``
     - stopped in the incremental end of the global route, with every wire destroyed
       (GRT-0232, routing congestion too high)
   * - First ECO round
     - ``05169ba``: the incremental end may leave congestion where a full route replaces its
       guides
     - before: setup +1.7 ps at SS, hold +2.7 ps at FF on the flow's extraction; 304 of 816 port
       registers moved; 35 slew and 40 hold buffers; 23101 5058 5087 361 9 4 3 3 10 0
       violations by pass, 38 minutes, 18.2 GB
   * - Last ECO round
     - 
     - before: setup -12.6 ps, hold -10.8 ps; 138 slew buffers (137 long nets), three clock leaf
       copies; setup +18.8 ps, hold +15.0 ps on the placement estimate; no router violations,
       40 minutes, 18.3 GB
   * - Hold round, first try
     - ``05169ba``
     - stopped after the whole global route on 23 edges one track over, at the north edge under
       the input pins (x 11 to 43 um), where the edges have no capacity of their own
   * - Hold round
     - ``506ad34``: up to 30 edges one track over pass to the detailed route
     - before: setup +20.2 ps, hold +5.9 ps at FF; 26 slew buffers on the extraction and 19 on the
       new global route (worst estimate 282.8 ps on ``_34382_/B``); on the global route's
       estimate setup +35.2 ps, hold +1.1 ps at FF; 23423 5254 4705 410 69 21 18 18 10 0
       violations by pass, 44 minutes, 18.1 GB
   * - Final database
     - 
     - setup +9.5 ps at SS, hold +7.4 ps at FF (+24.3 ps at SS) on the flow's final report;
       39,648 cells, 6,349.7 um2, SLVT 0.1 % (22 cells)

Own checks on the final database pass: scan shift through the 16 chains of 642 flops (706 bits
each, 1,349 cycles, 68 s) and the SLVT share (0.1 %, 22 cells).

Sign-off
--------

Whole run, ``signoff run signoff/ifec_lane.toml -j 4 --record --out build/signoff/ifec_lane-base
-D variant=base`` (commit ``21b1af7``, with the partition's three pending rows of ``lane-base-15``
removed), 24 minutes, beside the strip's detailed route:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       10 of 10 items passed
   PASS  goals        1 of 1 items passed
   PASS  mutants      2 of 2 items passed
         note: survivor 16 (all): rtl/lib/ram_128x64.sv:12: ... clk inverted at pin wclk ...
         note: survivor 92 (control): rtl/lane/path_select.sv:131: ... stuck at 1 ...
   SIGNOFF PASS ifec_lane-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +9.5 ps at SS and hold +8.5 ps in sign-off; worst slew 0.259 ns at SS (``place2494/A``, at
most 0.32); static drop 0.504 % on VDD and 0.561 % on VSS (at most 0.75), at input registers
under the north edge, no longer at the RAM clock buffers; port skew 34.8 ps (at most 42.3);
clock slew 58.2 ps at TT (at most 60); die 15,300 um2 (at most 15,301); power 58.3 mW; the bench
runs took 51 s (over the 40 s that gate-level and mutant checks prefer). The partition is signed
off for the base revision.
