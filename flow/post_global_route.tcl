# Antenna repair after global routing

# Repair with a 30% margin on the ratio
# Without the margin, detailed routing leaves nets just over the limit, and each
# later repair costs another detailed route.
# The repair routes the diodes' nets again, and like the stage's other routes
# it may leave the few overflowing cells that flow/global_route.tcl allows.
repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion

# Repair slew and capacitance again with the diodes in
# The diodes come after the stage's last repair and load their nets. The moved
# cells and changed nets are routed again incrementally. A 10% margin on
# capacitance covers the extracted wires, which came in up to 1.5% over the
# global routes' estimate on a hold buffer. Read from the global routes, the
# parasitics stopped this repair with EST-0104 once the diodes were in, so
# placement parasitics stand in here.
# A failure here leaves the diodes' slew unrepaired and is printed, not hidden.
estimate_parasitics -placement
if {[catch {
  repair_design -cap_margin 10 -slew_margin 20 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_antennas.rpt
} message]} {
  puts "post_global_route: REPAIR AFTER DIODES FAILED: $message"
}
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(FLOW_DIR)/supplies.tcl

# Summarize timing on the global routes
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/stage_timing.tcl
