source flow/ifec_top/config.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  return inside
}

# A port bit by its plain name, as bus ports are stored, else with escaped brackets, as ports
# that synthesis split into bits are.
proc find_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}

proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return NULL
}

# DAMAGE
# A copy with one channel too wide and one output pin on the wrong edge, to see the check fail.
if {[info exists ::env(CHECK_DAMAGE)]} {
  set inst [$block findInst u_lane5]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [ord::microns_to_dbu 4.0]}] $y
  set box [pin_box [$block findBTerm rsd3_valid]]
  set layer [$box getTechLayer]
  set pin [lindex [[$block findBTerm rsd3_valid] getBPins] 0]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] / 2}] [expr {[$die yMax] - 240}] \
    [expr {[$die xMax] / 2 + 24}] [$die yMax]
  puts "check: damaged copy, u_lane5 moved 4 um east and rsd3_valid moved to the north edge"
}

# CHANNELS
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ifec_lane"} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] {lindex $entry 1}]
verdict partitions [expr {[llength $lanes] == $lane_count}] "[llength $lanes] of $lane_count placed"
set names [lmap inst $lanes {$inst getName}]
set expected {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend expected u_lane$lane
}
verdict order [expr {$names eq $expected}] "west to east: $names"
set rows [lsort -unique [lmap inst $lanes {[$inst getBBox] yMin}]]
verdict row [expr {[llength $rows] == 1}] "partitions on [llength $rows] row(s)"
set turned [lmap inst $lanes {if {[$inst getOrient] ne "R0"} {$inst getName} else continue}]
verdict orientation [expr {[llength $turned] == 0}] "not R0: [expr {[llength $turned] ? $turned : {none}}]"
for {set index 1} {$index < [llength $lanes]} {incr index} {
  set west [lindex $lanes [expr {$index - 1}]]
  set east [lindex $lanes $index]
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  verdict "channel [$west getName]-[$east getName]" [expr {$gap > 0 && $gap <= 10.0}] [format "%.3f um, limit 10" $gap]
}

# PIN SIDES
set rules {
  eq*_* north
  clk_lane north
  rsd*_* east
  reg_* west
  clk_reg west
  rst_* west
  scan_en west
  {scan_in\[19\]} west
  {scan_out\[19\]} west
  scan_* south
  test_mode west
}
set wrong {}
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  set edge [expr {$box eq "NULL" ? "unplaced" : [edge_of $box]}]
  set expected ""
  foreach {pattern side} $rules {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$expected eq ""} {
    lappend unmatched $name
  } elseif {$edge ne $expected} {
    lappend wrong "$name ($edge)"
  }
}
verdict "pin sides" [expr {[llength $wrong] == 0 && [llength $unmatched] == 0}] \
  "[llength $wrong] on the wrong edge [lrange $wrong 0 4], [llength $unmatched] without a rule [lrange $unmatched 0 4]"

# Each equalizer bit must stand exactly above the partition pin that it feeds.
set misplaced {}
set compared 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^rx_(soft|valid)(.*)$} $pin -> field index]} continue
    set bterm [find_port "eq${lane}_$field$index"]
    set top_box [pin_box $bterm]
    set lane_box [$iterm getBBox]
    incr compared
    if {[$top_box xMin] + [$top_box xMax] != [$lane_box xMin] + [$lane_box xMax]} {
      lappend misplaced "eq${lane}_$field$index"
    }
  }
}
verdict "north alignment" [expr {$compared > 0 && [llength $misplaced] == 0}] \
  "$compared pins compared, [llength $misplaced] off their partition pin [lrange $misplaced 0 4]"

set clock_box [pin_box [$block findBTerm clk_lane]]
set centre_west [[[$block findInst u_lane3] getBBox] xMax]
set centre_east [[[$block findInst u_lane4] getBBox] xMin]
verdict "clock pin" [expr {[$clock_box xMin] >= $centre_west && [$clock_box xMax] <= $centre_east}] \
  [format "clk_lane at x %.3f, channel between lanes 3 and 4 %.3f to %.3f" [um [$clock_box xMin]] [um $centre_west] [um $centre_east]]

# ROUTING LAYERS
set tech [ord::get_db_tech]
set limit [[$tech findLayer $max_layer] getRoutingLevel]
verdict "signal layer setting" [expr {$limit <= [[$tech findLayer M7] getRoutingLevel]}] "max_layer $max_layer, top M7"
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $bterm]
  if {$box ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
    lappend high [$bterm getName]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  foreach shape [[$net getWire] getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
verdict "signal layers" [expr {[llength $high] == 0}] "[llength $high] signal pins or nets above $max_layer [lrange $high 0 4]"
foreach net {VDD VSS} {
  set layers {}
  set supply [$block findNet $net]
  if {$supply ne "NULL"} {
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict "supply $net" [expr {"M8" in $layers && "M9" in $layers}] "layers $layers"
}

if {$failures} {
  puts "check channels: $failures failed"
  exit 1
}
puts "check channels: all passed"
