lane-strip-4: the strip from the base's clock-tree chains, stopped at global routing
===================================================================================

The strip revision from its floorplan (``make lane VARIANT=strip``, eight threads, commit
``c970072``), on the databases of ``lane-base-11``, beside that run's detailed routing and first
ECO round. It is the first strip run that takes the base's scan chains from the base's clock-tree
stage (``5_cts.odb``) rather than from its final database: the base stitches them by clock leaf
there and no later stage restitches them.

Figures
-------

.. list-table:: Setup at SS and hold, 5 % derates; ideal clocks at placement
   :header-rows: 1

   * - Stage
     - Figures
   * - Floorplan
     - 173.826 x 82.350 um, free area 9,986.6 um2, 54.8 % filled by the frozen netlist's cells and taps
   * - Placement
     - setup +68.2 ps, hold -13.9 ps; 16 chains of 642 flops from ``lane-base-11``'s ``5_cts.odb``
   * - Clock tree and repair
     - setup +48.6 ps, hold +4.8 ps; 35,604 cells; 3,152 hold buffers; 641 tree buffers moved onto strap pairs
   * - Global route, before repair
     - setup -8.7 ps, hold -23.4 ps, no overflow
   * - Global route, repair round 1
     - setup +24.9 ps, hold -14.5 ps, no overflow; 1,492 hold buffers
   * - Global route, repair round 2
     - 108 hold buffers; the full route after it overflowed (``GRT-0116``), and the stage stopped

The overflow lay in one band along the top of the east macros (the FIFO stack and the
deinterleaver's east pair)::

   83 overflowing cells, 441 overflow in all, x 130.5 to 172.1 um, y 37.0 to 41.0 um
   comment: capacity:27 usage:42 overflow:15   (worst, at x 156.8 um, y 39.9 um)

The nets there are the FIFO's read data and the output select registers (``sel_data``). The base
has the same nets and routed them; what differs is the band's fill. A band of 45 x 6 um over the
east macros' top edge (y 40.368 um) held 54.5 % of cells at placement in ``lane-base-11`` and
67.0 % in this run (64.8 % and 77.3 % after the tree and global route), since the strip's rows
under the macros are gone and their cells moved above them.

The next run (``lane-strip-5``) caps that band at 55 % during global placement, the base's share,
as ``lane-strip-2`` did for the input band at the north-west corner.

lane-strip-5: the east band capped, stopped at the clock tree
-------------------------------------------------------------

The same run with the band of 45 x 6 um above the east macros capped at 55 % during global
placement (commit ``c2f7247``). The cap cost placement 20 ps of setup (+47.5 ps against +68.2 ps,
hold -13.7 ps, 34,548 cells, 57.2 % of the free area), and after the tree the hold repair found
1,662 endpoints (worst -90.5 ps at ``u_path_select.command_hold``), inserted 4,190 hold buffers
(3,152 in ``lane-strip-4``), and legalisation then left two flops unplaced::

   [INFO DPL-0035]  u_decoder_b.data_pipe\[15\]\[66\]$_DFF_P_
   [INFO DPL-0035]  u_decoder_b.data_pipe\[15\]\[68\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

So the cap moved the crowding rather than removing it: the strip's frozen netlist with the base's
scan chains needs about 4,000 hold buffers after the tree and 1,500 more at global routing, which
the 9 % smaller free area does not hold where the base placed them. Not yet tried: a cap that
keeps the band's cells but spreads the hold buffers (hold repair after legalising with a padding),
and the hold margin of the tree stage (10 ps, kept for the flat top) at the strip. The strip is
not routed in this session.
