# Probe behind lane-base-19's clock slew trace (its run record, section 'Clock slew, traced'); outside
# the build and CI. Times one stage's database at TT with the flow's extraction (SPEF=) or an estimate
# (RC=grt or RC=place) and lists the slowest clock pins and their leaves. Run from the project's root:
#   DB=build/ifec_lane/base/12_eco.odb SPEF=build/ifec_lane/base/eco_parasitics/12_eco.spef \
#     openroad -no_init -no_splash -exit runs/lane-base-19-clock-slew-probe.tcl
source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count 2
read_db $::env(DB)
foreach vt {R L SL} { foreach lib [kit_libs TT $vt] { read_liberty $lib } }
foreach name $macro_names { read_liberty [kit_macro_lib $name] }
source $::kit_dir/liberty_suppressions.tcl
read_sdc flow/ifec_lane/func.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  kit_rc
  if {$::env(RC) eq "grt"} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
}
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  set ck [$inst findITerm CLK]
  if {$ck eq "NULL" || [$ck getNet] eq "NULL"} continue
  set s [get_property [get_pins "[$inst getName]/CLK"] slew_max]
  lappend rows [list $s [$inst getName] [[$ck getNet] getName]]
}
set rows [lsort -real -decreasing -index 0 $rows]
puts "clock pins: [llength $rows]"
set n 0; foreach r $rows { if {[lindex $r 0] > 60} {incr n} }
puts "over 60 ps at TT: $n"
set nets {}
foreach r [lrange $rows 0 39] { puts [format "%.2f %s %s" {*}$r]; dict incr nets [lindex $r 2] }
foreach netname [dict keys $nets] {
  set net [$block findNet $netname]
  set drv ""; set xs {}; set ys {}
  foreach it [$net getITerms] {
    lassign [$it getAvgXY] ok x y
    lappend xs $x; lappend ys $y
    if {[$it isOutputSignal]} { set drv "[[$it getInst] getName] [[[$it getInst] getMaster] getName] ([expr $x/1000.0],[expr $y/1000.0])" }
  }
  set hp [expr {([tcl::mathfunc::max {*}$xs]-[tcl::mathfunc::min {*}$xs]+[tcl::mathfunc::max {*}$ys]-[tcl::mathfunc::min {*}$ys])/1000.0}]
  puts "net $netname: [expr [llength [$net getITerms]]-1] sinks, driver $drv, hpwl $hp um"
  report_net $netname
}
