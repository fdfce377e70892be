# Galatia-SYNC sign-off configuration, the 90 MHz grade (release 2.0)

include = ["signoff/galatia_sync_90.limits.toml", "signoff/galatia_sync.common.toml"]
name = "galatia_sync_90"
design = "design.json"

# The synthesized netlist and the final layout, after the closure change
[vars]
results = "build/flow/results/sky130hd/galatia_sync/base"
final = "build/flow/results/sky130hd/galatia_sync/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Synchronized error summaries
[[crossing]]
scheme = "synchroniser"
from = ["u_smp_regs*error_any", "u_core_regs*error_any"]
gated_by = ["scan_en"]
reason = "Each far domain's error summary is a flop in that domain, loaded from the OR of the next value of its error register, and is taken into the reg domain through a two-flop sync_bit."
