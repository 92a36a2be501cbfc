source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
source flow/ifec_top/vt_libs.tcl
set_thread_count $threads
set report $build_dir/reports/final.txt
file delete $report
set views $build_dir/views
file mkdir $views

set source_db 11_eco.odb
read_db $build_dir/$source_db
set block [ord::get_db_block]
read_top_views
read_vt_libs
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

# NET NAMES
# Done by the ECO already; anything left is renamed here.
source flow/ifec_top/net_names.tcl
set renamed [rename_nets_apart $block]
stage_report $report "nets renamed apart from their drivers: $renamed"

# DATABASE AND NETLIST
# Written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $views/final.v

# CONSTRAINTS
# Sign-off's view of the functional mode: scan_en and test_mode held by case analysis.
set ::clock_tree_built 1
read_sdc flow/ifec_top/func.sdc
set_propagated_clock [all_clocks]
write_sdc $views/ifec_top.sdc

# PARASITICS
# The kit has one set of extraction rules, so every corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach role {slow typical fast} {
  write_spef $views/ifec_top_$role.spef
}
read_spef -corner ss $views/ifec_top_slow.spef
read_spef -corner ff $views/ifec_top_fast.spef

# REPORTS
stage_report $report {*}[slack_report]
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/final_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/final_electrical.txt
