proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# Flops whose D pin the net reaches directly or through a gate or two, such as the AND of a
# synchronous reset.
proc flop_loads {net {depth 2}} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend flops $inst
      }
      continue
    }
    if {$depth == 0 || [[$inst getMaster] isBlock]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend flops {*}[flop_loads [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $flops]
}

proc flop_output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

# Occupied x ranges of each row, so that anchored cells step round taps and earlier anchors.
proc occupancy_init {block} {
  global occupied row_orient
  array unset occupied
  array unset row_orient
  foreach row [$block getRows] {
    set y [lindex [$row getOrigin] 1]
    set row_orient($y) [$row getOrient]
    if {![info exists occupied($y)]} {
      set occupied($y) {}
    }
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set y [$box yMin]
    if {[info exists occupied($y)]} {
      lappend occupied($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc free_x {y x width} {
  global occupied
  set moved 1
  while {$moved} {
    set moved 0
    foreach span $occupied($y) {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x $right
        set moved 1
      }
    }
  }
  return $x
}

# Packs cells column by column, each column filled from the top row down, into a box given by its
# north-west corner and number of rows. Cells are LOCKED until the placer has run round them.
proc pack_cells {cells x_west y_north rows pitch} {
  global occupied row_orient
  set site [dbu $::kit_site_width]
  set height [dbu $::kit_row_height]
  set core [[ord::get_db_block] getCoreArea]
  set y_first [expr {[$core yMin] + (([dbu $y_north] - [$core yMin]) / $height - 1) * $height}]
  set x_base [expr {[$core xMin] + (([dbu $x_west] - [$core xMin]) / $site) * $site}]
  set step [dbu $pitch]
  set index 0
  set column_x $x_base
  foreach inst $cells {
    set row [expr {$index % $rows}]
    if {$row == 0 && $index > 0} {
      set column_x [expr {$column_x + $step}]
    }
    set y [expr {$y_first - $row * $height}]
    if {![info exists occupied($y)]} {
      error "pack_cells: no row at [microns $y] for [$inst getName]"
    }
    set width [[$inst getMaster] getWidth]
    set x [free_x $y $column_x $width]
    $inst setOrient $row_orient($y)
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    lappend occupied($y) [list $x [expr {$x + $width}]]
    incr index
  }
}

proc cells_matching {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    if {![is_flop $inst]} continue
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# A port bit by its plain name, as bus ports are stored, else with escaped brackets, as ports
# that synthesis split into bits are.
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  return $bterm
}
