# MAINLAND-IFEC

MAINLAND-IFEC is the receive-side inner-FEC bypass subsystem of a 1.6T-DR8 optical DSP, in ASAP7 at
1.1816 GHz (a 0.8462 ns clock). The lane partition `ifec_lane` takes 96 PAM4 soft symbols a cycle, aligns to the far
end's markers, deinterleaves and Chase-decodes extended Hamming(128,120), or in plain mode passes
the hard decisions through a bypass of equal latency, and delivers eighteen RS(544,514) symbols a
cycle through a deskew FIFO. It is hardened once and placed eight times under the top, `ifec_top`,
which holds the mode-switch sequencer, the deskew controller, the lane counters and a register
port. A mode switch in either direction loses, repeats and corrupts no codeword.

![Top after routing and fill, run top-base-10](runs/top-base-10.png)

**Status: not signed off.** Both levels of the base revision are routed, filled and streamed to
GDS, and each has had a whole `signoff run`. The partition passes 23 of its checks and misses
setup by 14 ps, clock and signal slew, port-register skew and static IR drop
(run `lane-base-6`). The top's run is described under Sign-off below; its layout was timed against an early model of
the partition, and it carries six router shorts at lane 0's east pins. The strip revision has not
been built. The RTL is frozen (see RTL freeze). Each miss is listed in `signoff/pending`. The figures
below come from commit `bbac27c` and the runs named in the table (records in `runs/`).

## Targets

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lane clock, setup at SS 0.63 V 100 C, 5 % OCV, 25 ps uncertainty | 0.8462 ns | lane -14.0 ps in sign-off (3 endpoints); top -53.5 ps in sign-off (42 endpoints) | lane-base-6, top-base-10 | open |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +5.2 ps in sign-off; top -30.0 ps at FF in sign-off (57 endpoints) | lane-base-6, top-base-10 | open at the top |
| Throughput, eight lanes | at least 1700 Gb/s | 1700.2 Gb/s | bench `workload` | met in RTL and gate simulation of the lane |
| Lane latency, either mode | at most 127 cycles | 118 cycles | bench `workload` | met in RTL simulation |
| Lock and switches both ways, all lanes, shortened marker spacing, under 50,000 cycles | pass | pass, 3,139 cycles at G = 1 | bench `switch_back` | met in RTL simulation |
| Partition cells | about 26,000 | 29,098 after synthesis (`LRP_COUNT` 1) | lane-base-6 | 12 % over the estimate |
| Top cells | about 13,000 | 13,095 after synthesis; port, repair and clock buffers come on top (36,385 routed) | top-base-10 | |
| Partition utilisation | 50 % base, 55 % strip | 50.0 % of the free area at floorplan | lane-base-6 | strip not built |
| SLVT share | at most 32 % | 0 % at both levels | lane-base-6, top-base-10 | met |
| Channels between partitions | at most 10 um | 8.046 um | top-base-10 | met |
| Static IR drop | 0.75 % lane, 2.25 % top | lane 1.77 % VDD, 1.14 % VSS | lane-base-6 | open |
| Power, lane | | 59.7 mW (sign-off, workload activity) | lane-base-6 | estimate: RAM power from the specification |
| DRC, LVS | no class of error beyond a stock block's | lane: both pass; top: DRC passes, LVS has one short | lane-base-6, top-base-10 | open at the top |
| Layers | lane M1-M6, top M7, M8-M9 power | lane routing check passes | lane-base-6 | |
| Port budgets | 300 ps in, 380 ps out, 4 ns register port | lane: met in sign-off; top: equalizer inputs into the partitions miss by up to 53.5 ps | lane-base-6, top-base-10 | open at the top |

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

## Sign-off

| Level | Run | Verdict | Missed |
|---|---|---|---|
| `ifec_lane` | lane-base-6 | SIGNOFF FAIL, 23 passed | slack, electrical, clocks, ir |
| `ifec_top` | top-base-10 | SIGNOFF FAIL, 16 passed | gatesim, power, ir (split bus ports in the top's netlist), structure (unread write-data bits, now listed), crossings and constrained (scan ports, a chain crossing clocks), clocks (clock slew at TT), placement (taps), routing and lvs (six M6 shorts at lane 0), electrical, slack (setup -53.5 ps, hold -30.0 ps), levels (the lane's run fails) |

Own checks on these databases: scan shift through every chain passes at both levels (lane 16
chains of 706 bits, top 20 chains of 5,200 bits), SLVT share is 0 % at both, and the four-state
reset simulation passes. Flat timing across the hierarchy fails: -85.9 ps setup at SS on the
top's output ports, where the script counts the budget from a mean clock arrival that includes
the partitions' registers, and -31.2 ps hold at FF.

The top's sign-off run had the unread upper write-data bits fail the structure check; their
reason is listed in `signoff/ifec_top.toml` since that run, which has not been repeated.

The partition's ECO (`make lane-eco`) repaired its setup, slew and port skew on sign-off's
extraction, but its routing stopped twice (DRT-1231, then DRT-0206), so none of it is in the
database. The top was laid out against an early abstract and timing model of the partition from
its global-routed database; sign-off reads the partition's final views.

## Use

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs a level off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: lock, design, bench, coverage and mutant checks of both levels, the lane from synthesis through placement with its floorplan check, and the early sign-off runs of both levels |
| `make test` | Lock, design, bench, coverage and mutant checks of both levels |
| `make lane`, `make top` | Each level through the flow stages in `flow/` to GDS (`VARIANT=base`); the top first writes the partition's early abstract (`make top-lane-abstract`) |
| `make lane-eco` | ECO of the routed partition against a sign-off run's extraction |
| `make signoff` | Both levels to GDS, the whole sign-off run of each and the own checks |
| `make model` | Murphi models of the mode switch |
| `make scan-shift-lane`, `make scan-shift-top`, `make vt-share-lane`, `make vt-share-top`, `make flat-timing-top`, `make xcheck-reset` | Own checks: scan shift through every chain, SLVT share, flat timing across the hierarchy, four-state reset simulation; `scan-shift-lane-bad`, `vt-share-lane-bad`, `flat-timing-top-bad`, `xcheck-reset-bad`, `check-floorplan-lane-bad` and `check-channels-top-bad` must fail |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `ifec_pkg`, wrappers in `lib/`, the partition in `lane/`, the top in `top/`, macro models in `macros/` |
| `tb/` | The self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `flow/` | Yosys and OpenROAD scripts by stage, constraints by mode, make rules |
| `signoff/` | Sign-off configurations and the locked limits of both levels |
| `scripts/` | Own checks: floorplan, channels, scan shift, SLVT share, four-state reset |
| `tests/` | Unit testbenches, and cases written by the project |
| `doc/` | Plan, interface, floorplans, design review, model checking, integration notes |
| `runs/` | Run table, run records, layout pictures |

## Open items

- Partition: the ECO's routing (setup -14.0 ps, slew, port skew), clock slew at TT, and IR drop,
  which needs a denser grid around the register files' clock buffers.
- Top: the misses of its sign-off run, its six M6 shorts at lane 0's east pins, -2.6 ps of hold at
  FF, an ECO stage of its own, and a run against the partition's final views.
- Strip revision of both levels, its frozen-netlist equivalence and the pin-coordinate check.
- The partition is 12 % over its cell estimate: about 8,500 of its cells are the inverters that
  the kit's inverting scan flops need.
