# Hand-off constraints read back

source [file dirname [info script]]/handoff_common.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

# Load the netlist, parasitics and flat constraints of one corner
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design galatia_sync
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
puts "views: read [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_NETLIST)] at $corner"

# Report the worst slack of every path and of the east-edge ports
# Setup and hold are written as sign-off names its items, with the port
# groups beside them.
set east_inputs [get_ports bin_*]
set east_outputs [get_ports {est_* fft_*}]
set lines {}
foreach {side item} {max setup min hold} {
  lappend lines [format "%s/%s/%s %.4f" $item $mode $corner [worst_slack -$side]]
  set paths [find_timing_paths -from $east_inputs -path_delay $side -group_path_count 1]
  lappend lines [format "%s/%s/%s/bin %.4f" $item $mode $corner [get_property [lindex $paths 0] slack]]
  set paths [find_timing_paths -to $east_outputs -path_delay $side -group_path_count 1]
  lappend lines [format "%s/%s/%s/est_fft %.4f" $item $mode $corner [get_property [lindex $paths 0] slack]]
}
set channel [open $::env(HANDOFF_READBACK) w]
puts $channel [join $lines \n]
close $channel
foreach line $lines {
  puts "views: $line"
}
