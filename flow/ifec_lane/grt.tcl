source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set report $build_dir/reports/grt.txt
file delete $report

foreach file [glob -nocomplain $build_dir/reports/grt_congestion*.rpt] {
  file delete $file
}

read_db $build_dir/5_cts.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

# CONSTRAINTS
# As at the clock tree: scan_en and test_mode free, their own paths cut.
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_dont_use $resize_dont_use
kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $grt_adjustment

# GLOBAL ROUTE
pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report $report \
  "before repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# REPAIR
# Global-route parasitics are nearer the extracted ones than placement's, so slew, setup and hold
# are repaired once more here, and the routes of moved cells redone.
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_design.rpt

# After the timing repairs the whole design is routed again: the incremental router spent over an
# hour in maze routing on this round's changes in run lane-base-7, where the first full route had
# taken two minutes without overflow. The new routes move clock wires too (-20.9 ps of hold at FF
# in lane-base-8), so the repair and the full route are repeated while slack is negative.
set_global_routing_layer_adjustment $min_layer-$max_layer $grt_repair_adjustment
for {set round 1} {$round <= $grt_repair_rounds} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $grt_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
  set_dont_use $hold_cells
  repair_timing -setup -setup_margin $grt_setup_margin
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $build_dir/reports/grt_congestion_timing_$round.rpt
  estimate_parasitics -global_routing
  set setup_slack [sta::worst_slack_cmd max]
  set hold_slack [sta::worst_slack_cmd min]
  stage_report $report "round $round: setup WNS [sta::format_time $setup_slack 1] ps, hold WNS [sta::format_time $hold_slack 1] ps"
  if {$setup_slack >= 0 && $hold_slack >= 0} break
}
global_connect

# The incremental round gives no error on overflow, so its report must be empty. A full route stops
# with GRT-0116 on overflow; its report file can list spots of the two-dimensional route that layer
# assignment resolved (lane-strip-6: five spots of one track each over the east macros, with no
# overflow in the final congestion report), and is kept for reading only.
foreach file [glob -nocomplain $build_dir/reports/grt_congestion_design.rpt] {
  if {[file size $file] > 0} {
    error "global route overflows: $file"
  }
}

# REPORTS
estimate_parasitics -global_routing
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
stage_report $report \
  "setup WNS (ps): [sta::format_time [sta::worst_slack_cmd max] 1]" \
  "setup TNS (ps): [sta::format_time [sta::total_negative_slack_cmd max] 1]" \
  "hold WNS (ps): [sta::format_time [sta::worst_slack_cmd min] 1]" \
  "hold TNS (ps): [sta::format_time [sta::total_negative_slack_cmd min] 1]" \
  "cells: $cells" \
  [format "cell area: %.1f um2" $cell_area]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grt_drv.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/grt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/grt_paths.txt

write_guides $build_dir/route.guide
write_db $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
