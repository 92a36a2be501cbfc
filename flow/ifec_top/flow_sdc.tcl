# The flow's constraints are func.sdc with scan_en and test_mode left free and their own paths cut,
# so that shift paths get hold repair with the functional ones. Sign-off holds both by case
# analysis in each mode.
read_sdc flow/ifec_top/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
