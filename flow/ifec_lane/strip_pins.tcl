# The strip revision's clock pin route, on its hold round's result (12_eco.odb into 12_pins.odb).
# In lane-strip-10 the hold round's detailed route ended without violations, but the wire of
# clk_lane no longer reached its pin on the north edge (M5 at 112.992, 87.900 um): sign-off's
# lvs found it open, where the last round's result (11_eco.odb) had the M6 stub to the pin. The
# router, which reads no track through that pin's centre (DRT-0422), had ripped the net up beside
# the port nets that the round routed again and closed it without the pin. Here every net on a
# block pin that sign-off found open loses its wire and is routed again alone, from a
# global route of those nets; the stage stops if the router leaves a violation.
source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set source_db 12_eco
set target_db 12_pins
read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names
set block [ord::get_db_block]
set report $build_dir/reports/pins.txt
file delete $report $build_dir/reports/pins_violations.rpt

# The nets that sign-off's lvs of lane-strip-10's first final database found open at their pin.
# OpenROAD's Tcl gives no walk over a wire's shapes, so the list is named here, and sign-off's
# lvs of the new final database judges the result.
set pin_nets {clk_lane}
set open {}
foreach name $pin_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    error "$name is not a net on a block pin"
  }
  lappend open $net
}
stage_report $report "nets routed again to their pins: [join $pin_nets {, }]"
if {[llength $open] > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  remove_fillers
  global_route -start_incremental
  foreach net $open {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental -allow_congestion
  # The router can stop on a pin without access point (DRT-1231) on a cell that was not touched
  # (b_hard[44]'s scan enable in lane-strip-16): the wires of every signal net on that cell are
  # destroyed too and the route runs again, as in the ECO rounds. Any other stop ends the stage.
  set log_file $build_dir/logs/pins.log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build_dir/reports/pins_violations.rpt \
        -droute_end_iter $drt_end_iteration -verbose 1} message]} {
      break
    }
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    if {$attempt >= $eco_route_attempts || ![string match *DRT-1231* $message]
        || ![regexp {.*DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      error $message
    }
    set cell_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $cell_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin, whose cell is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    stage_report $report "route attempt $attempt stopped on $pin; the wires of its cell are routed again"
  }
  set violations 0
  if {[file exists $build_dir/reports/pins_violations.rpt]} {
    set channel [open $build_dir/reports/pins_violations.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  filler_placement $fillers
  global_connect
  stage_report $report "router violations: $violations"
  if {$violations} {
    error "$violations router violations remain"
  }
}
write_db $build_dir/$target_db.odb
