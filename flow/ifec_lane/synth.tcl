yosys -import
source flow/common/kit.tcl
source flow/ifec_lane/config.tcl
set out $build_dir

# LIBRARIES
set libs [kit_libs SS $synth_vt]
foreach lib $libs {
  read_liberty -lib $lib
}
foreach name $macro_names {
  read_liberty -lib [kit_macro_lib $name]
}

# ELABORATION
read_slang --top $design {*}$rtl_files
hierarchy -check -top $design

# Adders stay plain gates for ABC to restructure, since the kit's full and half adders are slow
# at SS.
synth -top $design -flatten -noabc
opt_clean -purge

# Register names survive for the equivalence check.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
set dff_args {}
foreach cell $dont_use {
  lappend dff_args -dont_use $cell
}
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ*] 0] {*}$dff_args
opt -undriven

# LOGIC
set abc_args [list -D $period_ps]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach cell $dont_use {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args
opt_clean -purge

# CONSTANTS AND CLEAN-UP
hilomap -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out/reports/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
