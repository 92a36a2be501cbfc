source flow/common/views.tcl
source flow/common/repair_retry.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
set_thread_count $threads
set report $build_dir/reports/eco.txt
file delete $report

read_db $build_dir/8_fill.odb
set block [ord::get_db_block]
source flow/ifec_top/net_names.tcl
stage_report $report "nets renamed apart from their drivers: [rename_nets_apart $block]"
read_top_views
set ::clock_tree_built 1
source flow/ifec_top/flow_sdc.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# Sign-off's extraction of this database where ECO_SPEF_DIR names it, else the flow's own, made
# in a session before this one (eco_parasitics.tcl).
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner ss [lindex [glob $::env(ECO_SPEF_DIR)/*SS*.spef] 0]
  read_spef -corner ff [lindex [glob $::env(ECO_SPEF_DIR)/*FF*.spef] 0]
  stage_report $report "parasitics: $::env(ECO_SPEF_DIR)"
} else {
  read_spef -corner ss $build_dir/eco_parasitics/ifec_top.spef
  read_spef -corner ff $build_dir/eco_parasitics/ifec_top.spef
  stage_report $report "parasitics: the flow's extraction of 8_fill.odb"
}
::flow_port::refresh
stage_report $report "before:" {*}[slack_report]
report_check_types -max_slew -max_capacitance -violators > $build_dir/reports/eco_electrical_before.txt

# Cells as they stand, to find what the repair adds, moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# REPAIR
# The nets on the partitions' east pins are left alone: routed again here without the global
# route's view of the partitions (grt.tcl), they could be taken up to M7 inside one.
set lane_master [[ord::get_db] findMaster ifec_lane]
set east_nets [dict keys [partition_east_nets $lane_master]]
foreach net $east_nets {
  set_dont_touch [get_nets [$net getName]]
}
remove_fillers
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_retrying $report repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
repair_retrying $report repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
unset_dont_use $hold_cells
repair_retrying $report repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
set_dont_use $hold_cells
repair_retry_release $report

# Unchanged cells stay where they are, so that only new and resized ones move.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Wires of every net on a changed cell, and on the cells around it, are routed again: a new cell
# can take the access point of a neighbour's pin, whose old wire then stops the router (DRT-1231).
set reach [ord::microns_to_dbu $eco_reroute_um]
set boxes {}
foreach inst $changed {
  set box [$inst getBBox]
  lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
}
set nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near} continue
  set own [expr {$inst in $changed}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($own || [$net getSigType] ne "CLOCK") && $net ni $east_nets} {
      dict set nets $net 1
    }
  }
}
foreach net [dict keys $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
stage_report $report "changed cells: [llength $changed], nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $build_dir/reports/eco_congestion.rpt

# The detailed route runs in a session of its own (eco_route.tcl): in this one, with the filled
# database and two corners' parasitics loaded, it took 32 GB.
write_db $build_dir/9_eco-repaired.odb
