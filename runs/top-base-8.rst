top-base-8: the top from placement to a routed layout
=====================================================

Runs of the top flow past placement (``make top VARIANT=base``), on the top RTL of commit
an earlier working tree, the same netlist as in ``top-base-7``. The lane flow wrote no views during these
runs, so every run used the scratch abstract and timing model of the placed lane described in the
record of ``top-base-6``. Every timing
figure here rests on that model, whose clock-tree arcs were taken out, so the partitions'
insertion delay was zero.

.. image:: top-base-8.png

Scan outputs with two drivers
-----------------------------

Synthesis drives each unused scan output through ``TIELO`` and a ``BUFx2``. The stitching took
out the tie cell only, so after placement each of ``scan_out[16]`` to ``scan_out[19]`` had that
buffer, with a floating input, next to ``scan_out_buffer_N``::

   scan_out 16 net scan_out\[16\]
     scan_out_buffer_16 BUFx2_ASAP7_75t_L Y
     _17000_ BUFx2_ASAP7_75t_L Y      in A -> _09241_

The stitching now removes the whole constant driver, buffers and tie cell, before it adds its own
buffer. On the new placement each port has one driver, and the shift check passes::

   SCAN SHIFT PASS: 20 chains, 5200 bits each, 10337 cycles

Clock tree
----------

The trunk took 25 ``BUFx12f``. The tree builder put each partition's clock pin at the head of its
tap's tree, 50 to 150 ps ahead of the tap's flops:

.. list-table:: Slow corner, placement parasitics
   :header-rows: 1

   * - Tap
     - Partition pin, before
     - Top flops (mean), before
     - Partition pin, after
     - Top flops (mean), after
   * - 0
     - 483.8 ps
     - 532.2 ps
     - 695.3 ps
     - 687.2 ps
   * - 3
     - 432.7 ps
     - 581.3 ps
     - 682.8 ps
     - 687.6 ps
   * - 7
     - 423.2 ps
     - 582.5 ps
     - 691.0 ps
     - 683.0 ps

A first balancing brought each tap's two parts together but left the taps 110 ps apart, since
each tap went to its own latest part. Every part now goes to the latest of all, which puts the
sixteen within 25 ps at a latency of about 690 ps.

Hold on the equalizer inputs
----------------------------

With the partitions' pins as late as the top's flops, the 4,616 equalizer bits, which run from
the north pins straight into the partitions, missed hold by up to 49 ps at FF. Their input delay
counts from one register near the mean arrival, and the 5 % derates on 690 ps of clock that the
two paths share only near the root cost about 60 ps. Hold repair with buffers stopped at its
limit::

   [INFO RSZ-0032] Inserted 15218 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The platform bars the kit's delay cells (``HB*xp67``) with every ``*xp*`` cell. Freed for hold
repair alone, they mended it with 4,855 cells, and hold is +10.4 ps at FF.

Pins, M7 and the global router
------------------------------

Pin access stopped on the first partition pin::

   [ERROR DRT-0073] No access point for u_lane0/dsk_locked (ifec_lane).

The partition's east pins stand on multiples of 0.048 um, while the kit's M4 tracks have an
offset of 0.012 um. The floorplan now lifts the row by 0.012 um, measured from the abstract.

The global router then overflowed on 8,775 edges, nearly all over the partitions, and its extra
iterations did not bring that down. Its congestion map showed every layer full over the
partitions, M7 too, although only M1 to M6 are obstructed there::

   (650,50): M2 14.0/14.0 M3 16.0/16.0 M4 12.0/12.0 M5 12.0/12.0 M6 9.0/9.0 M7 9.0/9.0

With a copy of the abstract without its M6 obstruction, M7 was free (``M7 9.0/3.0``), so the
router takes M7 as blocked over a macro whose M6 is blocked. The global-route stage now gives the
partitions that copy, with M6 blocked at the top instead, and puts their own master back before
it writes the database.

A few nets still crossed partitions on horizontal layers, where nothing is free, for instance
between two repair buffers in neighbouring channels at y = 77 um. The router did not detour them
through the spine within 50 iterations. The rows now stop short of the channels and of the row's
ends, so no cell stands there.

South channel
-------------

With rows out of the channels, global routing still ended twice with four edges over capacity
after its 50 extra iterations (45 minutes)::

   Total         24675701       3437817           13.93%             2 /  0 /  4
   [ERROR GRT-0116] Global routing finished with congestion.

Both times the edges were in the south channel under one partition (x = 1034 and 1222 um), on
nets that stay within the channel and were pushed up into the partition's row. The anchoring had
packed each lane's 155 south flops into five columns 1.62 um apart, about 8 um of the planned
24 um. The columns now spread over the 24 um, and outside the spine only 20 % of M2 and M3 is held
back.

Wire estimate and useful skew
-----------------------------

Global routing put the top's long nets mostly on M2 and M4, and setup on its parasitics read
-435 ps, against -74 ps on the placement estimate of M4 to M7. Its repair had not ended after
20 minutes. The placement estimate is now the mean of M2 to M5, global routing holds back 60 % of
M2 and 50 % of M3, and the repair on global routes is bounded to three passes.

On the new estimate the outputs of the far partitions into the centre missed by up to 243 ps
(``u_lane7/dsk_locked`` to ``u_east_lane7.out_dsk_locked``), while the same flops had 280 to
680 ps to spare on the paths they start. The repair stage now gives such a flop a later clock
through a chain of balance buffers on its clock pin, flops on port paths excepted. 29 flops took
145 buffers, and setup went to -20.8 ps, on the broadcasts from the centre to ``u_lane7``.

Figures
-------

.. list-table:: Slow corner setup and fast corner hold, 5 % derates
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Top cells
   * - Placement
     - estimate, M2 to M5
     - -163.8 ps
     - -1.05 ns
     - +16.0 ps (ideal clocks)
     - 34,718
   * - Clock tree
     - estimate
     - -263.7 ps
     - -3.44 ns
     - -64.5 ps
     - 35,480
   * - Repair
     - estimate
     - -20.8 ps
     - -0.05 ns
     - +10.4 ps
     - 40,804
