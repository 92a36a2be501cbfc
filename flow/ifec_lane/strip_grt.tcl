# The strip revision's global-route stage: the base's grt.tcl, unchanged, except that the
# incremental route after its slew repair ends with congestion allowed and without its report.
# On the strip's netlist of commit aef5148 that route, of the nets around 207 slew buffers and 64
# resized cells, had not ended after 40 minutes in maze routing, where the base's ends within
# minutes; the hold round's incremental route stopped the same way in lane-strip-9. The repair
# rounds that follow route the whole block again, and their full route stops the stage on any
# overflow, as in the base.
rename global_route strip_global_route
proc global_route {args} {
  if {"-end_incremental" ni $args} {
    uplevel 1 [list strip_global_route {*}$args]
    return
  }
  set index [lsearch -exact $args -congestion_report_file]
  if {$index >= 0} {
    set args [lreplace $args $index [expr {$index + 1}]]
  }
  uplevel 1 [list strip_global_route {*}$args -allow_congestion]
  stage_report $::report "incremental global route after the slew repair ended with congestion allowed"
}
source flow/ifec_lane/grt.tcl
