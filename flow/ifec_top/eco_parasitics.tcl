source flow/common/views.tcl
source flow/ifec_top/config.tcl
set_thread_count $threads

read_db $build_dir/8_fill.odb
source flow/ifec_top/net_names.tcl
puts "nets renamed apart from their drivers: [rename_nets_apart [ord::get_db_block]]"

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from the database it reads.
file mkdir $build_dir/eco_parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/eco_parasitics/ifec_top.spef
