# Repairs on a routed database.
#
# The resizer builds a tree for each net that it buffers from the net's routes, and stops with
# RSZ-0074 ("Failed to build tree from global routes for pin P and net N ...: found route to 1
# pins, expected 16") where those routes do not reach all of the net's pins. A repair can make
# such nets itself: a fanout or slew buffer splits a routed net, whose routes then no longer join
# its new pins until the stage routes the changed nets again. The command's error message names
# only RSZ-0074; the net is named in the log line before it.
#
# repair_retrying runs a repair command with its output copied to a string. On RSZ-0074 it
# destroys the named net's wires where it has any (the stage routes that net again anyway, since
# its pins changed), holds the net (the database's do-not-touch flag, which the resizer reads, so
# that no repair builds its tree again), writes the net to the stage's report, and runs the
# command again. Any other error, an RSZ-0074 line without a net name or on a net not in the
# database, a second stop on a net already held, or more than repair_retry_limit such stops end
# the stage with the error. repair_retry_release frees the held nets once the stage's repairs are
# done, so that no later stage inherits the hold. tests/unit/run_repair_retry.sh tests both with
# stand-in commands.
set repair_retry_limit 20
set repair_retry_held {}

proc repair_retrying {report args} {
  global repair_retry_limit repair_retry_held
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $args} message options]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![string match *RSZ-0074* $message]} {
      return -options $options $message
    }
    if {![regexp {\[ERROR RSZ-0074\][^\n]*? and net '([^']+)'} $output -> name]} {
      error "RSZ-0074 from '$args' without a net name in its log line"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net eq "NULL"} {
      error "RSZ-0074 from '$args' on net $name, which is not in the database"
    }
    if {[$net getName] in $repair_retry_held} {
      error "RSZ-0074 from '$args' again on net $name, which is held"
    }
    if {$attempt > $repair_retry_limit} {
      error "RSZ-0074 from '$args' on $attempt nets, more than $repair_retry_limit"
    }
    set wires [expr {[$net getWire] ne "NULL"}]
    if {$wires} {
      odb::dbWire_destroy [$net getWire]
    }
    $net setDoNotTouch 1
    lappend repair_retry_held [$net getName]
    stage_report $report "RSZ-0074 in '$args' on net $name:[expr {$wires ? { its wires destroyed,} : {}}] the net held, the command run again"
  }
}

proc repair_retry_release {report} {
  global repair_retry_held
  foreach name $repair_retry_held {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  stage_report $report "nets held after RSZ-0074: [llength $repair_retry_held]"
  set repair_retry_held {}
}
