set design ifec_lane
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set build_dir build/ifec_lane/$variant
set threads 9

# SYNTHESIS
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [concat rtl/ifec_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/lane/*.sv]]]}]
set macro_names {fakeregfile_128x64 fakeregfile_32x46}
set synth_vt L
set other_vt {R SL}
set period_ps 846.2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}

# SCAN
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_chains 16

# FLOORPLAN
# The outline frozen with the RTL (Goals, die area: 173.826 x 88.020 um), core width and height in
# um. Sized from the synthesized cells instead, the core grew one site wider when the RTL mends
# added 2.9 um2 of cells (lane-base-14 and 15, 15,304.9 um2 against at most 15,301).
set core_size [expr {[info exists ::env(UTILISATION)] ? {} : {171.666 85.860}}]
set utilisation [expr {[info exists ::env(UTILISATION)] ? $::env(UTILISATION) : 0.50}]
set utilisation_max 0.52               ;# of the frozen outline's free area, cells and taps
set aspect 2.0                         ;# width over height
set core_margin 1.08                   ;# core to die, each side
set strip_share 0.09                   ;# free area that the strip revision gives up
set strip_rows_min 20
set pair_channel 8.0                   ;# between the pins of a facing 128x64 pair
set stack_channel 10.0                 ;# between the two columns of the FIFO stack
set channel_density 55                 ;# percent, partial blockage over channels
# The north inputs' registers and their hold buffers crowd the rows under the pins: the last
# router violations of lane-base-8 and the overflow after repair in lane-base-7 lay there.
set north_band 6.0                     ;# um below the core's north edge, over the input pins
set north_density 50                   ;# percent, partial blockage over that band
set macro_halo {1.08 0.54}             ;# x y
set bypass_rams {*bypass*}              ;# the other 128x64 belong to the deinterleaver
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer_ns M5
set pin_layer_ew M4
set pin_depth 0.240
set rx_span {0.04 0.62}                ;# share of the north edge, west to east
set rsd_span {0.68 0.92}
set east_pitch 0.384
set east_above_mid 6.0                 ;# lowest east pin over the strip outline's midpoint

# POWER GRID
set grid_pin_layer M6
set m5_strap {0.120 0.072 5.400 0.300}  ;# width spacing pitch offset
set m6_strap {0.288 0.096 5.400 0.513}
set channel_strap_reach 2.0           ;# um from a channel's end to its nearest strap pair
set channel_strap_step 0.144           ;# um, three M5 and four M3 tracks
set edge_strap_pin_margin 2.0          ;# um of rows left bare around a core edge's signal pins
set supply_volts 0.7
set ir_limit_pct 0.75                  ;# the partition's share of the static drop

# PLACEMENT
set min_layer M2
set max_layer M6
set clock_min_layer M4
set place_density 0.62
set routing_adjustment 0.30
# The resizer may size scan flops: an SDFHx1 input register drove the aligner's decode through an
# INVx1 and missed setup by 14 ps in lane-base-6.
set resize_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
# A 126-load net met the slew limit on the flow's estimate and not on extracted wires (0.461 ns).
set max_fanout 32
set slew_margin 20                     ;# percent, in every repair_design
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_margin 10                     ;# ps, for the flat top's worse hold
set ram_clock_lift 3                   ;# tree levels above the nearest register leaf
set ram_clock_buffer BUFx12f_ASAP7_75t_L
set ram_clock_buffer_offset 3.0        ;# um from the clock pin, then onto the nearest M5 strap pair
# Leaves of at most 20 sinks within 40 um: the builder's own choice of 30 within 50 um left three
# leaves at 61 ps of clock slew at TT (run lane-base-6).
set clock_cluster_size 20
set clock_cluster_diameter 40          ;# um

# GLOBAL ROUTE
set grt_adjustment 0.20                ;# 0.30 left 6 overflows on M5 over the east FIFO RAMs
set grt_repair_adjustment 0.20         ;# for the routes after the timing repairs
set grt_repair_rounds 2                ;# repair and full route again while slack is negative
set grt_setup_margin 5                 ;# ps, against the router's later detours

# DETAILED ROUTE
set drt_end_iteration 64

# FILL
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# VIEWS
set gds_allow_empty {fakeregfile_.*}

# ECO
set eco_setup_margin 5                 ;# ps
set eco_hold_margin 5                  ;# ps
set eco_clock_slew_share 0.95
set eco_leaf_buffer BUFx12f_ASAP7_75t_L
set eco_reroute_um 2.0                 ;# around each changed cell
set eco_port_skew_share 0.9            ;# of the port-register skew bound, 5 % of the period
set eco_leaf_reach_um 20.0             ;# from a port register to the leaf it may move to
set eco_leaf_max_sinks 30              ;# sinks on a leaf that takes moved registers, 1.5 clusters
set eco_sink_slew_ps 66                ;# at SS, the 60 ps bound at TT with the corners' ratio
set eco_sink_arrival_ps 10             ;# between the old and the new leaf's driver
set eco_route_attempts 4
set eco_reroute_all 1                  ;# every signal wire routed again, from fresh global routes

# LAST ECO
# The last round, on the first round's result, for what its routes left (run lane-base-10: two nets
# over the slew limit after a full reroute, one scan path 1 ps short of hold at FF).
# A net over the limit on the extraction gets a buffer halfway from its driver to its far load.
set eco_last_buffer BUFx6f_ASAP7_75t_L
set eco_last_slew_share 0.9            ;# of the 320 ps limit, on the extraction
set eco_last_setup_margin 10           ;# ps: the whole reroute after it lowered setup by about 3 ps (lane-base-11)
# At 10 ps the whole reroute after the repair left -1.0 ps at FF (lane-base-11); at 20 ps the
# repair ran out of buffers at 2 % of the cells (RSZ-0060 after 813, lane-base-12's second try).
set eco_last_hold_margin 15            ;# ps
# The rebuild lane-base-13 had 1,787 endpoints within the margin, and the repair stopped at 5 %
# (RSZ-0060 after 2,028 buffers, hold then at +12.9 ps). The base's cells fill 50 % of its free
# area, so 8 % still places.
set eco_last_buffer_percent 8
# Nets of at most this many loads whose far load lies over the bound, and whose slew is over the
# share of the limit, get that buffer too, since the whole reroute lays them anew (lane-base-10:
# 0.469 ns at SS on a 118 um net). On the placement's estimate of the filled database of
# lane-base-11, 673 nets lay over 70 um, of which 105 over 150 ps and 14 over 200 ps.
set eco_last_wire_um 70.0
set eco_last_wire_loads 4
set eco_last_wire_slew_share 0.5
# Clock pins over this slew at SS go to copies of their leaf's driver, in this round and the hold
# round. Sign-off's bound is 60 ps at TT, and a pin's slew at SS is never below its slew at TT;
# the ratio between them differs from leaf to leaf (1.05 to 1.15 in lane-base-19), so the first
# round's 66 ps (eco_sink_slew_ps, for its moves to nearer leaves) is no bound at TT
# (clock_split.tcl).
set eco_clock_slew_ps 60

# HOLD ECO
# Hold alone on the last round's routed result, against its extraction, with only the touched nets
# routed again (lane-base-12: the last round's whole reroute left two endpoints at -12.2 and
# -1.3 ps at FF, after its repair had seen them over 15 ps).
# The round's whole reroute after the repair moves hold at FF by up to about 14 ps: in lane-base-17
# it repaired nothing at 5 ps (worst +5.4 ps on its input) and its result read -8.6 ps. At 12 ps it
# repairs the 57 endpoints that lay below that there; the threshold-voltage round after it takes
# what the reroute leaves (eco_vt.tcl).
set eco_hold_fix_margin 12             ;# ps
# The repair's buffer cap. The strip's round (lane-strip-16) reached the cap with hold at +10.5 ps
# of its 12 ps at 1 % of the cells (409 buffers) and at +10.1 ps at 2 % (817): more buffers did not
# reach the margin. The round keeps what the repair placed when it stops at the cap (RSZ-0060) and
# goes on; the base's round had needed 61 cells.
set eco_hold_buffer_percent 1
set eco_hold_leaf_reach_um 30.0        ;# from a port register to the leaf it may move to
set eco_hold_leaf_added 8              ;# moved registers a leaf may take
# In lane-base-14 the local reroute of the round's touched nets ended with 187 violations that no
# reroute of signal wires on the incremental guides removed, while the last round's whole reroute
# of the same placement, from fresh guides and access points, had ended with none. The base's round
# therefore routes every signal wire again, and buffers slew at a lower share of the limit, since
# the new routes of untouched nets can be longer. The strip's round did the same after its local
# reroute of 23,907 nets stopped at 2,514 violations, unchanged from the fifth pass on, mostly
# against the supply rails under its west north inputs (lane-strip-16, second try of the round).
# Clock wires stay, but for the leaves that the round changes (eco_hold.tcl, CLOCK SLEW).
set eco_hold_whole_route 1
set eco_hold_slew_share 0.75
set eco_hold_overflow_edges 30         ;# edges one track over that the whole route may leave to the router

# STRIP
# The strip revision is an ECO on the frozen base's databases: its floorplan is cut from the base's,
# and its scan chains keep the order of the base's final database.
set strip_base_dir build/ifec_lane/base
# The base's chains are stitched by clock leaf in its clock-tree stage and kept from there on (its
# ECO rounds move registers between leaves of their own clock gate, never along a chain), so the
# strip takes them from that stage and need not wait for the base's routing and ECO.
set strip_chain_stage 5_cts
set strip_utilisation 0.55
set strip_threads 6                      ;# beside the top's runs of eight
set strip_grt_repair_rounds 1
set strip_m6_offset 0.243              ;# the base's 0.513 less the strip's 5.67 um, modulo 5.4 um
# The band under the west north inputs gets the hold buffers of their ports after the tree, about
# 14 % of its area. Its placement density is capped at the base's share there (run lane-strip-1).
set strip_input_band {80.0 18.0}       ;# um from the core's west edge, um down from its north edge
set strip_input_density 50             ;# percent, during global placement
# No other band is capped. The placer packs the movable cells into the area that the partial
# blockages leave (their capped share counts as fixed), so each further cap raises the density of
# the rest: with the input band, the channels and the north band, the strip's cells fill 72.2 % of
# that area at the start of global placement, where the base's fill 61.1 % (lane-strip-14).
if {$variant eq "strip"} {
  set threads $strip_threads

  # The M6 straps are the block's supply pins on its east and west edges. Their offset counts from
  # the core's south edge, which moved, so it is set to keep each strap where the base has it.
  set m6_strap [lreplace $m6_strap 3 3 $strip_m6_offset]

  # One repair round at global routing: in lane-strip-4 the first left no overflow (+24.9 ps setup,
  # -14.5 ps hold on route parasitics) and the second's 108 hold buffers overflowed the band over
  # the east macros. The ECO rounds on the routed database repair the hold that is left.
  set grt_repair_rounds $strip_grt_repair_rounds
}
# STRIP LAST ECO
# On the strip's first-round result 2,437 endpoints lay within the last round's 15 ps hold margin.
# Its repair ran out of buffers at 5 % of the cells (RSZ-0060 after 2,014), and at 8 % the locked
# placement could not take 31 of the 2,559 buffers (DPL-0036, lane-strip-8). The strip's last round
# repairs to a lower margin, and the hold round after its reroute repairs the rest locally.
if {$variant eq "strip"} {
  set eco_last_hold_margin 8
}
