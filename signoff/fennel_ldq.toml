include = "signoff/fennel_ldq.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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
# Feed points, one per bump on its own net's M9 straps: a 50 um checkerboard over a
# 200 x 100 um die, VDD where the column and row indices add up to an even number.
# Replace with the points that the flow's bump script writes for the final outline.
sources.VDD = [
    ["M9", 25.0, 25.0],
    ["M9", 125.0, 25.0],
    ["M9", 75.0, 75.0],
    ["M9", 175.0, 75.0],
]
sources.VSS = [
    ["M9", 75.0, 25.0],
    ["M9", 175.0, 25.0],
    ["M9", 25.0, 75.0],
    ["M9", 125.0, 75.0],
]
