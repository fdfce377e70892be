# After global placement

source $::env(FLOW_DIR)/buffer_scope.tcl
source $::env(FLOW_DIR)/supplies.tcl
