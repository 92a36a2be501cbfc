source flow/common/views.tcl
source flow/ifec_lane/config.tcl
set_thread_count $threads

set source_db 8_fill
read_db $build_dir/$source_db.odb
read_kit_libs [concat $synth_vt $other_vt] $macro_names

# EXTRACTION
# In a session of its own, since extraction drops the router's patches from the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
file mkdir $build_dir/eco_parasitics
write_spef $build_dir/eco_parasitics/$source_db.spef
