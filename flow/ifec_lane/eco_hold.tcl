# Hold ECO on the last round's result (11_eco.odb): the whole reroute of the last round moves the
# clock wires too, and in lane-base-12 it left two endpoints short of hold at FF on the flow's
# extraction (-12.2 ps on a scan hop, -1.3 ps behind rx_valid), after the round's repair had seen
# them over its 15 ps margin, and two pins over the slew limit. This round copies clock leaves over
# the clock slew bound, buffers the nets over the slew limit and repairs hold against the
# extraction of the routed database. Clock wires stay as routed, but for the leaves that it
# changes. Every signal wire is routed again in both revisions (eco_hold_whole_route, config.tcl).
# ECO_HOLD_STEP=extract writes the extraction in a session of its own, since extraction drops the
# router's patches from the database it reads.
source flow/common/views.tcl
source flow/common/repair_retry.tcl
source flow/common/scan.tcl
source flow/ifec_lane/config.tcl
source flow/ifec_lane/port_moves.tcl
source flow/ifec_lane/clock_split.tcl
set_thread_count $threads
set source_db 11_eco
set target_db 12_eco

read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

if {[info exists ::env(ECO_HOLD_STEP)] && $::env(ECO_HOLD_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  file mkdir $build_dir/eco_parasitics
  write_spef $build_dir/eco_parasitics/$source_db.spef
  exit
}

set report $build_dir/reports/eco_hold.txt
file delete $report $build_dir/reports/eco_hold_violations.rpt

# CONSTRAINTS
# As in the flow: scan_en and test_mode free, their own paths cut.
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_dont_use $resize_dont_use
kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
read_spef -corner ss $build_dir/eco_parasitics/$source_db.spef
read_spef -corner ff $build_dir/eco_parasitics/$source_db.spef

proc hold_eco_slack {} {
  format "setup WNS ss %.1f ps, hold WNS ss %.1f ps, hold WNS ff %.1f ps" \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] min] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] min] 1]
}
stage_report $report "parasitics: the flow's extraction of $source_db.odb" "before: [hold_eco_slack]"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Port nets and their cells are held, as in the last round, so that no port net is routed again:
# the incremental guides left port pins unreached (DRT-0206) wherever one was.
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
    dict set held [$iterm getInst] 1
  }
}

remove_fillers
global_route -start_incremental

# A global route's congestion report: none, or at most eco_hold_overflow_edges edges one track
# over, which pass to the detailed route (the report renamed *_allowed.rpt); more stops the stage.
proc allowed_overflow {file} {
  global eco_hold_overflow_edges report
  if {![file exists $file] || [file size $file] == 0} {
    return
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set edges [regexp -all -line {^violation type:} $text]
  set worst 0
  foreach {-> overflow} [regexp -all -inline -line {overflow:(\d+)} $text] {
    set worst [expr {max($worst, $overflow)}]
  }
  if {$edges > $eco_hold_overflow_edges || $worst > 1} {
    error "global route overflows on $edges edges, by up to $worst tracks: $file"
  }
  file rename -force $file [file rootname $file]_allowed.rpt
  stage_report $report "[file tail $file]: $edges edges one track over, left to the detailed route"
}

# SLEW
# The whole reroute can lay a net anew far over the slew limit (lane-base-12: 0.442 ns at SS on
# _33114_/A2 in sign-off of the last round's result). Each signal net with a load pin over the
# last round's share of the limit gets one buffer halfway from its driver to the farthest such
# pin, driving them all, as in the last round; pins of held cells are left out.
set limit_ps [expr {320.0 * ($eco_hold_whole_route ? $eco_hold_slew_share : $eco_last_slew_share)}]
proc slew_buffers {limit_ps prefix} {
  global block held report eco_last_buffer
  set added 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set driver ""
    set pins {}
    set far 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set dx [[$driver getBBox] xCenter]
    set dy [[$driver getBBox] yCenter]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [dict exists $held [$iterm getInst]]} continue
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $name] slew_max]
      if {$slew <= $limit_ps} continue
      lappend pins $name
      set lx [[$iterm getBBox] xCenter]
      set ly [[$iterm getBBox] yCenter]
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance >= $far} {
        set far $distance
        set mid [list [ord::dbu_to_microns [expr {($lx + $dx) / 2}]] [ord::dbu_to_microns [expr {($ly + $dy) / 2}]]]
      }
      stage_report $report [format "slew %s: %.1f ps on %s, %.1f um from its driver" [$net getName] $slew $name \
        [ord::dbu_to_microns $distance]]
    }
    if {[llength $pins] == 0} continue
    insert_buffer -buffer_cell $eco_last_buffer -net [$net getName] -load_pins $pins -location $mid \
      -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
    incr added
  }
  return $added
}
set added [slew_buffers $limit_ps eco_hold_slew]
stage_report $report "slew buffers added: $added"

# CLOCK SLEW
# The last round's whole reroute lays every clock wire anew after its leaf copies were judged, and
# the base's hold round used to do so again: on lane-base-19's last round's result the cw_gearbox
# tail leaf read 61.4 ps at TT, and after the hold round's reroute the north input leaf
# clknet_leaf_77 read 65.6 ps at TT where it had read 58.3 ps (sign-off: 65.6 ps on 23 pins).
# This round keeps the clock wires, so the leaves that it leaves alone keep the slew that this
# extraction reads; the flops of those over the bound go to copies of their leaf's driver
# (clock_split.tcl), and only those leaves are routed again.
set split_clock_nets [clock_leaf_split $block $eco_clock_slew_ps $clock_cluster_size \
  [port_registers {clk_lane scan_en test_mode}] clkbuf_eco_hold $report]

# PORT REGISTERS
# The last round's reroute left 22 port registers of lane-base-13 beyond sign-off's skew bound
# at SS (up to 44.6 ps against 42.3). Those beyond the first round's share of it move to a leaf
# near the mean, a few to a leaf, and the leaves they leave and join are routed again with the changed nets.
set moved_clock_nets [port_register_moves $block clk_lane ss [expr {$eco_port_skew_share * $period_ps * 0.05}] \
  $eco_hold_leaf_reach_um $eco_leaf_max_sinks $eco_hold_leaf_added {clk_lane scan_en test_mode} $report]

# REPAIR
# Hold at a small margin; setup is then checked again without a margin.
unset_dont_use $hold_cells
if {[catch {repair_retrying $report repair_timing -hold -hold_margin $eco_hold_fix_margin \
              -max_buffer_percent $eco_hold_buffer_percent} message options]} {
  if {![string match *RSZ-0060* $message]} {
    error $message [dict get $options -errorinfo]
  }
  stage_report $report "hold repair stopped at its cap of $eco_hold_buffer_percent % of the cells (RSZ-0060); its buffers are kept"
}
set_dont_use $hold_cells
repair_retrying $report repair_timing -setup -setup_margin 0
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
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
stage_report $report "after, on the placement's estimate of the changed nets: [hold_eco_slack]"

# ROUTING
# The signal nets of every changed cell are routed again, and those of the cells beside it, since a
# new cell can take the access point of a neighbour's pin (DRT-1231). Clock nets stay, but for
# the leaves copied above and those that port registers moved between.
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
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0} {
      dict set nets $net 1
    }
  }
}
foreach net [concat $moved_clock_nets $split_clock_nets] {
  dict set nets $net 1
}
if {$eco_hold_whole_route} {
  # Every signal wire is routed again from fresh guides and access points, as in the last round;
  # the clock wires stay, but for the leaves changed above.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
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
# With the whole route, the full route below replaces the incremental guides and stops on overflow,
# so the incremental end may leave congestion (GRT-0232 with every wire destroyed, lane-base-16's
# first ECO try).
if {$eco_hold_whole_route} {
  global_route -end_incremental -allow_congestion
} else {
  global_route -end_incremental -congestion_report_file $build_dir/reports/eco_hold_congestion.rpt
  if {[file exists $build_dir/reports/eco_hold_congestion.rpt] && [file size $build_dir/reports/eco_hold_congestion.rpt] > 0} {
    error "global route overflows: $build_dir/reports/eco_hold_congestion.rpt"
  }
}
if {$eco_hold_whole_route} {
  pin_access
  set_global_routing_layer_adjustment $min_layer-$max_layer $grt_repair_adjustment
  set file $build_dir/reports/eco_hold_congestion_full.rpt
  file delete $file [file rootname $file]_allowed.rpt
  global_route -congestion_report_file $file
  # In lane-base-16 this route left 23 edges one track over, at the north edge under the input
  # pins (x 11 to 43 um), where the edges have no capacity of their own. Up to
  # eco_hold_overflow_edges edges of one track pass to the detailed route, which decides, as in the
  # strip's round; the report is kept under its own name. More stops the stage.
  allowed_overflow $file
}

# SLEW ON THE NEW ROUTES
# The whole global route (the base's, and the strip's after its incremental end, strip_hold.tcl)
# lays long nets anew after the buffers above went in: lane-base-15 had 18 pins over the slew limit
# at SS in sign-off (_34497_/B 0.879 ns, 80 um from a BUFx2 across the macro row), lane-strip-10
# had 63. Nets over the same share on the new global route's estimate get a buffer the same way,
# placed among the unchanged cells and routed incrementally.
estimate_parasitics -global_routing
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental
set added_route [slew_buffers $limit_ps eco_hold_route_slew]
set changed_route {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [dict get $placed $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend changed_route $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
# Wires that the strip's local route would keep are destroyed on the changed cells' nets.
foreach inst $changed_route {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set file $build_dir/reports/eco_hold_congestion_slew.rpt
file delete $file [file rootname $file]_allowed.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $file
allowed_overflow $file
estimate_parasitics -global_routing
stage_report $report "slew buffers on the new global route: $added_route, cells moved [llength $changed_route]" \
  "after, on the global route's estimate: [hold_eco_slack]"

# The router can stop on a pin without access point (DRT-1231) on a net that was not touched: the
# wires of every signal net on its cell are destroyed too and the route runs again. Any other stop
# ends the stage.
set log_file $build_dir/logs/eco_hold.log
for {set attempt 1} {1} {incr attempt} {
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
if {$violations} {
  write_db $build_dir/$target_db-failed.odb
  error "$violations router violations remain"
}
write_db $build_dir/$target_db.odb
