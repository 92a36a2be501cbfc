source flow/common/views.tcl
source flow/ifec_top/config.tcl
set_thread_count $threads
set report $build_dir/reports/drt.txt
file delete $report

read_db $build_dir/6_grt.odb
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# DETAILED ROUTE
# The thread count is fixed, since the router's result depends on it.
detailed_route -output_drc $build_dir/reports/drt_violations.rpt -output_maze $build_dir/logs/drt_maze.log \
  -droute_end_iter $drt_end_iteration -drc_report_iter_step 10 -verbose 1

# The routed database is saved before anything else can stop the session.
write_db $build_dir/7_drt-unchecked.odb

# CHECKS
set violations 0
if {[file exists $build_dir/reports/drt_violations.rpt]} {
  set channel [open $build_dir/reports/drt_violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
stage_report $report "router violations: $violations"
if {$violations > $drt_max_violations} {
  file rename -force $build_dir/7_drt-unchecked.odb $build_dir/7_drt-failed.odb
  error "$violations router violations remain"
}

file rename -force $build_dir/7_drt-unchecked.odb $build_dir/7_drt.odb
