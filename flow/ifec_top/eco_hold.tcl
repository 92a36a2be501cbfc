# Hold ECO on the ECO's routed result (9_eco.odb). The ECO's reroute lays some 6,000 nets anew
# after its repair, and on the partition such a reroute moved hold by up to 27 ps against the
# repair's estimate (lane-base-12). This round repairs slew and hold, then setup without margin,
# against the extraction of the routed database, and routes only the signal nets that it touches
# (and those of the cells beside them); clock nets and the nets on the partitions' east pins stay
# as routed.
# Three sessions, by ECO_HOLD_STEP: extract writes the extraction (in a session of its own, since
# extraction drops the router's patches from the database it reads); repair (the default) repairs
# and writes 10_eco-repaired.odb; route routes it into 10_eco.odb, in a session without the
# parasitics, which took 32 GB beside the router in the ECO. try stops the repair before writing.
source flow/common/views.tcl
source flow/common/repair_retry.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
set_thread_count $threads
set source_db 9_eco
set target_db 10_eco

set step [expr {[info exists ::env(ECO_HOLD_STEP)] ? $::env(ECO_HOLD_STEP) : "repair"}]
if {$step ni {extract repair try route}} {
  error "unknown ECO_HOLD_STEP $step"
}
set report $build_dir/reports/eco_hold.txt
if {$step eq "route"} {
  read_db $build_dir/$target_db-repaired.odb
  set block [ord::get_db_block]
  set lane_master [[ord::get_db] findMaster ifec_lane]
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
} else {
  read_db $build_dir/$source_db.odb
  set block [ord::get_db_block]
  source flow/ifec_top/net_names.tcl
  set renamed [rename_nets_apart $block]
}

if {$step eq "extract"} {
  file mkdir $build_dir/eco_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/eco_parasitics/$source_db.spef
  exit
}

# REPAIR SESSION
if {$step ne "route"} {
  file delete $report $build_dir/reports/eco_hold_violations.rpt
  stage_report $report "nets renamed apart from their drivers: $renamed"
  read_top_views
  set ::clock_tree_built 1
  source flow/ifec_top/flow_sdc.tcl
  set_propagated_clock [all_clocks]
  read_spef -corner ss $build_dir/eco_parasitics/$source_db.spef
  read_spef -corner ff $build_dir/eco_parasitics/$source_db.spef
  ::flow_port::refresh
  stage_report $report "parasitics: the flow's extraction of $source_db.odb" "before:" {*}[slack_report]

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # REPAIR
  # The nets on the partitions' east pins are held, as in the ECO (eco.tcl).
  set lane_master [[ord::get_db] findMaster ifec_lane]
  set east_nets [dict keys [partition_east_nets $lane_master]]
  foreach net $east_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  remove_fillers
  global_route -start_incremental
  set_max_fanout $max_fanout [current_design]
  repair_retrying $report repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
  unset_dont_use $hold_cells
  repair_retrying $report repair_timing -hold -hold_margin $eco_hold_fix_margin -max_buffer_percent $eco_hold_buffer_percent
  set_dont_use $hold_cells
  repair_retrying $report repair_timing -setup -setup_margin 0 -skip_buffer_removal

  # Hold buffers went in after the slew repair, and two of their inputs broke the slew limit in
  # sign-off of run top-base-16: repair slew once more on their nets.
  repair_retrying $report repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin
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
  stage_report $report "after, on the placement's estimate of the changed nets:" {*}[slack_report]

  # ROUTING
  # The signal nets of every changed cell are routed again, and those of the cells beside it, since a
  # new cell can take the access point of a neighbour's pin (DRT-1231). Clock nets and east pin nets
  # stay.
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
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && $net ni $east_nets} {
        dict set nets $net 1
      }
    }
  }
  foreach net [dict keys $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  stage_report $report "changed cells: [llength $changed], nets routed again: [dict size $nets]"
  if {$step eq "try"} {
    exit
  }
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_hold_congestion.rpt
  if {[file exists $build_dir/reports/eco_hold_congestion.rpt] && [file size $build_dir/reports/eco_hold_congestion.rpt] > 0} {
    error "global route overflows: $build_dir/reports/eco_hold_congestion.rpt"
  }
  write_db $build_dir/$target_db-repaired.odb
  exit
}

# The router can stop on a pin without an access point (DRT-1231) on a net that was not touched:
# the wires of every net on its cell are destroyed too and the route runs again. Any other stop
# ends the stage.
# Where the repair changed nothing, no signal net lacks its wires and the router is not run.
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
stage_report $report "nets without wires: $unrouted"
set log_file $build_dir/logs/eco_hold_route.log
for {set attempt 1} {$unrouted > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_hold_violations.rpt \
      -droute_end_iter $drt_end_iteration -verbose 1} message]} {
    break
  }
  set channel [open $log_file]
  set text [read $channel]
  close $channel
  if {$attempt >= $eco_route_attempts || ![string match *DRT-1231* $message]
      || ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
    error $message
  }
  set cell_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set inst [$block findInst $cell_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ ""} $cell_name]]
  }
  if {$inst eq "NULL"} {
    error "DRT-1231 on $pin, whose cell is not in the database"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  stage_report $report "route attempt $attempt stopped on $pin; the wires of its cell are routed again"
}
set violations 0
if {[file exists $build_dir/reports/eco_hold_violations.rpt]} {
  set channel [open $build_dir/reports/eco_hold_violations.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
filler_placement $fillers
global_connect
check_placement -verbose
stage_report $report "router violations: $violations"
if {$violations > $drt_max_violations} {
  write_db $build_dir/$target_db-failed.odb
  error "$violations router violations remain"
}
write_db $build_dir/$target_db.odb
