source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/anchors.tcl
source flow/ifec_top/timing.tcl
set_thread_count $threads
set report $build_dir/reports/cts.txt
file delete $report

read_db $build_dir/4_place.odb
set block [ord::get_db_block]
read_top_views
source flow/ifec_top/flow_sdc.tcl
set_wire_rc -clock -layer $clock_wire_layer

# TRUNK
# clk_lane comes down from its north pin to the partition row and runs along it as a binary tree
# of equal branches, one tap above the middle of each partition. Each branch is cut into equal
# segments of at most trunk_segment, so mirrored branches keep equal delay.
set clock_net [$block findNet clk_lane]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

set row_top 0
set columns {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set box [[$block findInst u_lane$lane] getBBox]
  lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  set row_top [expr {max($row_top, [$box yMax])}]
}
set trunk_y [expr {$row_top + [dbu [expr {$lane_halo + $trunk_rise}]]}]
set port_box [[$block findBTerm clk_lane] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$port_box yMin] - [dbu 2.0]}]

set core [$block getCoreArea]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_cells 0
proc trunk_buffer {input x y} {
  global block core trunk_master trunk_cells
  set site [dbu $::kit_site_width]
  set row [dbu $::kit_row_height]
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row) * $row}]
  set inst [odb::dbInst_create $block $trunk_master "clk_trunk_$trunk_cells"]
  set output [odb::dbNet_create $block "clk_trunk_$trunk_cells"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  incr trunk_cells
  return $output
}

# Repeaters along the wire from (x0, y0) down to the trunk and across to (x1, y1), then the node
# buffer at its end.
proc trunk_branch {net x0 y0 x1 y1} {
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set segments [expr {max(1, int(ceil($length / double([dbu $::trunk_segment]))))}]
  for {set index 1} {$index < $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    if {$along <= $rise} {
      set point [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
    } else {
      set point [list [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($along - $rise)}] $y1]
    }
    set net [trunk_buffer $net {*}$point]
  }
  return [trunk_buffer $net $x1 $y1]
}

proc trunk_tree {net x y columns} {
  global trunk_y
  if {[llength $columns] == 1} {
    return [list $net]
  }
  set half [expr {[llength $columns] / 2}]
  set taps {}
  foreach part [list [lrange $columns 0 [expr {$half - 1}]] [lrange $columns $half end]] {
    set middle [expr {([lindex $part 0] + [lindex $part end]) / 2}]
    set child [trunk_branch $net $x $y $middle $trunk_y]
    lappend taps {*}[trunk_tree $child $middle $trunk_y $part]
  }
  return $taps
}

set root [trunk_buffer $clock_net $port_x $root_y]
set taps [trunk_tree $root $port_x $root_y $columns]

# Each partition's clock pin hangs on its tap, and each flop on the tap of its column, the
# columns meeting halfway between partitions.
set tap_flops [lrepeat $lane_count 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    regexp {u_lane(\d+)} [$inst getName] -> lane
  } else {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set lane 0
    while {$lane < $lane_count - 1 && $x > ([lindex $columns $lane] + [lindex $columns [expr {$lane + 1}]]) / 2} {
      incr lane
    }
    lset tap_flops $lane [expr {[lindex $tap_flops $lane] + 1}]
  }
  $iterm connect [lindex $taps $lane]
}
stage_report $report "clk_lane trunk: $trunk_cells buffers, taps [lmap net $taps {$net getName}]" \
  "flops on each tap: $tap_flops"

# TREES
# The tree builder takes each tap as a root, and balances each partition's clock pin against the
# tap's flops by the insertion delay of the partition's timing model. clk_reg gets a tree of its
# own from its west pin.
clock_tree_synthesis -clk_nets [concat [lmap net $taps {$net getName}] clk_reg] \
  -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
source flow/ifec_top/flow_sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# LEAVES
# The builder left some leaf buffers in the spine above the partitions with their flops in the
# south channel below them, 100 um of wire after the buffer and 110 ps of clock slew at TT (run
# top-base-10). A leaf buffer further than leaf_reach from the centre of its flops moves there, so
# that the long wire comes before it.
set moved 0
foreach net [$block getNets] {
  set driver ""
  set points {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend points [$inst getLocation]
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "" || [llength $points] == 0} continue
  if {![string match BUF* [[$driver getMaster] getName]] || [$driver isFixed]} continue
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $leaf_reach]} {
    $driver setLocation $x $y
    incr moved
  }
}
stage_report $report "leaf buffers moved to their flops: $moved"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# BALANCE
# The tree builder leaves each partition's clock pin about where the tap's flops begin their tree,
# and the taps' flops differ in depth. Every partition's registers, by its model's insertion delay,
# and every tap's own flops are brought to the latest of them, as measured in the first round, by
# chains of buffers between the tap and each part of its tree, in up to three rounds at the slow
# corner.
stage_report $report "before balancing:" {*}[clock_balance_report $taps]
set insertion [model_insertion $lane_lib_slow]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack -max
  set parts {}
  set target 0.0
  foreach tap $taps {
    set lane_loads {}
    set flop_loads {}
    set lane_arrival ""
    set arrivals {}
    foreach iterm [$tap getITerms] {
      if {![$iterm isInputSignal]} continue
      set part flop_loads
      foreach sink [clock_sinks_of $iterm] {
        set arrival [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
        if {[[[$sink getInst] getMaster] isBlock]} {
          set part lane_loads
          set lane_arrival [expr {$arrival + $insertion}]
        } else {
          lappend arrivals $arrival
        }
      }
      lappend $part $iterm
    }
    if {$lane_arrival eq "" || [llength $arrivals] == 0} continue
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend parts [list $tap $lane_loads $lane_arrival $flop_loads $mean]
    set target [expr {max($target, $lane_arrival, $mean)}]
  }

  # Later rounds only make up what the first fell short of, so the target does not creep up.
  if {$round == 0} {
    set first_target $target
  }
  set target $first_target
  set added 0
  foreach part $parts {
    lassign $part tap lane_loads lane_arrival flop_loads mean
    foreach loads [list $lane_loads $flop_loads] arrival [list $lane_arrival $mean] {
      set count [expr {int(round(($target - $arrival) / $balance_step))}]
      if {$count > 0} {
        delay_chain $tap $loads $count clk_balance
        incr added $count
      }
    }
  }
  if {$added == 0} break
  detailed_placement
  estimate_parasitics -placement
}
stage_report $report "balance buffers: $::delay_cells"
stage_report $report {*}[clock_balance_report $taps]
stage_report $report {*}[slack_report]
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/cts_paths.txt

write_db $build_dir/5_cts.odb
