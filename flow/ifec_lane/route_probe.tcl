source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
read_db $build_dir/4_place.odb
read_kit_libs $synth_vt $macro_names
kit_rc
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $routing_adjustment
global_route -congestion_report_file $build_dir/reports/route_probe_congestion.rpt -allow_congestion -verbose
