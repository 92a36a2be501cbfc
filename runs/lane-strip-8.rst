lane-strip-8: the strip's first ECO round through the full global route
=========================================================================

``lane-strip-7``'s filled database through the first ECO round again (``make lane VARIANT=strip``,
six threads, flow of commit ``cb8640f``), beside the top's threshold-voltage round and sign-off
(``top-base-16``, eight threads).

Cause and fix
-------------

In ``lane-strip-7`` the round stopped in ``global_route -end_incremental`` with ``GRT-0232``.
With ``eco_reroute_all`` the round destroys every signal wire first (38,992 nets), so the
incremental router has to lay the whole strip again at 57.1 % of its free area, and it judges
congestion itself. Its guides are never used: the round routes the whole block globally again
right after it, and the detailed router reads only that route's guides. The last round
(``eco_last.tcl``) does the same in every case.

The strip now runs both rounds through ``flow/ifec_lane/strip_eco.tcl``, which wraps
``global_route`` so that ``-end_incremental`` also gets ``-allow_congestion``, and sources the
base's script unchanged. The full route after it still stops on any overflow. The base runs its
scripts directly, and its stage keys for the two rounds were stamped again into a scratch folder
and compared: both are unchanged, so the base's databases stand.

Result
------

The incremental end now finishes with ``GRT-0115`` (congestion left), and the full global route
after it reported three one-track overflows on two clock leaf nets at the north edge
(``clknet_leaf_106_clk_lane_regs`` and ``clknet_leaf_90_clk_lane_regs``, capacity 0 at
y = 83.2 to 85.5 um) without stopping. Detailed routing needed ten passes, like the first route of
``lane-strip-7``::

    29,808  7,398  6,079  428  47  4  3  3  0  (2 h 31 min, peak 17.1 GB)

The round wrote ``9_eco.odb`` with no router violations, 397 changed cells and 271 of 842 port
registers moved to other leaves (the same repair as ``lane-strip-7``).

Last round
----------

The flow's extraction of ``9_eco.odb`` reads +17.6 ps setup at SS and +4.8 ps hold at FF. The last
round (``eco_last.tcl`` through ``strip_eco.tcl``) split two clock leaves, added 188 slew
buffers, and then stopped in its hold repair at the 15 ps margin: 2,437 endpoints lay within the
margin, and the repair ran out of buffers at 5 % of the cells (``RSZ-0060`` after 2,014). With up
to 8 % for the strip (a new ``STRIP LAST ECO`` section of the configuration, keyed into the
strip's last round only, commit after ``cb8640f``) the repair met the margin with 2,559 buffers,
but the detailed placement that follows, which keeps every unchanged cell locked, could not place
31 of them (``DPL-0036``). The strip's free area at 57 % leaves too little room near those
endpoints for that many buffers. The next try should repair hold at a lower margin in this round
(the hold round after the reroute repairs what is left locally) or let the placement move
neighbours; no ``11_eco.odb`` of the strip exists yet.

The last round was then started again with a hold margin of 8 ps at the base's 5 % buffer limit
(the ``STRIP LAST ECO`` section, next commit): its repair needed 43 hold buffers, the placement
took them, and its whole reroute (38,989 nets) was running when the working session ended.

Not done in this run
--------------------

The make chain was stopped after the first round so that the top's sign-off run could have the
memory (an earlier sign-off run beside this round was killed for memory), and restarted beside
it. The early views of the first round's result were written (``make lane-views-eco
VARIANT=strip``). The last round, the hold round, the final database, the views and the strip's
sign-off are still to come.
