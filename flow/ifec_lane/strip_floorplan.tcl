source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set report $build_dir/reports/floorplan.txt
file delete $report

if {$variant ne "strip"} {
  error "the strip floorplan writes the strip variant only, not $variant"
}
read_db $strip_base_dir/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# STRIP SIZE
# As the base floorplan derives it: the share of the free area in whole rows of the core's width.
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set macro_area 0.0
set macro_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
  set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
}
set core_width [um [$core dx]]
set base_free [expr {$core_width * [um [$core dy]] - $macro_area}]
set strip_rows [expr {round($strip_share * $base_free / $core_width / $kit_row_height)}]
set strip_height [expr {$strip_rows * $kit_row_height}]
set strip [ord::microns_to_dbu $strip_height]

# The register files keep their places and so must already stand at least the strip above the
# core's south edge.
if {$macro_bottom - [$core yMin] < $strip} {
  error [format "macro row %.3f um above the core's south edge, below the strip of %.3f um" \
    [um [expr {$macro_bottom - [$core yMin]}]] $strip_height]
}

# OUTLINE
# The base's frame is kept: the die now starts at the strip's height, so that north and east pins
# keep their coordinates.
set south [expr {[$die yMin] + $strip}]
set core_south [expr {[$core yMin] + $strip}]
$block setDieArea [odb::Rect x [$die xMin] $south [$die xMax] [$die yMax]]
$block setCoreArea [odb::Rect x [$core xMin] $core_south [$core xMax] [$core yMax]]

# ROWS AND TAPS
set rows_removed 0
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] < $core_south} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
set taps_removed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  if {[[$inst getBBox] yMin] < $core_south} {
    odb::dbInst_destroy $inst
    incr taps_removed
  }
}

# TRACKS
# Each grid starts at its first line inside the new die, on the base's pitch and phase.
foreach grid [$block getTrackGrids] {
  set layer [$grid getTechLayer]
  set patterns_x {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend patterns_x [$grid getGridPatternX $i]
  }
  set patterns_y {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lassign [$grid getGridPatternY $i] origin count step
    set skipped [expr {$origin < $south ? ($south - $origin + $step - 1) / $step : 0}]
    lappend patterns_y [list [expr {$origin + $skipped * $step}] [expr {$count - $skipped}] $step]
  }
  odb::dbTrackGrid_destroy $grid
  set grid [odb::dbTrackGrid_create $block $layer]
  foreach pattern $patterns_x {
    $grid addGridPatternX {*}$pattern
  }
  foreach pattern $patterns_y {
    $grid addGridPatternY {*}$pattern
  }
}

# SOUTH PINS
# Moved up with the edge, in their order and at their x.
set moved 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMin] != [$die yMin]} continue
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [expr {[$box yMin] + $strip}] [$box xMax] [expr {[$box yMax] + $strip}]]
      odb::dbBox_destroy $box
      odb::dbBox_create $pin $layer {*}$shape
      incr moved
    }
  }
}

# INPUT BAND
# A partial blockage, which the placement stage removes after global placement as it does the
# channels' caps.
lassign $strip_input_band band_width band_depth
set band [odb::dbBlockage_create $block [$core xMin] [expr {[$core yMax] - [ord::microns_to_dbu $band_depth]}] \
  [expr {[$core xMin] + [ord::microns_to_dbu $band_width]}] [$core yMax]]
$band setMaxDensity $strip_input_density

# CHECKS
set placed 0
set outside 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  incr placed
  set box [$inst getBBox]
  if {[$box yMin] < $core_south && ![[$inst getMaster] isBlock]} {
    incr outside
    puts "below the core: [$inst getName]"
  }
}
if {$outside} {
  error "$outside placed cells lie below the strip's core"
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core [$block getCoreArea]
set free [expr {$core_width * [um [$core dy]] - $macro_area}]
stage_report $report \
  [format "strip: %d rows, %.3f um, from the base's free area of %.1f um2" $strip_rows $strip_height $base_free] \
  [format "die: %.3f x %.3f um, from y = %.3f um in the base's frame" [um [$die dx]] [um [expr {[$die yMax] - $south}]] [um $south]] \
  [format "core: %.3f x %.3f um, free %.1f um2 (%.2f %% less)" $core_width [um [$core dy]] $free [expr {100.0 * (1 - $free / $base_free)}]] \
  [format "utilisation: %.1f %% (cells and taps %.1f um2)" [expr {100.0 * $cell_area / $free}] $cell_area] \
  "rows removed: $rows_removed, taps removed: $taps_removed, south pin shapes moved: $moved" \
  [format "input band: %.1f x %.1f um at the north-west corner, capped at %d %%" $band_width $band_depth $strip_input_density] \
  [format "macro row: %.3f um above the core's south edge" [um [expr {$macro_bottom - $core_south}]]]

write_db $build_dir/2_floorplan.odb
