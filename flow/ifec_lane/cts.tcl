source flow/common/views.tcl
source flow/common/scan.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set report $build_dir/reports/cts.txt
file delete $report

read_db $build_dir/4_place.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

# CONSTRAINTS
# As at placement: scan_en and test_mode free, their own paths cut. OpenSTA's exception commands
# fail inside a procedure, so these lines stand twice.
read_sdc flow/ifec_lane/func.sdc
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_dont_use $resize_dont_use
foreach vt $other_vt {
  set_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
}
kit_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# RAM CLOCK PINS
# The tree builder would give the RAMs a tree of their own, which arrives far from the flops'.
# Their clock pins leave the net now and join the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {rclk wclk}} {
      lappend ram_clocks [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# TREE
# Dummy loads are left out, since the tree builder finds no layout for its inverter (CTS-0118).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -dont_use_dummy_load
set_propagated_clock [all_clocks]

# Leaves are the nets of the tree that clock flops, found through every buffer below the RAM's
# old net, with the place of their driver.
proc clock_leaves {net} {
  set leaves {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getLocation]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$pin getNet]]
        }
      }
    } elseif {[string match SDF* $master] && $driver ne ""} {
      set leaf [list $net {*}$driver]
    }
  }
  if {[info exists leaf]} {
    lappend leaves $leaf
  }
  return $leaves
}

# Each RAM takes its clock from higher up the tree than the flops that feed it, because it holds its
# inputs for 50 ps, through a buffer of its own beside its pins, because its two clock pins load
# 50 fF. Its read path gains the same time.
set rams {}
foreach entry $ram_clocks {
  lassign $entry iterm name
  dict lappend rams [[$iterm getInst] getName] $entry
}
# Centres of the M5 VDD straps, and the offset from one to the middle of its VDD and VSS pair.
set vdd_straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]
lassign $m5_strap strap_width strap_spacing
set pair_offset [ord::microns_to_dbu [expr {($strap_width + $strap_spacing) / 2}]]

set core_y [[$block getCoreArea] yMin]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo_x [ord::microns_to_dbu [lindex $macro_halo 0]]
    set halo_y [ord::microns_to_dbu [lindex $macro_halo 1]]
    lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set taken_straps {}
# Boxes that a RAM clock buffer may not overlap: fixed cells (taps, row ends), the RAMs with their
# halos, and the buffers placed before it.
set fixed_boxes $macro_boxes
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
# The spot {x y orientation} on a row, at or above y (or the row nearest y, if near), whose sites
# cover the cell within ten sites of x, clear of every fixed box.
proc ram_buffer_spot {x width y near} {
  global block fixed_boxes
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {!$near && [$box yMin] < $y} continue
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    set row [lindex $entry 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    set snapped [expr {$origin + round(double($x - $origin) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
      set x0 [expr {$snapped + $step * $site}]
      set x1 [expr {$x0 + $width}]
      if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
      set y0 [$box yMin]
      set y1 [$box yMax]
      set free 1
      foreach other $fixed_boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
          set free 0
          break
        }
      }
      if {$free} {
        return [list $x0 $y0 [$row getOrient]]
      }
    }
  }
  return ""
}

set joined 0
dict for {ram entries} $rams {
  lassign [lindex $entries 0] iterm name
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaves [$block findNet $name]] {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register leaf under $ram clock net $name"
  }
  for {set level 0} {$level < $ram_clock_lift} {incr level} {
    set driver ""
    foreach driver_pin [$best getITerms] {
      if {[$driver_pin isOutputSignal]} {
        set driver [$driver_pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set best [[$driver findITerm A] getNet]
  }

  # insert_buffer crashes on this flat netlist while naming the buffer, so it is made in the database.
  set outline [[$block findInst $ram] getBBox]
  set side [expr {abs($x - [$outline xMax]) < abs($x - [$outline xMin]) ? 1 : -1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $ram_clock_buffer] "clkbuf_ram_$joined"]
  set net [odb::dbNet_create $block "clk_ram_$joined"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  # The buffer, the largest current on its rows, sits on an M5 supply strap pair: 1.5 um from the
  # pin it stood at the end of rows fed from a strap 5 um away, and dropped 1.77 % (run
  # lane-base-6). The VDD strap nearest to the offset is taken, clear of the RAM's halo.
  set width [[$buffer getMaster] getWidth]
  set target [expr {$x + $side * [ord::microns_to_dbu $ram_clock_buffer_offset]}]
  # Each buffer above a row of RAMs takes a strap pair of its own: two on one pair, or 3.5 um apart
  # after legalising, dropped 1.02 % at sign-off (lane-base-15, clkbuf_ram_2 and 3 of a facing
  # pair).
  set clear [expr {[ord::microns_to_dbu [lindex $macro_halo 0]] + $width / 2}]
  set centre ""
  foreach strap $vdd_straps {
    if {$side * ($strap - $x) < $clear || [dict exists $taken_straps "$strap [$outline yMax]"]} continue
    if {$centre eq "" || abs($strap - $target) < abs($centre - $target)} {
      set centre $strap
    }
  }
  if {$centre eq ""} {
    error "no free M5 VDD strap beside $ram"
  }
  dict set taken_straps "$centre [$outline yMax]" 1
  set centre [expr {$centre + $pair_offset}]

  # Rows in the channels are cut short by the RAMs, so the buffer goes to the first whole row
  # above the RAM's halo where no other RAM stands: the channel rows at the clock pins dropped
  # 1.77 % in lane-base-6. It is placed FIRM, on a site of that row in the row's orientation, so
  # that legalising moves the cells round it: left PLACED, legalising took one down into a channel
  # row (0.760 % estimated at clkbuf_ram_7, lane-base-16's first try).
  set left [expr {$centre - $width / 2}]
  set row_y [expr {[$outline yMax] + [ord::microns_to_dbu [lindex $macro_halo 1]]}]
  set row_y [expr {$core_y + int(ceil(double($row_y - $core_y) / $row_height)) * $row_height}]
  set blocked 0
  foreach other $macro_boxes {
    lassign $other x0 y0 x1 y1
    if {$left < $x1 && $left + $width > $x0 && $row_y < $y1 && $row_y + $row_height > $y0} {
      set blocked 1
    }
  }
  if {$blocked} {
    set row_y $y
  }
  set spot [ram_buffer_spot $left $width $row_y $blocked]
  if {$spot eq ""} {
    error "no free site for the clock buffer of $ram near its strap pair"
  }
  lassign $spot left row_y orient
  lappend fixed_boxes [list $left $row_y [expr {$left + $width}] [expr {$row_y + $row_height}]]
  $buffer setOrient $orient
  $buffer setLocation $left $row_y
  $buffer setPlacementStatus FIRM
  foreach entry $entries {
    [lindex $entry 0] connect $net
  }
  incr joined
}
stage_report $report "RAM clock buffers, $ram_clock_lift levels above the nearest register leaf: $joined"

# TIMING REPAIR
# Budgets now count from the registers' mean clock arrival, so the constraints are read again.
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
set_max_fanout $max_fanout [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# CLOCK BUFFERS ON STRAPS
# The tree's buffers draw the largest currents, and a rail between two strap pairs feeds a cell
# through up to 2.7 um of M1 and M2. Each buffer moves onto the nearest pair, where the via stacks
# meet its rails.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_ram_* [$inst getName]]} continue
  set width [[$inst getMaster] getWidth]
  lassign [$inst getLocation] x y
  set centre [expr {$x + $width / 2}]
  set nearest ""
  foreach strap $vdd_straps {
    set pair [expr {$strap + $pair_offset}]
    if {$nearest eq "" || abs($pair - $centre) < abs($nearest - $centre)} {
      set nearest $pair
    }
  }
  $inst setLocation [expr {$nearest - $width / 2}] $y
  incr moved
}
stage_report $report "clock buffers moved onto strap pairs: $moved"
estimate_parasitics -placement

# SCAN CHAINS
set lengths [scan_restitch $block $scan_chains {scan_in[%d]} {scan_out[%d]} 1]
stage_report $report "scan chains by clock leaf: [llength $lengths], lengths $lengths"
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
estimate_parasitics -placement

foreach vt $other_vt {
  unset_dont_use [get_lib_cells */*_ASAP7_75t_$vt]
}
set_dont_use $resize_dont_use
repair_timing -setup -setup_margin 0
# Shift paths join flops of differently gated trees, so hold takes more buffers than the default
# cap of 20 % of the instances allows.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
stage_report $report \
  "setup WNS (ps): [sta::format_time [sta::worst_slack_cmd max] 1]" \
  "setup TNS (ps): [sta::format_time [sta::total_negative_slack_cmd max] 1]" \
  "hold WNS (ps): [sta::format_time [sta::worst_slack_cmd min] 1]" \
  "hold TNS (ps): [sta::format_time [sta::total_negative_slack_cmd min] 1]" \
  "cells: $cells" \
  [format "SLVT: %d cells, %.1f %%" $slvt [expr {100.0 * $slvt / $cells}]]
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build_dir/reports/cts_paths.txt

write_db $build_dir/5_cts.odb
write_def $build_dir/5_cts.def
