source flow/ifec_lane/config.tcl
read_db $build_dir/6_grt.odb
set block [ord::get_db_block]

# Usage over capacity of the global router's cells, summed over tiles of 8 x 8 cells; each tile
# takes its most used signal layer.
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set die [$block getDieArea]
set tile 8
set layers {}
foreach name {M2 M3 M4 M5 M6} {
  lappend layers $name [[ord::get_db_tech] findLayer $name]
}
set channel [open $build_dir/reports/grt_usage.csv w]
puts $channel "x0,y0,x1,y1,usage_pct,layer"
for {set i 0} {$i < [llength $xs]} {incr i $tile} {
  set i1 [expr {min($i + $tile, [llength $xs])}]
  set x1 [expr {$i1 < [llength $xs] ? [lindex $xs $i1] : [$die xMax]}]
  for {set j 0} {$j < [llength $ys]} {incr j $tile} {
    set j1 [expr {min($j + $tile, [llength $ys])}]
    set y1 [expr {$j1 < [llength $ys] ? [lindex $ys $j1] : [$die yMax]}]
    set worst 0.0
    set worst_layer -
    foreach {name layer} $layers {
      set usage 0.0
      set capacity 0.0
      for {set x $i} {$x < $i1} {incr x} {
        for {set y $j} {$y < $j1} {incr y} {
          set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
          set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
        }
      }
      if {$capacity > 0 && 100.0 * $usage / $capacity > $worst} {
        set worst [expr {100.0 * $usage / $capacity}]
        set worst_layer $name
      }
    }
    puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.1f,%s" [ord::dbu_to_microns [lindex $xs $i]] \
      [ord::dbu_to_microns [lindex $ys $j]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1] $worst $worst_layer]
  }
}
close $channel
