# Clock tree report

source [file join [file dirname [info script]] clock_walk.tcl]

# Targets: root instance, insertion and skew limits in ns, SRAMs
# reg_clk has no target and is reported only.
set targets {
  core_clk {root u_occ_core    insertion 3.5 skew 0.5 srams 2}
  smp_clk  {root u_occ_smp     insertion 3.5 skew 0.8 srams 4}
  reg_clk  {root u_reg_clk_mux insertion {}  skew {}  srams 0}
}

# Load one corner
# Each corner has a session of its own, so that every arrival is that corner's.
set corner $::env(CLOCK_CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80 fast sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  error "clock_report: unknown corner $corner"
}
read_liberty $cell_lib/[dict get $libraries $corner].lib
read_liberty $::env(CLOCK_SRAM_LIB)
read_db $::env(CLOCK_DB)

# Read the corner's own extraction
# A missing SPEF stops the report, so that no corner falls back to estimated
# wires. A tree database before routing is measured on placement parasitics
# only when CLOCK_SPEF says placement.
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) eq "placement"} {
  estimate_parasitics -placement
  puts "clock_report: $corner corner, cells [dict get $libraries $corner], parasitics estimated from placement"
} else {
  if {![info exists ::env(CLOCK_SPEF)] || ![file readable $::env(CLOCK_SPEF)]} {
    error "clock_report: no extraction given for the $corner corner (CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "clock_report: $corner corner, cells [dict get $libraries $corner], parasitics extracted ($::env(CLOCK_SPEF))"
}

# Read the functional constraints with the tree built
# The port delays take the neighbor's lag from the mean arrival as the
# constraints find it, so the wires must be loaded first, as sign-off does.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)

# Report the east-edge port paths with the sign-off derates
# Each group's worst setup and hold path is printed in full, with the capture
# or launch register's clock against the mean. The spread is the range of the
# group's own slacks.
if {[info exists ::env(CLOCK_PORTS)] && $::env(CLOCK_PORTS)} {
  set mean [mean_clock_arrival core_clk]
  set reference [lindex [array get ::clock_arrival::chosen core_clk,*] 1]
  puts [format "clock_report: ports %s mean core_clk arrival %.3f ns, neighbor lag %.3f ns, reference %s at %.3f (late) / %.3f (early)" \
    $corner $mean [dict get $::neighbor_lag setup] [get_full_name $reference] \
    [get_property $reference arrival_max_rise] [get_property $reference arrival_min_rise]]
  foreach {group direction} {bin_* in est_* out fft_* out} {
    foreach {check side} {setup max hold min} {
      set ports [expr {$direction eq "in" ? [list -from [get_ports $group]] : [list -to [get_ports $group]]}]
      set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 {*}$ports]
      if {![llength $ends]} {
        error "clock_report: no $check path found for $group"
      }
      set slacks [lsort -real [lmap end $ends {get_property $end slack}]]
      set registers {}
      foreach end $ends {
        set pin [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
        lappend registers [get_full_name [get_cells -of_objects $pin]]
      }
      set offsets [lmap register [lsort -unique $registers] {
        expr {[get_property [get_pins $register/CLK] arrival_max_rise] - $mean}
      }]
      puts [format "clock_report: ports %s %s %-5s worst %+.3f ns, %d paths from %+.3f to %+.3f, registers' late clock %+.3f to %+.3f ns on the mean" \
        $corner $group $check [lindex $slacks 0] [llength $slacks] [lindex $slacks 0] [lindex $slacks end] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      report_checks -path_delay $side {*}$ports -group_path_count 1 -format full_clock_expanded -digits 3
    }
  }
}

# Take the derates off for the tree's own figures
unset_timing_derate

set block [ord::get_db_block]
set failures 0
set out [open $::env(CLOCK_OUT) w]
foreach {clock target} $targets {
  set root [dict get $target root]
  set insertion_limit [dict get $target insertion]
  set skew_limit [dict get $target skew]
  set mux {}
  foreach inst [$block getInsts] {
    if {[string match "$root/*" [$inst getName]] && [string match *__mux2_* [[$inst getMaster] getName]]} {
      lappend mux [$inst getName]
    }
  }
  if {[llength $mux] != 1} {
    puts "clock_report: FAIL $clock has [llength $mux] clock muxes under $root, one expected"
    incr failures
    continue
  }

  # Trace the tree from the mux output to its sinks
  # Any pin that the clock reaches other than a tree cell, a sink or an antenna
  # diode fails the report.
  lassign [clock_walk [get_pins [lindex $mux 0]/X]] sinks gates diodes stray
  set stray [lmap pin $stray {get_full_name $pin}]
  if {[llength $stray]} {
    puts "clock_report: FAIL $clock reaches [llength $stray] pins that are neither sinks nor tree cells, such as [lrange $stray 0 4]"
    incr failures
  }

  # Take the rising arrival at each sink
  set arrivals {}
  set sram_arrivals {}
  foreach sink $sinks {
    set pin_name [get_full_name $sink]
    set arrival [get_property $sink arrival_max_rise]
    if {![string is double -strict $arrival]} {
      puts "clock_report: FAIL $clock has no arrival at $pin_name"
      incr failures
      continue
    }
    lappend arrivals $arrival
    if {[string match */u_sram/clk0 $pin_name]} {
      lappend sram_arrivals $arrival
    }
  }
  set srams [dict get $target srams]
  if {[llength $sram_arrivals] != $srams} {
    puts "clock_report: FAIL $clock reaches [llength $sram_arrivals] SRAM clock pins, $srams expected"
    incr failures
  }
  if {![llength $arrivals]} {
    puts "clock_report: FAIL $clock reaches no sink"
    incr failures
    continue
  }

  # Compare insertion delay and skew with the targets
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sram_range [expr {[llength $sram_arrivals] ?
    [format "%.3f to %.3f" [tcl::mathfunc::min {*}$sram_arrivals] [tcl::mathfunc::max {*}$sram_arrivals]] : "none"}]
  set verdict pass
  if {$insertion_limit ne "" && ($latest > $insertion_limit || $skew > $skew_limit)} {
    set verdict FAIL
    incr failures
  }
  puts [format "clock_report: %s %-8s %s insertion %.3f ns (limit %s), skew %.3f ns (limit %s), earliest %.3f, mean %.3f, %d sinks, %d diodes, SRAM clocks %s ns" \
    $verdict $clock $corner $latest [expr {$insertion_limit eq "" ? "none" : $insertion_limit}] $skew \
    [expr {$skew_limit eq "" ? "none" : $skew_limit}] $earliest $mean [llength $arrivals] $diodes $sram_range]
  puts $out [list $corner $clock $latest $skew $earliest $mean [llength $arrivals] $sram_range $insertion_limit $skew_limit $verdict]
}
close $out

if {$failures} {
  error "clock_report: $failures failures at the $corner corner"
}
