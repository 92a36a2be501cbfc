source flow/common/kit.tcl
source flow/ifec_lane/config.tcl
source flow/pin_order.tcl

set failures 0
proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc um {value} {
  return [ord::dbu_to_microns $value]
}
proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? [um $dx] * [um $dy] : 0.0}]
}

read_db $build_dir/4_place.odb

# UTILISATION AT THE FLOORPLAN
# Cells and taps over the core less the macros, for the netlist as synthesised and swapped to scan.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build_dir/2_floorplan.odb
set floorplan [[$floorplan_db getChip] getBlock]
set cells 0.0
set macros 0.0
foreach inst [$floorplan getInsts] {
  set area [box_area [$inst getBBox]]
  if {[[$inst getMaster] isBlock]} {
    set macros [expr {$macros + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set free [expr {[box_area [$floorplan getCoreArea]] - $macros}]
set target [expr {100.0 * $utilisation}]
set measured [expr {100.0 * $cells / $free}]
verdict utilisation [expr {abs($measured - $target) <= 0.5}] \
  [format "%.2f %% of %.1f um2 free area at the floorplan, target %.1f %%" $measured $free $target]

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [expr {$kit_row_height}]

# Test of the check itself: one macro turned and one east pin moved low.
if {[info exists ::env(CHECK_DAMAGE)]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MY"} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      break
    }
  }
  set pin [lindex [[$block findBTerm rst_lane_n] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set height [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x0 [ord::microns_to_dbu 20.0] $x1 [expr {[ord::microns_to_dbu 20.0] + $height}]
  puts "check damaged: a macro turned to R0, rst_lane_n moved to y = 20 um"
}

# MACRO ROW
# West to east: 3 bypass and 9 deinterleaver 128x64 in pairs facing each other (MY then R0), then
# the FIFO stack, its west column MY and its east column R0. All sit on one row at least the strip
# height above the core's south edge.
set free_placed [expr {[box_area $core]}]
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_placed [expr {$free_placed - [box_area [$inst getBBox]]}]
    lappend rams [list $inst [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
set strip_rows [expr {round($strip_share * $free_placed / [um [expr {[$core xMax] - [$core xMin]}]] / $row_height)}]
set strip_height [expr {$strip_rows * $row_height}]
set rams [lsort -integer -index 2 [lsort -integer -index 1 $rams]]
set wide {}
set stack {}
foreach entry $rams {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend wide $inst
  } else {
    lappend stack $inst
  }
}
set wide [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $wide]
set bad_orient {}
set index 0
foreach inst $wide {
  set expected [expr {$index % 2 ? "R0" : "MY"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  incr index
}
set stack_x [lsort -unique -integer [lmap inst $stack {[$inst getBBox] xMin}]]
foreach inst $stack {
  set expected [expr {[[$inst getBBox] xMin] == [lindex $stack_x 0] ? "MY" : "R0"}]
  if {[$inst getOrient] ne $expected} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
}
verdict macro_count [expr {[llength $wide] == 12 && [llength $stack] == 4 && [llength $stack_x] == 2}] \
  "[llength $wide] of 128x64, [llength $stack] of 32x46 in [llength $stack_x] columns"
verdict macro_orientation [expr {[llength $bad_orient] == 0}] \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "facing pairs MY and R0"}]

set bypass_order [lmap inst [lrange $wide 0 2] {string match $bypass_rams [$inst getName]}]
set rest_order [lmap inst [lrange $wide 3 end] {string match $bypass_rams [$inst getName]}]
set stack_east [expr {[llength $stack] && [lindex $stack_x 0] > [[[lindex $wide end] getBBox] xMin]}]
verdict macro_order [expr {$bypass_order eq {1 1 1} && 1 ni $rest_order && $stack_east}] \
  "bypass west, deinterleaver next, FIFO stack east"

set lowest [tcl::mathfunc::min {*}[lmap entry $rams {lindex $entry 2}]]
set above [expr {[um $lowest] - [um [$core yMin]]}]
set row_bottoms [lsort -unique [lmap inst $wide {[$inst getBBox] yMin}]]
verdict macro_row [expr {$above >= $strip_height - 1e-6 && [llength $row_bottoms] == 1}] \
  [format "%d row bottom(s), %.3f um above the south edge, strip %d rows (%.3f um)" \
    [llength $row_bottoms] $above $strip_rows $strip_height]

# KEEP-OUTS AND CHANNELS
# No cell within a macro's halo, and no channel filled above its cap.
lassign $macro_halo halo_x halo_y
set intruders 0
set halos {}
foreach entry $rams {
  set box [[lindex $entry 0] getBBox]
  lappend halos [list \
    [expr {[$box xMin] - [ord::microns_to_dbu $halo_x]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_y]}] \
    [expr {[$box xMax] + [ord::microns_to_dbu $halo_x]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_y]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [corners [$inst getBBox]]
  foreach halo $halos {
    if {[overlap $box $halo] > 0} {
      incr intruders
      break
    }
  }
}
verdict keep_out [expr {$intruders == 0}] "$intruders cells inside macro halos"

set fills {}
set over 0
set west_columns [lsort -unique -integer [lmap entry $rams {expr {[[lindex $entry 0] getOrient] eq "MY" ? [[[lindex $entry 0] getBBox] xMax] : -1}}]]
foreach west [lrange $west_columns 1 end] {
  set east [tcl::mathfunc::min {*}[lmap entry $rams {expr {[[[lindex $entry 0] getBBox] xMin] > $west ? [[[lindex $entry 0] getBBox] xMin] : 1e12}}]]
  set region [list [expr {$west + [ord::microns_to_dbu $halo_x]}] [lindex $row_bottoms 0] \
    [expr {$east - [ord::microns_to_dbu $halo_x]}] [expr {[lindex $row_bottoms 0] + [[[lindex $wide 0] getBBox] getDY]}]]
  set used 0.0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set used [expr {$used + [overlap [corners [$inst getBBox]] $region]}]
    }
  }
  lassign $region x0 y0 x1 y1
  set fill [expr {100.0 * $used / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  lappend fills [format %.0f $fill]
  if {$fill > $channel_density + 0.5} {
    incr over
  }
}
verdict channel_fill [expr {[llength $fills] == 7 && $over == 0}] \
  "[llength $fills] channels at $fills %, cap $channel_density %"

# PINS
# Each port on its edge in the listed order, east pins above the strip outline's midpoint.
set strip_middle [expr {([um [$die yMin]] + $strip_height + [um [$die yMax]]) / 2}]
set order [pin_order]
set listed 0
foreach edge {north east south} {
  set wrong {}
  set positions {}
  foreach name [dict get $order $edge] {
    incr listed
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend wrong "$name missing"
      continue
    }
    set box [$bterm getBBox]
    switch $edge {
      north { set on_edge [expr {[$box yMax] == [$die yMax]}]; lappend positions [$box xMin] }
      south { set on_edge [expr {[$box yMin] == [$die yMin]}]; lappend positions [$box xMin] }
      east {
        set on_edge [expr {[$box xMax] == [$die xMax] && [um [$box yMin]] > $strip_middle}]
        lappend positions [expr {-[$box yMin]}]
      }
    }
    if {!$on_edge} {
      lappend wrong $name
    }
  }
  set ordered [expr {$positions eq [lsort -integer $positions] && [llength [lsort -unique $positions]] == [llength $positions]}]
  verdict pins_$edge [expr {[llength $wrong] == 0 && $ordered}] [expr {[llength $wrong] \
    ? "off edge or misplaced: [lrange $wrong 0 5]" : "[llength $positions] pins in order[expr {$edge eq "east" ? [format ", all above %.3f um" $strip_middle] : ""}]"}]
}
verdict pins_listed [expr {$listed == [llength [$block getBTerms]] - 2}] \
  "$listed listed of [llength [$block getBTerms]] ports with VDD and VSS"

# LAYERS
# Signal pins on M4 and M5, supply pins on the M6 straps, nothing above M6.
set bad_layers {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set allowed [expr {[$bterm getSigType] in {POWER GROUND} ? {M6} : {M4 M5}}]
      if {$layer ni $allowed} {
        lappend bad_layers "[$bterm getName] $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        lappend bad_layers "[$net getName] [[$box getTechLayer] getName]"
      }
    }
  }
}
set settings_ok [expr {$max_layer eq "M6" && $grid_pin_layer eq "M6"}]
verdict layers [expr {[llength $bad_layers] == 0 && $settings_ok}] \
  [expr {[llength $bad_layers] ? [lrange $bad_layers 0 5] : "pins on M4 and M5, supply pins on M6, flow settings $min_layer to $max_layer"}]

# SCAN
# Every flop is a scan flop, and the chains from the scan_in ports reach every one exactly once
# and end at the scan_out ports. Buffers that repair added are followed.
proc follow {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend loads {*}[follow [$pin getNet]]
        }
      }
    } else {
      lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master]} {
    incr plain
  } elseif {[string match SDF* $master]} {
    incr scan_flops
  }
}
set lengths {}
set visited 0
set broken {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {1} {
    set next {}
    foreach load [follow $net] {
      lassign $load kind name pin
      if {$kind eq "pin" && $pin eq "SI"} {
        lappend next $name
      } elseif {$kind eq "port" && $name eq "scan_out\[$chain\]"} {
        set ended 1
      }
    }
    if {$ended || [llength $next] != 1} break
    incr length
    set net [[[$block findInst [lindex $next 0]] findITerm QN] getNet]
  }
  if {!$ended} {
    lappend broken $chain
  }
  lappend lengths $length
  incr visited $length
}
verdict scan_flops [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict scan_chains [expr {[llength $broken] == 0 && $visited == $scan_flops && $longest <= 1.05 * $shortest + 1}] \
  "$scan_chains chains of $shortest to $longest flops, $visited of $scan_flops reached[expr {[llength $broken] ? ", broken: $broken" : ""}]"

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
