source flow/common/views.tcl
source flow/common/scan.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/anchors.tcl
source flow/ifec_top/scan_chains.tcl
set_thread_count $threads
set reports $build_dir/reports

read_db $build_dir/4_global.odb
set block [ord::get_db_block]

# TIMING VIEWS
read_kit_libs $synth_vt {}
read_liberty -corner ss $lane_lib_slow
read_liberty -corner ff $lane_lib_fast
set lane_model "timing model $lane_lib_slow"
read_sdc flow/ifec_top/func.sdc
kit_rc
set_wire_rc -signal -layers $signal_rc_layers
foreach {layer resistance} $m8_m9_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_dont_use $dont_use

# SCAN CHAINS
puts "top chain lengths, 16 to 19: [stitch_top_chains $block $lane_domain_chains $first_top_chain $scan_out_buffer]"

# REPAIR AND LEGALISATION
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set cells 0
set buffers 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match BUF* [$master getName]]} {
    incr buffers
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary $reports/place_summary.txt
file delete $summary
stage_report $summary \
  "ifec_lane: $lane_model" \
  "setup WNS ss: [format %.1f [sta::worst_slack -max -corner ss]] ps" \
  "setup TNS ss: [format %.1f [sta::total_negative_slack -max -corner ss]] ps" \
  "hold WNS ff: [format %.1f [sta::worst_slack -min -corner ff]] ps" \
  "hold WNS ss: [format %.1f [sta::worst_slack -min -corner ss]] ps" \
  "top cells: $cells, of which $buffers buffers, taps and partitions not counted" \
  [format "top cell area: %.1f um2" $cell_area]
report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/place_setup.txt
report_checks -corner ff -path_delay min -group_path_count 5 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
