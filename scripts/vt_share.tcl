# openroad passes no script arguments, so the database (VT_DB), the highest SLVT share in percent
# (VT_LIMIT) and a damage for the failure test (VT_DAMAGE) come from the environment.
set db_file $::env(VT_DB)
set limit [expr {[info exists ::env(VT_LIMIT)] ? $::env(VT_LIMIT) : 32.0}]
if {![file exists $db_file]} {
  puts "VT SHARE FAIL: no database $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]

# DAMAGE
# VT_DAMAGE=N swaps N % of the LVT logic cells to SLVT in memory, so that the check must fail.
if {[info exists ::env(VT_DAMAGE)]} {
  set step [expr {100.0 / $::env(VT_DAMAGE)}]
  set next 0.0
  set index 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
    if {$index >= $next} {
      set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
        set next [expr {$next + $step}]
      }
    }
    incr index
  }
  puts "damage: $swapped LVT cells swapped to SLVT"
}

# COUNTS
set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set physical 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} continue
  if {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> tag]} {
    lappend unknown [$master getName]
    continue
  }
  set flavour [string map {SL SLVT L LVT R RVT} $tag]
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] +
    [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {[llength $unknown]} {
  puts "VT SHARE FAIL: [llength $unknown] cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
  exit 1
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  puts "VT SHARE FAIL: no standard cells in $db_file"
  exit 1
}
set area [tcl::mathop::+ {*}[dict values $areas]]

# REPORT
puts "[$block getName] ($db_file): $cells cells, $physical taps, fillers and decaps left out"
foreach flavour {LVT RVT SLVT} {
  puts [format "  %-4s %7d cells  %5.1f %%   %9.1f um2  %5.1f %%" $flavour [dict get $counts $flavour] \
    [expr {100.0 * [dict get $counts $flavour] / $cells}] [dict get $areas $flavour] \
    [expr {$area > 0 ? 100.0 * [dict get $areas $flavour] / $area : 0.0}]]
}
set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
if {$share > $limit} {
  puts [format "VT SHARE FAIL: SLVT %.1f %% of cells, above %.1f %%" $share $limit]
  exit 1
}
puts [format "VT SHARE PASS: SLVT %.1f %% of cells, at most %.1f %%" $share $limit]
