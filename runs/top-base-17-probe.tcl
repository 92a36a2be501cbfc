# one-corner against two-corner timing of the top's flow constraints, placement estimate
source flow/common/views.tcl
source flow/ifec_top/config.tcl
source flow/ifec_top/timing.tcl
read_db $::env(PROBE_DB)
set which $::env(PROBE_CORNERS)
if {$which eq "both"} {
  read_top_views
} else {
  define_corners $which
  set tag [dict get {ss SS ff FF} $which]
  foreach vt $synth_vt { foreach lib [kit_libs $tag $vt] { read_liberty $lib } }
  read_liberty [expr {$which eq "ss" ? $lane_lib_slow : $lane_lib_fast}]
  source $kit_dir/liberty_suppressions.tcl
  kit_rc
  set_wire_rc -signal -layers $signal_rc_layers
  foreach {layer resistance} $m8_m9_resistance { set_layer_rc -layer $layer -resistance $resistance }
}
set_wire_rc -clock -layer $clock_wire_layer
set ::clock_tree_built 1
source $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$which ne "both"} {
  # one corner: the pick of at_mean_arrival on this session's parasitics, as sign-off makes it
  set ::flow_port::max_corner $which
  set ::flow_port::min_corner $which
  rename ::flow_port::shifts ::flow_port::shifts_two
  proc ::flow_port::shifts {clock ref} {
    set key [list [sta::get_name $clock] [sta::get_full_name $ref]]
    if {[dict exists $::probe_cache $key]} { return [dict get $::probe_cache $key] }
    set name [sta::get_name $clock]
    lassign [::clock_arrival::measure $name] name pins means
    dict set means other 0.0
    set result {}
    foreach side {max min} {
      set corner [set ::flow_port::${side}_corner]
      set ranked {}
      dict for {pin corners} $pins {
        lappend ranked [list [expr {abs([dict get $corners $corner] - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
      }
      lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off own own_pin
      set delta [expr {[::flow_port::edge_time $own_pin $name $corner $side] - [::flow_port::edge_time $ref $name $corner $side]}]
      puts [format "PROBE reference %s %s: %s against %s, %+.1f ps" $name $side $own [sta::get_full_name $ref] [expr {$delta*1e12}]]
      dict set result $side $delta
    }
    dict set ::probe_cache $key $result
    return $result
  }
}
set ::probe_cache {}
if {[info commands ::flow_port::refresh] ne ""} { ::flow_port::refresh }
foreach name [expr {$which eq "both" ? {ss ff} : [list $which]}] {
  puts [format "PROBE %s %s: setup %.1f ps, hold %.1f ps" $which $name [sta::worst_slack -max -corner $name] [sta::worst_slack -min -corner $name]]
}
set eq [get_ports {eq*_soft* eq*_valid}]
set rs [get_ports {rsd*_data* rsd*_valid rsd*_cw_start rsd*_marker}]
foreach name [expr {$which eq "both" ? {ss ff} : [list $which]}] {
  foreach {label args} [list "equalizer in" [list -from $eq] "decoder out" [list -to $rs]] {
    foreach side {max min} {
      set path [lindex [find_timing_paths {*}$args -path_delay $side -corner $name -group_path_count 1] 0]
      puts [format "PROBE %s %s %s %s: %.1f ps at %s" $which $name $label $side [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
  }
}
