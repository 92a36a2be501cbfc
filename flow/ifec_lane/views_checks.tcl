# Input checks of the partition's timing model, with the derates.
# write_timing_model (OpenSTA's MakeTimingModel) sets the constraints' derating factors aside while
# it times the model, so the setup and hold arcs that it writes for each input hold the
# partition's nominal delays: margin = data - clock + setup, and clock - data + hold. A top reads
# them as scalar constraints, which its own derates do not touch, so the partition's 5 % on its
# internal data and clock paths was lost. On rx_soft[383] of lane-base-13's slow view the setup arc
# read -98.9 ps (fall) where the partition, timed with its derates, gives -75.4 ps (185.4 ps of
# data, 278.6 ps of clock, 17.8 ps of setup); the flat timing of top-base-16 showed the same gap.
# This session times each input again as the model does (an input delay of zero at the clock's
# ideal edge, no clock uncertainty, the view's parasitics) with the derates of views.sdc, and
# writes each input's worst setup and hold margin, for each input edge, over the model's values.
# A derated margin below the nominal one means that this session does not time what the model
# did, and stops the stage. The model's delay arcs (clock to output, input to output) are left
# as written: a top derates those itself.
# The model also times every input from an ideal edge, while the top drives the partition's
# inputs through buffers and wires: on top-base-17's global-routed database the equalizer inputs
# reached the partitions at 62 ps of slew at SS (median, 77.5 ps at most) and the sequencer
# commands at up to 254 ps, and in top-base-16's flat timing the partition's first buffer on
# eq3_soft[383] took 53.8 ps where the ideal edge gives 27.8. So setup is timed here with each
# data input at its group's slew budget, and hold from an ideal edge, the earlier arrival; each
# data input of the model carries its budget as its max_transition, which a top's slew repair and
# sign-off's slew check then hold it to. The equalizer inputs need a tight budget, since their
# setup is the top's closest margin. The control inputs cross the die from the centre and reached
# 200 to 300 ps in top-base-18, and have room in their setup for a looser one.
set equalizer_inputs {rx_soft* rx_valid}
set equalizer_slew_budget 80.0         ;# ps, at every corner
set control_slew_budget 200.0          ;# ps, every other data input
# VIEW_ROLE, VIEWS_DB, VIEWS_DIR and VIEWS_SPEF as for views.tcl.
source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]
set role $::env(VIEW_ROLE)
set tag [dict get {slow SS typical TT fast FF} $role]
set lib_file $views/ifec_lane_$role.lib
set report $views/checks_$role.txt
file delete $report

read_db $views_db
foreach vt [concat $synth_vt $other_vt] {
  foreach lib [kit_libs $tag $vt] {
    read_liberty $lib
  }
}
foreach name $macro_names {
  read_liberty [kit_macro_lib $name]
}
source $kit_dir/liberty_suppressions.tcl

# The view constraints less their port budgets and clock uncertainty, which the model does not
# count either.
set channel [open $views/views.sdc]
set lines [split [read $channel] \n]
close $channel
set check_sdc $views/checks_$role.sdc
set channel [open $check_sdc w]
puts $channel "# views.sdc less set_input_delay, set_output_delay and set_clock_uncertainty, written by flow/ifec_lane/views_checks.tcl"
foreach line $lines {
  if {![regexp {^\s*(set_input_delay|set_output_delay|set_clock_uncertainty)\M} $line]} {
    puts $channel $line
  }
}
close $channel

set ::clock_tree_built 1
read_sdc $check_sdc
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views/ifec_lane_$role.spef"}]
set_clock_latency -source 0 [all_clocks]
if {[llength [all_clocks]] != 1} {
  error "the partition has [llength [all_clocks]] clocks; this stage times one"
}
set clock [lindex [all_clocks] 0]
set clock_name [get_full_name $clock]
set period [get_property $clock period]
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {$name ne $clock_name} {
    lappend inputs $name
  }
}
set equalizer {}
foreach port [get_ports $equalizer_inputs] {
  lappend equalizer [get_full_name $port]
}
set budget {}
foreach name $inputs {
  dict set budget $name [expr {$name in $equalizer ? $equalizer_slew_budget : $control_slew_budget}]
}
if {[llength $equalizer] == 0 || [llength $equalizer] == [llength $inputs]} {
  error "[llength $equalizer] of [llength $inputs] data inputs match the equalizer group $equalizer_inputs"
}
set_input_delay 0 -clock $clock [get_ports $inputs]
foreach name $inputs {
  set_input_transition -max [dict get $budget $name] [get_ports $name]
}
set_input_transition -min 0 [get_ports $inputs]

# The model's check arcs: pin, timing type and edge of each scalar value, in the order written.
set channel [open $lib_file]
set lib_lines [split [read $channel] \n]
close $channel
set pin ""
set type ""
set edge ""
set arcs {}
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
    set edge $name
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> value] && $type in {setup_falling hold_falling}} {
    error "$pin has a $type arc, which this stage does not time"
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> value] && $type in {setup_rising hold_rising}} {
    if {[string first , $value] >= 0} {
      error "$pin's $type $edge constraint is a table; this stage writes scalar ones"
    }
    dict set arcs [list $pin $type $edge] $value
  }
}
if {[dict size $arcs] == 0} {
  error "no input check arcs in $lib_file"
}

# Each arc timed again with the derates: the worst path from the input's edge, setup against the
# next edge and hold against the same one.
set derated {}
set raised 0
set largest 0.0
set largest_arc ""
foreach key [dict keys $arcs] {
  lassign $key pin type edge
  set path_delay [expr {$type eq "setup_rising" ? "max" : "min"}]
  set paths [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $path_delay -group_path_count 1]
  if {[llength $paths] == 0} {
    error "$pin: no $path_delay path from its $edge edge, where the model has a $type arc"
  }
  set slack [get_property [lindex $paths 0] slack]
  set margin [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
  set nominal [dict get $arcs $key]
  if {$margin < $nominal - 0.05} {
    error [format "%s %s %s: %.2f ps with the derates, below the model's nominal %.2f ps" $pin $type $edge $margin $nominal]
  }
  dict set derated $key [format %.5f $margin]
  incr raised
  if {$margin - $nominal > $largest} {
    set largest [expr {$margin - $nominal}]
    set largest_arc [format "%s %s %s: %.2f to %.2f ps" $pin $type $edge $nominal $margin]
  }
}

# The model's file again, with the derated values in place of the nominal ones.
set pin ""
set type ""
set edge ""
set out {}
set budgets {}
foreach line $lib_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
    set type ""
  } elseif {[regexp {^\s*bus\(} $line]} {
    set pin ""
    set type ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
    set edge $name
  } elseif {[regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head value tail] && $type in {setup_rising hold_rising}} {
    set line "$head[dict get $derated [list $pin $type $edge]]$tail"
  }
  lappend out $line
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $pin in $inputs} {
    lappend out "${indent}max_transition : [dict get $budget $pin];"
    dict incr budgets [dict get $budget $pin]
  }
}
set channel [open $lib_file.tmp w]
puts -nonewline $channel [join $out \n]
close $channel
file rename -force $lib_file.tmp $lib_file

set written 0
foreach value [dict values $budgets] {
  incr written $value
}
if {$written != [llength $inputs]} {
  error "max_transition written on $written of [llength $inputs] data inputs"
}
stage_report $report "input check arcs of ifec_lane_$role.lib timed again with the derates of views.sdc, setup at each input's slew budget: $raised" \
  "largest increase: $largest_arc" \
  "equalizer inputs with max_transition $equalizer_slew_budget ps: [dict get $budgets $equalizer_slew_budget]" \
  "other data inputs with max_transition $control_slew_budget ps: [dict get $budgets $control_slew_budget]"
