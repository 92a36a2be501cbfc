source flow/common/views.tcl
source flow/common/repair_retry.tcl
source flow/common/scan.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
# The first of two rounds: on the filled database it moves clocks, repairs, and routes every
# signal wire again. The last round (eco_last.tcl) works on its result. A second round of this
# script, which repaired timing alone and routed everything again, stood between them up to run
# lane-base-11; the last round's repair covers its own (repair_design, setup and hold), and its
# whole reroute took over an hour.
set source_db 8_fill
set target_db 9_eco
set report $build_dir/reports/eco_1.txt
file delete $report $build_dir/reports/eco_violations.rpt

read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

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

# PARASITICS
# Sign-off's extraction of this database where ECO_SPEF_DIR names it, else the flow's own, made
# in a session before this one (eco_parasitics.tcl). Both gave the same slack in lane-base-6.
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  read_spef -corner ss [lindex [glob $::env(ECO_SPEF_DIR)/*SS*.spef] 0]
  read_spef -corner ff [lindex [glob $::env(ECO_SPEF_DIR)/*FF*.spef] 0]
  stage_report $report "parasitics: $::env(ECO_SPEF_DIR)"
} else {
  read_spef -corner ss $build_dir/eco_parasitics/$source_db.spef
  read_spef -corner ff $build_dir/eco_parasitics/$source_db.spef
  stage_report $report "parasitics: the flow's extraction of $source_db.odb"
}
stage_report $report \
  "before: setup WNS ss [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] ps, hold WNS ff [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] min] 1] ps"

# Cells as they stand, to find what the repair adds, moves or resizes
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# CLOCK LEAVES
# Sign-off bounds the clock slew at the registers at TT, which this session does not load. Leaf
# buffers whose worst sink slew lies within a share of the worst clock pin's are upsized.
set leaves {}
set worst 0.0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  set worst [expr {max($worst, $slew)}]
  if {![dict exists $leaves $clock] || [dict get $leaves $clock] < $slew} {
    dict set leaves $clock $slew
  }
}
set upsized 0
dict for {net slew} $leaves {
  if {$slew < $eco_clock_slew_share * $worst} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[[$driver getMaster] getName] ne $eco_leaf_buffer && [string match BUF* [[$driver getMaster] getName]]} {
      $driver swapMaster [[ord::get_db] findMaster $eco_leaf_buffer]
      incr upsized
    }
  }
}
stage_report $report [format "clock leaf buffers upsized: %d, worst clock pin slew %.1f ps" $upsized $worst]

# PORT REGISTERS
# Port budgets count from the registers' mean clock arrival, and sign-off bounds each port
# register's distance from that mean. A port register beyond the bound is moved to the
# leaf nearest to it whose arrival lies closest to the mean.
# Registers whose D, SI or QN reaches a port through buffers and inverters only: the input and
# output registers and the scan chains' ends.
proc reaches_port {net depth} {
  set seen [dict create]
  set front [list $net]
  for {set level 0} {$level <= $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach net $front {
      if {$net eq "NULL" || [dict exists $seen $net]} continue
      dict set seen $net 1
      if {[llength [$net getBTerms]] > 0} {
        return 1
      }
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {![regexp {^(BUF|INV|HB)} [[$other getMaster] getName]]} continue
        foreach far [$other getITerms] {
          if {$far ne $iterm && [$far getSigType] eq "SIGNAL"} {
            lappend next [$far getNet]
          }
        }
      }
    }
    set front $next
  }
  return 0
}
set port_registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  foreach pin {D SI QN} {
    if {[reaches_port [[$inst findITerm $pin] getNet] 6]} {
      lappend port_registers $inst
      break
    }
  }
}
set arrivals {}
foreach inst $port_registers {
  lappend arrivals [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}
# Sign-off takes the mean over every register, as the port budgets do (317 ps in lane-base-10,
# against 344 ps over the port registers alone).
set mean [mean_clock_arrival clk_lane ss]
set bound [expr {$eco_port_skew_share * $period_ps * 0.05}]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaf_nets $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      dict set leaf_nets $net [list $x $y [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]]
    }
  }
}
# A register moves only among the leaves of its own clock gate or port: across gates it would
# change the logic (48 registers in a first ECO of lane-base-10, which equiv rejected).
set domains {}
dict for {net leaf} $leaf_nets {
  dict set domains $net [scan_clock_domain $net]
}
# A leaf takes moved registers only up to a bound on its sinks: lane-base-11's first round put 51
# port registers on one BUFx8 leaf of 20 sinks, whose clock slew then reached 107 ps at SS, and
# splitting it in the last round clocked them 48 ps late.
set leaf_sinks {}
dict for {net leaf} $leaf_nets {
  dict set leaf_sinks $net [expr {[llength [$net getITerms]] - 1}]
}
proc leaf_has_room {net} {
  expr {[dict get $::leaf_sinks $net] < $::eco_leaf_max_sinks}
}
proc move_to_leaf {inst net} {
  set clock [$inst findITerm CLK]
  set old [$clock getNet]
  $clock disconnect
  $clock connect $net
  if {[dict exists $::leaf_sinks $old]} {
    dict incr ::leaf_sinks $old -1
  }
  dict incr ::leaf_sinks $net
}
set reclocked {}
set full_leaves 0
set reach [ord::microns_to_dbu $eco_leaf_reach_um]
foreach inst $port_registers arrival $arrivals {
  if {abs($arrival - $mean) <= $bound} continue
  lassign [$inst getLocation] x y
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $domains $clock]} continue
  set best ""
  set best_error [expr {abs($arrival - $mean)}]
  dict for {net leaf} $leaf_nets {
    lassign $leaf leaf_x leaf_y leaf_arrival
    if {[dict get $domains $net] ne [dict get $domains $clock]} continue
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set error [expr {abs($leaf_arrival - $mean)}]
    if {$error < $best_error} {
      if {![leaf_has_room $net]} {
        incr full_leaves
        continue
      }
      set best $net
      set best_error $error
    }
  }
  if {$best ne ""} {
    move_to_leaf $inst $best
    lappend reclocked $inst
  }
}
stage_report $report "leaves at $eco_leaf_max_sinks sinks passed over by port register moves: $full_leaves times"
stage_report $report [format "port registers: %d, mean clock arrival %.1f ps, %d moved to another leaf" \
  [llength $port_registers] $mean [llength $reclocked]]

# CLOCK SINKS FAR FROM THEIR LEAF
# The tree builder can spread a leaf across a RAM pair: in lane-base-10 a BUFx8 drove two flops
# 24 and 31 um away at 118 ps of clock slew (109 ps at TT, against 60). A flop whose clock slew
# passes the bound moves to the nearest leaf of its own clock whose arrival lies within a few
# picoseconds of its own. The timing repair below then sees the new arrivals.
set sinks_moved 0
set far_sinks {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || $inst in $reclocked} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {[get_property $pin slew_max] < $eco_sink_slew_ps} continue
  set clock [[$inst findITerm CLK] getNet]
  if {![dict exists $leaf_nets $clock]} continue
  lassign [$inst getLocation] x y
  lassign [dict get $leaf_nets $clock] own_x own_y own_arrival
  set best ""
  set best_distance [expr {abs($own_x - $x) + abs($own_y - $y)}]
  dict for {net leaf} $leaf_nets {
    lassign $leaf leaf_x leaf_y leaf_arrival
    if {$net eq $clock || [dict get $domains $net] ne [dict get $domains $clock]} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance && abs($leaf_arrival - $own_arrival) <= $eco_sink_arrival_ps
        && [leaf_has_room $net]} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    move_to_leaf $inst $best
    lappend reclocked $inst
    incr sinks_moved
  } else {
    dict lappend far_sinks $clock $inst
  }
}
stage_report $report "clock sinks over $eco_sink_slew_ps ps of slew moved to a nearer leaf: $sinks_moved"

# Sinks with no such leaf get a leaf buffer of their own beside them, a copy of their leaf's
# driver on the same input net, so that their arrival stays that of the leaf.
set split 0
dict for {clock insts} $far_sinks {
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco_$split"]
  set net [odb::dbNet_create $block "clknet_eco_$split"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
  $buffer setPlacementStatus PLACED
  foreach inst $insts {
    set iterm [$inst findITerm CLK]
    $iterm disconnect
    $iterm connect $net
    lappend reclocked $inst
  }
  incr split
}
stage_report $report "leaf buffers added for the rest: $split"

# REPAIR
repair_retrying $report repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_retrying $report repair_timing -setup -setup_margin $eco_setup_margin
repair_retrying $report repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 10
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

foreach inst $reclocked {
  if {$inst ni $changed} {
    lappend changed $inst
  }
}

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
  set box [$inst getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
      break
    }
  }
  if {!$near || [[$inst getMaster] isBlock]} continue
  set own [expr {$inst in $changed}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ($own || [$net getSigType] ne "CLOCK")} {
      dict set nets $net 1
    }
  }
}
# With eco_reroute_all, every signal wire goes and the router works from the global routes alone.
if {$eco_reroute_all} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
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
# With eco_reroute_all its guides are replaced by the full route below, which stops on overflow,
# so the incremental end may leave congestion: at the frozen outline it stopped on GRT-0232 with
# every wire destroyed (lane-base-16's first ECO try), as the strip's did in lane-strip-7.
global_route -end_incremental {*}[expr {$eco_reroute_all ? "-allow_congestion" : ""}] \
  -congestion_report_file $build_dir/reports/eco_congestion.rpt

# With eco_reroute_all the global routes are made afresh too, as in the global-route stage: the
# guides of the incremental route left port nets' pins unreached (DRT-0206 on rx_soft[215] in
# lane-base-6 and on rx_soft[87] and rx_soft[391] in lane-base-10), which no full route has done.
if {$eco_reroute_all} {
  pin_access
  set_global_routing_layer_adjustment $min_layer-$max_layer $grt_repair_adjustment
  global_route -congestion_report_file $build_dir/reports/eco_congestion_full.rpt
}

# ROUTING AND FILL
# The router can stop on a pin without access point (DRT-1231) on a net that was not touched. The
# pin is read from this session's log, the wires of every net on its cell are destroyed too, and
# the route is run again. On any other stop, or once the attempts are spent, every signal wire is
# destroyed and the whole block is routed again from the global routes: in run lane-base-6 the
# second attempt stopped on DRT-0206 (a port net's pin not reached).
set log_file $build_dir/logs/eco.log
set full $eco_reroute_all
for {set attempt 1} {[dict size $nets] > 0} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_violations.rpt \
      -droute_end_iter $drt_end_iteration -verbose 1} message]} {
    break
  }
  if {$full} {
    error $message
  }
  set pin ""
  if {$attempt < $eco_route_attempts && [string match *DRT-1231* $message]} {
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error "DRT-1231 without a pin name in $log_file"
    }
  }
  if {$pin ne ""} {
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
  } else {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    pin_access
    set_global_routing_layer_adjustment $min_layer-$max_layer $grt_repair_adjustment
    global_route -congestion_report_file $build_dir/reports/eco_congestion_full.rpt
    set full 1
    stage_report $report "route attempt $attempt stopped ([lindex [split $message \n] 0]); every signal wire is routed again"
  }
}
set violations 0
if {[file exists $build_dir/reports/eco_violations.rpt]} {
  set channel [open $build_dir/reports/eco_violations.rpt]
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
