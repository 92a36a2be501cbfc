# The final stage of both revisions: final.tcl, unchanged, on the threshold-voltage round's result
# (13_vt.odb, eco_vt.tcl) in place of the hold round's (12_eco.odb), which final.tcl names. Its
# report's database line is set right afterwards.
rename read_db vt_read_db
proc read_db {args} {
  set path [lindex $args end]
  if {[file tail $path] eq "12_eco.odb"} {
    set args [lreplace $args end end [file join [file dirname $path] 13_vt.odb]]
  }
  uplevel 1 [list vt_read_db {*}$args]
}
source flow/ifec_lane/final.tcl
set channel [open $report]
set text [read $channel]
close $channel
set channel [open $report w]
puts -nonewline $channel [string map {"database: 12_eco.odb" "database: 13_vt.odb (final_vt.tcl)"} $text]
close $channel
