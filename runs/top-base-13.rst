top-base-13: the top against the partition's routed views, and clock nets that the SPEF reader lost
====================================================================================================

The top flow from the floorplan (``make top-fill top-eco top-final
LANE_VIEWS=build/ifec_top/base/lane_final``) against the final views of ``lane-base-10``'s second
ECO round (abstract, slow and fast timing models, each written in a session of its own from an SDC
without a driving cell), on the flow of commit ``c534042`` up to fill and ``536cd17`` for the ECO
and the final stage. Synthesis was not run again, since its inputs had not changed. The partition's
abstract differs from ``lane-base-6``'s only in its SLVT obstruction layers.

Stages
------

.. list-table:: Setup at SS and hold at SS and FF, 5 % derates, flow's parasitics
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS (SS / FF)
     - Top cells
   * - Placement, ideal clocks
     - +5.5 ps
     - +40.7 / -17.8 ps
     - 28,683
   * - Clock tree and balance
     - -97.7 ps
     - -82.6 / -63.6 ps
     - 29,456
   * - Repair
     - +10.7 ps
     - +15.8 / +10.0 ps
     - 30,456
   * - Global route, after its repair
     - -18.9 ps
     - +24.1 / +2.6 ps
     - 31,092

The balance took the partition's insertion from its slow model (348.8 ps) and converged in two
rounds (target 847.8 ps, buffers 25.2 to 28.4 ps). Global routing had no overflow (13.52 % of the
tracks in use). The two setup misses at global routing ran from the east stages of lanes 7 and 6
to the mode sequencer and the deskew read enable (-18.9 and -0.3 ps), whose launch clocks the
repair had made later; the detailed route was started on that, since the ECO repairs setup on the
routed database. The router ran 59 minutes to no violation; fill placed 4,769,950 cells.

The SPEF reader and the clock nets
----------------------------------

The ECO's first run read -5.1 ps setup and -5.3 ps hold at FF on its extraction of the filled
database, repaired 23 cells and routed 526 nets again (55 minutes, no violation). The final stage
then read +3.6 ps setup and -28.9 ps hold at SS, -40.0 ps hold at FF (TNS -1.05 ns), on the east
stages' paths to the centre (``u_east_lane5.out_dsk_locked`` to ``dsk_rd_en``, launch clock 480.3
ps, capture 656.3 ps at FF). Two sessions on the same constraints (``func.sdc``) showed why::

   8_fill.odb and the ECO's SPEF:   hold WNS ff: 6.0 ps
   [WARNING STA-1652] .../eco_parasitics/ifec_top.spef line 4857411, pin clk_skew_38:18 not found.
   (1000 such warnings)
   final.odb and the final SPEF:    hold WNS ff: -40.0 ps

The clock-tree stages give each buffer and its output net one name (``clk_trunk_N``,
``clk_balance_N``, ``clk_skew_N``). In the SPEF a node of such a net, ``clk_skew_38:18``, reads as
pin ``18`` of the buffer ``clk_skew_38``, so 181 clock nets lost their parasitics and their sinks
saw the clock early. The final stage renamed those nets before extracting, which is why it alone
saw the true figures, here and in ``top-base-10`` and ``top-base-12`` (whose unexplained -7.5
against -41.1 ps at FF this is). Every session that extracts or reads a SPEF now renames them
first (``flow/ifec_top/net_names.tcl``). On the true extraction the ECO found -3.4 ps setup at
SS, -28.6 ps hold at SS and -39.8 ps at FF before its repair, and changed 231 cells (2,043 nets
routed again).
