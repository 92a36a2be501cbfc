# The threshold-voltage round of both revisions, on the hold round's routed result (12_eco.odb;
# in the strip, 12_pins.odb, with its clock pin routed again by strip_pins.tcl), into 13_vt.odb.
# The hold round routes every signal wire again after its repair, and that route moves slack by
# up to about 14 ps at FF (lane-base-17: hold +5.4 ps at FF on the round's input, -8.6 ps in the
# final report of its result; lane-strip-10: setup -39.1 ps at SS and hold -6.5 ps at FF, where
# the strip's repair had seen +3.3 and +5.0 ps). Another routed round takes most of an hour and
# moves slack again. The kit's LVT, RVT and SLVT cells of one function have the same outline, pins
# and obstructions (their LEFs differ in the implant layer alone), so a cell that changes flavour
# keeps every wire and the extraction stays valid. Cells on paths short of setup go one flavour faster (RVT to LVT, LVT to
# SLVT) and cells on paths short of hold one slower; a swap stays only where the sum of the
# shortfalls below the margins (setup and hold at SS and FF, with scan_en and test_mode free as in
# the flow) falls. The top's round (flow/ifec_top/eco_vt.tcl) works the same way.
# ECO_VT_STEP=extract writes the extraction of the source database in a session of its own, since
# extraction drops the router's patches from the database it reads; swap (the default) swaps and
# writes 13_vt.odb; try swaps without writing.
source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set source_db [expr {$variant eq "strip" ? "12_pins" : "12_eco"}]
set target_db 13_vt
set vt_setup_margin 3.0                ;# ps
set vt_hold_margin 3.0                 ;# ps
set vt_path_count 300                  ;# endpoints below a margin read in each check
set vt_rounds 4
set vt_max_swaps 400

set step [expr {[info exists ::env(ECO_VT_STEP)] ? $::env(ECO_VT_STEP) : "swap"}]
if {$step ni {extract swap try}} {
  error "unknown ECO_VT_STEP $step"
}
read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  file mkdir $build_dir/eco_parasitics
  write_spef $build_dir/eco_parasitics/$source_db.spef
  exit
}

set report $build_dir/reports/vt.txt
file delete $report
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
read_spef -corner ss $build_dir/eco_parasitics/$source_db.spef
read_spef -corner ff $build_dir/eco_parasitics/$source_db.spef

proc vt_slack {} {
  format "setup WNS ss %.1f ps, setup WNS ff %.1f ps, hold WNS ss %.1f ps, hold WNS ff %.1f ps" \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] max] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ss] min] 1] \
    [sta::format_time [sta::worst_slack_scene [sta::find_scene ff] min] 1]
}
stage_report $report "parasitics: the flow's extraction of $source_db.odb" "before: [vt_slack]"

proc shortfall_paths {kind corner margin} {
  return [find_timing_paths -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -scenes $corner \
    -slack_max $margin -group_path_count $::vt_path_count -endpoint_path_count 1]
}

proc shortfall {} {
  set sum 0.0
  foreach {kind margin} [list setup $::vt_setup_margin hold $::vt_hold_margin] {
    foreach corner {ss ff} {
      foreach path_end [shortfall_paths $kind $corner $margin] {
        set sum [expr {$sum + $margin - [get_property $path_end slack]}]
      }
    }
  }
  return $sum
}

# Standard cells on a path's data part that drive no clock net, by their timing name.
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

# The master of the next flavour in one direction (R, L, SL from slow to fast), or "".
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

set swaps 0
set tried {}
set current [shortfall]
stage_report $report [format "shortfall below the margins (setup %s ps, hold %s ps): %.1f ps" \
  $vt_setup_margin $vt_hold_margin $current]
for {set round 1} {$round <= $vt_rounds && $current > 0.0 && $swaps < $vt_max_swaps} {incr round} {
  set kept 0
  foreach {kind margin} [list setup $vt_setup_margin hold $vt_hold_margin] {
    foreach corner {ss ff} {
      set candidates {}
      foreach path_end [shortfall_paths $kind $corner $margin] {
        lappend candidates [path_cells $path_end]
      }
      foreach cells $candidates {
        dict for {name inst} $cells {
          if {$swaps >= $vt_max_swaps} break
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
stage_report $report "cells swapped: $swaps" "after: [vt_slack]"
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
