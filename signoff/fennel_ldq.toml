include = "signoff/fennel_ldq_block.toml"
design = "design.json"

# The flow's folder; a run on another build folder passes -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"
