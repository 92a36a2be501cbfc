# PORT REFERENCE BY CORNER
# at_mean_arrival picks one register for every corner loaded, while sign-off times each corner
# alone and picks the one nearest that corner's mean (30.6 ps later at SS in run top-base-16).
# Each budget keeps the flow's register and is shifted by the arrival difference to the register
# of a one-corner pick: -max budgets by the late difference at SS, -min budgets by the early
# difference at FF. The SDC is read before the session's parasitics, so each script calls
# flow_port::refresh once they are in place.
source /opt/signoff/sdc.tcl
namespace eval ::flow_port {
  variable shift_cache {}
  variable calls {}
  variable max_corner ss
  variable min_corner ff

  proc edge_time {pin clock corner side} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    set times [::clock_arrival::edges $vertex $edge $side]
    set key [list $clock $corner $edge]
    if {![dict exists $times $key]} {
      error "flow_port: no $side arrival of $clock at [sta::get_full_name $pin] at corner $corner"
    }
    return [dict get $times $key]
  }

  # {max SECONDS min SECONDS} for budgets of clock against the reference pin ref.
  proc shifts {clock ref} {
    variable shift_cache
    variable max_corner
    variable min_corner
    set key [list [sta::get_name $clock] [sta::get_full_name $ref]]
    if {[dict exists $shift_cache $key]} {
      return [dict get $shift_cache $key]
    }
    lassign [::clock_arrival::measure [sta::get_name $clock]] name pins means
    set result {max 0.0 min 0.0}
    if {[dict size $means] > 1} {
      foreach {side corner} [list max $max_corner min $min_corner] {
        if {![dict exists $means $corner]} {
          error "flow_port: no arrival of $name at corner $corner (corners: [dict keys $means])"
        }
        set ranked {}
        dict for {pin corners} $pins {
          if {![dict exists $corners $corner]} continue
          lappend ranked [list [expr {abs([dict get $corners $corner] - [dict get $means $corner])}] \
            [sta::get_full_name $pin] $pin]
        }
        lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off own own_pin
        set own_time [edge_time $own_pin $name $corner $side]
        set ref_time [edge_time $ref $name $corner $side]
        dict set result $side [expr {$own_time - $ref_time}]
        puts [format "port reference %s, %s at %s: the flow's %s at %.1f ps, the corner's own %s at %.1f ps (%+.1f ps)" \
          $name $side $corner [sta::get_full_name $ref] [expr {$ref_time * 1e12}] $own \
          [expr {$own_time * 1e12}] [expr {($own_time - $ref_time) * 1e12}]]
      }
    }
    dict set shift_cache $key $result
    return $result
  }

  proc shifted {sign ref clk side delay} {
    if {$ref eq "NULL" || $clk eq "NULL"} {
      return $delay
    }
    set shifts [shifts $clk $ref]
    if {$side eq "max" || $side eq "min"} {
      return [expr {$delay + $sign * [dict get $shifts $side]}]
    }
    if {[dict get $shifts max] != 0.0 || [dict get $shifts min] != 0.0} {
      error "flow_port: a budget against [sta::get_full_name $ref] for -min and -max at once; give them apart"
    }
    return $delay
  }

  proc apply {direction pin rf clk clk_rf ref source network side add delay} {
    variable calls
    lappend calls [list $direction $pin $rf $clk $clk_rf $ref $source $network $side $add $delay]
    set sign [expr {$direction eq "input" ? 1 : -1}]
    ::flow_port::set_${direction}_delay $pin $rf $clk $clk_rf $ref $source $network $side $add \
      [shifted $sign $ref $clk $side $delay]
  }

  # Every budget again, against the arrivals of the session's current parasitics.
  proc refresh {} {
    variable calls
    variable shift_cache {}
    set replay $calls
    set calls {}
    foreach call $replay {
      apply {*}$call
    }
  }
}
if {[info commands ::flow_port::set_input_delay] eq ""} {
  rename ::sta::set_input_delay_cmd ::flow_port::set_input_delay
  rename ::sta::set_output_delay_cmd ::flow_port::set_output_delay
  proc ::sta::set_input_delay_cmd {args} {
    ::flow_port::apply input {*}$args
  }
  proc ::sta::set_output_delay_cmd {args} {
    ::flow_port::apply output {*}$args
  }
}
set ::flow_port::shift_cache {}
set ::flow_port::calls {}

# The flow's constraints are func.sdc with scan_en and test_mode left free and their own paths cut,
# so that shift paths get hold repair with the functional ones. Sign-off holds both by case
# analysis in each mode.
read_sdc flow/ifec_top/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]

# SHIFT HOLD
# Functional mode takes no hold check at the scan ports, but shift bounds each at zero from its
# chain's clock (shift.sdc), which sign-off of run top-base-11 missed by 4.2 ps at scan_in[17].
# The flow gives them that bound for hold alone, so that hold repair serves both modes.
unset_path_exceptions -hold -from [get_ports scan_in*]
unset_path_exceptions -hold -to [get_ports scan_out*]
set shift_lane_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18]}]
set shift_lane_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$lane_outside -min 0 $shift_lane_inputs
set_output_delay {*}$lane_outside -min 0 $shift_lane_outputs
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[19]}]
