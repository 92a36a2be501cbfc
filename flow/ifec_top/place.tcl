source flow/common/views.tcl
source flow/common/scan.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/anchors.tcl
source flow/ifec_top/scan_chains.tcl
set_thread_count $threads
set reports $build_dir/reports

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]

# TIMING VIEWS
read_kit_libs $synth_vt {}
if {[file exists $lane_lib_slow] && [file exists $lane_lib_fast]} {
  read_liberty -corner ss $lane_lib_slow
  read_liberty -corner ff $lane_lib_fast
  set lane_model "timing model $lane_lib_slow"
} else {
  set lane_model "black box (no $lane_lib_slow yet), so paths into and out of the partitions are not timed"
}
puts "ifec_lane: $lane_model"
read_sdc flow/ifec_top/func.sdc
kit_rc
set_wire_rc -signal -layers $signal_rc_layers
foreach {layer resistance} $m8_m9_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -bin_grid_count $place_bins -pad_left 1 -pad_right 1

# Anchored flops may move again for legalisation and repair. Taps stay where tapcell put them:
# moved by the legaliser, they left rows of the south channel 100 um without one (run top-base-10).
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# The chains are stitched in a session of its own (place_chains.tcl): stitching replaces the
# buffers that timing-driven placement put on the partitions' scan outputs, and repair_design in
# the same session then crashed on the removed cells' pins.
write_db $build_dir/4_global.odb
