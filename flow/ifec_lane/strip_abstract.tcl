source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads
set out $build_dir/abstract
file mkdir $out

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
write_abstract_lef -bloat_occupied_layers $out/ifec_lane.lef

source flow/ifec_lane/abstract_origin.tcl
set origin [abstract_origin $block $out/ifec_lane.lef]
puts "abstract of $::env(ABSTRACT_DB): $origin"
