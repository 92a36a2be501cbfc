# Last ECO round, on the first round's result (9_eco.odb): copies of clock leaves over the clock
# slew bound, buffers on nets that the extraction shows over the slew limit and on long nets of few
# loads, then setup and hold repair with margins for the reroute, and every signal wire routed
# again, clock wires too, from fresh global routes.
# ECO_LAST_STEP=extract writes the extraction in a session of its own, since extraction drops the
# router's patches from the database it reads.
source flow/common/views.tcl
source flow/common/repair_retry.tcl
source flow/ifec_lane/config.tcl
source flow/ifec_lane/port_moves.tcl
source flow/ifec_lane/clock_split.tcl
set_thread_count $threads
set source_db 9_eco
set target_db 11_eco

read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

if {[info exists ::env(ECO_LAST_STEP)] && $::env(ECO_LAST_STEP) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  file mkdir $build_dir/eco_parasitics
  write_spef $build_dir/eco_parasitics/$source_db.spef
  exit
}

set report $build_dir/reports/eco_last.txt
file delete $report $build_dir/reports/eco_last_violations.rpt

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

proc last_eco_slack {} {
  format "setup WNS ss %.1f ps, hold WNS ff %.1f ps" \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] min] 1]
}
stage_report $report "parasitics: the flow's extraction of $source_db.odb" "before: [last_eco_slack]"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Port nets, and the cells on them, keep their cells and sizes, so that the ports' own cells stay
# where the partition's budgets were met. This was first written for a local reroute, whose
# incremental guides left port pins unreached (DRT-0206) wherever a port net was routed again
# (rx_soft[341] in the second round of lane-base-10, rx_soft[182] and rx_soft[191] in this round's
# first trial). Hold at the ports is repaired behind their first cells.
set port_nets 0
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net isSpecial]} continue
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    set_dont_touch [get_cells [[$iterm getInst] getName]]
    dict set held [$iterm getInst] 1
  }
  incr port_nets
}
stage_report $report "port nets held with their cells: $port_nets"

# The global route follows every change from here on.
remove_fillers
global_route -start_incremental

# CLOCK SLEW
# The first round's port-register move can crowd a leaf, and its whole reroute lays the leaf nets
# anew: in lane-base-11 a BUFx8 leaf took 71 sinks, the output registers rsd_data among them,
# and 107 ps of clock slew at SS on the extraction. The flops of a leaf over the bound go to copies
# of its driver (clock_split.tcl). This round's own whole reroute lays the clock wires anew too,
# so the hold round after it does the same on this round's extraction.
set clock_nets_split [clock_leaf_split $block $eco_clock_slew_ps $clock_cluster_size \
  [port_registers {clk_lane scan_en test_mode}] clkbuf_eco_last $report]

# SLEW
# Signal load pins over the share of the limit at SS on the extraction. Pins of held cells take
# no buffer (RSZ-3006 on the port buffer output4351 in lane-base-11's first try of this round). Each such net gets one
# buffer halfway from its driver to the farthest of those pins, driving them all.
set limit_ps [expr {320.0 * $eco_last_slew_share}]
set over {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![dict exists $held [$iterm getInst]]} {
      set slew [get_property [get_pins $name] slew_max]
      if {$slew > $limit_ps} {
        lappend loads [list $iterm $name $slew]
      }
    }
  }
  if {$driver ne "" && [llength $loads] > 0} {
    if {[llength [$net getBTerms]] > 0} {
      stage_report $report "slew [$net getName]: over the share on a port net, which is held and not buffered"
      continue
    }
    dict set over $net [list $driver $loads]
  }
}
# LONG NETS
# A net of few loads whose far load lies over the bound from its driver, and whose slew is over
# half the limit, gets the same buffer: the whole reroute below lays such nets anew, and in
# lane-base-10 it laid a 2-pin net from a placement repair BUFx3 (118 um) out to 0.469 ns at SS,
# after this repair had seen it within the limit.
set wire_bound [ord::microns_to_dbu $eco_last_wire_um]
set wire_slew_ps [expr {320.0 * $eco_last_wire_slew_share}]
set long_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $over $net]} continue
  if {[llength [$net getBTerms]] > 0} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal] && ![dict exists $held [$iterm getInst]]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > $eco_last_wire_loads} continue
  set dx [[$driver getBBox] xCenter]
  set dy [[$driver getBBox] yCenter]
  set far 0
  foreach iterm $loads {
    set distance [expr {abs([[$iterm getBBox] xCenter] - $dx) + abs([[$iterm getBBox] yCenter] - $dy)}]
    set far [expr {max($far, $distance)}]
  }
  if {$far <= $wire_bound} continue
  set entries {}
  set worst 0.0
  foreach iterm $loads {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set slew [get_property [get_pins $name] slew_max]
    set worst [expr {max($worst, $slew)}]
    lappend entries [list $iterm $name $slew]
  }
  if {$worst <= $wire_slew_ps} continue
  dict set over $net [list $driver $entries]
  incr long_nets
}
stage_report $report [format "long nets (at most %d loads, far load over %.0f um, slew over %.0f ps): %d" \
  $eco_last_wire_loads $eco_last_wire_um $wire_slew_ps $long_nets]

set added 0
dict for {net entry} $over {
  lassign $entry driver loads
  set dx [[$driver getBBox] xCenter]
  set dy [[$driver getBBox] yCenter]
  set far 0
  set pins {}
  foreach load $loads {
    lassign $load iterm name slew
    set lx [[$iterm getBBox] xCenter]
    set ly [[$iterm getBBox] yCenter]
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance >= $far} {
      set far $distance
      set mid [list [ord::dbu_to_microns [expr {($lx + $dx) / 2}]] [ord::dbu_to_microns [expr {($ly + $dy) / 2}]]]
    }
    lappend pins $name
    stage_report $report [format "slew %s: %.1f ps on %s, %.1f um from its driver" [$net getName] $slew $name \
      [ord::dbu_to_microns $distance]]
  }
  insert_buffer -buffer_cell $eco_last_buffer -net [$net getName] -load_pins $pins -location $mid \
    -buffer_name eco_last_slew_$added -net_name eco_last_slew_net_$added
  incr added
}
stage_report $report "slew buffers added: $added"

# TIMING
# No repair_design here: its buffering stops on the held port cells (RSZ-3006 on the port buffer
# output4344 in lane-base-12's first try of this round), and the buffers above take the slew.
repair_retrying $report repair_timing -setup -setup_margin $eco_last_setup_margin
repair_retrying $report repair_timing -hold -hold_margin $eco_last_hold_margin -max_buffer_percent $eco_last_buffer_percent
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
stage_report $report "after, on the placement's estimate: [last_eco_slack]"

# ROUTING
# Every wire, clock wires too, is routed again from fresh global routes, as in the first round.
# The local reroute on the incremental global route's guides failed here: in this round's trial
# (flow of commit b1fc822, 170 changed cells, 10,474 nets) the router stopped twice on DRT-1231 and
# then on DRT-0206 with 26 port nets broken that it had ripped up itself, none of them destroyed
# here.
set nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr nets
  }
}
stage_report $report "changed cells: [llength $changed], nets routed again: $nets"
# The full route below replaces its guides and stops on overflow, so the incremental end may leave
# congestion (GRT-0232 with every wire destroyed, lane-base-16's first ECO try).
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/reports/eco_last_congestion.rpt
pin_access
set_global_routing_layer_adjustment $min_layer-$max_layer $grt_repair_adjustment
global_route -congestion_report_file $build_dir/reports/eco_last_congestion_full.rpt

# The router can stop on a pin without access point (DRT-1231) on a net that was not touched: the
# wires of every net on its cell are destroyed too and the route runs again. Any other stop ends
# the stage.
set log_file $build_dir/logs/eco_last.log
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $build_dir/reports/eco_last_violations.rpt \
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
if {[file exists $build_dir/reports/eco_last_violations.rpt]} {
  set channel [open $build_dir/reports/eco_last_violations.rpt]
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
