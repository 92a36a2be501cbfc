# The RAMs cut the M1 and M2 rails of the rows between them, so a channel's rows take their supply
# from the straps that cross the channel alone, and the rows' ends beyond the last strap dropped
# up to 1.77 % in lane-base-6. A channel end further than channel_strap_reach from a strap pair
# gets a pair of its own: a copy of the nearest pair's straps and via stacks over the macro row,
# moved by a whole number of track steps. Denser straps over the whole core doubled the router's
# work in lane-base-7.
# A channel's rows reach past the RAMs' outline into their halo, above and below, so the copied
# pair spans the halo's rows too, within the core.
# The core's east and west edges follow the same reach: where the rows beyond the outermost strap
# pair end further from it than channel_strap_reach, they get a copy of that pair near the edge,
# over every row that no RAM (with its halo) cuts there. The copy leaves out the rows within
# edge_strap_pin_margin of the edge's signal pins, so that their M4 wires meet no via stack.
lassign $macro_halo halo_x halo_y
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set macro_boxes [lsort -integer -index 0 $macro_boxes]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $halo_x]
set spans {}
set previous_end [$core xMin]
set previous_box ""
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  if {$x0 > $previous_end} {
    lappend spans [list [expr {$previous_box eq "" ? $previous_end : $previous_end + $halo}] \
      [expr {$x0 - $halo}] $y0 $y1]
  }
  set previous_end [expr {max($previous_end, $x1)}]
  set previous_box $box
}
if {$previous_end < [$core xMax]} {
  lappend spans [list [expr {$previous_end + $halo}] [$core xMax] [lindex $previous_box 1] [lindex $previous_box 3]]
}

set vdd_net [$block findNet VDD]
set vss_net [$block findNet VSS]
set vdd_straps {}
foreach swire [$vdd_net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
      lappend vdd_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vdd_straps [lsort -integer -unique $vdd_straps]
lassign $m5_strap strap_width strap_spacing
set pair_west [ord::microns_to_dbu [expr {$strap_width * 1.5 + $strap_spacing}]]
set pair_east [ord::microns_to_dbu [expr {$strap_width / 2}]]
set reach [ord::microns_to_dbu $channel_strap_reach]
set halo_rows [ord::microns_to_dbu $halo_y]
set step [ord::microns_to_dbu $channel_strap_step]

proc copy_pair {source shift y0 y1} {
  global vdd_net vss_net pair_west pair_east
  foreach net [list $vdd_net $vss_net] {
    set swire [lindex [$net getSWires] 0]
    foreach existing [$net getSWires] {
      foreach box [$existing getWires] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $source - $pair_west || $x > $source + $pair_east} continue
        if {[$box isVia]} {
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
          if {$y < $y0 || $y > $y1} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
        } elseif {[[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] $y0 \
            [expr {[$box xMax] + $shift}] $y1 STRIPE
        }
      }
    }
  }
}

set added 0
foreach span $spans {
  lassign $span a b y0 y1
  set y0 [expr {max($y0 - $halo_rows, [$core yMin])}]
  set y1 [expr {min($y1 + $halo_rows, [$core yMax])}]
  set inside {}
  foreach strap $vdd_straps {
    if {$strap - $pair_west >= $a && $strap + $pair_east <= $b} {
      lappend inside $strap
    }
  }
  if {[llength $inside] == 0} continue
  set west [lindex $inside 0]
  set east [lindex $inside end]
  if {$b - ($east + $pair_east) > $reach} {
    set shift [expr {($b - $pair_east - $step - $east) / $step * $step}]
    copy_pair $east $shift $y0 $y1
    incr added
  }
  if {($west - $pair_west) - $a > $reach} {
    set shift [expr {-((($west - $pair_west) - $a - $step) / $step * $step)}]
    copy_pair $west $shift $y0 $y1
    incr added
  }
}
stage_report $report "channel strap pairs added: $added"

# CORE EDGES
set pin_margin [ord::microns_to_dbu $edge_strap_pin_margin]
set edge_pieces 0
foreach side {east west} {
  if {$side eq "east"} {
    set source [lindex $vdd_straps end]
    set gap [expr {[$core xMax] - ($source + $pair_east)}]
    set shift [expr {$gap > $reach ? ($gap - $step) / $step * $step : 0}]
  } else {
    set source [lindex $vdd_straps 0]
    set gap [expr {($source - $pair_west) - [$core xMin]}]
    set shift [expr {$gap > $reach ? -(($gap - $step) / $step * $step) : 0}]
  }
  if {$shift == 0} continue
  set x0 [expr {min($source - $pair_west, $source - $pair_west + $shift)}]
  set x1 [expr {max($source + $pair_east, $source + $pair_east + $shift)}]
  set cuts {}
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 + $halo > $x0 && $bx0 - $halo < $x1} {
      lappend cuts [list [expr {$by0 - $halo_rows}] [expr {$by1 + $halo_rows}]]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {($side eq "east" && [$box xMax] > [$core xMax]) || ($side eq "west" && [$box xMin] < [$core xMin])} {
          lappend cuts [list [expr {[$box yMin] - $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
        }
      }
    }
  }
  set y [$core yMin]
  foreach cut [concat [lsort -integer -index 0 $cuts] [list [list [$core yMax] [$core yMax]]]] {
    lassign $cut c0 c1
    if {$c0 - $y >= 2 * $halo_rows} {
      copy_pair $source $shift $y $c0
      stage_report $report [format "%s edge strap pair %.3f um from the outermost pair, rows %.3f to %.3f um" \
        $side [ord::dbu_to_microns $shift] [ord::dbu_to_microns $y] [ord::dbu_to_microns $c0]]
      incr edge_pieces
    }
    set y [expr {max($y, $c1)}]
  }
}
stage_report $report "edge strap pairs added: $edge_pieces"
