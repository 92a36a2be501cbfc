source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "5_cts"}]
set report $build_dir/reports/ir_$stage.txt
file delete $report

read_db $build_dir/$stage.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc flow/ifec_lane/func.sdc
set_propagated_clock [all_clocks]
kit_rc
estimate_parasitics -placement

# DROP
# The partition's M6 supply pins are the sources, as the top feeds them along their length. Power
# comes from the default activity, so the figures rank places and fixes and are no sign-off.
set limit [expr {$ir_limit_pct / 100.0 * $supply_volts}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply_volts : 0.0}]
}
set over_nets {}
foreach net {VDD VSS} {
  set file $build_dir/reports/ir_${stage}_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set worst 0.0
  set worst_name ""
  set over 0
  set channel [open $file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] name pin layer x y volts
    if {[dict exists $macros [string map {\\ {}} $name]]} continue
    set drop [expr {$net eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $limit} {
      incr over
    }
    if {$drop > $worst} {
      set worst $drop
      set worst_name "$name ($x, $y)"
    }
  }
  close $channel
  stage_report $report [format "%s: worst %.3f %% at %s, %d cell pins over %.2f %%" $net \
    [expr {100.0 * $worst / $supply_volts}] $worst_name $over $ir_limit_pct]
  if {$over > 0} {
    lappend over_nets $net
  }
}
# The stage stops on an estimate over the partition's share, since sign-off read the routed
# layout within 0.1 point of it (lane-base-14: 1.103 % estimated at clkbuf_ram_2, lane-base-15:
# 1.023 % there at sign-off), and routing takes two hours more.
if {[llength $over_nets]} {
  error "estimated drop over $ir_limit_pct % on [join $over_nets { and }]: $report"
}
