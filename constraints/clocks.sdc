# Clocks

# Create the clocks on their ports
create_clock -name core_clk -period 11.111 [get_ports core_clk]
create_clock -name smp_clk -period 25.0 [get_ports smp_clk]
create_clock -name reg_clk -period 37.037 [get_ports reg_clk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

# Set uncertainty: 3% of the period for setup, rounded up to the picosecond, and 50 ps for hold
set_clock_uncertainty -setup 0.334 [get_clocks core_clk]
set_clock_uncertainty -setup 0.750 [get_clocks smp_clk]
set_clock_uncertainty -setup 1.112 [get_clocks reg_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# Propagate once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
