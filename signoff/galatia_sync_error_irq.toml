# Galatia-SYNC sign-off configuration, release 1.1
# Release 1.1 adds the datapath error interrupts to release 1.0 as a functional
# change on its final database (eco/error_irq). The design is the patched copy of
# the sources that make writes under the build folder.

include = ["signoff/galatia_sync.limits.toml", "signoff/galatia_sync.common.toml"]
name = "galatia_sync-error_irq"
design = "build/error_irq/src/design.json"

# The patched copy's netlist, synthesized by release 1.0's script, and the final
# layout after the change
[vars]
results = "build/error_irq/flow/results/sky130hd/galatia_sync/base"
final = "build/flow/results/sky130hd/galatia_sync/error_irq"
start = "build/flow/results/sky130hd/galatia_sync/eco/6_final.odb"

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

# What the change keeps from release 1.0
# Release 1.0's final database is the start. Ports, pins, their order, the
# outline, every release 1.0 cell's place and the clock tree's cells and places
# stay as they are. The new flops are the clock trees' only new sinks.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_smp_regs/error_any$_DFF_PN0_",
  "u_core_regs/error_any$_DFF_PN0_",
  "u_reg_port/u_smp_error_sync/stage1$_DFF_PN0_",
  "u_reg_port/u_smp_error_sync/q$_DFF_PN0_",
  "u_reg_port/u_core_error_sync/stage1$_DFF_PN0_",
  "u_reg_port/u_core_error_sync/q$_DFF_PN0_",
  "u_reg_port/far_error_last[0]$_DFF_PN0_",
  "u_reg_port/far_error_last[1]$_DFF_PN0_",
  "u_reg_port/irq_enable[2]$_DFF_PN0_",
  "u_reg_port/irq_enable[3]$_DFF_PN0_",
  "u_reg_port/irq_status[2]$_DFF_PN0_",
  "u_reg_port/irq_status[3]$_DFF_PN0_",
]
reason = "The twelve flops of the change are new sinks of the clock trees: the error summary of each far domain, on the leaf of the error register beside it, and the two synchronizers, two delayed copies and four register bits of the register port, on the leaf of IRQ_STATUS[1]. No release 1.0 cell is removed."

# Size of the change, from its derivation
# Twelve flops, two three-input ORs and 25 gates of the register port (decode,
# next values, reg_irq and five read data bits) make 39 cells, and the antenna
# repair of the routed change adds one diode: 40 cells. The 39 cells bring 39
# new nets, and 41 release 1.0 nets gain or lose a pin: the six error next
# values, the three scan links, the smp and core clock nets, four reg clock
# leaves (each new reg flop takes the leaf of the flop beside it), and 26 port,
# reset, scan enable and read nets that the new gates and flops read or drive.
# The change script lists them in its report error_irq_rerouted.txt: 80 nets.
# The detailed router also moves wires of release 1.0 nets whose pins do not
# change, to make room for the new wires: the first sign-off of the change
# counted 162 rerouted nets, 82 of them such neighbours (72 in the route of the
# change, listed in error_irq_disturbed.txt, and the rest in the route after the
# antenna repair). The goal allows the 80 nets of the derivation and at most 120
# neighbours, 0.2% of release 1.0's 60,898 nets.
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
