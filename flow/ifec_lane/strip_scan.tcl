# Chains of a database, each a list of flop names from scan_in to scan_out, followed through
# buffers. Fails on a chain that branches, stops or ends on another port.
proc strip_chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[strip_chain_loads $output]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads [list flop [$inst getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [list port [$bterm getName]]
  }
  return $loads
}

proc strip_chains {block chains in_format out_format} {
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_in [$block findBTerm [format $in_format $chain]]
    set scan_out [format $out_format $chain]
    if {$scan_in eq "NULL" || [$block findBTerm $scan_out] eq "NULL"} {
      error "strip_chains: no port for chain $chain"
    }
    set net [$scan_in getNet]
    set flops {}
    while {1} {
      set next [lsearch -all -inline -index 0 [strip_chain_loads $net] flop]
      set ports [lsearch -all -inline -index 0 [strip_chain_loads $net] port]
      if {[llength $next] == 0 && [lsearch -exact -index 1 $ports $scan_out] >= 0} break
      if {[llength $next] != 1} {
        error "strip_chains: chain $chain branches or stops after [llength $flops] flops at [$net getName]"
      }
      set name [lindex $next 0 1]
      lappend flops $name
      set net [[[$block findInst $name] findITerm QN] getNet]
      if {$net eq "NULL"} {
        error "strip_chains: chain $chain stops at $name"
      }
    }
    lappend result $flops
  }
  return $result
}

# Stitching before global placement: the chains of the frozen base, flop by flop, as its clock-tree
# stage stitched them (strip_chain_stage); no later stage of the base restitches them, so they are
# the chains of its final database, against which sign-off's [frozen] check compares the strip.
# The scan_out ports leave their constant drivers as in the base flow's own stitching.
# The base stitches by location after its global placement, so its hops are short. The strip's
# placement differs, so its hops are laid by the placer with the rest of the nets: the strip's
# global placement stitches first (below), and the stage's own call after it finds the chains in
# place. Stitched after placement instead, the nets with a scan input spanned 161,000 um against
# the base's 89,000 um, and 2,715 of them over 20 um against 1,146 (lane-strip-14).
set strip_stitched 0
proc scan_stitch {block chains in_format out_format} {
  if {$::strip_stitched} {
    return [lmap flops [strip_chains $block $chains $in_format $out_format] {llength $flops}]
  }
  set frozen_db [odb::dbDatabase_create]
  odb::read_db $frozen_db $::strip_base_dir/$::strip_chain_stage.odb
  set frozen [strip_chains [[$frozen_db getChip] getBlock] $chains $in_format $out_format]
  odb::dbDatabase_destroy $frozen_db

  set stitched {}
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set scan_out [$block findBTerm [format $out_format $chain]]
    set previous [[$block findBTerm [format $in_format $chain]] getNet]
    foreach name [lindex $frozen $chain] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        error "scan_stitch: $name of the frozen chain $chain is no scan flop here"
      }
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net [$inst findITerm QN] $block]
      dict set stitched $name $chain
    }
    set port_net [$scan_out getNet]
    $scan_out disconnect
    if {$port_net ne "NULL"} {
      scan_remove_driver $port_net
    }
    $scan_out connect $previous
    lappend lengths [llength [lindex $frozen $chain]]
  }

  set flops 0
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] getType] ne "CORE"} continue
    incr flops
    if {![dict exists $stitched [$inst getName]]} {
      error "scan_stitch: [$inst getName] is on no frozen chain"
    }
  }
  if {$flops != [dict size $stitched]} {
    error "scan_stitch: [dict size $stitched] flops on the frozen chains, $flops here"
  }
  puts "scan chains of $::strip_base_dir/$::strip_chain_stage.odb: $flops flops"
  set ::strip_stitched 1
  return $lengths
}

if {[info commands strip_global_placement] eq ""} {
  rename global_placement strip_global_placement
}
proc global_placement {args} {
  scan_stitch [ord::get_db_block] $::scan_chains {scan_in[%d]} {scan_out[%d]}
  uplevel 1 [list strip_global_placement {*}$args]
}

# After the tree the chains stay as stitched; the stage's hold repair takes care of each hop. Any
# further options of the base's restitching have no use here.
proc scan_restitch {block chains in_format out_format args} {
  return [lmap flops [strip_chains $block $chains $in_format $out_format] {llength $flops}]
}
