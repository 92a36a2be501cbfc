lane-strip-11: the strip revision on the deinterleaver change, stopped at global routing
=========================================================================================

The strip revision of the partition rebuilt from the base's clock tree (``make lane
VARIANT=strip``, six threads) on the RTL of commit ``aef5148``, in which the deinterleaver's loss of
lock takes effect with branch 2's delay, beside the base's rebuild (``lane-base-14``, twelve
threads) and the top's first stages (``top-base-19``). The build folder was empty, so every stage
ran.

.. list-table:: Setup and hold WNS, 5 % derates
   :header-rows: 1

   * - Stage
     - Figures
   * - Clock tree and repair
     - setup +46.7 ps, hold +7.9 ps, 36,978 cells, SLVT 0
   * - Global route, first full route
     - no overflow after six extra iterations (51.0 % of the derated resources); setup +27.0 ps,
       hold -17.4 ps
   * - Global route, slew repair
     - 207 buffers, 64 cells resized; incremental route of their nets
   * - Global route, repair round 1
     - 133 hold buffers (setup +10.0 ps on the estimate); full route ended with ``GRT-0116``

First try (flow of ``a6a3b5b``): the incremental route after the slew repair had not ended after
40 minutes, with 1.6 cores busy and no output, the stop that the hold round met in
``lane-strip-9``. It was stopped.

Second try (``strip_grt.tcl``, commit ``22d8d44``): that incremental route ends with congestion
allowed, which took minutes. The repair round's full route then ran 57 minutes in the global
router's maze routing (``FastRouteCore::mazeRouteMSMD`` under ``GlobalRouter::globalRoute``, from a
stack taken while it ran), turned off the non-default rule of ``clknet_0_clk_fec_regs`` to relieve
congestion, and stopped with overflow:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk_fec_regs
   [ERROR GRT-0116] Global routing finished with congestion.

Its report (``grt_congestion_timing_1.rpt``) lists 2,895 edges over, horizontal congestion in the
north-east of the core, x 133 to 168 um and y 72 to 87 um, over the decoders' pipelines and the
deskew FIFO's read data and ``rsd_data`` outputs, up to 73 tracks over on one edge (capacity 18,
usage 91 at (151.1, 84.9) um). The first full route of the same placement, before the repairs, had
none, and ``lane-strip-9`` passed this stage without overflow on the RTL before the change, so
the 340 buffers of the repairs, and where the placer put them, are the first suspects; the
congestion map of the failed route was not drawn, since the stage writes no database on failure.

Not done: the strip's detailed route, ECO rounds, final database, views and sign-off, and so the
strip top. The strip revision is not laid out on the current RTL.
