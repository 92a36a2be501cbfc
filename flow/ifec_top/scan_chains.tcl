# The top's chains, kept apart by clock so that no chain needs a lockup. Its clk_lane flops are
# cut into level bands of equal count, south to north. The first three bands make chains 16 to 18,
# each running east through the north half of its band and back west through the south half, so
# that both ends face the west pins. Each later band lengthens one of the partitions' chains 0 to 15
# where it leaves lane 7, and runs west along its band to the chain's port: the partitions' chains
# then end beside their ports, not 1.3 mm away at lane 7, and meet the decoder's output budget in
# functional mode (the top's func.sdc times every scan port). The clk_reg flops make chain 19.
# scan_output_net comes from flow/common/scan.tcl, find_port from anchors.tcl.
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

# A partition chain k continues from the last partition's scan_out[k] through the band's flops, east
# to west, into a new port buffer before scan_out[k].
proc stitch_lane_band {block flops chain buffer_name} {
  set order [lsort -integer -decreasing -index 1 $flops]
  if {[llength $order] > 1 && [string match *stage1* [[lindex $order end 0] getName]]} {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  set scan_out [find_port $block "scan_out\[$chain\]"]
  if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
    error "stitch_lane_band: no net on scan_out\[$chain\]"
  }
  # Back from the port to the last partition's output, through the buffers and inverters that
  # synthesis, buffer_ports and timing-driven placement put on the way; all of them go, and a new
  # port buffer takes the chain's end.
  set port_net [$scan_out getNet]
  set previous $port_net
  set cells {}
  set nets {}
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$previous getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} break
    set master [[$driver getMaster] getName]
    set loads [expr {[llength [$previous getITerms]] - 1 + [llength [$previous getBTerms]]}]
    if {!([string match BUF* $master] || [string match INV* $master]) || $loads != 1} {
      error "stitch_lane_band: scan_out\[$chain\] meets [$driver getName] ($master) driving $loads loads on its way back"
    }
    lappend cells $driver
    if {$previous ne $port_net} {
      lappend nets $previous
    }
    set previous [[$driver findITerm A] getNet]
  }
  if {$driver eq "" || ![[$driver getMaster] isBlock]} {
    error "stitch_lane_band: scan_out\[$chain\] is not driven through buffers by a partition's chain"
  }
  if {$previous eq $port_net} {
    $scan_out disconnect
    set port_net [odb::dbNet_create $block "scan_port_$chain"]
    $scan_out connect $port_net
  }
  puts "scan_out\[$chain\]: [llength $cells] buffers and inverters after the partition replaced"
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_name] "scan_out_buffer_$chain"]
  [$port_buffer findITerm Y] connect $port_net
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net [$inst findITerm QN] $block]
  }
  [$port_buffer findITerm A] connect $previous
  $port_buffer setLocation {*}[[lindex $order end 0] getLocation]
  $port_buffer setPlacementStatus PLACED
  return [llength $order]
}

# Chain lengths in the order 16 to 18, 0 to 15 (top flops only), 19.
proc stitch_top_chains {block lane_chains top_chains buffer_name} {
  set lengths {}
  set flops [lsort -integer -index 2 [domain_flops $block clk_lane]]
  set total [llength $flops]
  set bands [expr {$top_chains + $lane_chains}]
  for {set band 0} {$band < $bands} {incr band} {
    set stripe [lrange $flops [expr {$band * $total / $bands}] [expr {($band + 1) * $total / $bands - 1}]]
    if {$band < $top_chains} {
      lappend lengths [stitch_chain $block $stripe [expr {$lane_chains + $band}] $buffer_name]
    } else {
      lappend lengths [stitch_lane_band $block $stripe [expr {$band - $top_chains}] $buffer_name]
    }
  }
  lappend lengths [stitch_chain $block [domain_flops $block clk_reg] [expr {$lane_chains + $top_chains}] $buffer_name]
  return $lengths
}
