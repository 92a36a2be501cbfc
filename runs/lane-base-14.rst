lane-base-14: the partition on the deinterleaver change
========================================================

The partition rebuilt from synthesis with an empty build folder (``make lane-views-eco`` and
``make lane``, base revision, twelve threads) on the RTL of commit ``aef5148``, in which the
deinterleaver's loss of lock takes effect with branch 2's delay, and on the flow of ``a6a3b5b``
up to the last ECO round. The strip's stages (``lane-strip-11``, six threads) and the top's
stages to its filled database (``top-base-19``, twelve threads) ran beside it.

Figures
-------

.. list-table:: Setup and hold WNS, 5 % derates
   :header-rows: 1

   * - Stage
     - lane-base-13
     - lane-base-14
   * - Synthesis, cells
     - 29,114
     - 29,153
   * - Floorplan
     - 50.0 % of the free area
     - 50.0 % of the free area (5,396.0 um2 of cells)
   * - Placement, setup / hold (ideal clocks)
     - +82.6 / -13.9 ps
     - +72.9 / -14.0 ps
   * - Clock tree and repair
     - +39.7 / -9.8 ps
     - +57.6 / +1.4 ps
   * - Global route, after repair
     - +6.8 / -5.6 ps, +1.9 / -2.9 ps (two rounds)
     - +24.3 / +6.0 ps (one round), 36,209 cells, no overflow
   * - Detailed route, violations by pass
     - 22697 5090 4827 235 32 4 4 0 (37 minutes)
     - 21846 3959 3564 171 4 2 1 1 0 (26 minutes)
   * - ECO round 1, flow's extraction before it, setup SS / hold FF
     - +0.6 / -6.4 ps
     - +28.7 / -1.4 ps; 306 of 840 port registers moved, 382 cells changed; route 22445 3999
       3465 218 7 0
   * - Last round, flow's extraction before it
     - +0.7 / -3.1 ps
     - +29.9 / -2.5 ps; 2 leaf copies, 170 long nets buffered, 2,654 cells changed; route 22834
       3930 3776 265 20 12 3 3 0
   * - Hold round, flow's extraction before it
     - 
     - +28.3 ps SS, +8.4 ps FF; 22 slew buffers for 20 nets up to 0.610 ns

Hold round
----------

With timing met before it, the hold round had only slew to repair: 22 buffers on 20 nets that the
last round's whole reroute had left over the limit (``net2917`` 0.610 ns at ``_34028_/A2``,
128 um from its driver). It routed the 1,122 signal nets of the changed cells and their
neighbours again. The first route stopped on a pin without access (``DRT-1231`` at
``u_decoder_b.data_pipe[2][71]``'s scan input); the second, after that cell's wires went too,
ended with 187 violations and no change over its last 60 iterations:

.. code-block:: text

   3093 187 (first route, stopped), 3321 373 331 192 187 187 ... 187
   82 metal spacing, 36 end-of-line keep-out, 28 shorts, 24 rechecks, 9 cut spacing, 8 end-of-line spacing
   45 name VSS and 40 VDD

Two tries on the flow changed nothing. Routing the 89 signal nets that the report names again
(commit ``7db3ba1``, two rounds) gave the same 187 each time. Routing every signal wire again on
the round's guides, clock wires kept (commit ``bef09d3``), went 21186 3119 2245 341 190 and then
187 for the rest of its iterations, the same kinds on the same nets. So the violations stand
against what the round keeps, the power grid, the clock wires or the placement, and not against
the signal routes. They are spread over the core and not gathered at the 22 new buffers: the
cells nearest them are ordinary logic, scan flops, clock buffers, tap cells and macro edges, from
(17.1, 26.2) to (130.1, 2.9) um, several within 4 um of the south edge. Their cause is not found.
Among the 28 shorts, signal wires touch ``VDD`` on M3 in slivers 3 nm wide at x = 87.927 um at
several heights (8.35, 21.85 and 22.39 um), which points at a power shape on M3 there; others are
between two signal nets on M2 near the south edge, which a whole reroute should have cleared
unless a pin, not a wire, takes part. A standalone ``drt::check_drc`` was tried as a way to see whether the last round's database
already held them: it reported 682 markers on ``11_eco.odb`` and 609 on ``7_drt.odb``, whose
route had ended with none, mostly end-of-line keep-out, so outside the router's own run it does
not measure the same thing, and it was not used further.
The round is back to its form of ``lane-base-13`` (commit ``df7d2c4``).

Result
------

The run stopped at the hold round. There is no final database, GDS, final views or sign-off run
of the partition on this RTL. The first ECO round's views (``make lane-views-eco``) were written
and the top's stages to its filled database ran on them (``top-base-19``). Not done: the final
stage, the final views with the slew budget a group, the scan-shift and SLVT checks, and
sign-off.
