# SDF of the clock controllers on the final database

# Load one corner
# Each corner has a session of its own, so that every delay is that corner's.
set corner $::env(SDF_CORNER)
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set libraries {slow sky130_fd_sc_hd__ss_100C_1v60 typical sky130_fd_sc_hd__tt_025C_1v80 fast sky130_fd_sc_hd__ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  error "write_sdf: unknown corner $corner"
}
read_liberty $cell_lib/[dict get $libraries $corner].lib
read_liberty $::env(SDF_SRAM_LIB)
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Write the delays before any constraint is read
# Derates and case analysis stay out of the SDF, so its delays are the cells' and wires'
# own at this corner. The typical corner also fills the middle value of each triple
# with the mean of the early and late delays, and the simulator selects it with -Ttyp.
# The slow and fast SDFs leave it empty.
set full_sdf $::env(SDF_OUT).full
if {$corner eq "typical"} {
  write_sdf -divider / -digits 4 -no_timestamp -include_typ $full_sdf
} else {
  write_sdf -divider / -digits 4 -no_timestamp $full_sdf
}
write_verilog -remove_cells {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__fill_*} $::env(SDF_NETLIST)
puts "write_sdf: $corner corner, netlist $::env(SDF_NETLIST)"

# Collect the controllers and everything that drives them
set controllers [get_cells -filter "ref_name !~ sky130_fd_sc_hd__conb_*" {u_occ_core/* u_occ_smp/* u_reg_clk_mux/*}]
set kept {}
foreach cell [get_fanin -to [get_pins -of_objects $controllers -filter "direction==input"] -flat -only_cells] {
  if {[get_full_name $cell] ne ""} {
    dict set kept [get_full_name $cell] 1
  }
}
foreach cell $controllers {
  dict set kept [get_full_name $cell] 1
}

# Read the clocks in functional mode
# The fan-in above comes first, because case analysis would cut the test_mode paths
# out of it.
set ::clock_tree_built 1
source constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]

# Read the early and late rising arrivals of a pin
proc arrivals {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "write_sdf: no arrival at [get_full_name $pin]"
  }
  return [format "%.4f %.4f" $early $late]
}

# Walk each tree from its mux to the register clock pins
# Buffers, inverters and clock gates pass the clock on, as in the clock report. The
# watched sink is the latest register clock pin that no clock gate stands before,
# because the units' own gates stay closed while their domains are held in reset.
set probes [open $::env(SDF_PROBES) w]
foreach {label clock root} {core core_clk u_occ_core smp smp_clk u_occ_smp reg reg_clk u_reg_clk_mux} {
  set mux [get_cells -filter "ref_name =~ sky130_fd_sc_hd__mux2_*" $root/*]
  if {[llength $mux] != 1} {
    error "write_sdf: [llength $mux] clock muxes under $root, one expected"
  }
  set root_pin [get_pins [get_full_name $mux]/X]
  puts $probes "${label}_root [get_full_name $mux] X [arrivals $root_pin]"
  set front [list [list $root_pin 0]]
  set latest ""
  set sinks 0
  while {[llength $front]} {
    set front [lassign $front entry]
    lassign $entry driver gated
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d|sdlclkp|dlclkp)_\d+$} $master]} {
        dict set kept [get_full_name $cell] 1
        set gate [regexp {__(sdlclkp|dlclkp)_\d+$} $master]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
          lappend front [list $output [expr {$gated || $gate}]]
        }
      } elseif {[get_property $load is_register_clock] && ![string match sky130_sram_* $master]} {
        incr sinks
        set arrival [get_property $load arrival_max_rise]
        if {![string is double -strict $arrival]} {
          error "write_sdf: no arrival at [get_full_name $load]"
        }
        if {!$gated && ($latest eq "" || $arrival > $latest)} {
          set latest $arrival
          set sink $load
        }
      }
    }
  }
  if {$latest eq ""} {
    error "write_sdf: $clock reaches no ungated register behind $root"
  }
  set sink_cell [get_full_name [get_cells -of_objects $sink]]
  set sink_pin [get_property $sink lib_pin_name]
  puts [format "write_sdf: %s from %s, %d register clock pins, latest ungated %s/%s at %.3f ns" \
    $clock [get_full_name $mux] $sinks $sink_cell $sink_pin $latest]
  if {$label ne "reg"} {
    dict set kept $sink_cell 1
    puts $probes "${label}_sink $sink_cell $sink_pin [arrivals $sink]"
  }
}
close $probes

# Keep the clock network's cells and the wires into them
# Cut the SDF down to the clock network, because Icarus finds each SDF instance by
# walking every module of the flat netlist, about 20 ms a lookup here.
proc plain {text} {
  return [regsub -all {\\(.)} $text {\1}]
}
set input [open $full_sdf]
set output [open $::env(SDF_OUT) w]
set cell_list [open $::env(SDF_OUT).cells w]
set cells 0
set written 0
set wires 0
set wires_written 0
set block {}
while {[gets $input line] >= 0} {
  if {$line eq " (CELL"} {
    set block [list $line]
    continue
  }
  if {![llength $block]} {
    # Fill in the typical voltage and temperature
    # write_sdf leaves them empty even with -include_typ, and Icarus rejects an
    # empty chosen value under -Ttyp.
    if {$corner eq "typical" && [regexp {^(\s*\((VOLTAGE|TEMPERATURE) )([-0-9.]+)::([-0-9.]+)\)$} $line -> head name low high]} {
      if {$low != $high} {
        error "write_sdf: $name spans $low to $high at the typical corner"
      }
      set line "$head$low:$low:$high)"
    }
    puts $output $line
    continue
  }
  if {[regexp {^\s+\(INTERCONNECT \S+ (\S+) } $line -> to]} {
    incr wires
    if {[regexp {^(.*[^\\])/([^/]+)$} $to -> instance pin] && [dict exists $kept [plain $instance]]} {
      lappend block $line
      incr wires_written
    }
    continue
  }
  lappend block $line
  if {$line ne " )"} {
    continue
  }
  regexp {\(INSTANCE ?([^)]*)\)} [join $block "\n"] -> instance
  set instance [plain $instance]
  if {$instance eq ""} {
    puts $output [join $block "\n"]
  } else {
    incr cells
    if {[dict exists $kept $instance]} {
      puts $output [join $block "\n"]
      puts $cell_list $instance
      incr written
    }
  }
  set block {}
}
close $input
close $output
close $cell_list
puts "write_sdf: $written of $cells cells and $wires_written of $wires wires kept in $::env(SDF_OUT)"
