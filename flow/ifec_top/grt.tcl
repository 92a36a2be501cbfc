source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
set_thread_count $threads
set report $build_dir/reports/grt.txt
file delete $report
foreach file [glob -nocomplain $build_dir/reports/grt_congestion*.rpt] {
  file delete $file
}

read_db $build_dir/5_repair.odb
set block [ord::get_db_block]
read_top_views
set ::clock_tree_built 1
source flow/ifec_top/flow_sdc.tcl
set_propagated_clock [all_clocks]

# ROUTING VIEW OF THE PARTITIONS
# The global router takes M7 as blocked over a macro whose M6 is obstructed, although M7 is free
# there. For this stage the partitions take a copy of their abstract without the M6 obstruction,
# and M6 over them is blocked at the top instead. Their own master is back before the database is
# written, and the detailed router works from the real one.
set channel [open $lane_lef]
set text [read $channel]
close $channel
if {![regexp -indices {\n\s*OBS\s*\n.*?\n\s*END\s*\n} $text span]} {
  error "no obstructions in $lane_lef"
}
set obstructions [string range $text {*}$span]
if {![regsub -all {\n\s*LAYER M6 ;(\s*\n\s*RECT[^;]*;)+} $obstructions "" obstructions]} {
  error "no M6 obstruction in $lane_lef"
}
set text [string replace $text {*}$span $obstructions]

# Only the outer east_pin_sliver of each east pin stays in the routing view. The router's cells
# are 0.57 um wide from x = 0, and one lying wholly inside a partition has only M7 free: at lane 0
# a cell boundary fell 0.072 um inside the edge, between the pins' access points and the edge,
# so those pins went straight up to M7 there and the detailed router landed M6 inside the
# partition's obstruction (seven M6 shorts in run top-base-11). With the sliver, every east pin
# lies in the cell astride its partition's edge, which the guides are checked for below. Setting
# the grid's origin instead gave guides that the detailed router's grid, always from 0, did not
# match (52,595 violations in its first round against 7,246).
regexp {SIZE\s+([\d.]+)\s+BY} $text -> lane_width
set pins_end [lindex $span 0]
set lines {}
set layer ""
foreach line [split [string range $text 0 [expr {$pins_end - 1}]] \n] {
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$layer ne "M6" && [regexp {^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)$} $line -> head x0 middle x1 tail]
      && $x1 == $lane_width && $x1 - $x0 > $east_pin_sliver} {
    set line "$head[format %.3f [expr {$x1 - $east_pin_sliver}]]$middle$x1$tail"
  }
  lappend lines $line
}
set text "[join $lines \n][string range $text $pins_end end]"
regsub -all {\mifec_lane\M} $text ifec_lane_route text
set route_lef $build_dir/ifec_lane_route.lef
set channel [open $route_lef w]
puts -nonewline $channel $text
close $channel
read_lef $route_lef

# The copy needs a timing view of its own, or the timer fails on the swap.
foreach {corner lib} [list ss $lane_lib_slow ff $lane_lib_fast] {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  regsub -all {cell\s*\(\s*"?ifec_lane"?\s*\)} $text {cell("ifec_lane_route")} text
  regsub {library\s*\(\s*"?(\w+)"?\s*\)} $text {library(\1_route)} text
  set route_lib $build_dir/ifec_lane_route_$corner.lib
  set channel [open $route_lib w]
  puts -nonewline $channel $text
  close $channel
  read_liberty -corner $corner $route_lib
}
set route_master [[ord::get_db] findMaster ifec_lane_route]
set lane_master [[ord::get_db] findMaster ifec_lane]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_blocks {}
set row_top 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lane_master} continue
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  $inst swapMaster $route_master
  # The block reaches past the partition's west and east edges: a guide that changes between M6
  # and M7 in a global-routing cell astride an edge sent the detailed router's M6 landing into the
  # partition's obstruction (six shorts at lane 0's east pins, run top-base-10).
  set box [$inst getBBox]
  set bloat [ord::microns_to_dbu $m6_edge_bloat]
  lappend m6_blocks [odb::dbObstruction_create $block $m6 [expr {[$box xMin] - $bloat}] [$box yMin] \
    [expr {[$box xMax] + $bloat}] [$box yMax]]
}

# GLOBAL ROUTE
foreach {layers adjustment} $routing_adjustment {
  set_global_routing_layer_adjustment $layers $adjustment
}
# The spine's long nets would take M2 and M3 first, so more of those layers is held back there.
# The south channel keeps them, since its packed counters need them locally.
set spine_box [list [ord::dbu_to_microns [[$block getDieArea] xMin]] \
  [ord::dbu_to_microns [expr {$row_top + [ord::microns_to_dbu $lane_halo]}]] \
  [ord::dbu_to_microns [[$block getDieArea] xMax]] [ord::dbu_to_microns [[$block getDieArea] yMax]]]
foreach {layer adjustment} $spine_adjustment {
  set_global_routing_region_adjustment $spine_box -layer $layer -adjustment $adjustment
}

pin_access
global_route -congestion_report_file $build_dir/reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
::flow_port::refresh
stage_report $report "before repair:" {*}[slack_report]

# REPAIR
# Global-route parasitics are nearer the extracted ones than placement's, so slew, setup and hold
# are repaired once more and the routes of moved cells redone.
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
# Buffers stay: removing three on the 700 um run from lane 7's east pins to the centre took that
# path from -68.2 to -182.0 ps on global-route parasitics (run top-base-11).
repair_timing -setup -setup_margin $grt_setup_margin -max_passes $grt_repair_passes -skip_buffer_removal
# The kit's delay cells are barred with every *xp* cell, but hold on the equalizer inputs, which
# run straight into the partitions, takes one a bit.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/grt_congestion_repair.rpt
global_connect

# Incremental rounds give no error on overflow, so their reports must be empty.
foreach file [glob -nocomplain $build_dir/reports/grt_congestion*.rpt] {
  if {[file size $file] > 0} {
    error "global route overflows: $file"
  }
}

# REPORTS
estimate_parasitics -global_routing
stage_report $report "after repair:" {*}[slack_report]
foreach corner {ss ff} {
  report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $build_dir/reports/grt_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $build_dir/reports/grt_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/reports/grt_electrical.txt

# Usage over capacity of each routing cell, the highest of the signal layers, for the congestion
# picture.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set layers [lmap name {M2 M3 M4 M5 M6 M7} {[ord::get_db_tech] findLayer $name}]
set channel [open $build_dir/reports/grt_usage.csv w]
puts $channel "x0,y0,x1,y1,usage_pct,layer"
for {set i 0} {$i < [llength $xs]} {incr i} {
  set x0 [lindex $xs $i]
  set x1 [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [$die xMax]}]
  for {set j 0} {$j < [llength $ys]} {incr j} {
    set y0 [lindex $ys $j]
    set y1 [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [$die yMax]}]
    set worst 0.0
    set worst_layer -
    foreach layer $layers {
      set capacity [$grid getCapacity $layer $i $j]
      if {$capacity > 0} {
        set usage [expr {100.0 * [$grid getUsage $layer $i $j] / $capacity}]
        if {$usage > $worst} {
          set worst $usage
          set worst_layer [$layer getName]
        }
      }
    }
    puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.1f,%s" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
      [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $worst $worst_layer]
  }
}
close $channel

foreach obstruction $m6_blocks {
  odb::dbObstruction_destroy $obstruction
}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $route_master} {
    $inst swapMaster $lane_master
  }
}

write_guides $build_dir/route.guide
stage_report $report "guides checked at the partitions' east edges: [check_east_pin_guides $lane_master $build_dir/route.guide] nets"
write_db $build_dir/6_grt.odb
write_def $build_dir/6_grt.def
