# The top's own chains, kept apart by clock so that no chain needs a lockup: its clk_lane flops
# are cut into vertical stripes of equal count, west to east, one a chain (16 to 18), and its
# clk_reg flops make chain 19. Each chain runs east through the north half of its stripe and back
# west through the south half, so that it starts and ends at its stripe's west end, where both its
# pins are put on the south edge. The partitions' chains 0 to 15 have their pins on the south edge
# under lane 0 and lane 7 (floorplan.tcl). scan_output_net comes from flow/common/scan.tcl,
# find_port and snap from anchors.tcl.
proc domain_flops {block clock} {
  set clock_net [$block findNet $clock]
  set flops {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {[$inst findITerm SI] ne "NULL" && [$pin getNet] eq $clock_net} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  return [lsort -integer -index 1 $flops]
}

# Synthesis drives each unused scan output from a tie cell through a buffer, and the tie cell may
# be gone by now. The cells of such a driver, port side first, or none if anything but buffers and
# a tie cell or a floating input drives the net.
proc constant_driver {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set master [[$driver getMaster] getName]
  if {[string match TIE* $master]} {
    return [list $driver]
  }
  if {![string match BUF* $master]} {
    return {}
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL"} {
    return [list $driver]
  }
  if {[llength [$input getBTerms]] > 0} {
    return {}
  }
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $driver} {
      return {}
    }
  }
  set upstream [constant_driver $input]
  if {[llength $upstream] == 0 && [llength [$input getITerms]] > 1} {
    return {}
  }
  return [concat [list $driver] $upstream]
}

proc stitch_chain {block flops chain buffer_name} {
  set ys [lsort -integer [lmap entry $flops {lindex $entry 2}]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach entry $flops {
    if {[lindex $entry 2] >= $middle} {
      lappend north $entry
    } else {
      lappend south $entry
    }
  }
  set order [concat [lsort -integer -index 1 $north] [lsort -integer -decreasing -index 1 $south]]

  # Don't end a chain on a synchroniser's first stage.
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }

  set scan_in [find_port $block "scan_in\[$chain\]"]
  set scan_out [find_port $block "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "stitch_chain: no port for chain $chain"
  }
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $port_net
  }
  # The chain starts behind a port buffer: the one that buffer_ports gave the port, or a new one
  # where the port was unread then.
  set previous ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      set previous [[$inst findITerm Y] getNet]
    }
  }
  if {$previous eq "" || $previous eq "NULL"} {
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_in_buffer_$chain"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm A] connect $port_net
    [$port_buffer findITerm Y] connect $previous
    $port_buffer setLocation {*}[[lindex $order 0 0] getLocation]
    $port_buffer setPlacementStatus PLACED
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net [$inst findITerm QN] $block]
  }

  # The port's constant driver goes, and a buffer drives the port from the last flop.
  set port_net [$scan_out getNet]
  set inner {}
  foreach inst [constant_driver $port_net] {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend inner [$input getNet]
    }
    odb::dbInst_destroy $inst
  }
  foreach net $inner {
    odb::dbNet_destroy $net
  }
  if {[llength [$port_net getBTerms]] > 1} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_port_$chain"]
    $scan_out connect $port_net
  }
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_out_buffer_$chain"]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $port_net
  $driver setLocation {*}[[lindex $order end 0] getLocation]
  $driver setPlacementStatus PLACED
  return [llength $order]
}

# A free M5 track on the south edge at or east of x (um), so that a moved pin meets no other.
proc south_free_x {block x} {
  set x [expr {[snap [expr {$x - 0.012}] 0.048] + 0.012}]
  set taken {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[$box yMin] == 0} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  while {1} {
    set free 1
    foreach centre $taken {
      if {abs($centre - [dbu $x]) < [dbu 0.1]} {
        set free 0
        break
      }
    }
    if {$free} {
      return $x
    }
    set x [expr {$x + 0.048}]
  }
}

proc place_south_pin {name x} {
  global pin_layer_ns pin_depth
  place_pin -pin_name $name -layer $pin_layer_ns -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth] -force_to_die_boundary
}

# Chain lengths 16 to 19.
proc stitch_top_chains {block lane_chains first_chain buffer_name} {
  set lengths {}
  set flops [domain_flops $block clk_lane]
  set total [llength $flops]
  for {set index 0} {$index < $lane_chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set stripe [lrange $flops [expr {$index * $total / $lane_chains}] [expr {($index + 1) * $total / $lane_chains - 1}]]
    set west [microns [lindex $stripe 0 1]]
    place_south_pin "scan_in\[$chain\]" [south_free_x $block $west]
    place_south_pin "scan_out\[$chain\]" [south_free_x $block [expr {$west + 0.48}]]
    lappend lengths [stitch_chain $block $stripe $chain $buffer_name]
  }
  lappend lengths [stitch_chain $block [domain_flops $block clk_reg] [expr {$first_chain + $lane_chains}] $buffer_name]
  return $lengths
}
