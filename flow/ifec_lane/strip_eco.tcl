# The strip revision's ECO rounds: the base's round (STRIP_ECO_STAGE: eco.tcl or eco_last.tcl),
# unchanged, with one difference. Both rounds destroy every signal wire, end the incremental global
# route, and then route the whole block globally again (eco.tcl where eco_reroute_all is set,
# eco_last.tcl always), so the incremental route's guides are never used. On the strip's 57 % of
# the free area that incremental route stopped on congestion (GRT-0232) in run lane-strip-7,
# before the full route could run. Here the incremental end is allowed congestion; the full route
# after it still stops on any overflow, and detailed routing reads only its guides.
set stage $::env(STRIP_ECO_STAGE)
if {$stage ni {flow/ifec_lane/eco.tcl flow/ifec_lane/eco_last.tcl}} {
  error "STRIP_ECO_STAGE is $stage: only eco.tcl and eco_last.tcl route globally in full after the incremental end"
}

rename global_route strip_global_route
proc global_route {args} {
  if {"-end_incremental" in $args} {
    if {$::env(STRIP_ECO_STAGE) eq "flow/ifec_lane/eco.tcl" && !$::eco_reroute_all} {
      error "eco.tcl without eco_reroute_all keeps the incremental route's guides, whose congestion must stop it"
    }
    lappend args -allow_congestion
  }
  uplevel 1 [list strip_global_route {*}$args]
}
source $stage
