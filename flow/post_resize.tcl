# After repair at placement

# Repeat long nets
# The ring's shared bank nets run about 1 mm up the column from the ring
# control, and once routed, with their detours and antenna diodes, such nets
# come out far slower than their placement estimate. A repeater every 500 um
# keeps them within the slew limit without a margin on every other net.
repair_design -max_wire_length 500 -verbose

source $::env(FLOW_DIR)/buffer_scope.tcl

source $::env(FLOW_DIR)/supplies.tcl
