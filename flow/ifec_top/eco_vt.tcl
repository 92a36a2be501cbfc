# Threshold-voltage ECO on the hold round's routed result (10_eco.odb into 11_eco.odb).
# The kit's LVT, RVT and SLVT cells of one function have the same outline, pins and obstructions
# (their LEFs differ in the implant layer alone), so a cell that changes flavour keeps every wire,
# and the extraction of the routed database stays valid. The hold round's reroute left setup and
# hold a few picoseconds short in run top-base-15 (-4.5 ps setup at SS on eq3_soft[383], -3.8 ps
# hold at FF into u_mode_sequencer.good_lane[4]); a further reroute of the whole die takes two
# hours and moves slack again. Here cells on paths short of setup at SS go to a faster flavour
# (LVT to SLVT, RVT to LVT) and cells on paths short of hold at either corner to a slower one
# (SLVT to LVT, LVT to RVT). A swap stays only where the sum of the shortfalls below the margins
# (setup at SS and FF, hold at SS and FF, both modes through the flow's constraints) falls.
# Two sessions, by ECO_VT_STEP: extract writes the extraction of 10_eco.odb (in a session of its
# own, since extraction drops the router's patches from the database it reads); swap (the default)
# swaps and writes 11_eco.odb; try swaps without writing.
source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
source flow/ifec_top/vt_libs.tcl
set_thread_count $threads
set source_db 10_eco
set target_db 11_eco

set step [expr {[info exists ::env(ECO_VT_STEP)] ? $::env(ECO_VT_STEP) : "swap"}]
if {$step ni {extract swap try}} {
  error "unknown ECO_VT_STEP $step"
}
read_db $build_dir/$source_db.odb
set block [ord::get_db_block]
source flow/ifec_top/net_names.tcl
set renamed [rename_nets_apart $block]

if {$step eq "extract"} {
  file mkdir $build_dir/eco_parasitics
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/eco_parasitics/$source_db.spef
  exit
}

set report $build_dir/reports/eco_vt.txt
file delete $report
stage_report $report "nets renamed apart from their drivers: $renamed"
read_vt_lefs
read_top_views
read_vt_libs
set ::clock_tree_built 1
source flow/ifec_top/flow_sdc.tcl
set_propagated_clock [all_clocks]
read_spef -corner ss $build_dir/eco_parasitics/$source_db.spef
read_spef -corner ff $build_dir/eco_parasitics/$source_db.spef
::flow_port::refresh
stage_report $report "parasitics: the flow's extraction of $source_db.odb" "before:" {*}[slack_report]

# SHORTFALL
# The sum, over endpoints below a margin, of how far each is below it: setup at SS and FF, hold at
# SS and FF. Paths are found with one path an endpoint.
proc shortfall_paths {kind corner margin} {
  return [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -scenes $corner \
    -slack_max $margin -group_path_count $::vt_eco_path_count -endpoint_path_count 1]
}

proc shortfall {} {
  set sum 0.0
  foreach {kind margin} [list setup $::vt_eco_setup_margin hold $::vt_eco_hold_margin] {
    foreach corner {ss ff} {
      foreach path_end [shortfall_paths $kind $corner $margin] {
        set sum [expr {$sum + $margin - [get_property $path_end slack]}]
      }
    }
  }
  return $sum
}

# Cells that may change flavour on one path, by their timing name: standard cells on its data
# path, not driving a clock net, not partitions.
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[string first / [get_full_name $pin]] < 0} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $cells $name]} continue
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {!$clock} {
      dict set cells $name $inst
    }
  }
  return $cells
}

# The master of the next flavour in one direction, or "" at the end of the range.
proc next_flavour {master faster} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem flavour]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $flavour] + ($faster ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $index]
  if {[[ord::get_db] findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# SWAPS
# Rounds over the endpoints below a margin, worst first: each cell on the path is tried in the
# flavour that helps that check, and kept where the shortfall falls.
set swaps 0
set tried {}
set current [shortfall]
stage_report $report [format "shortfall below the margins (setup %s ps, hold %s ps): %.1f ps" \
  $vt_eco_setup_margin $vt_eco_hold_margin $current]
for {set round 1} {$round <= $vt_eco_rounds && $current > 0.0 && $swaps < $vt_eco_max_swaps} {incr round} {
  set kept 0
  foreach {kind margin} [list setup $vt_eco_setup_margin hold $vt_eco_hold_margin] {
    foreach corner {ss ff} {
      # Each search deletes the paths of the one before, so the cells are read out first.
      set candidates {}
      foreach path_end [shortfall_paths $kind $corner $margin] {
        lappend candidates [path_cells $path_end]
      }
      foreach cells $candidates {
        dict for {name inst} $cells {
          if {$swaps >= $vt_eco_max_swaps} break
          set old [[$inst getMaster] getName]
          set new [next_flavour $old [expr {$kind eq "setup"}]]
          if {$new eq "" || [dict exists $tried $name,$new]} continue
          dict set tried $name,$new 1
          replace_cell $name $new
          set after [shortfall]
          if {$after < $current - 0.05} {
            set current $after
            incr swaps
            incr kept
            stage_report $report [format "%s %s: %s %s to %s, shortfall %.1f ps" $kind $corner $name $old $new $current]
          } else {
            replace_cell $name $old
          }
        }
      }
    }
  }
  if {$kept == 0} break
}
stage_report $report "cells swapped: $swaps" "after:" {*}[slack_report]
foreach {kind corner} {setup ss setup ff hold ss hold ff} {
  foreach path_end [shortfall_paths $kind $corner 0.0] {
    stage_report $report [format "still short: %s %s %.1f ps at %s" $kind $corner \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
  }
}
if {$step eq "try"} {
  exit
}
write_db $build_dir/$target_db.odb
