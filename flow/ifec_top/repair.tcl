source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
set_thread_count $threads
set report $build_dir/reports/repair.txt
file delete $report

read_db $build_dir/5_cts.odb
set block [ord::get_db_block]
read_top_views
set ::clock_tree_built 1
source flow/ifec_top/flow_sdc.tcl
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
::flow_port::refresh
stage_report $report "before repair:" {*}[slack_report]

# SLEW AND LOAD
# With a margin and a fanout bound: on the placement estimate no pin was over, while sign-off's
# extraction of run top-base-11 gave up to 0.349 ns against 0.32 on 19 pins.
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
estimate_parasitics -placement

# USEFUL SKEW
# A flop that misses setup at D while every path it starts has time to spare takes a later clock,
# through a chain of balance buffers between its leaf and its clock pin. These are mostly flops at
# the centre that take a far partition's outputs over 700 um of wire. Flops on port paths keep
# their clock, since port budgets count from the mean arrival. Each buffer counts at the measured
# mean delay of the tree's balance buffers.
set skew_step [balance_buffer_delay]
stage_report $report [format "balance buffer delay: %.1f ps" $skew_step]
set skewed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [on_port_path $inst]} continue
  set name [$inst getName]
  set capture [get_property [get_pins $name/D] slack_max]
  if {$capture >= 0} continue
  set launch [get_property [get_pins $name/QN] slack_max]
  set count [expr {int(min($skew_margin - $capture, $launch - $skew_margin) / $skew_step)}]
  if {$count > 0} {
    lappend skewed [list $inst $count]
  }
}
foreach entry $skewed {
  lassign $entry inst count
  set clock [$inst findITerm CLK]
  delay_chain [$clock getNet] [list $clock] $count clk_skew
}
stage_report $report "flops with a later clock: [llength $skewed], $::delay_cells buffers"
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# The other way round: a flop that misses setup on the paths it starts while its own D has time to
# spare takes an earlier clock, from a net higher up its own clock branch (a node of the balance
# chain or of the tree above its leaf), by no more than its D setup slack allows. These are the
# registered broadcasts at the centre, whose 700 um of wire to the far partitions does not fit
# after the balanced clock. The hold repair below pads the short paths that the earlier launch
# opens. A node whose driver lies further than leaf_reach from the flop is taken through a balance
# buffer of its own beside the flop, counted at the buffers' mean delay: joined to such nets
# directly, two flops of u_south_b_lane7 hung 100 um below their driver in the spine and two of
# u_east_lane7 95 um east of theirs (131 and 106 ps of clock slew at SS on the placement's
# estimate, top-base-23).
proc clock_branch {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set arrival [get_property [get_pins "[$inst getName]/Y"] arrival_max_rise]
    lappend branch [list $net $arrival]
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}
proc clock_driver_far {net iterm} {
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    return 0
  }
  lassign [$driver getLocation] driver_x driver_y
  lassign [[$iterm getInst] getLocation] x y
  return [expr {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu $::leaf_reach]}]
}
set early {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [on_port_path $inst]} continue
  set name [$inst getName]
  set launch [get_property [get_pins $name/QN] slack_max]
  if {$launch >= 0} continue
  set capture [get_property [get_pins $name/D] slack_max]
  set shift [expr {min($skew_margin - $launch, $capture - $skew_margin)}]
  if {$shift < $skew_step} continue
  set clock [$inst findITerm CLK]
  set now [get_property [get_pins $name/CLK] arrival_max_rise]
  set chosen ""
  foreach node [clock_branch $clock] {
    lassign $node net arrival
    set far [clock_driver_far $net $clock]
    set reach [expr {$arrival + ($far ? $skew_step : 0.0)}]
    if {$reach <= $now - $shift + $skew_step / 2} {
      set chosen [list $net [expr {$now - $reach}] $far]
      break
    }
  }
  if {$chosen ne ""} {
    lappend early [list $clock {*}$chosen]
  }
}
set moved 0.0
set early_master [[ord::get_db] findMaster $balance_buffer]
set early_buffers 0
foreach entry $early {
  lassign $entry clock net shift far
  $clock disconnect
  if {$far} {
    set buffer [odb::dbInst_create $block $early_master "clk_early_$early_buffers"]
    set output [odb::dbNet_create $block "clk_early_$early_buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    lassign [[$clock getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr early_buffers
  }
  $clock connect $net
  set moved [expr {max($moved, $shift)}]
}
stage_report $report [format "flops with an earlier clock: %d, up to %.1f ps, %d through a buffer beside the flop" \
  [llength $early] $moved $early_buffers]
estimate_parasitics -placement

# SETUP AND HOLD
repair_timing -setup -setup_margin $setup_margin
# The kit's delay cells are barred with every *xp* cell, but hold on the equalizer inputs, which
# run straight into the partitions, takes one a bit.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
stage_report $report "after repair:" {*}[slack_report]
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/repair_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/repair_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/repair_electrical.txt

write_db $build_dir/5_repair.odb
