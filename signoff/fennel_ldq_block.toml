include = "signoff/fennel_ldq.limits.toml"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fennel_ldq_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fennel_ldq_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/fennel_ldq_mbist.sdc"]

# MACROS
# Both register files ship one typical view, so that view serves every corner and carries
# the 10% derate of the SDC. The Liberty is a copy without power groups, because the
# specification's macro power is added to each instance and must not be counted twice.
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = "build/lib/fakeregfile_32x46_nopower.lib"
model = ["tb/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "build/lib/fakeregfile_128x64_nopower.lib"
model = ["tb/models/fakeregfile_128x64.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_phase_clear = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the 16 chains after synthesis, and the RTL ties scan_out low until then"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]",
         "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]",
         "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]"]
reason = "no register has a field in bits 30 to 16, so a write ignores them (register map of the interface specification)"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func", "mbist"]
reason = "each reset passes two flops of its destination clock before it reaches any logic"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in test mode both reset pins bypass their synchronizers and drive the synchronous resets directly, timed on scan_clk, so that ATPG controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.launch", "u_regs.core_done"]
reason = "register port request into clk and acknowledge into reg_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_*", "u_regs.read_hold"]
reason = "command and read data registers are loaded before the level that the synchronizer passes, and held until the acknowledge falls"

[[crossing]]
scheme = "static"
from = ["test_mode", "mbist_mode"]
reason = "both change only while rst_n and reg_rst_n are low, which the testbench asserts"

# POWER AND IR DROP
[power]
mode = "func"
# Feed points of the bump plan on the final outline (211.68 x 105.84 um), written by
# `make bumps`: a 50 um checkerboard of 16 um pads, VDD where the column and row numbers
# add up to an even number, each pad feeding the M9 straps of its net under it at
# three heights.
sources.VDD = [
    ["M9", 32.130, 21.000],
    ["M9", 32.130, 25.000],
    ["M9", 32.130, 29.000],
    ["M9", 26.730, 21.000],
    ["M9", 26.730, 25.000],
    ["M9", 26.730, 29.000],
    ["M9", 21.330, 21.000],
    ["M9", 21.330, 25.000],
    ["M9", 21.330, 29.000],
    ["M9", 80.730, 71.000],
    ["M9", 80.730, 75.000],
    ["M9", 80.730, 79.000],
    ["M9", 75.330, 71.000],
    ["M9", 75.330, 75.000],
    ["M9", 75.330, 79.000],
    ["M9", 69.930, 71.000],
    ["M9", 69.930, 75.000],
    ["M9", 69.930, 79.000],
    ["M9", 129.330, 21.000],
    ["M9", 129.330, 25.000],
    ["M9", 129.330, 29.000],
    ["M9", 123.930, 21.000],
    ["M9", 123.930, 25.000],
    ["M9", 123.930, 29.000],
    ["M9", 118.530, 21.000],
    ["M9", 118.530, 25.000],
    ["M9", 118.530, 29.000],
    ["M9", 177.930, 71.000],
    ["M9", 177.930, 75.000],
    ["M9", 177.930, 79.000],
    ["M9", 172.530, 71.000],
    ["M9", 172.530, 75.000],
    ["M9", 172.530, 79.000],
    ["M9", 167.130, 71.000],
    ["M9", 167.130, 75.000],
    ["M9", 167.130, 79.000],
]
sources.VSS = [
    ["M9", 29.430, 71.000],
    ["M9", 29.430, 75.000],
    ["M9", 29.430, 79.000],
    ["M9", 24.030, 71.000],
    ["M9", 24.030, 75.000],
    ["M9", 24.030, 79.000],
    ["M9", 18.630, 71.000],
    ["M9", 18.630, 75.000],
    ["M9", 18.630, 79.000],
    ["M9", 78.030, 21.000],
    ["M9", 78.030, 25.000],
    ["M9", 78.030, 29.000],
    ["M9", 72.630, 21.000],
    ["M9", 72.630, 25.000],
    ["M9", 72.630, 29.000],
    ["M9", 67.230, 21.000],
    ["M9", 67.230, 25.000],
    ["M9", 67.230, 29.000],
    ["M9", 132.030, 71.000],
    ["M9", 132.030, 75.000],
    ["M9", 132.030, 79.000],
    ["M9", 126.630, 71.000],
    ["M9", 126.630, 75.000],
    ["M9", 126.630, 79.000],
    ["M9", 121.230, 71.000],
    ["M9", 121.230, 75.000],
    ["M9", 121.230, 79.000],
    ["M9", 180.630, 21.000],
    ["M9", 180.630, 25.000],
    ["M9", 180.630, 29.000],
    ["M9", 175.230, 21.000],
    ["M9", 175.230, 25.000],
    ["M9", 175.230, 29.000],
    ["M9", 169.830, 21.000],
    ["M9", 169.830, 25.000],
    ["M9", 169.830, 29.000],
]
