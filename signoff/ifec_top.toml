# The bump feed points of each revision stand in a file of their own, which make top-bumps writes.
include = ["signoff/ifec_top.limits.toml", "signoff/ifec_top_power_$variant.toml"]
name = "ifec_top-$variant"
design = "designs/ifec_top.json"

[vars]
variant = "base"

[files]
synth = "build/ifec_top/$variant/synth.v"
odb = "build/ifec_top/$variant/final.odb"
gds = "build/ifec_top/$variant/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[macro]]
name = "ifec_lane"
lef = "build/ifec_lane/$variant/views/ifec_lane.lef"
gds = "build/ifec_lane/$variant/final.gds"
lib = { slow = "build/ifec_lane/$variant/views/ifec_lane_slow.lib", fast = "build/ifec_lane/$variant/views/ifec_lane_fast.lib", typical = "build/ifec_lane/$variant/views/ifec_lane_typical.lib" }

[[mode]]
name = "func"
sdc = ["flow/ifec_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/ifec_top/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_lane_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each through its own two-flop reset synchroniser"

[[crossing]]
scheme = "other"
from = ["scan_in*"]
modes = ["func"]
reason = "scan inputs in functional mode: scan_en is held at 0, so every scan flop takes D and the inputs reach only SI pins that the flops ignore; bounded to one lane period like the resets"

[[crossing]]
scheme = "synchroniser"
from = ["port_request*", "port_note_taken*"]
reason = "register port request and the answer to the lane half's reset note, clk_reg to clk_lane"

[[crossing]]
scheme = "synchroniser"
from = ["port_acknowledge*", "port_reset_note*", "core_reset_n*"]
reason = "register port acknowledge, the lane half's reset note and the lane domain's reset flag, clk_lane to clk_reg"

[[crossing]]
scheme = "qualified"
from = ["port_write*", "port_address*"]
reason = "write flag, address and write data are held from a clk_reg cycle before the request until the acknowledge, and are sampled in clk_lane only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["file_read_data*"]
reason = "read data is held from before the acknowledge rises until the next access, and after a lane reset until the clk_reg half has answered the lane half's reset note, so it stays steady under a completion on an acknowledge taken before the reset; it is loaded into reg_rdata only once the synchronised acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and stitched into chains 16 to 19 after global placement"

[[allow]]
what = "unread_input"
names = ["reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has a writable field above bit 7 (configuration bits 3:0, repair flags 7:0), so the upper write-data bits are read by nothing and synthesis removes their port registers"
