# East port timing at one corner

set corner $::env(PORT_CORNER)
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
read_liberty $cells/[dict get $libraries $corner].lib
read_liberty $::env(PORT_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
read_db $::env(PORT_DB)

# Time a built tree on propagated clocks
# The port delays then count from the mean arrival that the SDC measures when it
# is read, so the parasitics come first.
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(PORT_TREE)] && $::env(PORT_TREE)} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  read_sdc $::env(PORT_SDC)
} else {
  read_sdc $::env(PORT_SDC)
  estimate_parasitics -placement
}

# Report the worst setup and hold path of each east group
set out [open $::env(PORT_RPT) a]
foreach {group side ports} {bins from bin_* estimates to est_* time_samples to fft_*} {
  foreach check {max min} {
    set paths [find_timing_paths -path_delay $check -$side [get_ports $ports] -group_path_count 1]
    if {![llength $paths]} {
      error "port_timing: no $check path for $group at $corner"
    }
    set path [lindex $paths 0]
    set line [format "port_timing: %-2s %-12s %-5s slack %7.3f ns  %s -> %s" $corner $group \
      [expr {$check eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    puts $line
    puts $out $line
  }
}
close $out
