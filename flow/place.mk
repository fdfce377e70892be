# Placement settings

export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export HOLD_SLACK_MARGIN = 0.15
# Repair setup with a margin for the extraction
# The flow's parasitics are the platform's nominal ones, while sign-off extracts
# with the kit's maximum rules at ss, which read the worst paths about 0.1 ns
# slower (runs/fourth-full-pass.rst).
export SETUP_SLACK_MARGIN = 0.1

# Stitch the scan chains by location before repair
# With every pin placed in the floorplan, the flow skips placement without
# pins, so cells first have locations here. Repair then buffers the new chain
# and port nets, and the later hold repair covers the shift paths.
export PRE_RESIZE_TCL = $(FLOW_DIR)/pre_resize.tcl
export SCAN_CHAINS = $(FLOW_BUILD)/scan_chains.rpt
