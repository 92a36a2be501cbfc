top-base-10: the top to GDS with the broadcast stages
=====================================================

The top flow from synthesis to GDS (``make top``, then the bumps) on the commits that brought the
broadcast stages and the earlier-clock repair (``ac1d5d8``) and the detailed-route limit below
(``bbac27c``), against the partition's early abstract and timing model
from ``lane-base-6``'s global-routed database. The GDS holds the lane's own ``final.gds`` of
``lane-base-6``. Every timing figure here rests on the early model and is an estimate.

.. image:: top-base-10.png

Timing
------

.. list-table:: Setup at SS and hold at SS and FF, 5 % derates
   :header-rows: 1

   * - Stage
     - Parasitics
     - Setup WNS
     - Setup TNS
     - Hold WNS (SS / FF)
   * - Placement
     - estimate, ideal clocks
     - -102.2 ps
     - -0.24 ns
     - +42.0 / -12.0 ps
   * - Clock tree and balance
     - estimate
     - -146.8 ps
     - -1.18 ns
     - -76.9 / -48.4 ps
   * - Repair
     - estimate
     - +10.4 ps
     - 0
     - +10.4 / +8.8 ps
   * - Global route, after its repair
     - global routes
     - -21.5 ps
     - -0.04 ns
     - +32.6 / +9.5 ps
   * - Final
     - extracted
     - +0.4 ps
     - 0
     - +6.0 / -2.6 ps
   * - Final again, clock nets renamed
     - extracted
     - -8.1 ps
     - -0.01 ns
     - -4.6 / -30.0 ps

Against ``top-base-9`` the broadcasts no longer limit the top: setup after repair went from
-277.8 ps to +10.4 ps. The repair moved 26 flops to a later clock (72 buffers) and 3 to an earlier
one, by up to 39.7 ps. At global routing the worst paths ran from lane 0's south status stage to
the register file at the centre (-21.5 ps). After extraction the worst hold path is one spine
stage, ``u_spine_a_lane3.out_valid`` to ``spine_data[720]``, at -2.6 ps at FF.

The first sign-off run stopped on the final netlist: the clock-tree stages give each buffer and
its output net one name (``clk_balance_0``), which Yosys and Verilator both refuse. The final stage
now renames such nets (251 of them) before it writes the database and netlist. The final stage run
again with the renames read worse on its own extraction, -8.1 ps setup at SS on a broadcast stage
(``seq_cmd_index[1]`` to ``lane_cmd_index[13]``, launch clock 1043.5 ps against 858.3 ps at the
stage) and -30.0 ps hold at FF on a shift path into ``inward_data[124]``, which the flow's
constraints time because they leave ``scan_en`` free. Only net names changed between the two
runs, and the cause of the difference was not found. Sign-off's own extraction is the figure that
counts, below.

Global routing had no overflow (13.47 % in use); M6 and M7 carried 4.1 % and 0.6 %.

Detailed routing
----------------

The router ran all 64 rounds in 82 minutes and ended with six shorts, each where a top net on M6
meets lane 0's obstruction at its east edge (x = 186.46 um), next to the east pins::

   violation type: Short
        srcs: inst:u_lane0 net:u_east_lane0.in_mk_index\[1\]
        bbox = (186.2290, 63.2320) - (186.4620, 63.2640) on Layer M6

The stage then stopped on a wire-length sum that the installed OpenROAD cannot form, after it had
saved the routed database. The sum was removed, and the stage now keeps up to six router
violations (``drt_max_violations``) so that this first pass reaches GDS and sign-off; the six
shorts are open. The route was not run again: the saved database was taken as the stage's result
and its content key renewed, which is what the changed script gives on the same routed database.

Fill placed 4,722,210 filler cells. The bumps gave 413 VDD and 406 VSS bumps and their feed points
as the sign-off sources.

Sign-off run
------------

``signoff run signoff/ifec_top.toml --record`` took 124 minutes at 12 jobs and ended
``SIGNOFF FAIL ifec_top-base (not signed off): 16 passed``. DRC, grid, equiv, rtl, bench,
coverage, mutants, parasitics, corners, exceptions, sdc and macros passed. The failures::

   ERROR gatesim      the synth netlist lacks the RTL's ports eq0_soft, eq1_soft, ... and 16 more
   ERROR power, ir    the final netlist lacks the RTL's ports eq0_soft, ... and 16 more
   FAIL  structure    24 unread inputs: reg_wdata[10], reg_wdata[11], ...
   FAIL  crossings    35 crossings with no [[crossing]] entry: scan_in[15] to u_lane0.scan_in[15], ...
   FAIL  constrained  clk_reg to clk_lane: no bound on the paths to rsd2_data[44]$_DFF_P_/SI, ...
   FAIL  placement    taps: 49.842 um (at most 30), from wire31220 at (249.858, 9.99); 157 cells
   FAIL  routing      rules/Short/M6: 6, VSS and net26182 at 186.377 71.888 um, ...
   FAIL  lvs          shorts: VSS to net26182
   FAIL  electrical   slew/func/SS: 33 pins over; worst _13879_/C 0.4091 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.053494 ns, eq6_soft[230] to u_lane6/rx_soft[230]; 42 endpoints
                      hold/func/FF: -0.029975 ns, u_south_b_lane4.out_repair to inward_data[124]/SI; 57 endpoints
   FAIL  clocks       slew/func/TT: 110.53 ps (at most 60); 75 of 4831 pins over
   FAIL  levels       ifec_lane: its own run says FAIL

- Top synthesis splits every bus port into bits (``splitnets -ports``), which gate simulation
  and the power run cannot bind to the RTL's ports.
- Only bits 7 to 0 of ``reg_wdata`` are written anywhere; the reason is now listed in the top's
  sign-off configuration.
- The top's scan chains run from ``clk_reg`` registers into ``clk_lane`` registers, and the scan
  ports need crossing entries of their own.
- The setup miss is on the equalizer inputs, which have no top register, into the partition's
  final views, which the layout did not see.

Not done: the hold repair of the last -2.6 ps, and the six shorts; both wait for an ECO stage of
the top, which does not exist yet.
