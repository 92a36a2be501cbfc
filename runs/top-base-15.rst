top-base-15: the ECO rounds of top-base-14 against the partition's final views
===============================================================================

``top-base-14``'s filled database (laid out against the first-ECO-round views of
``lane-base-12``) with its ECO run again and a new hold round after it, both against the final
views of ``lane-base-12``, the partition run that sign-off passes (``make top`` from the ECO on,
eight threads, flow of commits ``4e13886`` to ``32db694``), beside the strip partition's detailed
route (``lane-strip-7``, six threads).

Why the final views
-------------------

The partition's last two ECO rounds (after the first round, from which ``views_eco`` is written)
keep its pins and abstract: the two LEF files are identical, and the slow model's clock insertion
moved from 352.7 to 352.0 ps (fast: 230.7 to 230.1 ps). But they moved 4,103 of the slow model's
15,549 table values by more than 2 ps, the most on ``sts_locked``'s clock-to-output (+61.6 ps at
the slow corner, +37.0 ps at the fast) and on the scan inputs' hold constraints (up to -56.7 ps).
Sign-off times the top against the final views, so the top's ECO rounds and final database now
read them too (``LANE_FINAL_VIEWS`` in ``flow/ifec_top.mk``); the layout stages up to the filled
database keep the first-ECO-round views, which lets the top run beside the partition's last
rounds.

ECO
---

Margins 10 ps setup and 15 ps hold (5 and 5 in ``top-base-14``), since the partition's whole
reroutes moved hold by up to 27 ps against the repair's estimate.

.. list-table:: The flow's extraction, 5 % derates
   :header-rows: 1

   * - Database
     - Setup SS
     - Hold SS
     - Hold FF
     - Top cells
   * - Filled (``8_fill.odb``), final views
     - -28.6 ps (TNS -1.03 ns)
     - -32.3 ps
     - -54.6 ps (TNS -20.7 ns, 1,760 endpoints)
     - 32,583
   * - After the ECO's repair, on its estimate
     - +10.1 ps
     -
     - +3.1 ps (2,532 hold buffers; RSZ-0064 at the 15 ps margin)
     -
   * - ECO's routed result (``9_eco.odb``)
     - -33.1 ps (TNS -0.34 ns, 41 endpoints, all ``rx_soft`` inputs of the partitions)
     - +24.3 ps
     - +1.4 ps
     - 35,117

The repair changed 2,799 cells and its reroute took 18,048 nets (the changed cells' and their
neighbours' within 2 um), against 1,477 and 6,086 in ``top-base-14``'s own repair. The router
needed about 2.3 hours at eight threads for it (first pass 10,182 violations, then 597, 19, 4
and 0).

The worst hold endpoint at FF before the ECO was a top register
(``u_mode_sequencer.lane_count[8]``); most of the 1,760 are partition inputs whose fast model asks
for up to 123 ps of hold (the equalizer inputs run straight into the partitions' registers).
On the routed result the setup misses moved to the same inputs: the hold buffers that the repair
put on them lengthen their paths at SS by more than its estimate.

Hold round
----------

A new stage (``eco_hold.tcl``, ``make top-eco-hold``) on the ECO's routed result: slew repair,
hold at a 5 ps margin, then setup without margin, against the extraction of ``9_eco.odb``, and a
local reroute of the touched signal nets only (clock nets and the nets on the partitions' east pins
stay as routed). On this run it found five slew violations (four buffers, one resize), three hold
endpoints within the margin but none below zero, and resized 41 cells to bring setup from
-27.8 ps (its own read after the slew repair) to +0.04 ps on the estimate.

Its local reroute took 1,695 nets (the 46 changed cells' and their neighbours'). The router still
works over the whole die: its first pass took about 65 minutes and left 958 violations, and the
route ended without violations after its further passes (about two hours in all at eight
threads), writing ``10_eco.odb``.

Final database
--------------

``final.odb`` from ``10_eco.odb``, on the flow's extraction (5 % derates): setup -4.5 ps at SS
(TNS -4.5 ps, one endpoint: ``eq3_soft[383]`` into ``u_lane3``), hold +24.4 ps at SS and
-3.8 ps at FF (one endpoint: ``u_east_lane4.out_mk_valid`` to
``u_mode_sequencer.good_lane[4]``); 35,121 top cells, 4,438.5 um2. The hold round's local reroute
moved its two worst endpoints by about 4.5 ps against its estimate (setup +0.04 and hold +1.4 ps
before it). Its GDS and whole sign-off run followed (``signoff run signoff/ifec_top.toml -j 8 --record``,
started at 18:44 UTC). By 19:18 UTC it had passed lock, size, design, equiv, structure, rtl, bench,
gatesim, coverage, mutants (the same four survivors as the trial below) and crossings; the
placement, timing, clock, electrical, power, drop, DRC, LVS, routing and level checks had not
reported when the working session ended, so the top is not judged on this database and the run
has no row in ``runs/signoff.csv``.

Sign-off trial on the ECO's routed result
-----------------------------------------

To learn the top's checks other than slack before the hold round ended, ``9_eco.odb`` was taken
through ``final.tcl`` and the GDS merge in a scratch folder (``build/ifec_top/eco9``, the
partition's folder linked under the same name, bump feed points copied), and
``signoff run signoff/ifec_top.toml -D variant=eco9`` was run on it without ``--record``. Its
flow figures are those of the ECO's routed result above (setup -33.1 ps at SS). Passed before the
session ended: lock, size, design, structure, equiv, rtl, bench, placement, gatesim, coverage and
mutants (antenna not applicable: the kit has no antenna rules). The mutant check passed with four
survivors that it names: ``rst_lane_n`` of lane 4's corrected counter stuck at 1
(``rtl/top/south_stage.sv`` line 20), ``good_total[0]`` stuck at 1 in the sequencer's majority
compare (``rtl/top/mode_sequencer.sv`` line 167), the test enable of a clock gate inverted
(``rtl/lib/clock_gate.sv`` line 9) and ``~locked`` stuck at 0 in ``path_select.sv`` line 131;
each wants a better test. The trial was stopped before its timing, clock, electrical, power, drop,
DRC, LVS and level checks reported, to leave the machine to the final database's own sign-off
run, whose layout differs from it only by the hold round's 46 cells and 1,695 rerouted nets.

Stage key
---------

A blank line added after the ECO section of ``flow/ifec_top/config.tcl`` (ahead of the new
``HOLD ECO`` section) changed the ECO stage's key after the ECO had run, and ``make top`` started
the ECO again; it was stopped in its extraction, the blank line was removed (commit ``32db694``),
and the key was written again with the hash of the section that the ECO had run with and its old
date, so that the ECO's result stands.
