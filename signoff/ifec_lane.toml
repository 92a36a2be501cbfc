include = "signoff/ifec_lane.limits.toml"
name = "ifec_lane-$variant"
design = "designs/ifec_lane.json"

[vars]
variant = "base"

[files]
synth = "build/ifec_lane/$variant/synth.v"
odb = "build/ifec_lane/$variant/final.odb"
gds = "build/ifec_lane/$variant/final.gds"

# The kit's register-file Liberty carries placeholder power (1.345 pJ on each clock edge and pin,
# about 6.5 mW a RAM at the lane clock), which came on top of the specification's power for each
# RAM. These copies, made by 'make lane-macro-libs', have the same pins and timing and no power.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { typical = "build/ifec_lane/kit/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
lib = { typical = "build/ifec_lane/kit/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["flow/ifec_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ifec_lane/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops at the floorplan and are stitched into chains after global placement"

# Port budgets of the partition, derived from the top's in the floorplan and clocking section of
# the specification.
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "rsd_*"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "seq_cmd_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "dsk_rd_en"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "rst_lane_n"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "seq_mk_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dsk_locked"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dsk_marker"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name = "sts_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
