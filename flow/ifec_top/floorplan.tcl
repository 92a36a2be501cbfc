source flow/common/views.tcl
source flow/common/scan.tcl
source flow/pin_order.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/anchors.tcl
set_thread_count $threads

# NETLIST AND VIEWS
read_kit_lefs $synth_vt {}
read_lef $lane_lef
read_kit_libs $synth_vt {}
read_verilog $build_dir/synth.v
link_design $design
set block [ord::get_db_block]

# DIE
# The row pitch keeps every partition on the top's M5 tracks and site grid, so that the north
# pins above it line up with its own.
set lane_master [[ord::get_db] findMaster ifec_lane]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
# The strip revision's partition is strip_height shorter at its south edge. The row is laid out as
# for the base's partition, and then the die loses strip_die_cut at the south while every
# partition's north edge, the spine and the north and east pins keep their places under the die's
# north edge; strip_die_cut is a whole number of rows and of M4 tracks, so that they stay on the
# base's grids.
set strip [expr {$variant eq "strip"}]
set strip_lift [expr {$strip ? $strip_height : 0.0}]
set base_lane_height [expr {$lane_height + $strip_lift}]
# Pin shapes stand in the abstract's own frame; its ORIGIN (the strip's abstract keeps the base's
# frame, ORIGIN 0 -5.67) brings them to the partition's lower-left corner, where it is placed.
lassign [$lane_master getOrigin] origin_x origin_y
set track_grid 0.432
set lane_pitch [expr {ceil(($lane_width + $channel) / $track_grid) * $track_grid}]
if {$lane_pitch - $lane_width > 10.0} {
  error "partition pitch [format %.3f $lane_pitch] leaves a channel over 10 um"
}
set lane_x0 [snap $edge_margin $track_grid]

# The partition's north pins need not sit on the M5 grid of its own origin, so the row moves east
# by whole sites until they fall on the top's M5 tracks (offset 0.012 um, pitch 0.048 um).
set pin_x ""
foreach mterm [$lane_master getMTerms] {
  if {[string match rx_soft* [$mterm getName]]} {
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2 + $origin_x}]
    break
  }
}
if {$pin_x eq ""} {
  error "ifec_lane has no rx_soft pin"
}
set site_dbu [dbu $kit_site_width]
set shift ""
for {set sites 0} {$sites < 8} {incr sites} {
  if {($sites * $site_dbu + $pin_x - [dbu 0.012]) % [dbu 0.048] == 0} {
    set shift [expr {$sites * $kit_site_width}]
    break
  }
}
if {$shift eq ""} {
  error "no site shift brings the partition's north pins onto the M5 tracks"
}
set lane_x0 [expr {$lane_x0 + $shift}]
set lane_y [snap $south_channel [expr {$kit_row_height * 8}]]

# Its east pins need not sit on the M4 grid of its own origin either, so the row moves up by part
# of a track until they fall on the top's M4 tracks (offset 0.012 um, pitch 0.048 um). The row
# then stands off the top's rows, which the halo keeps apart from it.
set east_offsets {}
foreach mterm [$lane_master getMTerms] {
  if {[lsearch -exact [dict get [pin_order] east] [$mterm getName]] < 0} continue
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lappend east_offsets [expr {(([$box yMin] + [$box yMax]) / 2 + $origin_y + [dbu $strip_lift]) % [dbu 0.048]}]
}
set east_offsets [lsort -unique $east_offsets]
if {[llength $east_offsets] != 1} {
  error "the partition's east pins lie on [llength $east_offsets] different M4 grids"
}
set lift [expr {([dbu 0.012] - [dbu $lane_y] - [lindex $east_offsets 0]) % [dbu 0.048]}]
set lane_y [expr {$lane_y + [microns $lift]}]
set die_width [snap [expr {2 * $lane_x0 + ($lane_count - 1) * $lane_pitch + $lane_width}] $track_grid]
set die_height [snap [expr {$lane_y + $base_lane_height + $spine_height}] [expr {$kit_row_height * 4}]]
if {$strip} {
  set lane_y [expr {$lane_y + $strip_height - $strip_die_cut}]
  set die_height [expr {$die_height - $strip_die_cut}]
}
set core_top [expr {$die_height - $core_margin}]
set core_right [expr {$die_width - $core_margin}]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl
set report $build_dir/reports/floorplan.txt
file delete $report
stage_report $report \
  [format "partition: %.3f x %.3f um" $lane_width $lane_height] \
  [format "die: %.3f x %.3f um" $die_width $die_height] \
  [format "partition pitch: %.3f um, channel %.3f um" $lane_pitch [expr {$lane_pitch - $lane_width}]] \
  [format "east pins lifted onto the M4 tracks by %.3f um" [microns $lift]] \
  [format "partition row: y %.3f to %.3f um, spine above it %.3f um" $lane_y [expr {$lane_y + $lane_height}] \
    [expr {$die_height - $lane_y - $lane_height}]]

# PARTITIONS
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  if {$inst eq "NULL"} {
    error "no instance u_lane$lane"
  }
  $inst setOrient R0
  $inst setLocation [dbu [expr {$lane_x0 + $lane * $lane_pitch}]] [dbu $lane_y]
  $inst setPlacementStatus FIRM
}

# ROWS AND TAPS
# Rows stop short of the channels and of the row's ends. A buffer there would join nets across a
# partition, where only M7 is free, and the global router does not look far enough up the spine
# for the detour.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $channel_halo -halo_width_y $lane_halo

# SCAN FLOPS
stage_report $report "scan flops: [scan_swap $block $scan_swap scan_en]"

# NORTH PINS
# Each equalizer bit enters straight above the partition pin that it feeds.
set north_order [dict get [pin_order] north]
set pin_width 0.024
proc place_north {name x} {
  global pin_layer_ns pin_width pin_depth die_height
  place_pin -pin_name $name -layer $pin_layer_ns -location [list $x [expr {$die_height - $pin_depth / 2}]] \
    -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
}

for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  foreach pin $north_order {
    if {![regexp {^rx_(soft|valid)(.*)$} $pin -> field index]} continue
    set box [[$inst findITerm $pin] getBBox]
    place_north "eq${lane}_$field$index" [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
}
set centre_x [expr {$lane_x0 + 3 * $lane_pitch + $lane_width + ($lane_pitch - $lane_width) / 2}]
place_north clk_lane [expr {[snap [expr {$centre_x - 0.012}] 0.048] + 0.012}]

# SPINE GEOMETRY
# One band of the spine for each lane's bus, lane 0 at the top, as on the east edge.
set spine_bottom [expr {$lane_y + $lane_height + 2 * $lane_halo}]
set spine_top [expr {$core_top - 0.54}]
set band_height [expr {($spine_top - $spine_bottom) / $lane_count}]
set band_rows [expr {int($band_height / $kit_row_height)}]

# EAST PINS
# Every second track of M4 and M6, merged by height and spread evenly over the spine.
set slots {}
foreach layer $pin_layer_ew pitch $east_pitch {
  set track_offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
  for {set y [expr {ceil(($spine_top - $track_offset) / $pitch) * $pitch + $track_offset - $pitch}]} \
      {$y > $spine_bottom} {set y [expr {$y - $pitch}]} {
    lappend slots [list $y $layer]
  }
}
set slots [lsort -real -decreasing -index 0 $slots]
set rsd_order [lsearch -all -inline -glob $north_order rsd_*]
set east_count [expr {$lane_count * [llength $rsd_order]}]
if {[llength $slots] < $east_count} {
  error "east edge: [llength $slots] slots for $east_count pins"
}
set index 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  foreach pin $rsd_order {
    set slot [lindex $slots [expr {$index * [llength $slots] / $east_count}]]
    lassign $slot y layer
    set name [string map [list rsd_ rsd${lane}_] $pin]
    place_pin -pin_name $name -layer $layer -location [list [expr {$die_width - $pin_depth / 2}] $y] \
      -pin_size [list $pin_depth [expr {$layer eq "M4" ? 0.024 : 0.032}]] -force_to_die_boundary
    incr index
  }
}

# WEST PINS
# Clocks, resets and the register port face the spine's west end; the scan enables and chain 19,
# of the register port's clk_reg flops, sit lower. Chains 16 to 18 wait here until their stripes
# are known after global placement, when their pins move to the south edge (scan_chains.tcl).
proc place_west {names y_north} {
  global west_pitch die_height pin_depth
  set y [expr {[snap [expr {$y_north - 0.012}] 0.048] + 0.012}]
  foreach name $names {
    place_pin -pin_name $name -layer M4 -location [list [expr {$pin_depth / 2}] $y] \
      -pin_size [list $pin_depth 0.024] -force_to_die_boundary
    set y [expr {$y - $west_pitch}]
  }
}
set register_pins [concat clk_reg rst_reg_n rst_lane_n reg_req reg_we \
  [bus_bits reg_addr 16] [bus_bits reg_wdata 32] reg_ack [bus_bits reg_rdata 32]]
set test_pins {scan_en test_mode scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_out[16] scan_out[17]
  scan_out[18] scan_out[19]}
place_west $register_pins [expr {$spine_top - 2.0}]
place_west $test_pins [expr {$lane_y + $lane_height - 2.0}]

# SOUTH PINS
# The partitions' chains 0 to 15 enter straight below lane 0's scan inputs and leave straight below
# lane 7's scan outputs, so that their ports are timed in functional mode without a long wire.
set last_lane [expr {$lane_count - 1}]
for {set chain 0} {$chain < 16} {incr chain} {
  foreach {port lane} [list scan_in 0 scan_out $last_lane] {
    set box [[[$block findInst u_lane$lane] findITerm "$port\[$chain\]"] getBBox]
    place_pin -pin_name "$port\[$chain\]" -layer $pin_layer_ns \
      -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [expr {$pin_depth / 2}]] \
      -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
  }
}

# SPINE STAGES
# Each lane's two stages are found from its output pins, in pin order, and set down in its band
# at the planned share of the run east, the last segment the shortest.
occupancy_init $block
set anchor_pitch 1.62
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  set first {}
  set second {}
  set pin_x {}
  foreach pin $rsd_order {
    set iterm [$inst findITerm $pin]
    set box [$iterm getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set stage_a [flop_loads [$iterm getNet]]
    if {[llength $stage_a] != 1} {
      error "u_lane$lane/$pin: [llength $stage_a] first-stage flops"
    }
    set stage_b [flop_loads [flop_output_net $stage_a]]
    if {[llength $stage_b] != 1} {
      error "u_lane$lane/$pin: [llength $stage_b] second-stage flops"
    }
    lappend first $stage_a
    lappend second $stage_b
  }
  set start_x [expr {([tcl::mathfunc::min {*}$pin_x] + [tcl::mathfunc::max {*}$pin_x]) / 2}]
  set band_top [expr {$spine_top - $lane * $band_height}]
  set columns [expr {int(ceil([llength $first] / double($band_rows)))}]
  set stage_width [expr {$columns * $anchor_pitch}]
  foreach stage [list $first $second] share $spine_stage_share {
    set x [expr {$start_x + $share * ($core_right - $start_x) - $stage_width / 2}]
    set x [expr {min($x, $core_right - $stage_width - 1.0)}]
    pack_cells $stage $x $band_top $band_rows $anchor_pitch
  }
  set stage_x [lmap share $spine_stage_share {expr {$start_x + $share * ($core_right - $start_x)}}]
  stage_report $report [format "lane %d: output pins at x %.1f, stages at %.1f and %.1f, longest segment %.1f um" \
    $lane $start_x {*}$stage_x [expr {max([lindex $stage_x 0] - $start_x, [lindex $stage_x 1] - [lindex $stage_x 0], $core_right - [lindex $stage_x 1])}]]
}

# EAST STAGES
# The flops that take each lane's marker reports and deskew status from its east outputs, found
# first so that the centre leaves them out. They stand halfway to the centre, as the broadcast
# stages do: at the centre they left 700 um of wire after lanes 0 and 7 (-74.1 ps at global
# routing, run top-base-11).
set east_stages {}
set east_flops {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set inst [$block findInst u_lane$lane]
  set flops {}
  set pin_x {}
  foreach pin [dict get [pin_order] east] {
    set iterm [$inst findITerm $pin]
    if {![$iterm isOutputSignal]} continue
    set box [$iterm getBBox]
    lappend pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set loads [flop_loads [$iterm getNet]]
    if {[llength $loads] == 0} {
      error "u_lane$lane/$pin: no east stage flop"
    }
    lappend flops {*}$loads
  }
  set flops [lsort -unique $flops]
  lappend east_stages [list $lane $flops [tcl::mathfunc::max {*}$pin_x]]
  lappend east_flops {*}$flops
}

# CENTRE AND REGISTER PORT
# The sequencer, deskew controller and register file sit in the lowest band between lanes 3 and 4,
# the clk_reg half of the register port at the west end.
set centre {}
foreach inst [cells_matching $block $centre_cells] {
  if {[lsearch -exact $east_flops $inst] < 0} {
    lappend centre $inst
  }
}
pack_cells $centre [expr {$centre_x - $centre_width / 2}] [expr {$spine_bottom + $band_height}] $band_rows $anchor_pitch
set register [cells_matching $block $register_cells]
pack_cells $register [expr {$core_margin + 2.0}] [expr {$spine_bottom + $band_height}] $band_rows $anchor_pitch
stage_report $report "anchored flops: [llength $centre] at the centre, [llength $register] at the register port"

# BROADCAST AND EAST STAGES
# Each lane's stage of the sequencer and deskew broadcasts sits halfway between the centre and the
# lane's command pins, so that neither half of the run is longer than about 365 um.
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set cells [cells_matching $block [list u_bcast_lane$lane.*]]
  if {[llength $cells] == 0} {
    error "u_bcast_lane$lane: no stage flops"
  }
  set box [[[$block findInst u_lane$lane] findITerm seq_cmd_valid] getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set x [expr {($centre_x + $pin_x) / 2 - $anchor_pitch}]
  pack_cells $cells $x [expr {$spine_bottom + $band_height}] $band_rows $anchor_pitch
  stage_report $report [format "lane %d: %d broadcast stage flops at x %.1f, command pins at x %.1f" \
    $lane [llength $cells] [expr {$x + $anchor_pitch}] $pin_x]
}

# East stages beside them
foreach stage $east_stages {
  lassign $stage lane flops pin_x
  set x [expr {($centre_x + $pin_x) / 2 - $anchor_pitch}]
  pack_cells $flops $x [expr {$spine_bottom + $band_height}] $band_rows $anchor_pitch
  stage_report $report [format "lane %d: %d east stage flops at x %.1f, east pins at x %.1f" \
    $lane [llength $flops] [expr {$x + $anchor_pitch}] $pin_x]
}

# SOUTH CHANNEL
# Each lane's status stages, counters and its stage of the register read chain lie under it, near
# its south pins, so that a counter's add and saturation and its read stay local.
set south_rows [expr {int(($lane_y - $lane_halo - $core_margin) / $kit_row_height)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set cells [cells_matching $block [string map [list %N $lane] $south_cells]]
  foreach inst [$block getInsts] {
    if {[is_flop $inst] && [regexp {^(\w+)\\?\[(\d+)} [$inst getName] -> bus bit]
        && [dict exists $south_buses $bus] && $bit / [dict get $south_buses $bus] == $lane} {
      lappend cells $inst
    }
  }
  # The columns spread over the whole width, so the counters' logic has room between them.
  set x [expr {$lane_x0 + $lane * $lane_pitch + $lane_width / 2 - $south_width / 2}]
  set columns [expr {int(ceil([llength $cells] / double($south_rows)))}]
  set pitch [expr {max($anchor_pitch, floor($south_width / $columns / $kit_site_width) * $kit_site_width)}]
  pack_cells $cells $x [expr {$lane_y - $lane_halo}] $south_rows $pitch
  stage_report $report "lane $lane: [llength $cells] flops in the south channel"
}

write_db $build_dir/2_floorplan.odb
