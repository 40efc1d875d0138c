kind = "block"
kit = "asap7"

# Ceiling for the synthesized netlist: twice the planned 50,000 cells (54,963 synthesized at 24 entries)
cells = 100000

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
[[timing.port]]
name = ["disp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["flush_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = ["l1d_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.812]

[[timing.port]]
name = ["iss_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.812]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_*", "test_mode", "mbist_mode"]
modes = ["func", "shift", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Every other port in every mode, and the drive and load of all ports
[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# POWER AND IR DROP
# 3% at 1.25 times the measured power is 2.4% at that power
[limits]
ir_drop_pct = 2.4

[power]
corner = "SS"
macro_mw.fakeregfile_32x46 = 1.5
macro_mw.fakeregfile_128x64 = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# THROUGHPUT AND WAKEUP
[[goal]]
figure = "bench_issue_per_kcycle"
min = 2970

[[goal]]
figure = "bench_wakeup_cycles"
max = 7

# OUTLINE
# Fixed at RTL freeze: 211.68 x 105.84 um, the 2:1 die at 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 22403
max = 22405
