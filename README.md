# MAINLAND-IFEC

MAINLAND-IFEC is the receive-side inner-FEC bypass subsystem of a 1.6T-DR8 optical DSP, in ASAP7 at
1.1816 GHz (a 0.8462 ns clock). The lane partition `ifec_lane` takes 96 PAM4 soft symbols a cycle, aligns to the far
end's markers, deinterleaves and Chase-decodes extended Hamming(128,120), or in plain mode passes
the hard decisions through a bypass of equal latency, and delivers eighteen RS(544,514) symbols a
cycle through a deskew FIFO. It is hardened once and placed eight times under the top, `ifec_top`,
which holds the mode-switch sequencer, the deskew controller, the lane counters and a register
port. A mode switch in either direction loses, repeats and corrupts no codeword.

![Partition final database, run lane-base-19, second final (current RTL, signed off on the flow of commit 2a695c3)](runs/lane-base-19-second.png)

**Status: the base partition is signed off on the current RTL; the base top, the strip partition
and the strip top are not.** The base partition's second final database of `lane-base-19` (flow
of commit `2a695c3`, sign-off on commit `8417eac`) gives **SIGNOFF PASS**, 28 checks passed:
setup +5.7 ps, hold +5.1 ps, worst slew 0.260 ns, static drop 0.534 %, port skew 33.3 ps, clock
slew 52.7 ps at TT, die 15,300 um2, power 58.3 mW. Its first final database on the flow of
`ef08894` had failed on clock slew at TT (65.6 ps on 23 pins): the hold round's whole reroute had
laid the clock wires anew and taken a leaf of 30 north input registers from 58.3 to 65.6 ps, and
the last round had judged leaves at 66 ps at SS, which bounds TT only on some leaves. The last and
hold rounds now copy the leaves over 60 ps at SS, and the hold round keeps the clock wires but for
the leaves that it changes (the run record of `lane-base-19`, section "Clock slew, traced"). The flow's hold-round key
changed after that build with the text of its setting (commit `7f10e00`), so `make lane` runs the
base's hold round again, with the same behaviour.

Two RTL defects were mended: the deinterleaver let blocks built after a loss of lock through as
valid, so their decoder events were counted (commit `aef5148`), and a short lane reset let the
register port's lane half repeat a held read under the `clk_reg` load of its data (commit
`0a8489f`). Each has a test that fails before the mend and passes after it (bench `valid_drop`,
new expectations in `registers`, `quick_relock` and `quick_relock_plain`, and
`tests/unit/run_reg_reset.sh`).

A clean build of commit `a79b074` stopped on two other machines: the strip's tree stage on its
drop estimate (over 0.75 % on VDD at the east end of a channel's top row, whose rows drew on a
pair 5 um away), and the base top's hold round on the resizer's RSZ-0074 (a fanout buffer's net
whose global routes reached one of its 16 pins); `make signoff` then signed nothing off, since one
failing build stopped every later one. What stands now:

- Strip drop estimate: the strip's tree built with both grid changes (`lane-strip-16`) reads
  0.645 % on VDD (`clkbuf_ram_2`, a RAM clock buffer just above the RAMs) and 0.632 % on VSS,
  both under 0.75 %. The same flow's tree with the first change alone read 0.668 % and 0.702 %
  (the latter at the core's north-east corner, which the edge pair feeds) on this machine and
  0.607 % and 0.650 % on another (`lane-strip-15`): the estimate moves with the tree, which
  differs between machines, by about 0.06 points, so the 0.1 points of margin left are no
  guarantee for every machine.
- RSZ-0074: every repair in the ECO rounds of both levels runs under a wrapper
  (`flow/common/repair_retry.tcl`) that, on that error, destroys the named net's wires, holds the
  net, reports it and runs the repair again; any other error still stops the stage. It is tested
  with stand-in commands (`tests/unit/run_repair_retry.sh`, in `make test`) and ran in
  every ECO round of `lane-base-18`, `lane-base-19` and `lane-strip-16` with no net held, but
  the error has not occurred on this machine, so the recovery has not been seen on a real
  database, and the top's hold round has not been run since the change.
- `make signoff` now stops only what depends on a failing build, runs the rest, and lists each
  item it left out with its cause; it fails if anything failed, was left out or is not SIGNOFF
  PASS. A whole `make signoff` from a clean checkout takes longer than one working session here
  (the top's detailed route, ECO round, hold round and sign-off run alone took 73, 52 and 41
  minutes and 2 h 48 min in earlier runs, after the partition's own stages), and none has ended
  yet. The one started in this session found two more stops: its base partition and base top
  stamped the same stage key at once and the top's build failed on the other's temporary file
  (each stamp now writes a file of its own, commit `a475b6d`), and the strip's hold round stopped
  with RSZ-0060 when its repair reached its buffer cap of 1 % of the cells (409 buffers) at
  +10.5 ps of its 12 ps margin at FF; at 2 % it stopped again after 817 buffers at +10.1 ps. The
  round now keeps what the repair placed at the cap, reports it and goes on (commit `5e65be7`).
  On the clock-leaf flow its local reroute stopped at 2,514 router violations, and since commit
  `7f10e00` the strip's round routes every signal wire again, as the base's does: so run, it
  ended without violations (`lane-strip-16`, fifth try), and the stage after it, which routes
  `clk_lane` to its pin again, stopped on a pin without access point (DRT-1231), which it now
  handles as the ECO rounds do (commit `4923280`). The clock slew at TT of the
  hold round's result reads no pin over 60 ps (worst 49.1 ps). The second attempt of that
  clock pin stage got past pin access and was stopped in its detailed route at the end of the
  session (79, 51 and 51 violations after three passes), so the strip partition has
  no final database on the current flow and has not been signed off; its threshold-voltage
  round, final database, sign-off and the strip top remain.

Each miss is listed in `signoff/pending`, keyed to the variant and items that its figure is of.
Release 1.0 is not made. The figures below come from the runs named in the table (records in
`runs/`). `make ci` passed in a clean clone with an empty HOME in 21 minutes (`.ci/run` on commit
`d9a9c77`; the commits after it change the pending list, the strip's clock pin stage, which CI
does not run, and documents).

## Targets

Layout figures from runs `lane-base-14` to `lane-base-19`, `lane-strip-12` to `lane-strip-16`,
`top-base-19` to `top-base-24` are of the current RTL, and those from earlier runs of the RTL before commits
`aef5148` and `0a8489f`; the bench figures are of the current RTL.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lane clock, setup at SS 0.63 V 100 C, 5 % OCV, 25 ps uncertainty | 0.8462 ns | partition met in sign-off, +5.7 ps; top met in sign-off against the derated models of `lane-base-15`, +4.4 ps; strip partition met in sign-off on the RTL before the mends (+3.2 ps) | lane-base-19 (second final), top-base-20, lane-strip-10 | met in the base partition; the top is not laid out on the signed-off partition |
| Hold at SS and FF, 8 ps uncertainty | no violation | partition met in sign-off, +5.1 ps; top -3.6 ps at FF in sign-off on 2 equalizer inputs against the derated models of `lane-base-15`; flat timing across that hierarchy +4.6 ps at FF; strip partition met on the RTL before the mends (+1.9 ps) | lane-base-19 (second final), top-base-20, lane-strip-10 | met in the base partition, open at the top |
| Throughput, eight lanes | at least 1700 Gb/s | 1700.2 Gb/s | bench `workload` | met in RTL and gate simulation of the lane |
| Lane latency, either mode | at most 127 cycles | 118 cycles | bench `workload` | met in RTL simulation |
| Lock and switches both ways, all lanes, shortened marker spacing, under 50,000 cycles | pass | pass, 3,139 cycles at G = 1 | bench `switch_back` | met in RTL simulation |
| Partition cells | about 26,000 | 29,153 after synthesis (`LRP_COUNT` 1) | lane-base-17 | 12 % over the estimate |
| Top cells | about 13,000 | 13,115 after synthesis; port, repair and clock buffers come on top (30,531 at global routing) | top-base-19 | |
| Partition utilisation | 50 % base, 55 % strip | base 50.0 % of the free area at floorplan; strip 54.8 % of its free area (frozen netlist, placed), 21 rows (5.67 um) less, and 63.0 % with every cell of its final database (sign-off's figure) | lane-base-6, lane-strip-2, lane-strip-10 | met |
| Partition die area | at most 15,301 um2 (RTL-freeze outline, 173.826 x 88.020 um) | 15,300 um2 (173.826 x 88.020 um: the floorplan keeps the frozen outline) | lane-base-19 (second final) | met |
| SLVT share | at most 32 % | partition 0.04 % (17 cells), top 0.0 % (7 cells), final databases | lane-base-19 (second final), top-base-20 | met |
| Channels between partitions | at most 10 um | 8.046 um at the floorplan on the frozen partition outline (8.424 um in `top-base-20`) | top-base-21 | met |
| Static IR drop | 0.75 % lane, 2.25 % top | partition 0.534 % (VSS) and 0.483 % (VDD) in sign-off; top 1.91 % in sign-off | lane-base-19 (second final), top-base-20 | met |
| Power, lane | | 58.3 mW (sign-off, workload activity) | lane-base-19 (second final) | estimate: RAM power from the specification |
| DRC, LVS | no class of error beyond a stock block's | partition: both pass in sign-off; top: both pass in sign-off | lane-base-19 (second final), top-base-20 | met |
| Layers | lane M1-M6, top M7, M8-M9 power | partition routing check passes in sign-off | lane-base-19 (second final) | |
| Port budgets | 300 ps in, 380 ps out, 4 ns register port | partition: met in sign-off, port skew 33.3 ps against 42.3; top: not judged | lane-base-19 (second final), top-base-20 | open at the top |

## RTL freeze

The RTL is frozen from commit `5b602b2` on. The partition's standard cells take 5,393.1 um2
after synthesis and the scan swap (the figure that sizes its floorplan) and 6,211.0 um2 after
routing (run `lane-base-6`), beside 3,779.3 um2 of register files; 50 % of the free area gives a
core of 171.666 x 85.860 um and a die of 173.826 x 88.020 um, which stands as the goal on the
partition's die area. From here, an RTL change needs a reason from a report, the design review
table or a failing test, written in its commit. Changes since the first full-size RTL:

| Commit | Change | Reason |
|---|---|---|
| `2e3362b` | One register stage per lane on the sequencer and deskew broadcasts, anchored halfway to the lane | run `top-base-9` missed setup by 318 ps on those broadcasts |
| `aef5148` | The deinterleaver's loss of lock takes effect with branch 2's delay, and drops a lock still in flight | after one cycle of `eqN_valid` low on an error-free FEC line each lane counted about 120 corrected bits (bench `valid_drop` failed) |
| `0a8489f` | The register port's lane half takes no request after a lane reset until the `clk_reg` half answers its reset note | read data changed within a lane period before the edge that loaded `reg_rdata` when a short lane reset met a read (`tests/unit/run_reg_reset.sh` failed) |

## Sign-off

| Level | Run | Verdict | Missed |
|---|---|---|---|
| `ifec_lane` | lane-base-6 | SIGNOFF FAIL, 23 passed | slack, electrical, clocks, ir |
| `ifec_lane` | lane-base-10, before the ECO | SIGNOFF FAIL, 23 passed (not recorded) | slack (hold -6.4 ps at FF), electrical (slew on 3 pins), clocks (port skew 47.7 ps on 9 registers, clock slew 108.7 ps at TT on 2 pins); ir failed only on its stale pending row |
| `ifec_lane` | lane-base-10, final (after the last ECO round, flow of `e090b1b`) | SIGNOFF FAIL, 25 passed, recorded | electrical (slew 0.469 ns on one pin); slack and clocks failed only on their stale pending rows, since removed |
| `ifec_lane` | lane-base-11, final (flow of `64c13a4`) | SIGNOFF FAIL, 25 passed, recorded | slack (hold -1.0 ps at FF, one endpoint), clocks (port skew 47.9 ps on 22 output registers, clock slew 62.6 ps at TT on 8 pins); electrical failed only on its stale pending row, since removed |
| `ifec_lane` | lane-base-12, final (after the hold ECO, flow of `c7749c2`) | SIGNOFF FAIL, 26 passed, recorded | slack and clocks only on their stale pending rows (both pass), since removed; a second run follows below |
| `ifec_lane` | lane-base-12, final, second run after the stale rows went (commit `aec4ba5`) | **SIGNOFF PASS**, 28 passed, recorded | none |
| `ifec_lane` | lane-base-13, final (flow of `c0ccd42`) | SIGNOFF FAIL, 27 passed, recorded | clocks (port skew 44.6 ps at SS on 22 port registers, the deskew FIFO's read enable worst) |
| `ifec_lane` | lane-base-13, second final (hold round with port register moves, flow of `111f1ab`, run from a second work tree, so lock was not applicable) | SIGNOFF FAIL, 26 passed | clocks (port skew 49.3 ps at SS, 46.0 at TT and 45.3 at FF on 11 output registers moved onto one leaf) |
| `ifec_lane` | lane-base-13, third final (moves capped at eight a leaf, flow of `ca92056`) | SIGNOFF FAIL, 27 passed, recorded | clocks (port skew 44.4 ps at SS on 3 port registers, clock slew 62.2 ps at TT on 7 pins, at the read enable moved 60 um) |
| `ifec_lane` | lane-base-13, fourth final (own leaves beside late port registers, flow of `55f8cd2`) | SIGNOFF FAIL, 27 passed, only on the stale pending row of clocks, since removed | none |
| `ifec_lane` | lane-base-13, fourth final, second run (commit `d637236`) | **SIGNOFF PASS**, 28 passed, recorded | none |
| `ifec_lane` strip | lane-strip-10, first final (threshold-voltage round on the hold round's result, flow of `428261a`, commit `c094a43`) | SIGNOFF FAIL, 23 passed, recorded | routing, lvs and parasitics (`clk_lane` open at its pin), electrical (slew 0.782 ns at SS on `_33114_/A2`, 63 pins), clocks (port skew 54.7 ps at SS on 5 registers, clock slew 86.7 ps at TT on 18 pins), ir (VDD 0.83 %) |
| `ifec_lane` strip | lane-strip-10, second final (`clk_lane` routed to its pin again, flow of `8dea247`, commit `59ca279`) | SIGNOFF OPEN, 26 passed, recorded | electrical (slew 0.782 ns at SS, 63 pins), clocks (port skew 50.9 ps at SS on 5 registers, clock slew 86.7 ps at TT on 18 pins), ir (VDD 0.83 %), all on pending rows |
| `ifec_top` | top-base-18, final, slack, electrical and clocks only (commit `428261a`) | SIGNOFF PARTIAL | slack (hold -5.8 ps at FF on 19 equalizer inputs of `u_lane1`; setup +3.5 ps), electrical (60 partition pins over the 80 ps input budget), clocks (clock slew 94.1 ps at TT on 3 pins) |
| `ifec_lane` | lane-base-15, final (hold round as a whole reroute, flow of `e55d7ff`, commit `676fa40`; current RTL) | SIGNOFF FAIL, 25 passed, recorded | ir (VDD 1.023 % at two RAM clock buffers), goals (die area 15,305 um2, at most 15,301); electrical open on its pending row (slew 0.879 ns at SS, 18 pins) |
| `ifec_top` | top-base-20, final (ECO rounds against `lane-base-15`'s final views, flow of `ec70808`, commit `75956fc`; current RTL) | SIGNOFF FAIL, 25 passed, recorded | levels (the partition's FAIL); slack (hold -3.6 ps at FF on 2 equalizer inputs), electrical (27 pins at SS, worst `u_lane5/seq_cmd_valid` 0.317 ns against 0.2) and clocks (clock slew 92.8 ps at TT on 5 pins), all open on their pending rows |
| `ifec_lane` | lane-base-16, final (rebuilt from the floorplan on the frozen outline, flow of `506ad34`, commit `21b1af7`; current RTL) | **SIGNOFF PASS**, 28 passed, recorded | none |
| `ifec_top` | top-base-21 (current RTL, against `lane-base-16`'s early views) | not run: global route only | |
| `ifec_lane` | lane-base-17, first final (rebuilt from synthesis, flow of `6a09750`, commit `7f68a94`; current RTL) | SIGNOFF FAIL, 27 passed (not recorded) | slack (hold -8.6 ps at FF, 31 endpoints), record (its hold against the recorded figure) |
| `ifec_lane` | lane-base-17, second final (hold round at 12 ps and threshold-voltage round, flow of `8cc9676`, commit `0c9b356`; current RTL) | **SIGNOFF PASS**, 28 passed, recorded | none |
| `ifec_top` | top-base-22, top-base-23 (current RTL, against `lane-base-17`'s early views) | not run: filled database and global route only | |
| `ifec_lane` | lane-base-19, final (edge strap pairs, flow of `ef08894`, commit `a475b6d`; current RTL) | SIGNOFF FAIL, 27 passed, recorded | clocks (clock slew 65.6 ps at TT on 23 pins, worst `in_soft[70]`), listed in `signoff/pending` until the second final passed |
| `ifec_lane` | lane-base-19, second final (clock leaf copies at 60 ps at SS, clock wires kept in the hold round, flow of `2a695c3`) | SIGNOFF FAIL, 27 passed (commit `7f10e00`, stopped after clocks) | clocks, only on the stale pending row of the first final's clock slew, since removed |
| `ifec_lane` | lane-base-19, second final, second run (commit `8417eac`) | **SIGNOFF PASS**, 28 passed, recorded | none |
| `ifec_top` | top-base-24 (current RTL, against `lane-base-19`'s early views) | not run: global route only | |
| `ifec_lane` strip, `ifec_top` strip | lane-strip-14 (current RTL) | not run: the strip partition has no final database | |
| `ifec_lane` strip, `ifec_top` strip | lane-strip-13 (current RTL) | not run: the strip partition has no final database | |
| `ifec_top` | top-base-11 | SIGNOFF FAIL, 17 passed, routing not run | slack, electrical, clocks, lvs (two shorts), ir (VSS 20.6 %), levels |
| `ifec_top` | top-base-12 | not judged: the run was killed for memory after its first checks (size, structure, equiv, design, rtl, bench, gatesim, coverage, mutants and placement passed) | |
| `ifec_top` | top-base-15, final | not judged: the run was killed for memory beside the strip's ECO round, after lock to crossings and placement passed and lvs failed only on its stale row | |
| `ifec_top` | top-base-16, final (threshold-voltage round, flow of `0bc6cf0`, commit `75d1442`) | not ended within the session: 20 checks passed (lvs, drc, grid, power, macros, parasitics, corners among them) | slack (setup -27.5 ps at SS, 691 endpoints, the flow's port reference), electrical (slew 0.617 ns on one scan input, four pins); ir failed only on its stale row (VDD 1.96 %, VSS 1.87 %), since removed; clocks, routing and levels not reported |

The partition's ECO runs in two rounds on the filled database, each against the flow's own
extraction of its input, which gave sign-off's slack and slew figures in every run so far. The
first moves port registers towards the registers' mean clock arrival (only onto leaves of fewer
than 30 sinks) and far clock sinks to nearer leaves, always within their own clock gate, repairs
slew, setup and hold, and routes every signal wire again from fresh global routes (a local
reroute on the incremental guides stopped on port nets, DRT-0206, in every trial). The last
moves the flops of each clock leaf whose pins read over 60 ps of clock slew at SS to copies of
the leaf's driver (beside it where a group holds a port register, otherwise at the group's
centre; a pin's slew at SS is never below its slew at TT, against which sign-off bounds it),
buffers each net over 90 % of the slew limit, and each net of at most four loads over 70 um long
and over half the limit, halfway to its far load, repairs setup at a 10 ps and hold at a 15 ps
margin, and routes every wire again (`lane-base-10`, `lane-base-11` and `lane-base-12` record
why). Up to `lane-base-11` a second round repaired slew, setup and hold and routed every wire
again between the two. A hold round follows on the last round's result: it copies the leaves
over the same clock slew bound on its input's extraction, buffers nets over 75 % of the slew
limit, moves late port registers, repairs hold at a 12 ps margin at FF and setup without one,
and routes every signal wire again from fresh guides and access points (`lane-base-15`; the
strip's since `lane-strip-16`, whose local reroute stopped at 2,514 violations), keeping the
clock wires but for the leaves that it changed, so that the leaves it leaves alone keep the
slew that its input's extraction reads (`lane-base-19`: the hold round's reroute of the clock
wires took a leaf from 58.3 to 65.6 ps at TT). After that whole global route it buffers, the
same way, the nets over its slew share on the new route's estimate and routes them
incrementally (19 buffers in `lane-base-16`, whose sign-off then found no pin over the limit);
up to 30 edges one track over in the whole global route pass to the detailed route. Where a round's incremental global route
ends with every wire destroyed and a full route follows, it may end with congestion, which the
full route must then clear. A threshold-voltage round closes both revisions: on the hold round's
routed result and its extraction it swaps cells between LVT, RVT and SLVT, which share outline
and pins, so no wire changes (`eco_vt.tcl`; the base's since `lane-base-17`, whose hold round's
reroute took hold at FF from +5.4 to -8.6 ps).

Own checks on the current RTL: on `lane-base-17`'s final database, scan shift through the 16
chains of 642 flops (706 bits each, 1,349 cycles) and the SLVT share (0.1 %, 23 cells) pass. On
`top-base-20`'s, scan shift through the 20 chains of 5,200 bits (10,337 cycles), the SLVT share
(0.0 %, 7 cells), the channel and pin-side check (channels of 8.424 um) and flat timing at both
corners pass. The four-state reset simulation passes (241 samples of 25 control outputs, commit
`be410fb`). Earlier runs' own checks stand in their records.

## Use

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs a level off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: lock, design, bench, coverage and mutant checks of both levels, the lane from synthesis through placement with its floorplan check, and the early sign-off runs of both levels |
| `make test` | Lock, design, bench, coverage and mutant checks of both levels, the register port's sweep of lane resets against reads (`tests/unit/run_reg_reset.sh`), and the test of the ECO rounds' repair wrapper with stand-in commands (`tests/unit/run_repair_retry.sh`) |
| `make lane`, `make top` | Each level through the flow stages in `flow/` to GDS (`VARIANT=base`); the top is laid out up to its filled database against the abstract and timing models of the partition's first ECO round (`make lane-views-eco`), and its ECO rounds and final database take the partition's final views, against which sign-off judges it; it merges the partition's final GDS |
| `make lane-eco`, `make lane-eco-last` | The first ECO round of the routed partition against the flow's extraction (or sign-off's, where `ECO_SPEF_DIR` names its parasitics), and the last round on its result for the clock slew, slew and hold that its routes left; part of `make lane` |
| `make lane-views` | Abstract and timing models of the partition's final database, one corner a session, each model's input setup and hold arcs then timed again with the constraints' derates and setup at the input's slew budget (80 ps on the equalizer inputs, 200 ps on the others), which each data input carries as its `max_transition` (`flow/ifec_lane/views_checks.tcl`, see `doc/integration.rst`); part of `make lane` |
| `make lane-views-eco` | Abstract and timing models of the partition's first ECO round, against which `make top` lays out the top (`LANE_VIEWS` names others); these keep `write_timing_model`'s nominal input arcs |
| `make top-eco`, `make top-eco-hold`, `make top-eco-vt` | ECO of the routed top against its extraction (whole reroute of the touched nets and their neighbours), a hold round on its routed result with only the touched signal nets routed again, and a threshold-voltage round that swaps cells between LVT, RVT and SLVT without touching a wire; part of `make top` |
| `make lane VARIANT=strip` | The strip revision of the partition to GDS and views, under `build/ifec_lane/strip`: an ECO on the base's databases (which `make lane` builds first) up to global routing (its global-route stage through `strip_grt.tcl`, whose incremental route after the slew repair ends with congestion allowed), the base's stages from detailed routing on (its ECO rounds through `strip_eco.tcl` and `strip_hold.tcl`, which change only how they route globally), then a stage that routes `clk_lane` to its pin again (`strip_pins.tcl`) before the threshold-voltage round that both revisions run (`eco_vt.tcl`, `make lane-vt`) |
| `make lane-strip` | The strip revision's first stages alone: floorplan, power grid, placement, clock tree and abstract; `lane-strip-grt` adds the global-route stage, `lane-strip-route-probe` routes its placement globally, `signoff-strip-try` runs sign-off's frozen and equiv checks on its latest stage |
| `make lane-strip-checks` | Own checks of the strip: north and east pins against the base's abstract (`check-pins-strip`), the frozen netlist's share of its free area (`check-utilisation-strip`), each with its failing case |
| `make signoff` | Both revisions of both levels to GDS, the whole sign-off run of each of the four configurations (recorded), the own checks and the hand-off views of each revision (`scripts/signoff_all.sh`). A failing build stops only what depends on it (the base partition's clock tree feeds every other build, each top needs its own revision's partition, each sign-off run, own check and hand-off needs its level's build); what it leaves out is listed at the end with its cause. A level whose run ends with any verdict but SIGNOFF PASS is listed as not signed off; the command fails if any build, run or check failed, anything was left out or any level is not signed off |
| `make handoff VARIANT=base`, `make handoff VARIANT=strip` | The hand-off views of one revision into `build/handoff/VARIANT`: both levels' GDS, databases, netlists, SPEF of each corner and SDC of each mode, the partition's abstract and Liberty models at three corners, pin lists of both levels, and a manifest with the commit and hashes (see `doc/integration.rst`) |
| `make top VARIANT=strip` | The strip revision of the top against the strip partition's views: the base's row with the die cut by 24 rows at the south, bumps into `signoff/ifec_top_power_strip.toml` |
| `make model` | Murphi models of the mode switch |
| `make scan-shift-lane`, `make scan-shift-top`, `make vt-share-lane`, `make vt-share-top`, `make flat-timing-top`, `make xcheck-reset` | Own checks: scan shift through every chain, SLVT share, flat timing across the hierarchy, four-state reset simulation; `scan-shift-lane-bad`, `vt-share-lane-bad`, `flat-timing-top-bad`, `xcheck-reset-bad`, `lane-views-checks-bad`, `check-floorplan-lane-bad`, `check-channels-top-bad`, `check-pins-strip-bad` and `check-utilisation-strip-bad` must fail |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `ifec_pkg`, wrappers in `lib/`, the partition in `lane/`, the top in `top/`, macro models in `macros/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode, make rules |
| `signoff/` | Sign-off configurations, the locked limits of both levels, and the top's bump feed points of each revision (`ifec_top_power_VARIANT.toml`, written by `make top-bumps`) |
| `scripts/` | Own checks: floorplan, channels, scan shift, SLVT share, four-state reset |
| `tests/` | Unit testbenches, and cases written by the project |
| `doc/` | Plan, interface, floorplans, design review, model checking, integration notes |
| `runs/` | Run table, run records, layout pictures |

## Open items

- Base top: not laid out past global routing on a partition of the current flow. `top-base-24`,
  against `lane-base-19`'s early views, routes globally without overflow (setup -18.3 ps at SS,
  hold -37.9 ps at FF after its repair there, 34 ps worse in hold than `top-base-22`, cause not
  traced); its detailed route was stopped for memory beside the partitions' last rounds. Its
  detailed route (about 75 minutes, 23 GB), its ECO, hold and threshold-voltage rounds against
  the signed-off partition's final views (`lane-base-19`'s second final; about two hours; the
  hold round is the stage that stopped on RSZ-0074 elsewhere) and its whole sign-off (about three
  hours) remain; the early views that it was placed and routed on are unchanged by the second
  final, which began after the first ECO round. The last top final
  database (`top-base-20`, against `lane-base-15`) missed hold by 3.6 ps at FF on two equalizer
  inputs against the partition models' derated hold arcs (flat timing read +4.6 ps), 27 pins'
  slew at SS (22 control inputs of the partitions over their 200 ps budget on east-pin nets that
  the ECO rounds hold) and clock slew at TT on five pins (92.8 ps, `u_row_lane2.inward_strobe`).
  The equalizer inputs' window is narrow: on `top-base-20`, `eq1_soft[87]` had +4.4 ps of setup
  at SS behind a hold buffer that costs 99.9 ps at SS and 44 ps at FF, so a hold repair there has
  to add delay at FF without adding the same at SS.
- Strip revision (`lane-strip-16`, flow of `ef08894`): its chains are stitched before global
  placement (86,282 um of chain nets in `lane-strip-14`, against 161,000 um when stitched after
  it). It routes globally without overflow (43.44 % of the derated resources; setup +40.5 ps,
  hold +2.5 ps after one repair round) and in detail without violations after eight passes (49
  minutes); its first ECO round and, on the clock-leaf flow, its last ECO round and hold round
  routed without violations. Its clock pin stage, final database, sign-off and the strip top
  are not done; the last strip final database (`lane-strip-10`) is of the RTL before both mends,
  and its pending rows were removed, so that the new final database is judged against none.
- Reproducibility: the rebuild `lane-base-17` of `lane-base-16`'s flow at the same thread count
  did not repeat it from the tree stage on (the cause was not traced), and the strip's global
  route of `lane-strip-13`'s try c, run again as `lane-strip-14`'s try a, ended with 406 edges
  over where the first had none. A run record's figures hold for the run that it names.
- Bench time: in sign-off of `lane-base-17` and `top-base-20` the lane's runs took 51 s and the
  top's 48 s, over the 40 s that the sign-off command's gate-level and mutant checks prefer. Both
  checks pass at both levels (gate-level 22 and 24 items, mutants with two survivors each).
- Top runs: each top route works over the whole die (52 minutes and 24.4 GB for the ECO round of
  `top-base-20` at twelve threads, 22.8 GB for its detailed route), and the top's whole sign-off
  run takes over 16 GB in its main process, so it cannot run beside a partition's detailed route
  on this 48 GB machine (the kernel killed its first try).
- Flat timing of the top passes on `top-base-20` at both corners (SS: setup +7.6 ps, hold
  +11.6 ps; FF: setup +201.6 ps, hold +4.6 ps), where the hierarchical sign-off against the
  partition models misses hold at FF by 3.6 ps.
- The partition's models take their derated input checks and input slew budgets from a second
  session that reads `write_timing_model`'s file and writes the new values over it; the early
  views for the top's layout (`make lane-views-eco`) get the same since commit `2fdc207`.
- The mutant check's survivors. The top's check on the current RTL (`--only mutants`, three
  jobs, after commit `6aafcb9`) passed and left three; in sign-off of `top-base-20` it passes and
  leaves two, the sequencer's compare and decoder B's gate below, and the path select's lock term
  is not among them. The sequencer's majority compare
  (`mode_sequencer.sv` line 167) is an equivalent mutant, since `{mode_total, 1'b0}` is even and
  forcing bit 0 of `good_total` to 1 changes no comparison (all 256 pairs enumerated), which the
  tool's proof did not decide within its time. The path select's lock term (`path_select.sv` line
  131, `~locked` stuck at 0) keeps the FEC path asleep on the plain path from a loss of lock until
  `blk_valid` falls at the select about 23 cycles later; the memory writes it misses belong only
  to blocks that the aligner took partly after the loss, which the deinterleaver now marks
  invalid, and no relock with data blocks comes within those cycles, so we hold it equivalent by
  this argument, not by proof (`quick_relock` caught it while such blocks still counted). The
  test enable of decoder B's input gate inverted (`cw_gearbox.sv`, the gate `u_gate_b`) opens
  that gate on first cycles too; decoder B's input is then used only in blocks that a moved
  marker slot cut, which no longer count (`registers` caught it while they did), so it too is
  argued equivalent, not proved. The reset note's gate in the lane half (`reg_lane_port.sv` line
  61) survived the first check on the new RTL and is caught by the `resets` run since commit
  `6aafcb9`. The partition's own mutant check on the current RTL (`make ci` in a clean clone,
  commit `359f0a0`, and sign-off of `lane-base-15`) passes and leaves two. The path select's FEC wake term stuck at 1
  (`path_select.sv` line 131) keeps the FEC path awake and survives. The only difference at the
  ports that we found needs a hold command that moves a locked lane from plain to FEC about 66
  cycles before its marker reaches the select, and the plan promises a full path only for a
  command at least a period before its marker. Otherwise it changes only whether the FEC path's
  clock is gated. A bench check of each lane's FEC clock killed it (commit `8cac943`), but
  sign-off's design check fails a bench that reaches inside the design, so that check was
  withdrawn (`ea45c09`). We hold the mutant to act on power alone, by this argument and not by
  proof. The write clock of one deinterleaver RAM inverted (`ram_128x64.sv` line 12) is
  equivalent at the ports. Its write enable, address and data come from `clk_lane` flops, so a
  write on the falling edge lands half a cycle early with the same values, and the read port,
  which samples on rising edges and never reads the address being written (the read address is
  the write address less 5), sees the same words in every cycle. The tool cuts the macro out of
  its proof, so this stays an argument, not a proof. In `lane-base-13` the aligner's sync compare
  with one constant bit inverted (`bit_aligner.sv` line 118) also survived, and is caught by
  `offset_sweep`, which moves every lane through all 96 symbol offsets.
- Strip revision: the partition's hold round (`lane-strip-10`) needed four tries. It runs
  through `flow/ifec_lane/strip_hold.tcl`, whose incremental global route ends with congestion
  allowed and whose whole global route may leave up to ten edges one track over to the detailed
  route; since `lane-strip-16` it routes every signal wire again, as the base's does. In
  `lane-strip-10` the round still routed only its touched nets and routed without violations. The routed result then read setup -39.1 ps at SS and hold -6.5 ps at
  FF on the flow's extraction, which a threshold-voltage round (now `eco_vt.tcl`, 105 swaps) took
  to +3.2 and -1.2 ps. Sign-off of that final database passed slack and failed lvs: the hold
  round's route had left `clk_lane`'s wire short of its pin without a router error. A stage of
  its own (`strip_pins.tcl`) routes that net again, naming it from sign-off's report, since
  OpenROAD's Tcl gives no walk over a wire's shapes to find such nets itself; the second whole
  run (SIGNOFF OPEN, 26 passed) leaves slew on 63 pins (nets that the hold round laid anew after
  its slew buffers), port skew on the five status registers that it moved to a later leaf, clock
  slew at TT and the IR drop of the base's grid open. The partition's threshold-voltage
  round (`flow/ifec_lane/eco_vt.tcl`) repeats the procedures of the top's
  (`flow/ifec_top/eco_vt.tcl`), which should become one shared file, and the router's retry on a
  pin without access point is written out in four stages (`eco.tcl`, `eco_last.tcl`,
  `eco_hold.tcl`, `strip_pins.tcl`).
  The top's strip revision reached global routing (`top-strip-1`, setup -45.0 ps at SS on a 700
  um path from lane 7's south stage to the register file, 16 % more top cells than the base's).
  `make signoff` of both revisions from one checkout takes longer than one working session at
  today's run times.
- Memory: a whole top sign-off run takes up to about 28 GB; one beside the strip's ECO round and
  a bench build was killed by the kernel for memory (`top-base-16` record).
- Release 1.0 and the hand-off views of both revisions are not made.
- The hold repair did not use the `HB*xp67` delay cells that it was given (`lane-base-9`).
- The partition is 12 % over its cell estimate: about 8,500 of its cells are the inverters that
  the kit's inverting scan flops need.
- The last round's whole reroute lays the clock wires anew and moves hold by up to 27 ps
  against the repair's estimate (`lane-base-12`), so the flow closes with a hold round that keeps
  the clock wires; the slew buffering of that round repeats the last round's code
  (`eco_hold.tcl`, `eco_last.tcl`). The first round still moves clock sinks to nearer leaves at
  66 ps at SS (`eco_sink_slew_ps`), a threshold that does not bound the slew at TT; the two
  rounds after it do.
- Stage keys stamped again without a rerun, where only a check or a comment had changed: the
  top's ECO key in `top-base-15` (a blank line that closed the ECO section, removed again),
  the global-route and first ECO round keys of `lane-base-12`, and earlier of `lane-base-10` and
  `lane-base-11` (each record says which).
- The locked size limit allows 1.5 times the planned cells, which is twice the specification's
  estimate for each level.
