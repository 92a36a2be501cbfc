# PORT REGISTER MOVES
# Sign-off bounds each port register's clock arrival to 5 % of the period from the mean over every
# register. The first ECO round moves the registers beyond it, and the rounds after it can leave a
# few over again. port_register_moves moves each register still beyond the bound to the leaf of
# its own clock gate or port, within reach, whose sinks arrive nearest the mean, and returns the
# clock nets that changed. The arrivals are those of sign-off's own procedure (clock_arrival) at SS.

# Registers on a timed path from an input, other than the ones named, or to an output.
proc port_registers {skip_inputs} {
  set found {}
  set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction==input"] {get_full_name $port}] \
    "^([join $skip_inputs |])\$"]
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 1e30] {
    set pin [$path_end pin]
    if {![$pin is_top_level_port]} {
      dict set found [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
  foreach path_end [find_timing_paths -to [get_ports -filter "direction==output"] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 50 -slack_max 1e30] {
    foreach pin [[$path_end path] pins] {
      if {![$pin is_top_level_port] && [string match */CLK [get_full_name $pin]]} {
        dict set found [sta::sta_to_db_inst [$pin instance]] 1
        break
      }
    }
  }
  return $found
}

proc port_register_moves {block clock corner bound_ps reach_um max_sinks max_added skip_inputs report} {
  set registers [port_registers $skip_inputs]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means $corner]} {
    error "port_register_moves: no arrival of $clock at corner $corner"
  }
  set mean [expr {[dict get $means $corner] * 1e12}]
  set arrival {}
  dict for {pin corners} $pins {
    if {[dict exists $corners $corner]} {
      dict set arrival [sta::sta_to_db_inst [$pin instance]] [expr {[dict get $corners $corner] * 1e12}]
    }
  }

  # Leaves with their sinks' mean arrival, driver location and clock domain.
  set leaves {}
  set sums {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![dict exists $arrival $inst]} continue
    dict lappend sums $net [dict get $arrival $inst]
  }
  dict for {net values} $sums {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lassign [[$iterm getInst] getLocation] x y
        dict set leaves $net [list $x $y [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
          [scan_clock_domain $net] [expr {[llength [$net getITerms]] - 1}] 0 [$iterm getInst]]
      }
    }
  }

  set reach [ord::microns_to_dbu $reach_um]
  set changed {}
  set over 0
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    if {![dict exists $arrival $inst] || abs([dict get $arrival $inst] - $mean) <= $bound_ps} continue
    if {![dict exists $registers $inst]} continue
    incr over
    set clock_net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves $clock_net]} continue
    set domain [lindex [dict get $leaves $clock_net] 3]
    lassign [$inst getLocation] x y
    # Only a leaf whose sinks arrive within 70 % of the bound from the mean, and which has taken
    # fewer than max_added moved registers, since each one adds load and delay to it (in a first
    # try without that cap, a leaf at 33 ps took 11 registers and clocked them 49 ps late). Of
    # those, the one that shifts the register least, so that its own paths move as little as they
    # can.
    set best ""
    set best_shift ""
    dict for {net leaf} $leaves {
      lassign $leaf leaf_x leaf_y leaf_arrival leaf_domain leaf_sinks leaf_added
      if {$leaf_domain ne $domain || $leaf_sinks >= $max_sinks || $leaf_added >= $max_added} continue
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
      if {abs($leaf_arrival - $mean) > 0.7 * $bound_ps} continue
      set shift [expr {abs($leaf_arrival - [dict get $arrival $inst])}]
      if {$best_shift eq "" || $shift < $best_shift} {
        set best $net
        set best_shift $shift
      }
    }
    # With no such leaf near, the register gets a leaf of its own beside it: a copy of the driver
    # of the nearest leaf in its domain within 70 % of the bound, on that driver's input net, so
    # that its clock wire stays short (a move 60 um away gave 62 ps of clock slew at TT in
    # lane-base-13).
    if {$best eq ""} {
      set model ""
      set model_distance ""
      dict for {net leaf} $leaves {
        lassign $leaf leaf_x leaf_y leaf_arrival leaf_domain leaf_sinks leaf_added leaf_driver
        if {$leaf_domain ne $domain || [string match port_leaf* [$leaf_driver getName]]} continue
        if {abs($leaf_arrival - $mean) > 0.7 * $bound_ps} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$model_distance eq "" || $distance < $model_distance} {
          set model $net
          set model_distance $distance
        }
      }
      if {$model eq ""} {
        stage_report $report [format "port register %s at %.1f ps: no leaf in its domain to copy" \
          [$inst getName] [dict get $arrival $inst]]
        continue
      }
      lassign [dict get $leaves $model] model_x model_y model_arrival model_domain - - model_driver
      set input [[$model_driver findITerm A] getNet]
        set name "port_leaf_$moved"
      set copy [odb::dbInst_create $block [$model_driver getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set best [odb::dbNet_create $block "${name}_net"]
      $best setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $best
      dict set leaves $best [list $x $y $model_arrival $domain 0 0 $copy]
      dict set changed $input 1
      stage_report $report [format "port register %s at %.1f ps: leaf %s beside it, a copy of %s (sinks at %.1f ps)" \
        [$inst getName] [dict get $arrival $inst] $name [$model_driver getName] $model_arrival]
    }
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $best
    set leaf [dict get $leaves $best]
    dict set leaves $best [lreplace $leaf 4 5 [expr {[lindex $leaf 4] + 1}] [expr {[lindex $leaf 5] + 1}]]
    dict set changed $clock_net 1
    dict set changed $best 1
    incr moved
    stage_report $report [format "port register %s: %.1f ps, moved to %s (sinks at %.1f ps)" [$inst getName] \
      [dict get $arrival $inst] [$best getName] [lindex [dict get $leaves $best] 2]]
  }
  stage_report $report [format "port registers: %d; beyond %.1f ps of the mean (%.1f ps) at %s: %d, moved: %d" \
    [dict size $registers] $bound_ps $mean $corner $over $moved]
  return [dict keys $changed]
}
