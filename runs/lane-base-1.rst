lane-base-1: first placement at full size
=========================================

The first run of the lane flow on the complete lane RTL (38,654 cells after synthesis, 11,822
flops, core 186.408 x 93.150 um). It stopped twice before a placed database came out, and the
placed one missed setup by 139 ps.

Detailed placement refused the channels
---------------------------------------

The first attempt ended in the legality check after detailed placement::

   [WARNING DPL-0004] Placed in rows check failed (1750).
   [ERROR DPL-0033] detailed placement checks failed.

All 1,750 cells named were the end caps of the channel rows (125 rows, 7 channels, two ends). With
the channels' partial blockages (55 %) removed, the same check on the same database passed, so the
detailed placer takes a partial blockage for a full one. The caps now hold only during global
placement, which honours them, and are removed before legalisation.

Setup after placement
---------------------

::

   setup WNS (ss, ps): -139.3
   setup TNS (ss, ps): -282210.5
   hold WNS (ps): -14.4

Of the 9,184 failing endpoints, 9,177 started at ``scan_en``: the flow had released the case
analysis on ``scan_en`` so that the shift paths from QN to SI get repaired, and so timed the scan
enable to every SE pin within one 846 ps cycle. Sign-off holds ``scan_en`` and ``test_mode``
constant in both modes, so those paths exist in neither. The flow now cuts them with a false path
of its own, not in the committed SDC, and repair only buffers the net for slew and load.

The other 7 started at ``cfg_lane_id``, which the aligner compares with the voted lane number
without a register, under a 500 ps input budget. The budget was lowered to 200 ps, which is what
the top needs for its register beside the lane (``cfg_lane_id`` is tied there anyway). The worst
of these paths arrived 932 ps after the edge against 793 ps required.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (same netlist, timed again)
   * - Setup WNS at SS
     - -139.3 ps
     - 0 or better (no failing endpoint)
   * - Setup TNS at SS
     - -282.2 ns
     - 0

The "after" column comes from timing the same placed database with the two changes applied; the
next flow run (``lane-base-2``) confirmed it. Global routing was not run on this database; the
placer's own estimate of routing congestion was 1.26 in its top 1 % of tiles.
