# Flow constraints

set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/margins.sdc

# Time every interface against its functional clock
# test_mode and scan_en stay free, so scan_clk reaches every flop through the clock
# muxes and the shift paths get hold repair beside the functional ones.
set front_end_clock smp_clk
set core_port_clock core_clk
set register_clock reg_clk
source $constraints/ports.sdc

source $constraints/crossings.sdc

# Functional inputs against scan_clk
# With test_mode free, scan_clk also reaches the flops behind the sample and bin
# inputs. It clocks them only in shift mode, where scan_en holds every scan flop on
# its scan input, so no path from these inputs to scan_clk exists in any mode. The
# core_clk to scan_clk bound above would otherwise fail on the bin inputs, which
# count from core_clk's mean arrival, and stop hold repair on the same flops.

# Remove paths from the sample and bin inputs to scan_clk
set_false_path -from [get_ports {fe_* bin_*}] -to [get_clocks scan_clk]

# Register domain in both modes
# With its mux free, the register domain sees reg_clk and scan_clk at once. The mux
# holds one of them for the whole of a mode, so no path runs between the two.

# Bound paths from reg_clk to scan_clk to the reg_clk period
set_max_delay 37.037 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks scan_clk]
# Remove hold from reg_clk to scan_clk
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks scan_clk]
# Bound paths from scan_clk to reg_clk to the reg_clk period
set_max_delay 37.037 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks reg_clk]
# Remove hold from scan_clk to reg_clk
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks reg_clk]

# Test mode select
# test_mode changes only on entry to test, with the clocks stopped or at the scan rate.

# Bound test_mode to one scan_clk period
set_max_delay 40.0 -ignore_clock_latency -from [get_ports test_mode]
# Remove hold from test_mode
set_false_path -hold -from [get_ports test_mode]
