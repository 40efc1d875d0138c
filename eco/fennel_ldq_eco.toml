include = "signoff/fennel_ldq_block.toml"
name = "fennel_ldq-eco"
design = "build/eco/design.json"

# Release 1.2: the scan shift gating ECO on release 1.1's routed database.
# files.synth is the patched RTL synthesized again, which equiv compares with
# the ECO's netlist.
[vars]
flow = "build/eco/flow"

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
files = ["eco/tb/fennel_ldq_scan_tb.sv"]
plusargs = ["+test=rotation +seed=1", "+test=traffic +seed=2"]

# FROZEN
# Release 1.1's final database, built by the flow in build/flow from the same
# sources in the same make call
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO adds one gate, clones of enable logic and repair buffers in free sites and reroutes only the touched nets"
