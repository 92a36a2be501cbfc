# MAINLAND-IFEC

MAINLAND-IFEC is the receive-side inner-FEC bypass subsystem of a 1.6T-DR8 optical DSP, in ASAP7 at
1.1816 GHz (a 0.8462 ns clock). The lane partition `ifec_lane` takes 96 PAM4 soft symbols a cycle, aligns to the far
end's markers, deinterleaves and Chase-decodes extended Hamming(128,120), or in plain mode passes
the hard decisions through a bypass of equal latency, and delivers eighteen RS(544,514) symbols a
cycle through a deskew FIFO. It is hardened once and placed eight times under the top, `ifec_top`,
which holds the mode-switch sequencer, the deskew controller, the lane counters and a register
port. A mode switch in either direction loses, repeats and corrupts no codeword.

![Lane partition after placement, run lane-base-4](runs/lane-base-4.png)

**Status: not signed off.** The RTL and testbench are complete at full size, and the bench,
coverage and mutant checks pass at both levels. The lane has been through global routing, and one
detailed route reached no violations, but its database was not saved (the script fault is fixed
and the route has to be repeated). The top is placed and its clock tree built on a stand-in model
of the lane. No level has had a whole `signoff run` yet, and the strip revision has not been
built. The figures below come from commit `ef61c11` and the runs named in the table (records in
`runs/`).

## Targets

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Lane clock, setup at SS 0.63 V 100 C, 5 % OCV, 25 ps uncertainty | 0.8462 ns | lane -29.9 ps after global route; top -37.7 ps placed, -73.9 ps after its clock tree | lane-base-5, top-base-7 | open |
| Hold at SS and FF, 8 ps uncertainty | no violation | lane +9.4 ps after global route; top +9.5 ps at FF after its clock tree | lane-base-5, top-base-7 | open: not extracted |
| Throughput, eight lanes | at least 1700 Gb/s | 1700.2 Gb/s | bench `workload` | met in RTL simulation |
| Lane latency, either mode | at most 127 cycles | 118 cycles | bench `workload` | met in RTL simulation |
| Lock and switches both ways, all lanes, shortened marker spacing, under 50,000 cycles | pass | pass, 3,139 cycles at G = 1 | bench `switch_back` | met in RTL simulation |
| Partition cells | about 26,000 | 29,114 after synthesis (`LRP_COUNT` 1) | lane-base-5 | 12 % over the estimate |
| Top cells | about 13,000 | 13,004 after synthesis; 6,173 port buffers and the repair buffers come on top | top-base-7 | |
| Partition utilisation | 50 % base, 55 % strip | 50.0 % of the free area at floorplan | lane-base-5 | strip not built |
| SLVT share | at most 32 % | 0 % | lane-base-5 | met |
| Channels between partitions | at most 10 um | 8.262 um | top-base-7 | met |
| Static IR drop | 0.75 % lane, 2.25 % top | not run | | open |
| Layers | lane M1-M6, top M7, M8-M9 power | set in the flow | | not checked on a routed top |
| Port budgets | 300 ps in, 380 ps out, 4 ns register port | constrained; early sign-off run passes | | not timed after routing |

## Use

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS
signs a level off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make model` also needs `rumur`.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: lock, design, bench and mutant checks of both levels, the lane from synthesis through placement with its floorplan check, and the early sign-off runs of both levels |
| `make test` | Lock, design, bench and mutant checks of both levels |
| `make lane`, `make top` | Each level through the flow stages in `flow/` (`VARIANT=base`) |
| `make model` | Murphi models of the mode switch |
| `make scan-shift-lane`, `make vt-share-lane` | Own checks: scan shift through every chain, SLVT share |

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

- Whole `signoff run` at both levels; hand-off views of the top.
- Strip revision of both levels, its frozen-netlist equivalence and the pin-coordinate check.
- Static IR drop with the bumps as sources.
- Flat timing across the hierarchy (`scripts/flat_timing.tcl`) on routed databases of both levels.
- The partition is 12 % over its cell estimate: about 8,500 of its cells are the inverters that
  the kit's inverting scan flops need.
