top-base-7: top placement after the counter and read-chain pipelining
=====================================================================

The top flow from synthesis through placement and a first clock tree, on ``rtl/top`` as committed
in an earlier working tree (counters and register read chain pipelined, sequencer to the current plan). The lane
is the stand-in abstract and timing model that the top flow writes from the lane's placed database,
so every figure below is an estimate. Reports are in ``build/ifec_top/base/reports``
(``place_summary.txt``, ``place_setup.txt``, ``repair.txt``).

Placement
---------

::

   setup WNS ss: -37.7 ps
   setup TNS ss: -126.7 ps
   hold WNS ff: 16.0 ps
   top cells: 31884, of which 18888 buffers, taps and partitions not counted

The counters and the read chain, which held 324 of the 327 failing endpoints of ``top-base-6``,
now meet setup. Four endpoints fail, all on the single-cycle paths between lane 7 and the centre
of the spine::

   Startpoint: u_lane7            Endpoint: report_index[15]               -37.73 ps
   Startpoint: u_lane7            Endpoint: u_east_lane7.out_dsk_locked    -36.44 ps
   Startpoint: dsk_rd_en          Endpoint: u_lane7                        -35.33 ps

These are the marker reports into the sequencer and the ``dsk_rd_en`` broadcast, which the plan
fixes as one registered stage each way, and about 700 um of wire. WNS is 4.5 % of the period,
inside the 5 % that we allowed for placement.

After the clock tree and repair
-------------------------------

::

   after repair:
   setup WNS ss: -73.9 ps, TNS -236.6 ps
   hold WNS ss: 28.2 ps, TNS 0.0 ps
   setup WNS ff: 212.3 ps, TNS 0.0 ps
   hold WNS ff: 9.5 ps, TNS 0.0 ps
   top cells: 38326, of which 19967 buffers, taps and partitions not counted

The clock tree moved the same lane-7 paths to -73.9 ps, because the trunk reaches the partition
pins about 50 ps before the top's own registers at the centre. The lane's stand-in model gives an
insertion delay of 0, so the balance is not yet real. The next run balances against the routed
lane's timing model.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``top-base-6``
     - ``top-base-7``
   * - Setup WNS at placement
     - -92.1 ps
     - -37.7 ps
   * - Setup TNS at placement
     - -16.7 ns
     - -126.7 ps
   * - Failing endpoints
     - 327
     - 4
   * - Cells after synthesis
     - 12,434
     - 13,004

Not run: global and detailed routing, extraction and the sign-off run.
