# Crossings and asynchronous inputs

# Functional crossings
# The functional clocks are asynchronous to each other. Every path between them ends
# in a two-flop synchronizer, or carries data held steady until a synchronized flag
# selects it. Each is bounded by the shorter period of its two clocks, with clock
# latency ignored, so that Gray pointer bits and held words settle within one cycle of
# either side. Hold is not checked, since no edge of one clock has a fixed place
# against the other. In capture mode the register domain runs on scan_clk, which takes
# the place of reg_clk there.

# Bound paths into core_clk (FIFO write pointer and words, bridge, flags) to its period
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks {smp_clk reg_clk scan_clk}] -to [get_clocks core_clk]
# Remove hold into core_clk from the asynchronous clocks
set_false_path -hold -from [get_clocks {smp_clk reg_clk scan_clk}] -to [get_clocks core_clk]

# Bound paths out of core_clk (FIFO read pointer, loop update, bridge, flags) to its period
set_max_delay 11.111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {smp_clk reg_clk scan_clk}]
# Remove hold from core_clk to the asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {smp_clk reg_clk scan_clk}]

# Bound paths from smp_clk to the register domain (bridge, flags) to the smp_clk period
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks {reg_clk scan_clk}]
# Remove hold from smp_clk to the register domain
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks {reg_clk scan_clk}]

# Bound paths from the register domain to smp_clk (bridge) to the smp_clk period
set_max_delay 25.0 -ignore_clock_latency -from [get_clocks {reg_clk scan_clk}] -to [get_clocks smp_clk]
# Remove hold from the register domain to smp_clk
set_false_path -hold -from [get_clocks {reg_clk scan_clk}] -to [get_clocks smp_clk]

# Scan pins against the functional clocks
# scan_in and scan_out move only in shift, when every chain runs on scan_clk. Outside
# shift the chains' flops run on their functional clocks, so these paths are bounded
# and have no hold check.
#
# In capture scan_en falls while scan_clk is low. Each OCC samples the fall in the
# first stage of its sync_bit, and its launch pulse comes three functional edges
# later at the earliest (sync_bit, scan_en_last, then launch opens the gate). Count
# two periods from the fall reaching the synchronizer, which leaves the third edge
# for its setup and metastability. The fall reaches the synchronizer no earlier than
# it leaves the port, so a scan-enable or clock-gate test pin is settled in time if
# its delay from the port, setup included, is at most two functional periods:
#   core_clk  2 x 11.111 = 22.222 ns
#   smp_clk   2 x 25.0   = 50.0 ns
# set_max_delay counts from the scan_clk edge, so the port's 16 ns input delay
# (40% of scan_clk) adds to both: 38.222 and 66.0 ns. The core_clk bound is 38.2 ns,
# inside its window. The smp_clk bound stays at one scan_clk period, 40 ns, which
# lies inside its window.

# Bound scan_en to the core_clk scan-enable and clock-gate pins and OCC synchronizer
set_max_delay 38.2 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks core_clk]
# Bound scan_en to the smp_clk scan-enable and clock-gate pins and OCC synchronizer
set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks smp_clk]
# Remove hold from scan_en to the functional clocks
set_false_path -hold -from [get_ports scan_en] -to [get_clocks {core_clk smp_clk}]

# Bound the chain ends once the chains are stitched
# Until then scan_in drives nothing and scan_out is tied low, and no path exists.
set chain_heads [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {[llength $chain_heads]} {
  # Bound scan_in to the first flop of each chain
  set_max_delay 40.0 -ignore_clock_latency -from [get_ports scan_in*] -to [get_clocks {core_clk smp_clk reg_clk}]
  # Remove hold from scan_in to the functional clocks
  set_false_path -hold -from [get_ports scan_in*] -to [get_clocks {core_clk smp_clk reg_clk}]
  # Bound the last flop of each chain to scan_out
  set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {core_clk smp_clk reg_clk}] -to [get_ports scan_out*]
  # Remove hold from the functional clocks to scan_out
  set_false_path -hold -from [get_clocks {core_clk smp_clk reg_clk}] -to [get_ports scan_out*]
}

# Reset pins
# The reset pins are asynchronous. In functional mode each reaches only reset_sync
# flops, and in test mode it reaches every flop of its domain directly, held steady by
# the tester through shift and capture.

# Bound the reset pins to the core_clk period, the shortest of the functional clocks
set_max_delay 11.111 -ignore_clock_latency -from [get_ports {core_rst_n smp_rst_n reg_rst_n}]
# Remove removal and hold checks from the reset pins
set_false_path -hold -from [get_ports {core_rst_n smp_rst_n reg_rst_n}]
