include = "signoff/ifec_top.limits.toml"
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
from = ["rst_lane_n", "rst_reg_n"]
modes = ["shift"]
reason = "in shift every flop, the reset synchronisers too, takes its scan input, so the raw resets reach only the unused D pins of the first stages"

[[crossing]]
scheme = "synchroniser"
from = ["port_request*"]
reason = "register port request, clk_reg to clk_lane"

[[crossing]]
scheme = "synchroniser"
from = ["port_acknowledge*", "core_reset_n*"]
reason = "register port acknowledge and the lane domain's reset flag, clk_lane to clk_reg"

[[crossing]]
scheme = "qualified"
from = ["port_write*", "port_address*"]
reason = "write flag, address and write data are held from a clk_reg cycle before the request until the acknowledge, and are sampled in clk_lane only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["file_read_data*"]
reason = "read data is held from before the acknowledge rises until the next access, and is loaded into reg_rdata only once the synchronised acknowledge is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and stitched into chains 16 to 19 after global placement"

# Bumps: each rail every 40 um, four feed points on the M9 strap under each 16 um pad. Written by
# flow/ifec_top/pdn.tcl to build/ifec_top/VARIANT/bumps.toml and copied here.
[power]
sources.VDD = [
  ["M9", 18.080, 14.000],
  ["M9", 18.080, 18.000],
  ["M9", 18.080, 22.000],
  ["M9", 18.080, 26.000],
  ["M9", 58.080, 14.000],
  ["M9", 58.080, 18.000],
  ["M9", 58.080, 22.000],
  ["M9", 58.080, 26.000],
  ["M9", 98.080, 14.000],
  ["M9", 98.080, 18.000],
  ["M9", 98.080, 22.000],
  ["M9", 98.080, 26.000],
  ["M9", 138.080, 14.000],
  ["M9", 138.080, 18.000],
  ["M9", 138.080, 22.000],
  ["M9", 138.080, 26.000],
  ["M9", 178.080, 14.000],
  ["M9", 178.080, 18.000],
  ["M9", 178.080, 22.000],
  ["M9", 178.080, 26.000],
  ["M9", 218.080, 14.000],
  ["M9", 218.080, 18.000],
  ["M9", 218.080, 22.000],
  ["M9", 218.080, 26.000],
  ["M9", 258.080, 14.000],
  ["M9", 258.080, 18.000],
  ["M9", 258.080, 22.000],
  ["M9", 258.080, 26.000],
  ["M9", 298.080, 14.000],
  ["M9", 298.080, 18.000],
  ["M9", 298.080, 22.000],
  ["M9", 298.080, 26.000],
  ["M9", 338.080, 14.000],
  ["M9", 338.080, 18.000],
  ["M9", 338.080, 22.000],
  ["M9", 338.080, 26.000],
  ["M9", 378.080, 14.000],
  ["M9", 378.080, 18.000],
  ["M9", 378.080, 22.000],
  ["M9", 378.080, 26.000],
  ["M9", 418.080, 14.000],
  ["M9", 418.080, 18.000],
  ["M9", 418.080, 22.000],
  ["M9", 418.080, 26.000],
  ["M9", 458.080, 14.000],
  ["M9", 458.080, 18.000],
  ["M9", 458.080, 22.000],
  ["M9", 458.080, 26.000],
  ["M9", 498.080, 14.000],
  ["M9", 498.080, 18.000],
  ["M9", 498.080, 22.000],
  ["M9", 498.080, 26.000],
  ["M9", 538.080, 14.000],
  ["M9", 538.080, 18.000],
  ["M9", 538.080, 22.000],
  ["M9", 538.080, 26.000],
  ["M9", 578.080, 14.000],
  ["M9", 578.080, 18.000],
  ["M9", 578.080, 22.000],
  ["M9", 578.080, 26.000],
  ["M9", 618.080, 14.000],
  ["M9", 618.080, 18.000],
  ["M9", 618.080, 22.000],
  ["M9", 618.080, 26.000],
  ["M9", 658.080, 14.000],
  ["M9", 658.080, 18.000],
  ["M9", 658.080, 22.000],
  ["M9", 658.080, 26.000],
  ["M9", 698.080, 14.000],
  ["M9", 698.080, 18.000],
  ["M9", 698.080, 22.000],
  ["M9", 698.080, 26.000],
  ["M9", 738.080, 14.000],
  ["M9", 738.080, 18.000],
  ["M9", 738.080, 22.000],
  ["M9", 738.080, 26.000],
  ["M9", 778.080, 14.000],
  ["M9", 778.080, 18.000],
  ["M9", 778.080, 22.000],
  ["M9", 778.080, 26.000],
  ["M9", 818.080, 14.000],
  ["M9", 818.080, 18.000],
  ["M9", 818.080, 22.000],
  ["M9", 818.080, 26.000],
  ["M9", 858.080, 14.000],
  ["M9", 858.080, 18.000],
  ["M9", 858.080, 22.000],
  ["M9", 858.080, 26.000],
  ["M9", 898.080, 14.000],
  ["M9", 898.080, 18.000],
  ["M9", 898.080, 22.000],
  ["M9", 898.080, 26.000],
  ["M9", 938.080, 14.000],
  ["M9", 938.080, 18.000],
  ["M9", 938.080, 22.000],
  ["M9", 938.080, 26.000],
  ["M9", 978.080, 14.000],
  ["M9", 978.080, 18.000],
  ["M9", 978.080, 22.000],
  ["M9", 978.080, 26.000],
  ["M9", 1018.080, 14.000],
  ["M9", 1018.080, 18.000],
  ["M9", 1018.080, 22.000],
  ["M9", 1018.080, 26.000],
  ["M9", 1058.080, 14.000],
  ["M9", 1058.080, 18.000],
  ["M9", 1058.080, 22.000],
  ["M9", 1058.080, 26.000],
  ["M9", 1098.080, 14.000],
  ["M9", 1098.080, 18.000],
  ["M9", 1098.080, 22.000],
  ["M9", 1098.080, 26.000],
  ["M9", 1138.080, 14.000],
  ["M9", 1138.080, 18.000],
  ["M9", 1138.080, 22.000],
  ["M9", 1138.080, 26.000],
  ["M9", 1178.080, 14.000],
  ["M9", 1178.080, 18.000],
  ["M9", 1178.080, 22.000],
  ["M9", 1178.080, 26.000],
  ["M9", 1218.080, 14.000],
  ["M9", 1218.080, 18.000],
  ["M9", 1218.080, 22.000],
  ["M9", 1218.080, 26.000],
  ["M9", 1258.080, 14.000],
  ["M9", 1258.080, 18.000],
  ["M9", 1258.080, 22.000],
  ["M9", 1258.080, 26.000],
  ["M9", 1298.080, 14.000],
  ["M9", 1298.080, 18.000],
  ["M9", 1298.080, 22.000],
  ["M9", 1298.080, 26.000],
  ["M9", 1338.080, 14.000],
  ["M9", 1338.080, 18.000],
  ["M9", 1338.080, 22.000],
  ["M9", 1338.080, 26.000],
  ["M9", 1378.080, 14.000],
  ["M9", 1378.080, 18.000],
  ["M9", 1378.080, 22.000],
  ["M9", 1378.080, 26.000],
  ["M9", 1418.080, 14.000],
  ["M9", 1418.080, 18.000],
  ["M9", 1418.080, 22.000],
  ["M9", 1418.080, 26.000],
  ["M9", 1458.080, 14.000],
  ["M9", 1458.080, 18.000],
  ["M9", 1458.080, 22.000],
  ["M9", 1458.080, 26.000],
  ["M9", 1498.080, 14.000],
  ["M9", 1498.080, 18.000],
  ["M9", 1498.080, 22.000],
  ["M9", 1498.080, 26.000],
  ["M9", 18.080, 54.000],
  ["M9", 18.080, 58.000],
  ["M9", 18.080, 62.000],
  ["M9", 18.080, 66.000],
  ["M9", 58.080, 54.000],
  ["M9", 58.080, 58.000],
  ["M9", 58.080, 62.000],
  ["M9", 58.080, 66.000],
  ["M9", 98.080, 54.000],
  ["M9", 98.080, 58.000],
  ["M9", 98.080, 62.000],
  ["M9", 98.080, 66.000],
  ["M9", 138.080, 54.000],
  ["M9", 138.080, 58.000],
  ["M9", 138.080, 62.000],
  ["M9", 138.080, 66.000],
  ["M9", 178.080, 54.000],
  ["M9", 178.080, 58.000],
  ["M9", 178.080, 62.000],
  ["M9", 178.080, 66.000],
  ["M9", 218.080, 54.000],
  ["M9", 218.080, 58.000],
  ["M9", 218.080, 62.000],
  ["M9", 218.080, 66.000],
  ["M9", 258.080, 54.000],
  ["M9", 258.080, 58.000],
  ["M9", 258.080, 62.000],
  ["M9", 258.080, 66.000],
  ["M9", 298.080, 54.000],
  ["M9", 298.080, 58.000],
  ["M9", 298.080, 62.000],
  ["M9", 298.080, 66.000],
  ["M9", 338.080, 54.000],
  ["M9", 338.080, 58.000],
  ["M9", 338.080, 62.000],
  ["M9", 338.080, 66.000],
  ["M9", 378.080, 54.000],
  ["M9", 378.080, 58.000],
  ["M9", 378.080, 62.000],
  ["M9", 378.080, 66.000],
  ["M9", 418.080, 54.000],
  ["M9", 418.080, 58.000],
  ["M9", 418.080, 62.000],
  ["M9", 418.080, 66.000],
  ["M9", 458.080, 54.000],
  ["M9", 458.080, 58.000],
  ["M9", 458.080, 62.000],
  ["M9", 458.080, 66.000],
  ["M9", 498.080, 54.000],
  ["M9", 498.080, 58.000],
  ["M9", 498.080, 62.000],
  ["M9", 498.080, 66.000],
  ["M9", 538.080, 54.000],
  ["M9", 538.080, 58.000],
  ["M9", 538.080, 62.000],
  ["M9", 538.080, 66.000],
  ["M9", 578.080, 54.000],
  ["M9", 578.080, 58.000],
  ["M9", 578.080, 62.000],
  ["M9", 578.080, 66.000],
  ["M9", 618.080, 54.000],
  ["M9", 618.080, 58.000],
  ["M9", 618.080, 62.000],
  ["M9", 618.080, 66.000],
  ["M9", 658.080, 54.000],
  ["M9", 658.080, 58.000],
  ["M9", 658.080, 62.000],
  ["M9", 658.080, 66.000],
  ["M9", 698.080, 54.000],
  ["M9", 698.080, 58.000],
  ["M9", 698.080, 62.000],
  ["M9", 698.080, 66.000],
  ["M9", 738.080, 54.000],
  ["M9", 738.080, 58.000],
  ["M9", 738.080, 62.000],
  ["M9", 738.080, 66.000],
  ["M9", 778.080, 54.000],
  ["M9", 778.080, 58.000],
  ["M9", 778.080, 62.000],
  ["M9", 778.080, 66.000],
  ["M9", 818.080, 54.000],
  ["M9", 818.080, 58.000],
  ["M9", 818.080, 62.000],
  ["M9", 818.080, 66.000],
  ["M9", 858.080, 54.000],
  ["M9", 858.080, 58.000],
  ["M9", 858.080, 62.000],
  ["M9", 858.080, 66.000],
  ["M9", 898.080, 54.000],
  ["M9", 898.080, 58.000],
  ["M9", 898.080, 62.000],
  ["M9", 898.080, 66.000],
  ["M9", 938.080, 54.000],
  ["M9", 938.080, 58.000],
  ["M9", 938.080, 62.000],
  ["M9", 938.080, 66.000],
  ["M9", 978.080, 54.000],
  ["M9", 978.080, 58.000],
  ["M9", 978.080, 62.000],
  ["M9", 978.080, 66.000],
  ["M9", 1018.080, 54.000],
  ["M9", 1018.080, 58.000],
  ["M9", 1018.080, 62.000],
  ["M9", 1018.080, 66.000],
  ["M9", 1058.080, 54.000],
  ["M9", 1058.080, 58.000],
  ["M9", 1058.080, 62.000],
  ["M9", 1058.080, 66.000],
  ["M9", 1098.080, 54.000],
  ["M9", 1098.080, 58.000],
  ["M9", 1098.080, 62.000],
  ["M9", 1098.080, 66.000],
  ["M9", 1138.080, 54.000],
  ["M9", 1138.080, 58.000],
  ["M9", 1138.080, 62.000],
  ["M9", 1138.080, 66.000],
  ["M9", 1178.080, 54.000],
  ["M9", 1178.080, 58.000],
  ["M9", 1178.080, 62.000],
  ["M9", 1178.080, 66.000],
  ["M9", 1218.080, 54.000],
  ["M9", 1218.080, 58.000],
  ["M9", 1218.080, 62.000],
  ["M9", 1218.080, 66.000],
  ["M9", 1258.080, 54.000],
  ["M9", 1258.080, 58.000],
  ["M9", 1258.080, 62.000],
  ["M9", 1258.080, 66.000],
  ["M9", 1298.080, 54.000],
  ["M9", 1298.080, 58.000],
  ["M9", 1298.080, 62.000],
  ["M9", 1298.080, 66.000],
  ["M9", 1338.080, 54.000],
  ["M9", 1338.080, 58.000],
  ["M9", 1338.080, 62.000],
  ["M9", 1338.080, 66.000],
  ["M9", 1378.080, 54.000],
  ["M9", 1378.080, 58.000],
  ["M9", 1378.080, 62.000],
  ["M9", 1378.080, 66.000],
  ["M9", 1418.080, 54.000],
  ["M9", 1418.080, 58.000],
  ["M9", 1418.080, 62.000],
  ["M9", 1418.080, 66.000],
  ["M9", 1458.080, 54.000],
  ["M9", 1458.080, 58.000],
  ["M9", 1458.080, 62.000],
  ["M9", 1458.080, 66.000],
  ["M9", 1498.080, 54.000],
  ["M9", 1498.080, 58.000],
  ["M9", 1498.080, 62.000],
  ["M9", 1498.080, 66.000],
  ["M9", 18.080, 94.000],
  ["M9", 18.080, 98.000],
  ["M9", 18.080, 102.000],
  ["M9", 18.080, 106.000],
  ["M9", 58.080, 94.000],
  ["M9", 58.080, 98.000],
  ["M9", 58.080, 102.000],
  ["M9", 58.080, 106.000],
  ["M9", 98.080, 94.000],
  ["M9", 98.080, 98.000],
  ["M9", 98.080, 102.000],
  ["M9", 98.080, 106.000],
  ["M9", 138.080, 94.000],
  ["M9", 138.080, 98.000],
  ["M9", 138.080, 102.000],
  ["M9", 138.080, 106.000],
  ["M9", 178.080, 94.000],
  ["M9", 178.080, 98.000],
  ["M9", 178.080, 102.000],
  ["M9", 178.080, 106.000],
  ["M9", 218.080, 94.000],
  ["M9", 218.080, 98.000],
  ["M9", 218.080, 102.000],
  ["M9", 218.080, 106.000],
  ["M9", 258.080, 94.000],
  ["M9", 258.080, 98.000],
  ["M9", 258.080, 102.000],
  ["M9", 258.080, 106.000],
  ["M9", 298.080, 94.000],
  ["M9", 298.080, 98.000],
  ["M9", 298.080, 102.000],
  ["M9", 298.080, 106.000],
  ["M9", 338.080, 94.000],
  ["M9", 338.080, 98.000],
  ["M9", 338.080, 102.000],
  ["M9", 338.080, 106.000],
  ["M9", 378.080, 94.000],
  ["M9", 378.080, 98.000],
  ["M9", 378.080, 102.000],
  ["M9", 378.080, 106.000],
  ["M9", 418.080, 94.000],
  ["M9", 418.080, 98.000],
  ["M9", 418.080, 102.000],
  ["M9", 418.080, 106.000],
  ["M9", 458.080, 94.000],
  ["M9", 458.080, 98.000],
  ["M9", 458.080, 102.000],
  ["M9", 458.080, 106.000],
  ["M9", 498.080, 94.000],
  ["M9", 498.080, 98.000],
  ["M9", 498.080, 102.000],
  ["M9", 498.080, 106.000],
  ["M9", 538.080, 94.000],
  ["M9", 538.080, 98.000],
  ["M9", 538.080, 102.000],
  ["M9", 538.080, 106.000],
  ["M9", 578.080, 94.000],
  ["M9", 578.080, 98.000],
  ["M9", 578.080, 102.000],
  ["M9", 578.080, 106.000],
  ["M9", 618.080, 94.000],
  ["M9", 618.080, 98.000],
  ["M9", 618.080, 102.000],
  ["M9", 618.080, 106.000],
  ["M9", 658.080, 94.000],
  ["M9", 658.080, 98.000],
  ["M9", 658.080, 102.000],
  ["M9", 658.080, 106.000],
  ["M9", 698.080, 94.000],
  ["M9", 698.080, 98.000],
  ["M9", 698.080, 102.000],
  ["M9", 698.080, 106.000],
  ["M9", 738.080, 94.000],
  ["M9", 738.080, 98.000],
  ["M9", 738.080, 102.000],
  ["M9", 738.080, 106.000],
  ["M9", 778.080, 94.000],
  ["M9", 778.080, 98.000],
  ["M9", 778.080, 102.000],
  ["M9", 778.080, 106.000],
  ["M9", 818.080, 94.000],
  ["M9", 818.080, 98.000],
  ["M9", 818.080, 102.000],
  ["M9", 818.080, 106.000],
  ["M9", 858.080, 94.000],
  ["M9", 858.080, 98.000],
  ["M9", 858.080, 102.000],
  ["M9", 858.080, 106.000],
  ["M9", 898.080, 94.000],
  ["M9", 898.080, 98.000],
  ["M9", 898.080, 102.000],
  ["M9", 898.080, 106.000],
  ["M9", 938.080, 94.000],
  ["M9", 938.080, 98.000],
  ["M9", 938.080, 102.000],
  ["M9", 938.080, 106.000],
  ["M9", 978.080, 94.000],
  ["M9", 978.080, 98.000],
  ["M9", 978.080, 102.000],
  ["M9", 978.080, 106.000],
  ["M9", 1018.080, 94.000],
  ["M9", 1018.080, 98.000],
  ["M9", 1018.080, 102.000],
  ["M9", 1018.080, 106.000],
  ["M9", 1058.080, 94.000],
  ["M9", 1058.080, 98.000],
  ["M9", 1058.080, 102.000],
  ["M9", 1058.080, 106.000],
  ["M9", 1098.080, 94.000],
  ["M9", 1098.080, 98.000],
  ["M9", 1098.080, 102.000],
  ["M9", 1098.080, 106.000],
  ["M9", 1138.080, 94.000],
  ["M9", 1138.080, 98.000],
  ["M9", 1138.080, 102.000],
  ["M9", 1138.080, 106.000],
  ["M9", 1178.080, 94.000],
  ["M9", 1178.080, 98.000],
  ["M9", 1178.080, 102.000],
  ["M9", 1178.080, 106.000],
  ["M9", 1218.080, 94.000],
  ["M9", 1218.080, 98.000],
  ["M9", 1218.080, 102.000],
  ["M9", 1218.080, 106.000],
  ["M9", 1258.080, 94.000],
  ["M9", 1258.080, 98.000],
  ["M9", 1258.080, 102.000],
  ["M9", 1258.080, 106.000],
  ["M9", 1298.080, 94.000],
  ["M9", 1298.080, 98.000],
  ["M9", 1298.080, 102.000],
  ["M9", 1298.080, 106.000],
  ["M9", 1338.080, 94.000],
  ["M9", 1338.080, 98.000],
  ["M9", 1338.080, 102.000],
  ["M9", 1338.080, 106.000],
  ["M9", 1378.080, 94.000],
  ["M9", 1378.080, 98.000],
  ["M9", 1378.080, 102.000],
  ["M9", 1378.080, 106.000],
  ["M9", 1418.080, 94.000],
  ["M9", 1418.080, 98.000],
  ["M9", 1418.080, 102.000],
  ["M9", 1418.080, 106.000],
  ["M9", 1458.080, 94.000],
  ["M9", 1458.080, 98.000],
  ["M9", 1458.080, 102.000],
  ["M9", 1458.080, 106.000],
  ["M9", 1498.080, 94.000],
  ["M9", 1498.080, 98.000],
  ["M9", 1498.080, 102.000],
  ["M9", 1498.080, 106.000],
  ["M9", 18.080, 134.000],
  ["M9", 18.080, 138.000],
  ["M9", 18.080, 142.000],
  ["M9", 18.080, 146.000],
  ["M9", 58.080, 134.000],
  ["M9", 58.080, 138.000],
  ["M9", 58.080, 142.000],
  ["M9", 58.080, 146.000],
  ["M9", 98.080, 134.000],
  ["M9", 98.080, 138.000],
  ["M9", 98.080, 142.000],
  ["M9", 98.080, 146.000],
  ["M9", 138.080, 134.000],
  ["M9", 138.080, 138.000],
  ["M9", 138.080, 142.000],
  ["M9", 138.080, 146.000],
  ["M9", 178.080, 134.000],
  ["M9", 178.080, 138.000],
  ["M9", 178.080, 142.000],
  ["M9", 178.080, 146.000],
  ["M9", 218.080, 134.000],
  ["M9", 218.080, 138.000],
  ["M9", 218.080, 142.000],
  ["M9", 218.080, 146.000],
  ["M9", 258.080, 134.000],
  ["M9", 258.080, 138.000],
  ["M9", 258.080, 142.000],
  ["M9", 258.080, 146.000],
  ["M9", 298.080, 134.000],
  ["M9", 298.080, 138.000],
  ["M9", 298.080, 142.000],
  ["M9", 298.080, 146.000],
  ["M9", 338.080, 134.000],
  ["M9", 338.080, 138.000],
  ["M9", 338.080, 142.000],
  ["M9", 338.080, 146.000],
  ["M9", 378.080, 134.000],
  ["M9", 378.080, 138.000],
  ["M9", 378.080, 142.000],
  ["M9", 378.080, 146.000],
  ["M9", 418.080, 134.000],
  ["M9", 418.080, 138.000],
  ["M9", 418.080, 142.000],
  ["M9", 418.080, 146.000],
  ["M9", 458.080, 134.000],
  ["M9", 458.080, 138.000],
  ["M9", 458.080, 142.000],
  ["M9", 458.080, 146.000],
  ["M9", 498.080, 134.000],
  ["M9", 498.080, 138.000],
  ["M9", 498.080, 142.000],
  ["M9", 498.080, 146.000],
  ["M9", 538.080, 134.000],
  ["M9", 538.080, 138.000],
  ["M9", 538.080, 142.000],
  ["M9", 538.080, 146.000],
  ["M9", 578.080, 134.000],
  ["M9", 578.080, 138.000],
  ["M9", 578.080, 142.000],
  ["M9", 578.080, 146.000],
  ["M9", 618.080, 134.000],
  ["M9", 618.080, 138.000],
  ["M9", 618.080, 142.000],
  ["M9", 618.080, 146.000],
  ["M9", 658.080, 134.000],
  ["M9", 658.080, 138.000],
  ["M9", 658.080, 142.000],
  ["M9", 658.080, 146.000],
  ["M9", 698.080, 134.000],
  ["M9", 698.080, 138.000],
  ["M9", 698.080, 142.000],
  ["M9", 698.080, 146.000],
  ["M9", 738.080, 134.000],
  ["M9", 738.080, 138.000],
  ["M9", 738.080, 142.000],
  ["M9", 738.080, 146.000],
  ["M9", 778.080, 134.000],
  ["M9", 778.080, 138.000],
  ["M9", 778.080, 142.000],
  ["M9", 778.080, 146.000],
  ["M9", 818.080, 134.000],
  ["M9", 818.080, 138.000],
  ["M9", 818.080, 142.000],
  ["M9", 818.080, 146.000],
  ["M9", 858.080, 134.000],
  ["M9", 858.080, 138.000],
  ["M9", 858.080, 142.000],
  ["M9", 858.080, 146.000],
  ["M9", 898.080, 134.000],
  ["M9", 898.080, 138.000],
  ["M9", 898.080, 142.000],
  ["M9", 898.080, 146.000],
  ["M9", 938.080, 134.000],
  ["M9", 938.080, 138.000],
  ["M9", 938.080, 142.000],
  ["M9", 938.080, 146.000],
  ["M9", 978.080, 134.000],
  ["M9", 978.080, 138.000],
  ["M9", 978.080, 142.000],
  ["M9", 978.080, 146.000],
  ["M9", 1018.080, 134.000],
  ["M9", 1018.080, 138.000],
  ["M9", 1018.080, 142.000],
  ["M9", 1018.080, 146.000],
  ["M9", 1058.080, 134.000],
  ["M9", 1058.080, 138.000],
  ["M9", 1058.080, 142.000],
  ["M9", 1058.080, 146.000],
  ["M9", 1098.080, 134.000],
  ["M9", 1098.080, 138.000],
  ["M9", 1098.080, 142.000],
  ["M9", 1098.080, 146.000],
  ["M9", 1138.080, 134.000],
  ["M9", 1138.080, 138.000],
  ["M9", 1138.080, 142.000],
  ["M9", 1138.080, 146.000],
  ["M9", 1178.080, 134.000],
  ["M9", 1178.080, 138.000],
  ["M9", 1178.080, 142.000],
  ["M9", 1178.080, 146.000],
  ["M9", 1218.080, 134.000],
  ["M9", 1218.080, 138.000],
  ["M9", 1218.080, 142.000],
  ["M9", 1218.080, 146.000],
  ["M9", 1258.080, 134.000],
  ["M9", 1258.080, 138.000],
  ["M9", 1258.080, 142.000],
  ["M9", 1258.080, 146.000],
  ["M9", 1298.080, 134.000],
  ["M9", 1298.080, 138.000],
  ["M9", 1298.080, 142.000],
  ["M9", 1298.080, 146.000],
  ["M9", 1338.080, 134.000],
  ["M9", 1338.080, 138.000],
  ["M9", 1338.080, 142.000],
  ["M9", 1338.080, 146.000],
  ["M9", 1378.080, 134.000],
  ["M9", 1378.080, 138.000],
  ["M9", 1378.080, 142.000],
  ["M9", 1378.080, 146.000],
  ["M9", 1418.080, 134.000],
  ["M9", 1418.080, 138.000],
  ["M9", 1418.080, 142.000],
  ["M9", 1418.080, 146.000],
  ["M9", 1458.080, 134.000],
  ["M9", 1458.080, 138.000],
  ["M9", 1458.080, 142.000],
  ["M9", 1458.080, 146.000],
  ["M9", 1498.080, 134.000],
  ["M9", 1498.080, 138.000],
  ["M9", 1498.080, 142.000],
  ["M9", 1498.080, 146.000],
  ["M9", 18.080, 174.000],
  ["M9", 18.080, 178.000],
  ["M9", 18.080, 182.000],
  ["M9", 18.080, 186.000],
  ["M9", 58.080, 174.000],
  ["M9", 58.080, 178.000],
  ["M9", 58.080, 182.000],
  ["M9", 58.080, 186.000],
  ["M9", 98.080, 174.000],
  ["M9", 98.080, 178.000],
  ["M9", 98.080, 182.000],
  ["M9", 98.080, 186.000],
  ["M9", 138.080, 174.000],
  ["M9", 138.080, 178.000],
  ["M9", 138.080, 182.000],
  ["M9", 138.080, 186.000],
  ["M9", 178.080, 174.000],
  ["M9", 178.080, 178.000],
  ["M9", 178.080, 182.000],
  ["M9", 178.080, 186.000],
  ["M9", 218.080, 174.000],
  ["M9", 218.080, 178.000],
  ["M9", 218.080, 182.000],
  ["M9", 218.080, 186.000],
  ["M9", 258.080, 174.000],
  ["M9", 258.080, 178.000],
  ["M9", 258.080, 182.000],
  ["M9", 258.080, 186.000],
  ["M9", 298.080, 174.000],
  ["M9", 298.080, 178.000],
  ["M9", 298.080, 182.000],
  ["M9", 298.080, 186.000],
  ["M9", 338.080, 174.000],
  ["M9", 338.080, 178.000],
  ["M9", 338.080, 182.000],
  ["M9", 338.080, 186.000],
  ["M9", 378.080, 174.000],
  ["M9", 378.080, 178.000],
  ["M9", 378.080, 182.000],
  ["M9", 378.080, 186.000],
  ["M9", 418.080, 174.000],
  ["M9", 418.080, 178.000],
  ["M9", 418.080, 182.000],
  ["M9", 418.080, 186.000],
  ["M9", 458.080, 174.000],
  ["M9", 458.080, 178.000],
  ["M9", 458.080, 182.000],
  ["M9", 458.080, 186.000],
  ["M9", 498.080, 174.000],
  ["M9", 498.080, 178.000],
  ["M9", 498.080, 182.000],
  ["M9", 498.080, 186.000],
  ["M9", 538.080, 174.000],
  ["M9", 538.080, 178.000],
  ["M9", 538.080, 182.000],
  ["M9", 538.080, 186.000],
  ["M9", 578.080, 174.000],
  ["M9", 578.080, 178.000],
  ["M9", 578.080, 182.000],
  ["M9", 578.080, 186.000],
  ["M9", 618.080, 174.000],
  ["M9", 618.080, 178.000],
  ["M9", 618.080, 182.000],
  ["M9", 618.080, 186.000],
  ["M9", 658.080, 174.000],
  ["M9", 658.080, 178.000],
  ["M9", 658.080, 182.000],
  ["M9", 658.080, 186.000],
  ["M9", 698.080, 174.000],
  ["M9", 698.080, 178.000],
  ["M9", 698.080, 182.000],
  ["M9", 698.080, 186.000],
  ["M9", 738.080, 174.000],
  ["M9", 738.080, 178.000],
  ["M9", 738.080, 182.000],
  ["M9", 738.080, 186.000],
  ["M9", 778.080, 174.000],
  ["M9", 778.080, 178.000],
  ["M9", 778.080, 182.000],
  ["M9", 778.080, 186.000],
  ["M9", 818.080, 174.000],
  ["M9", 818.080, 178.000],
  ["M9", 818.080, 182.000],
  ["M9", 818.080, 186.000],
  ["M9", 858.080, 174.000],
  ["M9", 858.080, 178.000],
  ["M9", 858.080, 182.000],
  ["M9", 858.080, 186.000],
  ["M9", 898.080, 174.000],
  ["M9", 898.080, 178.000],
  ["M9", 898.080, 182.000],
  ["M9", 898.080, 186.000],
  ["M9", 938.080, 174.000],
  ["M9", 938.080, 178.000],
  ["M9", 938.080, 182.000],
  ["M9", 938.080, 186.000],
  ["M9", 978.080, 174.000],
  ["M9", 978.080, 178.000],
  ["M9", 978.080, 182.000],
  ["M9", 978.080, 186.000],
  ["M9", 1018.080, 174.000],
  ["M9", 1018.080, 178.000],
  ["M9", 1018.080, 182.000],
  ["M9", 1018.080, 186.000],
  ["M9", 1058.080, 174.000],
  ["M9", 1058.080, 178.000],
  ["M9", 1058.080, 182.000],
  ["M9", 1058.080, 186.000],
  ["M9", 1098.080, 174.000],
  ["M9", 1098.080, 178.000],
  ["M9", 1098.080, 182.000],
  ["M9", 1098.080, 186.000],
  ["M9", 1138.080, 174.000],
  ["M9", 1138.080, 178.000],
  ["M9", 1138.080, 182.000],
  ["M9", 1138.080, 186.000],
  ["M9", 1178.080, 174.000],
  ["M9", 1178.080, 178.000],
  ["M9", 1178.080, 182.000],
  ["M9", 1178.080, 186.000],
  ["M9", 1218.080, 174.000],
  ["M9", 1218.080, 178.000],
  ["M9", 1218.080, 182.000],
  ["M9", 1218.080, 186.000],
  ["M9", 1258.080, 174.000],
  ["M9", 1258.080, 178.000],
  ["M9", 1258.080, 182.000],
  ["M9", 1258.080, 186.000],
  ["M9", 1298.080, 174.000],
  ["M9", 1298.080, 178.000],
  ["M9", 1298.080, 182.000],
  ["M9", 1298.080, 186.000],
  ["M9", 1338.080, 174.000],
  ["M9", 1338.080, 178.000],
  ["M9", 1338.080, 182.000],
  ["M9", 1338.080, 186.000],
  ["M9", 1378.080, 174.000],
  ["M9", 1378.080, 178.000],
  ["M9", 1378.080, 182.000],
  ["M9", 1378.080, 186.000],
  ["M9", 1418.080, 174.000],
  ["M9", 1418.080, 178.000],
  ["M9", 1418.080, 182.000],
  ["M9", 1418.080, 186.000],
  ["M9", 1458.080, 174.000],
  ["M9", 1458.080, 178.000],
  ["M9", 1458.080, 182.000],
  ["M9", 1458.080, 186.000],
  ["M9", 1498.080, 174.000],
  ["M9", 1498.080, 178.000],
  ["M9", 1498.080, 182.000],
  ["M9", 1498.080, 186.000]
]
sources.VSS = [
  ["M9", 43.080, 34.000],
  ["M9", 43.080, 38.000],
  ["M9", 43.080, 42.000],
  ["M9", 43.080, 46.000],
  ["M9", 83.080, 34.000],
  ["M9", 83.080, 38.000],
  ["M9", 83.080, 42.000],
  ["M9", 83.080, 46.000],
  ["M9", 123.080, 34.000],
  ["M9", 123.080, 38.000],
  ["M9", 123.080, 42.000],
  ["M9", 123.080, 46.000],
  ["M9", 163.080, 34.000],
  ["M9", 163.080, 38.000],
  ["M9", 163.080, 42.000],
  ["M9", 163.080, 46.000],
  ["M9", 203.080, 34.000],
  ["M9", 203.080, 38.000],
  ["M9", 203.080, 42.000],
  ["M9", 203.080, 46.000],
  ["M9", 243.080, 34.000],
  ["M9", 243.080, 38.000],
  ["M9", 243.080, 42.000],
  ["M9", 243.080, 46.000],
  ["M9", 283.080, 34.000],
  ["M9", 283.080, 38.000],
  ["M9", 283.080, 42.000],
  ["M9", 283.080, 46.000],
  ["M9", 323.080, 34.000],
  ["M9", 323.080, 38.000],
  ["M9", 323.080, 42.000],
  ["M9", 323.080, 46.000],
  ["M9", 363.080, 34.000],
  ["M9", 363.080, 38.000],
  ["M9", 363.080, 42.000],
  ["M9", 363.080, 46.000],
  ["M9", 403.080, 34.000],
  ["M9", 403.080, 38.000],
  ["M9", 403.080, 42.000],
  ["M9", 403.080, 46.000],
  ["M9", 443.080, 34.000],
  ["M9", 443.080, 38.000],
  ["M9", 443.080, 42.000],
  ["M9", 443.080, 46.000],
  ["M9", 483.080, 34.000],
  ["M9", 483.080, 38.000],
  ["M9", 483.080, 42.000],
  ["M9", 483.080, 46.000],
  ["M9", 523.080, 34.000],
  ["M9", 523.080, 38.000],
  ["M9", 523.080, 42.000],
  ["M9", 523.080, 46.000],
  ["M9", 563.080, 34.000],
  ["M9", 563.080, 38.000],
  ["M9", 563.080, 42.000],
  ["M9", 563.080, 46.000],
  ["M9", 603.080, 34.000],
  ["M9", 603.080, 38.000],
  ["M9", 603.080, 42.000],
  ["M9", 603.080, 46.000],
  ["M9", 643.080, 34.000],
  ["M9", 643.080, 38.000],
  ["M9", 643.080, 42.000],
  ["M9", 643.080, 46.000],
  ["M9", 683.080, 34.000],
  ["M9", 683.080, 38.000],
  ["M9", 683.080, 42.000],
  ["M9", 683.080, 46.000],
  ["M9", 723.080, 34.000],
  ["M9", 723.080, 38.000],
  ["M9", 723.080, 42.000],
  ["M9", 723.080, 46.000],
  ["M9", 763.080, 34.000],
  ["M9", 763.080, 38.000],
  ["M9", 763.080, 42.000],
  ["M9", 763.080, 46.000],
  ["M9", 803.080, 34.000],
  ["M9", 803.080, 38.000],
  ["M9", 803.080, 42.000],
  ["M9", 803.080, 46.000],
  ["M9", 843.080, 34.000],
  ["M9", 843.080, 38.000],
  ["M9", 843.080, 42.000],
  ["M9", 843.080, 46.000],
  ["M9", 883.080, 34.000],
  ["M9", 883.080, 38.000],
  ["M9", 883.080, 42.000],
  ["M9", 883.080, 46.000],
  ["M9", 923.080, 34.000],
  ["M9", 923.080, 38.000],
  ["M9", 923.080, 42.000],
  ["M9", 923.080, 46.000],
  ["M9", 963.080, 34.000],
  ["M9", 963.080, 38.000],
  ["M9", 963.080, 42.000],
  ["M9", 963.080, 46.000],
  ["M9", 1003.080, 34.000],
  ["M9", 1003.080, 38.000],
  ["M9", 1003.080, 42.000],
  ["M9", 1003.080, 46.000],
  ["M9", 1043.080, 34.000],
  ["M9", 1043.080, 38.000],
  ["M9", 1043.080, 42.000],
  ["M9", 1043.080, 46.000],
  ["M9", 1083.080, 34.000],
  ["M9", 1083.080, 38.000],
  ["M9", 1083.080, 42.000],
  ["M9", 1083.080, 46.000],
  ["M9", 1123.080, 34.000],
  ["M9", 1123.080, 38.000],
  ["M9", 1123.080, 42.000],
  ["M9", 1123.080, 46.000],
  ["M9", 1163.080, 34.000],
  ["M9", 1163.080, 38.000],
  ["M9", 1163.080, 42.000],
  ["M9", 1163.080, 46.000],
  ["M9", 1203.080, 34.000],
  ["M9", 1203.080, 38.000],
  ["M9", 1203.080, 42.000],
  ["M9", 1203.080, 46.000],
  ["M9", 1243.080, 34.000],
  ["M9", 1243.080, 38.000],
  ["M9", 1243.080, 42.000],
  ["M9", 1243.080, 46.000],
  ["M9", 1283.080, 34.000],
  ["M9", 1283.080, 38.000],
  ["M9", 1283.080, 42.000],
  ["M9", 1283.080, 46.000],
  ["M9", 1323.080, 34.000],
  ["M9", 1323.080, 38.000],
  ["M9", 1323.080, 42.000],
  ["M9", 1323.080, 46.000],
  ["M9", 1363.080, 34.000],
  ["M9", 1363.080, 38.000],
  ["M9", 1363.080, 42.000],
  ["M9", 1363.080, 46.000],
  ["M9", 1403.080, 34.000],
  ["M9", 1403.080, 38.000],
  ["M9", 1403.080, 42.000],
  ["M9", 1403.080, 46.000],
  ["M9", 1443.080, 34.000],
  ["M9", 1443.080, 38.000],
  ["M9", 1443.080, 42.000],
  ["M9", 1443.080, 46.000],
  ["M9", 1483.080, 34.000],
  ["M9", 1483.080, 38.000],
  ["M9", 1483.080, 42.000],
  ["M9", 1483.080, 46.000],
  ["M9", 43.080, 74.000],
  ["M9", 43.080, 78.000],
  ["M9", 43.080, 82.000],
  ["M9", 43.080, 86.000],
  ["M9", 83.080, 74.000],
  ["M9", 83.080, 78.000],
  ["M9", 83.080, 82.000],
  ["M9", 83.080, 86.000],
  ["M9", 123.080, 74.000],
  ["M9", 123.080, 78.000],
  ["M9", 123.080, 82.000],
  ["M9", 123.080, 86.000],
  ["M9", 163.080, 74.000],
  ["M9", 163.080, 78.000],
  ["M9", 163.080, 82.000],
  ["M9", 163.080, 86.000],
  ["M9", 203.080, 74.000],
  ["M9", 203.080, 78.000],
  ["M9", 203.080, 82.000],
  ["M9", 203.080, 86.000],
  ["M9", 243.080, 74.000],
  ["M9", 243.080, 78.000],
  ["M9", 243.080, 82.000],
  ["M9", 243.080, 86.000],
  ["M9", 283.080, 74.000],
  ["M9", 283.080, 78.000],
  ["M9", 283.080, 82.000],
  ["M9", 283.080, 86.000],
  ["M9", 323.080, 74.000],
  ["M9", 323.080, 78.000],
  ["M9", 323.080, 82.000],
  ["M9", 323.080, 86.000],
  ["M9", 363.080, 74.000],
  ["M9", 363.080, 78.000],
  ["M9", 363.080, 82.000],
  ["M9", 363.080, 86.000],
  ["M9", 403.080, 74.000],
  ["M9", 403.080, 78.000],
  ["M9", 403.080, 82.000],
  ["M9", 403.080, 86.000],
  ["M9", 443.080, 74.000],
  ["M9", 443.080, 78.000],
  ["M9", 443.080, 82.000],
  ["M9", 443.080, 86.000],
  ["M9", 483.080, 74.000],
  ["M9", 483.080, 78.000],
  ["M9", 483.080, 82.000],
  ["M9", 483.080, 86.000],
  ["M9", 523.080, 74.000],
  ["M9", 523.080, 78.000],
  ["M9", 523.080, 82.000],
  ["M9", 523.080, 86.000],
  ["M9", 563.080, 74.000],
  ["M9", 563.080, 78.000],
  ["M9", 563.080, 82.000],
  ["M9", 563.080, 86.000],
  ["M9", 603.080, 74.000],
  ["M9", 603.080, 78.000],
  ["M9", 603.080, 82.000],
  ["M9", 603.080, 86.000],
  ["M9", 643.080, 74.000],
  ["M9", 643.080, 78.000],
  ["M9", 643.080, 82.000],
  ["M9", 643.080, 86.000],
  ["M9", 683.080, 74.000],
  ["M9", 683.080, 78.000],
  ["M9", 683.080, 82.000],
  ["M9", 683.080, 86.000],
  ["M9", 723.080, 74.000],
  ["M9", 723.080, 78.000],
  ["M9", 723.080, 82.000],
  ["M9", 723.080, 86.000],
  ["M9", 763.080, 74.000],
  ["M9", 763.080, 78.000],
  ["M9", 763.080, 82.000],
  ["M9", 763.080, 86.000],
  ["M9", 803.080, 74.000],
  ["M9", 803.080, 78.000],
  ["M9", 803.080, 82.000],
  ["M9", 803.080, 86.000],
  ["M9", 843.080, 74.000],
  ["M9", 843.080, 78.000],
  ["M9", 843.080, 82.000],
  ["M9", 843.080, 86.000],
  ["M9", 883.080, 74.000],
  ["M9", 883.080, 78.000],
  ["M9", 883.080, 82.000],
  ["M9", 883.080, 86.000],
  ["M9", 923.080, 74.000],
  ["M9", 923.080, 78.000],
  ["M9", 923.080, 82.000],
  ["M9", 923.080, 86.000],
  ["M9", 963.080, 74.000],
  ["M9", 963.080, 78.000],
  ["M9", 963.080, 82.000],
  ["M9", 963.080, 86.000],
  ["M9", 1003.080, 74.000],
  ["M9", 1003.080, 78.000],
  ["M9", 1003.080, 82.000],
  ["M9", 1003.080, 86.000],
  ["M9", 1043.080, 74.000],
  ["M9", 1043.080, 78.000],
  ["M9", 1043.080, 82.000],
  ["M9", 1043.080, 86.000],
  ["M9", 1083.080, 74.000],
  ["M9", 1083.080, 78.000],
  ["M9", 1083.080, 82.000],
  ["M9", 1083.080, 86.000],
  ["M9", 1123.080, 74.000],
  ["M9", 1123.080, 78.000],
  ["M9", 1123.080, 82.000],
  ["M9", 1123.080, 86.000],
  ["M9", 1163.080, 74.000],
  ["M9", 1163.080, 78.000],
  ["M9", 1163.080, 82.000],
  ["M9", 1163.080, 86.000],
  ["M9", 1203.080, 74.000],
  ["M9", 1203.080, 78.000],
  ["M9", 1203.080, 82.000],
  ["M9", 1203.080, 86.000],
  ["M9", 1243.080, 74.000],
  ["M9", 1243.080, 78.000],
  ["M9", 1243.080, 82.000],
  ["M9", 1243.080, 86.000],
  ["M9", 1283.080, 74.000],
  ["M9", 1283.080, 78.000],
  ["M9", 1283.080, 82.000],
  ["M9", 1283.080, 86.000],
  ["M9", 1323.080, 74.000],
  ["M9", 1323.080, 78.000],
  ["M9", 1323.080, 82.000],
  ["M9", 1323.080, 86.000],
  ["M9", 1363.080, 74.000],
  ["M9", 1363.080, 78.000],
  ["M9", 1363.080, 82.000],
  ["M9", 1363.080, 86.000],
  ["M9", 1403.080, 74.000],
  ["M9", 1403.080, 78.000],
  ["M9", 1403.080, 82.000],
  ["M9", 1403.080, 86.000],
  ["M9", 1443.080, 74.000],
  ["M9", 1443.080, 78.000],
  ["M9", 1443.080, 82.000],
  ["M9", 1443.080, 86.000],
  ["M9", 1483.080, 74.000],
  ["M9", 1483.080, 78.000],
  ["M9", 1483.080, 82.000],
  ["M9", 1483.080, 86.000],
  ["M9", 43.080, 114.000],
  ["M9", 43.080, 118.000],
  ["M9", 43.080, 122.000],
  ["M9", 43.080, 126.000],
  ["M9", 83.080, 114.000],
  ["M9", 83.080, 118.000],
  ["M9", 83.080, 122.000],
  ["M9", 83.080, 126.000],
  ["M9", 123.080, 114.000],
  ["M9", 123.080, 118.000],
  ["M9", 123.080, 122.000],
  ["M9", 123.080, 126.000],
  ["M9", 163.080, 114.000],
  ["M9", 163.080, 118.000],
  ["M9", 163.080, 122.000],
  ["M9", 163.080, 126.000],
  ["M9", 203.080, 114.000],
  ["M9", 203.080, 118.000],
  ["M9", 203.080, 122.000],
  ["M9", 203.080, 126.000],
  ["M9", 243.080, 114.000],
  ["M9", 243.080, 118.000],
  ["M9", 243.080, 122.000],
  ["M9", 243.080, 126.000],
  ["M9", 283.080, 114.000],
  ["M9", 283.080, 118.000],
  ["M9", 283.080, 122.000],
  ["M9", 283.080, 126.000],
  ["M9", 323.080, 114.000],
  ["M9", 323.080, 118.000],
  ["M9", 323.080, 122.000],
  ["M9", 323.080, 126.000],
  ["M9", 363.080, 114.000],
  ["M9", 363.080, 118.000],
  ["M9", 363.080, 122.000],
  ["M9", 363.080, 126.000],
  ["M9", 403.080, 114.000],
  ["M9", 403.080, 118.000],
  ["M9", 403.080, 122.000],
  ["M9", 403.080, 126.000],
  ["M9", 443.080, 114.000],
  ["M9", 443.080, 118.000],
  ["M9", 443.080, 122.000],
  ["M9", 443.080, 126.000],
  ["M9", 483.080, 114.000],
  ["M9", 483.080, 118.000],
  ["M9", 483.080, 122.000],
  ["M9", 483.080, 126.000],
  ["M9", 523.080, 114.000],
  ["M9", 523.080, 118.000],
  ["M9", 523.080, 122.000],
  ["M9", 523.080, 126.000],
  ["M9", 563.080, 114.000],
  ["M9", 563.080, 118.000],
  ["M9", 563.080, 122.000],
  ["M9", 563.080, 126.000],
  ["M9", 603.080, 114.000],
  ["M9", 603.080, 118.000],
  ["M9", 603.080, 122.000],
  ["M9", 603.080, 126.000],
  ["M9", 643.080, 114.000],
  ["M9", 643.080, 118.000],
  ["M9", 643.080, 122.000],
  ["M9", 643.080, 126.000],
  ["M9", 683.080, 114.000],
  ["M9", 683.080, 118.000],
  ["M9", 683.080, 122.000],
  ["M9", 683.080, 126.000],
  ["M9", 723.080, 114.000],
  ["M9", 723.080, 118.000],
  ["M9", 723.080, 122.000],
  ["M9", 723.080, 126.000],
  ["M9", 763.080, 114.000],
  ["M9", 763.080, 118.000],
  ["M9", 763.080, 122.000],
  ["M9", 763.080, 126.000],
  ["M9", 803.080, 114.000],
  ["M9", 803.080, 118.000],
  ["M9", 803.080, 122.000],
  ["M9", 803.080, 126.000],
  ["M9", 843.080, 114.000],
  ["M9", 843.080, 118.000],
  ["M9", 843.080, 122.000],
  ["M9", 843.080, 126.000],
  ["M9", 883.080, 114.000],
  ["M9", 883.080, 118.000],
  ["M9", 883.080, 122.000],
  ["M9", 883.080, 126.000],
  ["M9", 923.080, 114.000],
  ["M9", 923.080, 118.000],
  ["M9", 923.080, 122.000],
  ["M9", 923.080, 126.000],
  ["M9", 963.080, 114.000],
  ["M9", 963.080, 118.000],
  ["M9", 963.080, 122.000],
  ["M9", 963.080, 126.000],
  ["M9", 1003.080, 114.000],
  ["M9", 1003.080, 118.000],
  ["M9", 1003.080, 122.000],
  ["M9", 1003.080, 126.000],
  ["M9", 1043.080, 114.000],
  ["M9", 1043.080, 118.000],
  ["M9", 1043.080, 122.000],
  ["M9", 1043.080, 126.000],
  ["M9", 1083.080, 114.000],
  ["M9", 1083.080, 118.000],
  ["M9", 1083.080, 122.000],
  ["M9", 1083.080, 126.000],
  ["M9", 1123.080, 114.000],
  ["M9", 1123.080, 118.000],
  ["M9", 1123.080, 122.000],
  ["M9", 1123.080, 126.000],
  ["M9", 1163.080, 114.000],
  ["M9", 1163.080, 118.000],
  ["M9", 1163.080, 122.000],
  ["M9", 1163.080, 126.000],
  ["M9", 1203.080, 114.000],
  ["M9", 1203.080, 118.000],
  ["M9", 1203.080, 122.000],
  ["M9", 1203.080, 126.000],
  ["M9", 1243.080, 114.000],
  ["M9", 1243.080, 118.000],
  ["M9", 1243.080, 122.000],
  ["M9", 1243.080, 126.000],
  ["M9", 1283.080, 114.000],
  ["M9", 1283.080, 118.000],
  ["M9", 1283.080, 122.000],
  ["M9", 1283.080, 126.000],
  ["M9", 1323.080, 114.000],
  ["M9", 1323.080, 118.000],
  ["M9", 1323.080, 122.000],
  ["M9", 1323.080, 126.000],
  ["M9", 1363.080, 114.000],
  ["M9", 1363.080, 118.000],
  ["M9", 1363.080, 122.000],
  ["M9", 1363.080, 126.000],
  ["M9", 1403.080, 114.000],
  ["M9", 1403.080, 118.000],
  ["M9", 1403.080, 122.000],
  ["M9", 1403.080, 126.000],
  ["M9", 1443.080, 114.000],
  ["M9", 1443.080, 118.000],
  ["M9", 1443.080, 122.000],
  ["M9", 1443.080, 126.000],
  ["M9", 1483.080, 114.000],
  ["M9", 1483.080, 118.000],
  ["M9", 1483.080, 122.000],
  ["M9", 1483.080, 126.000],
  ["M9", 43.080, 154.000],
  ["M9", 43.080, 158.000],
  ["M9", 43.080, 162.000],
  ["M9", 43.080, 166.000],
  ["M9", 83.080, 154.000],
  ["M9", 83.080, 158.000],
  ["M9", 83.080, 162.000],
  ["M9", 83.080, 166.000],
  ["M9", 123.080, 154.000],
  ["M9", 123.080, 158.000],
  ["M9", 123.080, 162.000],
  ["M9", 123.080, 166.000],
  ["M9", 163.080, 154.000],
  ["M9", 163.080, 158.000],
  ["M9", 163.080, 162.000],
  ["M9", 163.080, 166.000],
  ["M9", 203.080, 154.000],
  ["M9", 203.080, 158.000],
  ["M9", 203.080, 162.000],
  ["M9", 203.080, 166.000],
  ["M9", 243.080, 154.000],
  ["M9", 243.080, 158.000],
  ["M9", 243.080, 162.000],
  ["M9", 243.080, 166.000],
  ["M9", 283.080, 154.000],
  ["M9", 283.080, 158.000],
  ["M9", 283.080, 162.000],
  ["M9", 283.080, 166.000],
  ["M9", 323.080, 154.000],
  ["M9", 323.080, 158.000],
  ["M9", 323.080, 162.000],
  ["M9", 323.080, 166.000],
  ["M9", 363.080, 154.000],
  ["M9", 363.080, 158.000],
  ["M9", 363.080, 162.000],
  ["M9", 363.080, 166.000],
  ["M9", 403.080, 154.000],
  ["M9", 403.080, 158.000],
  ["M9", 403.080, 162.000],
  ["M9", 403.080, 166.000],
  ["M9", 443.080, 154.000],
  ["M9", 443.080, 158.000],
  ["M9", 443.080, 162.000],
  ["M9", 443.080, 166.000],
  ["M9", 483.080, 154.000],
  ["M9", 483.080, 158.000],
  ["M9", 483.080, 162.000],
  ["M9", 483.080, 166.000],
  ["M9", 523.080, 154.000],
  ["M9", 523.080, 158.000],
  ["M9", 523.080, 162.000],
  ["M9", 523.080, 166.000],
  ["M9", 563.080, 154.000],
  ["M9", 563.080, 158.000],
  ["M9", 563.080, 162.000],
  ["M9", 563.080, 166.000],
  ["M9", 603.080, 154.000],
  ["M9", 603.080, 158.000],
  ["M9", 603.080, 162.000],
  ["M9", 603.080, 166.000],
  ["M9", 643.080, 154.000],
  ["M9", 643.080, 158.000],
  ["M9", 643.080, 162.000],
  ["M9", 643.080, 166.000],
  ["M9", 683.080, 154.000],
  ["M9", 683.080, 158.000],
  ["M9", 683.080, 162.000],
  ["M9", 683.080, 166.000],
  ["M9", 723.080, 154.000],
  ["M9", 723.080, 158.000],
  ["M9", 723.080, 162.000],
  ["M9", 723.080, 166.000],
  ["M9", 763.080, 154.000],
  ["M9", 763.080, 158.000],
  ["M9", 763.080, 162.000],
  ["M9", 763.080, 166.000],
  ["M9", 803.080, 154.000],
  ["M9", 803.080, 158.000],
  ["M9", 803.080, 162.000],
  ["M9", 803.080, 166.000],
  ["M9", 843.080, 154.000],
  ["M9", 843.080, 158.000],
  ["M9", 843.080, 162.000],
  ["M9", 843.080, 166.000],
  ["M9", 883.080, 154.000],
  ["M9", 883.080, 158.000],
  ["M9", 883.080, 162.000],
  ["M9", 883.080, 166.000],
  ["M9", 923.080, 154.000],
  ["M9", 923.080, 158.000],
  ["M9", 923.080, 162.000],
  ["M9", 923.080, 166.000],
  ["M9", 963.080, 154.000],
  ["M9", 963.080, 158.000],
  ["M9", 963.080, 162.000],
  ["M9", 963.080, 166.000],
  ["M9", 1003.080, 154.000],
  ["M9", 1003.080, 158.000],
  ["M9", 1003.080, 162.000],
  ["M9", 1003.080, 166.000],
  ["M9", 1043.080, 154.000],
  ["M9", 1043.080, 158.000],
  ["M9", 1043.080, 162.000],
  ["M9", 1043.080, 166.000],
  ["M9", 1083.080, 154.000],
  ["M9", 1083.080, 158.000],
  ["M9", 1083.080, 162.000],
  ["M9", 1083.080, 166.000],
  ["M9", 1123.080, 154.000],
  ["M9", 1123.080, 158.000],
  ["M9", 1123.080, 162.000],
  ["M9", 1123.080, 166.000],
  ["M9", 1163.080, 154.000],
  ["M9", 1163.080, 158.000],
  ["M9", 1163.080, 162.000],
  ["M9", 1163.080, 166.000],
  ["M9", 1203.080, 154.000],
  ["M9", 1203.080, 158.000],
  ["M9", 1203.080, 162.000],
  ["M9", 1203.080, 166.000],
  ["M9", 1243.080, 154.000],
  ["M9", 1243.080, 158.000],
  ["M9", 1243.080, 162.000],
  ["M9", 1243.080, 166.000],
  ["M9", 1283.080, 154.000],
  ["M9", 1283.080, 158.000],
  ["M9", 1283.080, 162.000],
  ["M9", 1283.080, 166.000],
  ["M9", 1323.080, 154.000],
  ["M9", 1323.080, 158.000],
  ["M9", 1323.080, 162.000],
  ["M9", 1323.080, 166.000],
  ["M9", 1363.080, 154.000],
  ["M9", 1363.080, 158.000],
  ["M9", 1363.080, 162.000],
  ["M9", 1363.080, 166.000],
  ["M9", 1403.080, 154.000],
  ["M9", 1403.080, 158.000],
  ["M9", 1403.080, 162.000],
  ["M9", 1403.080, 166.000],
  ["M9", 1443.080, 154.000],
  ["M9", 1443.080, 158.000],
  ["M9", 1443.080, 162.000],
  ["M9", 1443.080, 166.000],
  ["M9", 1483.080, 154.000],
  ["M9", 1483.080, 158.000],
  ["M9", 1483.080, 162.000],
  ["M9", 1483.080, 166.000]
]
