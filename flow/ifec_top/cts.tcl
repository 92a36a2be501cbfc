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
::flow_port::refresh
repair_clock_nets

# LEAVES
# The builder left some buffers in the spine above the partitions with their loads in the south
# channel below them, 100 um of wire after the buffer and 110 ps of clock slew at TT (run
# top-base-10). A tree buffer further than leaf_reach from the centre of its loads moves there, so
# that the long wire comes before it: first the leaf buffers, whose loads are flops only, then
# the buffers above them whose loads lie close together. In run top-base-11 only leaves moved,
# and a buffer in the spine that drove eleven leaf buffers and one flop in the south channel left
# that flop at 103.8 ps at TT. repair_clock_nets, just before, puts buffers (wire*) in long clock
# wires: in top-base-22 one stood in the spine (y 99.6 um) over twelve leaf buffers in the south
# channel 90 um below, one leaf and one flop 50 to 70 um west of them, among them the leaf of
# u_row_lane2's registers, whose clock pins were over the slew bound at TT in top-base-20's
# sign-off (92.8 ps). Such a buffer moves to the centre of its loads whatever their spread.
set moved 0
foreach pass {leaf upper} {
  foreach net [$block getNets] {
    set driver ""
    set points {}
    set leaf 1
    set clock_only 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      lappend points [$inst getLocation]
      if {[string match BUF* $master] && [string match clkbuf_* [$inst getName]]} {
        set leaf 0
      } elseif {!([string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set clock_only 0
      }
    }
    if {!$clock_only || $driver eq "" || [llength $points] == 0 || ($pass eq "leaf") != $leaf} continue
    set wire_buffer [string match wire* [$driver getName]]
    if {!([string match clkbuf_* [$driver getName]] || $wire_buffer) || [$driver isFixed]} continue
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$pass eq "upper" && !$wire_buffer && $spread > [ord::microns_to_dbu [expr {2 * $leaf_reach}]]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > [ord::microns_to_dbu $leaf_reach]} {
      $driver setLocation $x $y
      incr moved
    }
  }
}
stage_report $report "tree buffers moved to their loads: $moved"

# FLOPS ON UPPER NETS
# The builder hangs some flops on a net that also drives tree buffers, and such a net can run far:
# in top-base-23, after the moves above, two flops of u_south_b_lane7 in the south channel hung on
# a net whose driver stood in the spine 100 um above them (131 ps of clock slew at SS on the
# placement's estimate), and two of u_east_lane7 on a net that ran 95 um west to five leaves
# (106 ps). The flops of such a net that lie further than leaf_reach from its driver get a leaf
# buffer of their own at their centre, so that the long wire comes before it.
set leaf_master [[ord::get_db] findMaster $leaf_buffer]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set buffers 0
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      incr buffers
    } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend flops $iterm
    }
  }
  if {$driver eq "" || $buffers == 0 || [llength $flops] == 0} continue
  if {![string match clkbuf_* [$driver getName]] && ![string match wire* [$driver getName]]} continue
  lassign [$driver getLocation] driver_x driver_y
  set far {}
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $leaf_reach]} {
      lappend far $iterm
    }
  }
  if {[llength $far] == 0} continue
  set xs [lmap iterm $far {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $far {lindex [[$iterm getInst] getLocation] 1}]
  set inst [odb::dbInst_create $block $leaf_master "clkbuf_flops_$split"]
  set output [odb::dbNet_create $block "clknet_flops_$split"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
  }
  $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setPlacementStatus PLACED
  incr split
}
stage_report $report "leaf buffers for flops far down upper tree nets: $split"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# BALANCE
# The tree builder leaves each partition's clock pin about where the tap's flops begin their tree,
# and the taps' flops differ in depth. Every partition's registers, by its model's insertion delay,
# and every tap's own flops are brought to the latest of them, as measured before balancing, by a
# chain of buffers between the tap and each part of its tree. Each round measures what every chain
# has added so far and sizes it again by the mean delay of its own buffers, adding or removing at
# its end. Run top-base-11 counted a guessed 20 ps a buffer where 25.4 ps was measured, which left
# the partitions' registers 60 ps ahead of the top's flops.
stage_report $report "before balancing:" {*}[clock_balance_report $taps]
set insertion [model_insertion $lane_lib_slow]

proc part_arrival {loads kind} {
  set arrivals {}
  foreach iterm $loads {
    foreach sink [clock_sinks_of $iterm] {
      if {$kind eq "lane" && ![[[$sink getInst] getMaster] isBlock]} continue
      lappend arrivals [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$kind eq "lane"} {
    return [expr {$mean + $::insertion}]
  }
  return $mean
}

sta::worst_slack -max
set parts {}
set target 0.0
foreach tap $taps {
  set lane_loads {}
  set flop_loads {}
  foreach iterm [$tap getITerms] {
    if {![$iterm isInputSignal]} continue
    set part flop_loads
    foreach sink [clock_sinks_of $iterm] {
      if {[[[$sink getInst] getMaster] isBlock]} {
        set part lane_loads
      }
    }
    lappend $part $iterm
  }
  if {[llength $lane_loads] == 0 || [llength $flop_loads] == 0} continue
  foreach kind {lane flop} loads [list $lane_loads $flop_loads] {
    set arrival [part_arrival $loads $kind]
    lappend parts [list $tap $kind $loads $arrival]
    set target [expr {max($target, $arrival)}]
  }
}

set chains [lrepeat [llength $parts] {}]
for {set round 0} {$round < $balance_rounds} {incr round} {
  sta::worst_slack -max
  set changed 0
  set steps {}
  set index -1
  foreach part $parts chain $chains {
    incr index
    lassign $part tap kind loads start
    set count [llength $chain]
    set step $balance_step
    if {$count > 0} {
      set step [expr {max(1.0, ([part_arrival $loads $kind] - $start) / $count)}]
      lappend steps $step
    }
    set delta [expr {int(round(($target - $start) / $step)) - $count}]
    if {$delta > 0} {
      set tail [expr {$count > 0 ? [[[lindex $chain end] findITerm Y] getNet] : $tap}]
      lappend chain {*}[delay_chain $tail $loads $delta clk_balance]
    }
    for {set cut 0} {$cut < -$delta} {incr cut} {
      set last [lindex $chain end]
      set input [[$last findITerm A] getNet]
      set output [[$last findITerm Y] getNet]
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $last
      odb::dbNet_destroy $output
      set chain [lrange $chain 0 end-1]
    }
    lset chains $index $chain
    incr changed [expr {abs($delta)}]
  }
  if {[llength $steps] > 0} {
    stage_report $report [format "balance round %d: target %.1f ps, buffer delay %.1f to %.1f ps, %d buffers added or removed" \
      $round $target [tcl::mathfunc::min {*}$steps] [tcl::mathfunc::max {*}$steps] $changed]
  }
  if {$changed == 0} break
  detailed_placement
  estimate_parasitics -placement
}
stage_report $report "balance buffers: [llength [concat {*}$chains]]"
stage_report $report {*}[clock_balance_report $taps]
::flow_port::refresh
stage_report $report {*}[slack_report]
report_clock_skew -digits 1 > $build_dir/reports/cts_skew.txt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/cts_paths.txt

write_db $build_dir/5_cts.odb
