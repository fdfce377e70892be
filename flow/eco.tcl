# Engineering change, second round: clocks, setup and hold
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the eco variant, whose
# 5_route.odb is the first round's result (flow/eco_slew.tcl), extracted
# beforehand with the kit's corner rules (flow/extract_corners.tcl), so that
# every repair here reads routed wires, the first round's repeaters included.
# The clock trees are balanced, setup is repaired by sizing and hold by
# buffers, only new and resized cells move, the nets whose pins changed are
# routed again, and antennas, filler cells and supplies are put right before
# metal fill.
# Each step prints what it changed; a step that fails stops the stage.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
eco_start
set before [net_pins $block]
set cells_before [cell_masters $block]
electrical_misses "after the first round"
global_route -start_incremental

# Balance the clock trees on the extracted wires
# Insertion stays within the domain's latest sink, so the window is the skew
# limit less 0.1 ns for the wires that the pads and moved pins add.
source $::env(FLOW_DIR)/eco_clock.tcl
balance_leaves u_occ_core/u_mux/u_cell 0.40
balance_leaves u_occ_smp/u_mux/u_cell 0.70

# Repair setup on the extracted wires, by sizing and pin swaps alone
# A resized cell keeps its nets' extracted wires, whereas a new buffer's net
# would have no wire until routed and look faster than it is. The 0.10 ns
# margin is for the nets that are routed again and the diodes that the antenna
# repair adds after it.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.10 -verbose

# Repair hold at both corners
# The pads delay the capture clock of every path into their leaves.
repair_timing -hold -hold_margin 0.03 -verbose

legalize_changed $block $cells_before
set rerouted [unroute_changed $block $before]
route_changed $rerouted $::env(RESULTS_DIR)/eco_placed.odb $::env(REPORTS_DIR)/eco

# Name new top-level buffers by scope
source $::env(FLOW_DIR)/buffer_scope.tcl

# Put filler cells back and connect the supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before, fillers included"
