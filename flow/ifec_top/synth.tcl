yosys -import
source flow/common/kit.tcl
source flow/ifec_top/config.tcl
set out $build_dir

# LIBRARIES
set libs [kit_libs SS $synth_vt]
foreach lib $libs {
  read_liberty -lib $lib
}

# ELABORATION
# The partition is hardened on its own, so only its port list is read, cut from its RTL, and the
# top never depends on the state of the lane's units.
set channel [open rtl/lane/ifec_lane.sv]
set lane_text [read $channel]
close $channel
if {![regexp {module ifec_lane.*?\n\);} $lane_text lane_ports]} {
  error "no port list of ifec_lane in rtl/lane/ifec_lane.sv"
}
set channel [open $out/ifec_lane_ports.sv w]
puts $channel "$lane_ports\n\nendmodule"
close $channel

read_slang --top $design --blackboxed-module ifec_lane {*}$rtl_files $out/ifec_lane_ports.sv
hierarchy -check -top $design

# The lanes' broadcast stages are alike, and would otherwise be merged into one.
yosys proc
setattr -set keep 1 w:u_bcast_lane*.out_* %ci1 c:* %i

synth -top $design -flatten -noabc
opt_clean -purge

# Register names survive for the equivalence check.
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lindex [lsearch -all -inline $libs *SEQ*] 0] {*}$dont_use_args
opt -undriven

# LOGIC
set abc_args [list -D $period_ps]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use_args
opt_clean -purge

# CONSTANTS AND CLEAN-UP
hilomap -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# CELL COUNT
set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out/reports/synth_stat.txt stat {*}$stat_args
set channel [open $out/reports/synth_stat.txt]
set stat [read $channel]
close $channel
regexp {(\d+) +\S+ cells\n} $stat -> cells
regexp {\n +(\d+) +\S+ +ifec_lane\n} $stat -> lanes
set flops [regexp -all -inline {\n +(\d+) +\S+ +DFF\w+} $stat]
set flop_count 0
foreach {match count} $flops {
  incr flop_count $count
}
set channel [open $out/reports/synth_count.txt w]
puts $channel [format "top cells after synthesis: %d (%d flops), %.0f %% of the estimate of %d; partitions not counted" \
  [expr {$cells - $lanes}] $flop_count [expr {100.0 * ($cells - $lanes) / $cell_estimate}] $cell_estimate]
close $channel
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
