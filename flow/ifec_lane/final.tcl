source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set report $build_dir/reports/final.txt
file delete $report
set views $build_dir/views
file mkdir $views

set source_db 12_eco.odb
read_db $build_dir/$source_db
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]
stage_report $report "database: $source_db"

# CHECKS
global_connect
check_placement -verbose
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose} {
  error "$loose supply pins are unconnected"
}

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $views/final.v

# CONSTRAINTS
# Sign-off's view: scan_en and test_mode held by case analysis.
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/ifec_lane.sdc

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef $views/ifec_lane_$role.spef
}
read_spef -corner ss $views/ifec_lane_slow.spef
read_spef -corner ff $views/ifec_lane_fast.spef

# REPORTS
set cells 0
set cell_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
  incr cells
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set lines {}
foreach corner {ss ff} {
  lappend lines \
    "setup WNS $corner (ps): [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] max] 1]" \
    "hold WNS $corner (ps): [sta::format_time [sta::worst_slack_scene [sta::find_scene $corner] min] 1]"
}
stage_report $report {*}$lines \
  "setup TNS (ps): [sta::format_time [sta::total_negative_slack_cmd max] 1]" \
  "hold TNS (ps): [sta::format_time [sta::total_negative_slack_cmd min] 1]" \
  "cells: $cells" \
  [format "cell area: %.1f um2" $cell_area] \
  [format "SLVT: %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
foreach corner {ss ff} {
  report_checks -scenes $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/final_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_drv.txt
report_design_area
