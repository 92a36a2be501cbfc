source flow/common/views.tcl
source flow/common/scan.tcl
source flow/ifec_lane/config.tcl
source flow/pin_order.tcl
set_thread_count $threads
set report $build_dir/reports/floorplan.txt
file delete $report

# NETLIST
read_kit_lefs [concat $synth_vt $other_vt] $macro_names
read_kit_libs [concat $synth_vt $other_vt] $macro_names
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# SCAN FLOPS
set swapped [scan_swap $block $scan_swap scan_en]
stage_report $report "scan flops: $swapped"

# MEASURED AREA
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 16} {
  error "expected 16 register files, found [llength $macros]"
}

# MACRO ROW
# Facing pairs put their pins on a shared channel: the west RAM mirrored (pins east), the east one
# upright (pins west). Pairs stand back to back. The FIFO RAMs stand two high in one such pair.
proc macro_group {master pattern} {
  set found {}
  foreach inst $::macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set bypass [macro_group fakeregfile_128x64 $bypass_rams]
set wide $bypass
foreach name [macro_group fakeregfile_128x64 *] {
  if {$name ni $bypass} {
    lappend wide $name
  }
}
set fifo [macro_group fakeregfile_32x46 *]
if {[llength $bypass] != 3 || [llength $wide] != 12 || [llength $fifo] != 4} {
  error "register files: [llength $bypass] bypass and [llength $wide] 128x64 in all, [llength $fifo] 32x46"
}
set wide_master [[[$block findInst [lindex $wide 0]] getMaster] getName]
set fifo_master [[[$block findInst [lindex $fifo 0]] getMaster] getName]
set wide_width [ord::dbu_to_microns [[[ord::get_db] findMaster $wide_master] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $wide_master] getHeight]]
set fifo_width [ord::dbu_to_microns [[[ord::get_db] findMaster $fifo_master] getWidth]]
set fifo_height [ord::dbu_to_microns [[[ord::get_db] findMaster $fifo_master] getHeight]]
set channels [concat [lrepeat 6 $pair_channel] $stack_channel]
set row_width [expr {12 * $wide_width + 2 * $fifo_width + [tcl::mathop::+ {*}$channels]}]

# CORE SIZE
# The core is the outline frozen with the RTL (core_size, config.tcl), which standard cells and
# taps filled to 50 % at the freeze; the stage stops if they now fill more than utilisation_max of
# its free area. Without core_size (UTILISATION set for a trial) it is sized as at the freeze:
# taps are counted as cells, the free area is the cells over the utilisation, the core is that and
# the macros, and its width is at least the macro row's.
set tap_area [expr {[ord::dbu_to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]] * $kit_row_height}]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
  set rows [expr {round($core_height / $kit_row_height)}]
  set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
  if {$core_width < $row_width} {
    error [format "core of %.3f um is narrower than the macro row's %.3f um" $core_width $row_width]
  }
  set fill [expr {($cell_area + $taps * $tap_area) / ($core_width * $core_height - $macro_area)}]
  if {$fill > $utilisation_max} {
    error [format "cells and taps fill %.1f %% of the frozen outline's free area, over %.1f %%" \
      [expr {100.0 * $fill}] [expr {100.0 * $utilisation_max}]]
  }
} else {
  set core_height 80.0
  for {set pass 0} {$pass < 4} {incr pass} {
    set rows [expr {round($core_height / $kit_row_height)}]
    set core_width [expr {max($row_width, sqrt($aspect * ($cell_area / $utilisation + $macro_area)))}]
    set taps [expr {$rows * (int(ceil($core_width / $tap_distance)) + 2)}]
    set free [expr {($cell_area + $taps * $tap_area) / $utilisation}]
    set core_width [expr {max($row_width, sqrt($aspect * ($free + $macro_area)))}]
    set core_width [expr {ceil($core_width / $kit_site_width) * $kit_site_width}]
    set core_height [expr {round(($free + $macro_area) / $core_width / $kit_row_height) * $kit_row_height}]
  }
}
set free [expr {$core_width * $core_height - $macro_area}]
set strip_rows [expr {round($strip_share * $free / $core_width / $kit_row_height)}]
set strip_height [expr {$strip_rows * $kit_row_height}]
set macro_rows [expr {max($strip_rows, $strip_rows_min)}]
if {($macro_rows + 4) * $kit_row_height + $macro_height > $core_height / 2} {
  error [format "core of %.1f um is too short for the macro row" $core_height]
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
stage_report $report \
  [format "standard cells: %.1f um2, macros: %.1f um2, taps: %d (%.1f um2)" $cell_area $macro_area $taps [expr {$taps * $tap_area}]] \
  [format "core: %.3f x %.3f um, free %.1f um2, utilisation %.1f %%" $core_width $core_height $free [expr {100.0 * ($cell_area + $taps * $tap_area) / $free}]] \
  [format "die: %.3f x %.3f um" $die_width $die_height] \
  [format "strip: %d rows, %.3f um, free area less %.1f %%" $strip_rows $strip_height [expr {100.0 * $strip_height * $core_width / $free}]]

# MACRO PLACEMENT
# Width beyond the row's own goes evenly to the channels.
set spare [expr {($core_width - $row_width) / [llength $channels]}]
set macro_y [expr {$core_margin + $macro_rows * $kit_row_height}]
set x $core_margin
set channel_boxes {}
for {set pair 0} {$pair < 6} {incr pair} {
  set channel [expr {[lindex $channels $pair] + $spare}]
  place_macro -macro_name [lindex $wide [expr {2 * $pair}]] -location [list $x $macro_y] -orientation MY
  set x [expr {$x + $wide_width}]
  lappend channel_boxes [list $x $macro_y [expr {$x + $channel}] [expr {$macro_y + $macro_height}]]
  set x [expr {$x + $channel}]
  place_macro -macro_name [lindex $wide [expr {2 * $pair + 1}]] -location [list $x $macro_y] -orientation R0
  set x [expr {$x + $wide_width}]
}
set channel [expr {[lindex $channels 6] + $spare}]
place_macro -macro_name [lindex $fifo 0] -location [list $x $macro_y] -orientation MY
place_macro -macro_name [lindex $fifo 1] -location [list $x [expr {$macro_y + $fifo_height}]] -orientation MY
set x [expr {$x + $fifo_width}]
lappend channel_boxes [list $x $macro_y [expr {$x + $channel}] [expr {$macro_y + 2 * $fifo_height}]]
set x [expr {$x + $channel}]
place_macro -macro_name [lindex $fifo 2] -location [list $x $macro_y] -orientation R0
place_macro -macro_name [lindex $fifo 3] -location [list $x [expr {$macro_y + $fifo_height}]] -orientation R0
foreach inst $macros {
  $inst setPlacementStatus FIRM
}
stage_report $report [format "macro row: %.3f um wide at y = %.3f um, channels %.2f um over their minimum" \
  $row_width $macro_y $spare]

# HALOS AND CHANNELS
# Channels hold the read registers, address drivers and hold buffers of their pair, and are
# capped at 55 % so that global routing does not overflow at their mouths.
lassign $macro_halo halo_x halo_y
foreach inst $macros {
  odb::dbBox_create $inst [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y] \
    [ord::microns_to_dbu $halo_x] [ord::microns_to_dbu $halo_y]
}
foreach box $channel_boxes {
  lassign $box x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$x0 + $halo_x}]] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu [expr {$x1 - $halo_x}]] [ord::microns_to_dbu $y1]]
  $blockage setMaxDensity $channel_density
}

# NORTH BAND
lassign $rx_span rx_start rx_end
set core [$block getCoreArea]
set blockage [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$rx_start * $die_width}]] \
  [expr {[$core yMax] - [ord::microns_to_dbu $north_band]}] \
  [ord::microns_to_dbu [expr {$rx_end * $die_width}]] [$core yMax]]
$blockage setMaxDensity $north_density

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
proc place_edge {names layer side positions} {
  global pin_depth die_width die_height
  set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  foreach name $names position $positions {
    switch $side {
      north { set location [list $position [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
      south { set location [list $position [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
      east { set location [list [expr {$die_width - $pin_depth / 2}] $position]; set size [list $pin_depth $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}

# Positions on the layer's tracks: a whole number of tracks between neighbours.
proc track_positions {count start span layer} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set step [expr {max(2, int($span / max(1, $count - 1) / $pitch)) * $pitch}]
  set first [expr {round($start / $pitch) * $pitch}]
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $step}]
  }
  return $positions
}

set order [pin_order]
set north [dict get $order north]
set clock_index [lsearch $north clk_lane]
set rx [lrange $north 0 [expr {$clock_index - 1}]]
set rsd [lrange $north [expr {$clock_index + 1}] end]
lassign $rsd_span rsd_start rsd_end
place_edge $rx $pin_layer_ns north [track_positions [llength $rx] \
  [expr {$rx_start * $die_width}] [expr {($rx_end - $rx_start) * $die_width}] $pin_layer_ns]
place_edge clk_lane $pin_layer_ns north [track_positions 1 \
  [expr {($rx_end + $rsd_start) / 2 * $die_width}] 0 $pin_layer_ns]
place_edge $rsd $pin_layer_ns north [track_positions [llength $rsd] \
  [expr {$rsd_start * $die_width}] [expr {($rsd_end - $rsd_start) * $die_width}] $pin_layer_ns]

# East pins stay above the midpoint of the strip revision's outline, listed from the north.
set strip_middle [expr {($strip_height + $die_height) / 2}]
set east [dict get $order east]
set east_low [expr {$strip_middle + $east_above_mid}]
set east_positions [lreverse [track_positions [llength $east] $east_low \
  [expr {([llength $east] - 1) * $east_pitch}] $pin_layer_ew]]
place_edge $east $pin_layer_ew east $east_positions

set south [dict get $order south]
place_edge $south $pin_layer_ns south [track_positions [llength $south] \
  [expr {0.02 * $die_width}] [expr {0.96 * $die_width}] $pin_layer_ns]
stage_report $report \
  [format "east pins: %.3f to %.3f um, strip outline midpoint %.3f um" \
    [lindex $east_positions end] [lindex $east_positions 0] $strip_middle]

# CHECKS
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced
    puts "unplaced pin [$bterm getName]"
  }
}
if {$unplaced} {
  error "$unplaced pins are not in the pin order"
}
report_design_area

write_db $build_dir/2_floorplan.odb
