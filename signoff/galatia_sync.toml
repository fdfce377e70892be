# Galatia-SYNC sign-off configuration, release 1.0

include = ["signoff/galatia_sync.limits.toml", "signoff/galatia_sync.common.toml"]
design = "design.json"

# The synthesized netlist and the final layout, after the engineering change
[vars]
results = "build/flow/results/sky130hd/galatia_sync/base"
final = "build/flow/results/sky130hd/galatia_sync/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"
