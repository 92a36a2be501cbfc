# Early abstract and timing model of the partition, from its global-routed database, for the top's
# layout while the partition is still in detailed routing. One corner a session (VIEW_ROLE slow or
# fast); the slow session also writes the abstract. Sign-off reads the final views instead.
source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set out $::env(ABSTRACT_DIR)
file mkdir $out

set role $::env(VIEW_ROLE)
set tag [dict get {slow SS fast FF} $role]
read_db $build_dir/6_grt.odb
foreach vt [concat $synth_vt $other_vt] {
  foreach lib [kit_libs $tag $vt] {
    read_liberty $lib
  }
}
foreach name $macro_names {
  read_liberty [kit_macro_lib $name]
}
source $kit_dir/liberty_suppressions.tcl

# As the final views: func.sdc without its driving cell, propagated clocks, no source latency.
set ::clock_tree_built 1
read_sdc $out/views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# The database keeps no routes, so the routing of the global-route stage is redone (same settings,
# same result) for its parasitics.
kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $grt_adjustment
global_route
estimate_parasitics -global_routing
puts "early abstract $role: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

write_timing_model -library_name ifec_lane_$role -cell_name $design $out/ifec_lane_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/ifec_lane.lef
}
