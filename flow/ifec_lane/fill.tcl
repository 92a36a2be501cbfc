source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set report $build_dir/reports/fill.txt
file delete $report

read_db $build_dir/7_drt.odb
set block [ord::get_db_block]

# FILLERS
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement $fillers
global_connect
check_placement -verbose

set count 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    incr count
  }
}
stage_report $report "fillers: $count"

write_db $build_dir/8_fill.odb
