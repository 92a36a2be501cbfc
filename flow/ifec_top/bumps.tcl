source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/anchors.tcl

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]

# BUMPS
# Each rail has a bump every bump_pitch in x and y, VSS set half a pitch off in both. A bump
# lands on the nearest M9 strap of its net, and is given as four feed points along that strap
# under its pad.
proc strap_centres {net layer} {
  set centres {}
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set edge [expr {$bump_pitch / 2}]
set feed_offsets [list [expr {-3 * $bump_pad / 8}] [expr {-$bump_pad / 8}] [expr {$bump_pad / 8}] [expr {3 * $bump_pad / 8}]]
set channel [open $build_dir/bumps.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} shift [list 0.0 [expr {$bump_pitch / 2}]] {
  set centres [strap_centres $net M9]
  set points {}
  set bumps 0
  for {set y [expr {$edge + $shift}]} {$y + $bump_pad / 2 < $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x [expr {$edge + $shift}]} {$x + $bump_pad / 2 < $die_width} {set x [expr {$x + $bump_pitch}]} {
      set strap_x [nearest $centres $x]
      foreach offset $feed_offsets {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $offset}]]
      }
      incr bumps
    }
  }
  puts $channel "sources.$net = \[\n  [join $points ",\n  "]\n\]"
  puts "$net: $bumps bumps, [llength $points] feed points"
}
close $channel
