# Global routing resources

# Route signals on met1 to met4 and clocks on met3 and met4
# met5 carries only the power grid.
set_routing_layers -signal met1-met4 -clock met3-met4

# Derate the lower layers for the detailed router
# Set here rather than at the floorplan, because the placer reads the
# adjustments too and would inflate cells into the channels. At 0.35 and 0.25
# on met2, read data nets of the lower pilot SRAM overflowed along its data edge.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3-met4 0.1
source $::env(FLOW_DIR)/padding.tcl

# Let global routing end with a few overflowing routing cells
# Each 6.9 um routing row that holds the lower pilot SRAM's top edge has cells
# that the router gives no vertical capacity, so a net or two overflow there
# after the first route or after repair (runs/grt-top-edge.rst). Detailed routing
# routes them without a violation. Every route of the stage may therefore end
# with congestion, and flow/overflow_check.tcl stops the flow after the stage
# where the overflow left exceeds 10.
foreach report [glob -nocomplain -directory $::env(REPORTS_DIR) congestion_post_*.rpt] {
  file delete $report
}
if {[info commands ::grt_global_route] eq ""} {
  rename ::global_route ::grt_global_route
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::grt_global_route {*}$args
  }
}

# Repair slew with a margin
# Detailed routing and the antenna diodes came 297 pins over the 0.75 ns limit
# at the slow corner (second full pass), on long nets that the global routes had
# under it. The stage's repair works to 80% of the limit.
set ::env(SLEW_MARGIN) 20
