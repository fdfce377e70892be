# Before repair at placement

source $::env(FLOW_DIR)/sram_capture.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
# Spare cell groups for metal-only changes, after the chains so that their
# flops stay off them
source $::env(FLOW_DIR)/spare_cells.tcl
