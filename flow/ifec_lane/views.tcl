source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
# The final database's views by default; VIEWS_DB, VIEWS_DIR and VIEWS_SPEF name another
# database, folder and extraction (the first ECO round's early views, make lane-views-eco).
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build_dir/views"}]
set views_db [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$build_dir/final.odb"}]

# One corner a session: with several loaded, every view takes the slow corner's clock-to-output.
set role $::env(VIEW_ROLE)
set tag [dict get {slow SS typical TT fast FF} $role]
read_db $views_db
foreach vt [concat $synth_vt $other_vt] {
  foreach lib [kit_libs $tag $vt] {
    read_liberty $lib
  }
}
foreach name $macro_names {
  read_liberty [kit_macro_lib $name]
}
source $kit_dir/liberty_suppressions.tcl

# The constraints are func.sdc without its driving cell, which the model would otherwise count into
# every arc from an input.
set ::clock_tree_built 1
read_sdc $views/views.sdc
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(VIEWS_SPEF)] ? $::env(VIEWS_SPEF) : "$views/ifec_lane_$role.spef"}]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ifec_lane_$role -cell_name $design $views/ifec_lane_$role.lib

# The abstract is the same at every corner, so only the typical session writes it.
if {$role eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $views/ifec_lane.lef
  source flow/ifec_lane/abstract_origin.tcl
  puts "abstract: [abstract_origin [ord::get_db_block] $views/ifec_lane.lef]"
}
