set design ifec_top
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set build_dir build/ifec_top/$variant
set threads 12

# LANE PARTITION
set lane_views build/ifec_lane/$variant/views
set lane_lef [expr {[info exists ::env(LANE_LEF)] ? $::env(LANE_LEF) : "$lane_views/ifec_lane.lef"}]
set lane_lib_slow [expr {[info exists ::env(LANE_LIB_SLOW)] ? $::env(LANE_LIB_SLOW) : "$lane_views/ifec_lane_slow.lib"}]
set lane_lib_fast [expr {[info exists ::env(LANE_LIB_FAST)] ? $::env(LANE_LIB_FAST) : "$lane_views/ifec_lane_fast.lib"}]
set lane_count 8

# SYNTHESIS
set rtl_files [expr {[info exists ::env(RTL_FILES)] ? $::env(RTL_FILES) : [concat rtl/ifec_pkg.sv [lsort [glob rtl/lib/*.sv]] [lsort [glob rtl/top/*.sv]]]}]
set synth_vt L
set period_ps 846.2
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set cell_estimate 13000

# SCAN
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set first_top_chain 16
set lane_domain_chains 3
set scan_out_buffer BUFx2_ASAP7_75t_L

# FLOORPLAN
set channel 8.0                        ;# between neighbouring partitions, at most 10
set spine_height 90.0                  ;# above the partition row
set south_channel 10.0                 ;# below the partition row
set edge_margin 12.7                   ;# west and east of the row
set core_margin 1.08                   ;# core to die, each side
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set lane_halo 0.54                     ;# no rows this close to a partition
set channel_halo 13.0                  ;# no rows beside a partition, wider than the channels and margins
# The strip revision's partition is 21 rows (5.67 um) shorter at its south edge; the die loses 24
# rows (6.48 um, also 135 M4 tracks) at the south, and the south channel 0.81 um.
set strip_height 5.67
set strip_die_cut 6.48

# Spine stages as a share of the run from a lane's output pins to the east edge. The last
# segment is shorter because the output budget leaves it about half a period.
set spine_stage_share {0.40 0.80}
set centre_width 60.0                  ;# sequencer and deskew controller, between lanes 3 and 4
set south_width 24.0                   ;# status stages, counters and read chain of one lane
set centre_cells {u_mode_sequencer.* u_deskew_ctrl.* u_east_lane* u_reg_file.* u_reg_lane_port.*
  report_* deskew_* seq_cmd_* dsk_rd_en* file_* cfg_groups* core_reset_n* u_lane_reset_sync.* lane_reset_sync_n*
  port_acknowledge* port_reset_note*}
set register_cells {u_reg_host_port.* port_request* port_note_taken* port_write* port_address* reg_ack* reg_rdata* reg_reset_n*
  u_reg_reset_sync.*}
set south_cells {u_south_a_lane%N.* u_south_b_lane%N.* u_row_lane%N.*}
set south_buses {counter 96 inward_data 32 south_corrected 4 event_corrected 4 south_uncorrectable 2 event_uncorrectable 2}

# PINS
set pin_layer_ns M5
set pin_layer_ew {M4 M6}
set pin_depth 0.240
set east_pitch {0.096 0.128}           ;# M4, M6: every second track
set west_pitch 0.480

# POWER GRID
set m5_strap {0.120 0.072 5.400 0.300}  ;# width spacing pitch offset, top cells only
set m6_strap {0.288 0.096 5.400 0.513}
set m7_strap {0.544 0.256 10.000 1.000}
set m8_strap {1.600 3.400 10.000 2.000}
set m9_strap {1.600 3.400 10.000 2.000}
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set m8_m9_resistance {M8 8.4e-3 M9 8.9e-3}
set lane_grid_south_halo 0.2           ;# um, the top grid's halo below the partitions

# BUMPS
set bump_pitch 25.0                    ;# per rail, from the lane's sign-off power
set bump_pad 16.0

# PLACEMENT
set min_layer M2
set max_layer M7
set clock_min_layer M4
set place_density 0.55
set max_wire_length 150                ;# um, also into partition pins, which have no slew limit
set signal_rc_layers {M2 M3 M4 M5}     ;# mean RC of the layers that global routing gives the top nets
set place_bins 128                     ;# per side; finer bins than the cells stall the placer

# CLOCK TREE
set clock_wire_layer M6
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_segment 120.0                ;# um, longest wire between trunk buffers
set trunk_rise 3.0                     ;# trunk height above the partition row
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20.0                  ;# ps, one balance buffer's delay until a chain is measured
set balance_rounds 4
set leaf_reach 30.0                    ;# um, from a leaf buffer to the centre of its flops
set leaf_buffer BUFx8_ASAP7_75t_L       ;# for flops far down an upper tree net, as the builder's leaves

# REPAIR
set setup_margin 10                    ;# ps, against routing
set skew_margin 20.0                   ;# ps kept on both sides of a flop that takes a later clock
set hold_margin 10                     ;# ps
set hold_buffer_percent 40
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slew_margin 20                     ;# percent of the slew limit kept for the routed wires
set cap_margin 10                      ;# percent
set max_fanout 16

# GLOBAL ROUTE
set grt_repair_passes 3                ;# repair on global routes is slow, so it is bounded
set routing_adjustment {M2-M3 0.2 M4-M7 0.1}   ;# layers and the share of their tracks held back
set spine_adjustment {M2 0.6 M3 0.5}     ;# the same over the spine, to push its long nets up
set grt_setup_margin 5                 ;# ps
set m6_edge_bloat 1.0                  ;# um, M6 held back beyond the partitions' side edges
set east_pin_sliver 0.024              ;# um of each partition east pin kept in the routing view

# DETAILED ROUTE
set drt_end_iteration 64
# Up to ten violations are kept, so that the stages after it and sign-off can run: runs
# top-base-10 and top-base-11 kept six and seven M6 shorts at lane 0's east pins, which sign-off
# then lists.
set drt_max_violations 10

# FILL
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO
# The reroute of some 6,000 nets after the repair moves hold by up to about 25 ps on the partition
# (lane-base-12), so the margins are those of the partition's last round (top-base-15).
set eco_setup_margin 10                ;# ps
set eco_hold_margin 15                 ;# ps
set eco_slew_margin 10                 ;# percent
set eco_reroute_um 2.0                 ;# around each changed cell
set eco_route_attempts 4
# HOLD ECO
# The hold round on the ECO's routed result (eco_hold.tcl), whose local reroute leaves the clock
# wires as routed.
set eco_hold_fix_margin 5              ;# ps
# Up to 1,600 hold buffers: on the filled database of top-base-14 before its ECO, 2,532 were needed
# at FF against the partition's final views (RSZ-0060 at 2 %).
set eco_hold_buffer_percent 5
# VT ECO
# The threshold-voltage round on the hold round's routed result (eco_vt.tcl): flavour swaps only,
# so no wire changes. Margins above zero because sign-off extracts the layout itself.
set vt_eco_flavours {R L SL}
set vt_eco_setup_margin 3.0            ;# ps
set vt_eco_hold_margin 3.0             ;# ps
set vt_eco_path_count 500              ;# endpoints below a margin read in each check
set vt_eco_rounds 4
set vt_eco_max_swaps 400
