# CLOCK LEAF COPIES
# Sign-off bounds clock slew at 60 ps at TT. The ECO rounds time only SS and FF; with one
# extraction for all corners a pin's slew at SS is never below its slew at TT (the cells are
# slower and the wires the same), so a bound at SS holds at TT too. The ratio between the two is
# not fixed: on lane-base-19's last round's result the north input leaf clknet_leaf_77 (30 sinks
# on a BUFx8, 22 um across) read 67.0 ps at SS and 58.3 ps at TT, the cw_gearbox tail leaf (19
# sinks on a BUFx12f, 66 um across) 64.5 ps at SS and 61.4 ps at TT.
#
# clock_leaf_split moves the flops of each leaf whose clock pins read over bound_ps (slew_max, so
# the slowest corner) to copies of the leaf's driver on the same input net: in groups of at most
# half a clock cluster, west to east, at least two, each group to its own copy. A copy stands on
# the driver (legalised beside it) when its group holds a port register, so that the input net
# keeps its length and the port registers their arrival (at the groups' centres, lane-base-11's
# copies clocked the output registers rsd_data 48 ps after the registers' mean, over the
# port-skew bound). Any other group's copy stands at the group's centre, since a copy on the driver
# leaves the wire to far sinks as long as it was (lane-strip-16's last round: one flop 86 um from
# its copy still read 63.2 ps at TT). Returns the clock nets that changed: each leaf, its copies'
# nets and its input net.
proc clock_leaf_split {block bound_ps cluster_size port_regs prefix report} {
  set far_sinks {}
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[$inst findITerm SI] eq "NULL" || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    if {[get_property [get_pins "[$inst getName]/CLK"] slew_max] < $bound_ps} continue
    dict lappend far_sinks [$clock_pin getNet] $inst
  }
  set splits 0
  set changed {}
  dict for {clock insts} $far_sinks {
    set driver ""
    foreach iterm [$clock getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      stage_report $report "clock slew on [$clock getName]: its driver is no buffer, left as it is"
      continue
    }
    set input [[$driver findITerm A] getNet]
    set insts [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $insts]
    set half [expr {max(1, $cluster_size / 2)}]
    set groups [expr {max(2, ([llength $insts] + $half - 1) / $half)}]
    set per [expr {max(1, ([llength $insts] + $groups - 1) / $groups)}]
    set groups [expr {([llength $insts] + $per - 1) / $per}]
    set sinks [expr {[llength [$clock getITerms]] - 1}]
    set at_centre 0
    for {set first 0} {$first < [llength $insts]} {incr first $per} {
      set group [lrange $insts $first [expr {$first + $per - 1}]]
      lassign [$driver getLocation] x y
      set ports 0
      set xs {}
      set ys {}
      foreach inst $group {
        if {[dict exists $port_regs $inst]} {
          incr ports
        }
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      if {$ports == 0} {
        set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        incr at_centre
      }
      set buffer [odb::dbInst_create $block [$driver getMaster] "${prefix}_$splits"]
      set net [odb::dbNet_create $block "[string map {clkbuf clknet} $prefix]_$splits"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach inst $group {
        set iterm [$inst findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      lappend changed $net
      incr splits
    }
    lappend changed $clock $input
    stage_report $report [format "clock slew on %s (%s, %d sinks): %d flops over %.0f ps moved to %d copies of its driver, %d at their group's centre" \
      [$clock getName] [[$driver getMaster] getName] $sinks [llength $insts] $bound_ps $groups $at_centre]
    # A leaf left without sinks goes, with its net.
    if {[llength [$clock getITerms]] == 1} {
      set name [$driver getName]
      set changed [lsearch -all -inline -not -exact $changed $clock]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $clock
      stage_report $report "clock leaf $name left without sinks, removed"
    }
  }
  stage_report $report "leaf copies added: $splits"
  return [lsort -unique $changed]
}
