# Ports by interface

# Drive and load every port
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Front-end samples, west edge
set outside [at_mean_arrival $front_end_clock]
set_input_delay {*}$outside -max 11.2 [get_ports fe_*]
set_input_delay {*}$outside -min 0.0 [get_ports fe_*]

# FFT/equalizer neighbor, east edge
# The neighbor's registers launch the bins and capture the time samples and
# estimates at its own clock latency, 3.5 ns at ss. Its tree is taken as built
# of the same cells as this block's, so at tt and ff it is faster in the ratio
# of this block's own tree means (1 : 0.545 : 0.361), rounded up.
# The budgets count from this block's mean arrival, and each port delay adds
# the neighbor's lag behind that mean where it makes the check harder: the
# bins' -max and the outputs' -min. Where the neighbor would be earlier, only
# the bins' -min and the outputs' -max would tighten, and the specification's
# budgets hold those at 0 and at the delay itself.
# Sessions with one corner take the neighbor at that corner. The flow loads
# slow and fast, and a delay serves both, so setup takes the slow lag and hold
# the fast one. Before the tree the clocks are ideal and no lag is added.
set neighbor_latency {ss 3.5 tt 1.91 ff 1.27}
set setup_lag 0.0
set hold_lag 0.0
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  if {[sta::multi_scene]} {
    set setup_lag [expr {[dict get $neighbor_latency ss] - [mean_clock_arrival $core_port_clock slow]}]
    set hold_lag [expr {[dict get $neighbor_latency ff] - [mean_clock_arrival $core_port_clock fast]}]
  } else {
    set processes [lsort -unique [lmap library [get_libs sky130_fd_sc_hd__*] {
      lindex [regexp -inline {__(ss|tt|ff)_} [get_name $library]] 1
    }]]
    if {[llength $processes] != 1 || $processes eq ""} {
      error "ports.sdc: one sky130_fd_sc_hd corner must be loaded to place the neighbor clock, found '$processes'"
    }
    set setup_lag [expr {[dict get $neighbor_latency $processes] - [mean_clock_arrival $core_port_clock]}]
    set hold_lag $setup_lag
  }
}
set setup_lag [expr {max(0.0, $setup_lag)}]
set hold_lag [expr {max(0.0, $hold_lag)}]
set ::neighbor_lag [list setup $setup_lag hold $hold_lag]
set outside [at_mean_arrival $core_port_clock]
set_input_delay {*}$outside -max [expr {7.9 + $setup_lag}] [get_ports bin_*]
set_input_delay {*}$outside -min 0.0 [get_ports bin_*]
set_output_delay {*}$outside -max 7.9 [get_ports est_*]
set_output_delay {*}$outside -min [expr {-$hold_lag}] [get_ports est_*]
set_output_delay {*}$outside -max 5.5 [get_ports fft_*]
set_output_delay {*}$outside -min [expr {-$hold_lag}] [get_ports fft_*]

# Register port, south edge: 40% of its clock's period
set outside [at_mean_arrival $register_clock]
set budget [expr {0.4 * [get_property [get_clocks $register_clock] period]}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_irq}]
set_input_delay {*}$outside -max $budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Test pins, south edge: 40% of the scan_clk period
set outside [at_mean_arrival scan_clk]
set budget [expr {0.4 * [get_property [get_clocks scan_clk] period]}]
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
