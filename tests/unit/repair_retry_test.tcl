# Unit test of repair_retrying (flow/common/repair_retry.tcl) on a small database built in the
# session from the kit's LEFs: three buffers and two nets, one of them with a wire. Stand-in repair
# commands raise RSZ-0074 the way the resizer does (its log line names the net, its error message
# only the code). Prints one line a case and "N passed, M failed".
source flow/common/kit.tcl
source flow/common/views.tcl
source flow/common/repair_retry.tcl
set report [file join $::env(TEST_DIR) report.txt]
file delete $report

read_lef $kit_tech_lef
read_lef [kit_cell_lef R]
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip top]
set master [$db findMaster BUFx2_ASAP7_75t_R]
foreach name {u0 u1 u2} {
  odb::dbInst_create $block $master $name
}
foreach {net driver load} {n_wired u0 u1 n_bare u1 u2} {
  set n [odb::dbNet_create $block $net]
  [[$block findInst $driver] findITerm Y] connect $n
  [[$block findInst $load] findITerm A] connect $n
}
set wire [odb::dbWire_create [$block findNet n_wired]]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[$db getTech] findLayer M2] ROUTED
$encoder addPoint 0 0
$encoder addPoint 4000 0
$encoder end

set passed 0
set failed 0
proc expect {name condition} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS $name"
    incr passed
  } else {
    puts "FAIL $name"
    incr failed
  }
}

# A stand-in that stops with RSZ-0074 on each net of its list in turn, then returns.
proc stand_in {args} {
  global stops calls
  incr calls
  if {[llength $stops]} {
    set net [lindex $stops 0]
    set stops [lrange $stops 1 end]
    utl::error RSZ 74 "Failed to build tree from global routes for pin 'x/Y' and net '$net' at grid (1, 2): found route to 1 pins, expected 16"
  }
}

# 1: two stops on two nets, then success: both held, the wired net's wire destroyed.
set stops {n_wired n_bare}
set calls 0
set status [catch {repair_retrying $report stand_in -setup} message]
expect "runs again after each stop and returns" {$status == 0 && $calls == 3}
expect "holds both nets" {[[$block findNet n_wired] isDoNotTouch] && [[$block findNet n_bare] isDoNotTouch]}
expect "destroys the stale wire" {[[$block findNet n_wired] getWire] eq "NULL"}
expect "reports each net" {[llength [lsearch -all [split [read [set f [open $report]]] \n] *RSZ-0074*]] == 2}
close $f

# 2: a second stop on a held net ends with an error.
set stops {n_bare}
set status [catch {repair_retrying $report stand_in -hold} message]
expect "stops on a held net" {$status == 1 && [string match "*again on net n_bare*" $message]}

# 3: release frees the held nets.
repair_retry_release $report
expect "releases the held nets" {![[$block findNet n_wired] isDoNotTouch] && ![[$block findNet n_bare] isDoNotTouch]}

# 4: another error passes through unchanged.
proc other_error {} { utl::error RSZ 60 "stand-in" }
set status [catch {repair_retrying $report other_error} message]
expect "passes another error through" {$status == 1 && $message eq "RSZ-0060"}

# 5: an RSZ-0074 line without a net name ends with an error.
proc no_name {} { utl::error RSZ 74 "Failed to build tree from global routes" }
set status [catch {repair_retrying $report no_name} message]
expect "stops without a net name" {$status == 1 && [string match "*without a net name*" $message]}

# 6: a net that is not in the database ends with an error.
set stops {n_missing}
set status [catch {repair_retrying $report stand_in} message]
expect "stops on an unknown net" {$status == 1 && [string match "*not in the database*" $message]}
repair_retry_release $report

# 7: more stops than the limit end with an error.
set repair_retry_limit 1
set stops {n_wired n_bare}
set status [catch {repair_retrying $report stand_in} message]
expect "stops past the limit" {$status == 1 && [string match "*more than 1*" $message]}

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
