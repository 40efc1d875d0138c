include = "signoff/fennel_ldq_block.toml"
design = "design.json"

# The flow's folder; a run on another build folder passes -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# TEST MODE BENCH
# Runs of the block in shift and capture at RTL, checked through the ports:
# the phase ring, one group per shift edge whatever the functional enables
# do, capture with every gate open, and restarts by scan_phase_clear
[[extra_bench]]
top = "fennel_ldq_scan_tb"
files = ["tb/fennel_ldq_scan_tb.sv"]
plusargs = ["+test=rotation +seed=1", "+test=traffic +seed=2"]
