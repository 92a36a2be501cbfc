source flow/common/kit.tcl
set variant [expr {[info exists ::env(VARIANT)] ? $::env(VARIANT) : "base"}]
set role [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
set tag [dict get {slow SS fast FF} $role]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "flow/ifec_top/func.sdc"}]
set lane_count 8

# VIEWS
# Each level's final netlist and parasitics from its sign-off run where that exists, else from its
# flow's hand-off views, or from a folder of such views named by FLAT_VIEWS_<design>.
proc level_views {design} {
  global variant tag role
  set run build/signoff/$design-$variant
  set netlist $run/layout/final.v
  set spef $run/parasitics/$tag.spef
  set views build/$design/$variant/views
  if {[info exists ::env(FLAT_VIEWS_$design)]} {
    set views $::env(FLAT_VIEWS_$design)
    set netlist ""
  }
  if {![file exists $netlist] || ![file exists $spef]} {
    set netlist $views/final.v
    set spef $views/${design}_$role.spef
  }
  foreach file [list $netlist $spef] {
    if {![file exists $file]} {
      puts "FAIL flat timing: no $file"
      exit 1
    }
  }
  return [list $netlist $spef]
}
lassign [level_views ifec_top] top_netlist top_spef
lassign [level_views ifec_lane] lane_netlist lane_spef
puts "top: $top_netlist, $top_spef"
puts "lane: $lane_netlist, $lane_spef"

# LIBRARIES
foreach vt {L R SL} {
  foreach lib [kit_libs $tag $vt] {
    read_liberty $lib
  }
}
foreach name {fakeregfile_128x64 fakeregfile_32x46} {
  read_liberty [kit_macro_lib $name]
}

# NETLISTS AND PARASITICS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design ifec_top
read_spef $top_spef
for {set lane 0} {$lane < $lane_count} {incr lane} {
  read_spef -path u_lane$lane $lane_spef
}

# CONSTRAINTS
# The top's functional mode, with the lane's own derate on its register files, which have only a
# typical view.
set ::clock_tree_built 1
# The top's port budgets count from the mean clock arrival of the top's own registers, as in the
# top's own analysis, where each partition is a timing model. at_mean_arrival (sourced by the SDC)
# takes every register of the design, so while the SDC is read the partitions' registers are left
# out of all_registers.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {![string match u_lane* [sta::get_full_name $object]]} {
      lappend kept $object
    }
  }
  return $kept
}
read_sdc $sdc
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_32x46}]
set_propagated_clock [all_clocks]

# SLACK
report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "flat timing %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $tag \
  $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat timing $tag: negative slack"
  exit 1
}
puts "PASS flat timing $tag"
