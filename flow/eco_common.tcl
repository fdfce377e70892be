# Steps shared by the two rounds of the engineering change
# flow/eco_slew.tcl repeats the slow nets and routes them; flow/eco.tcl then
# balances the clocks and repairs setup and hold on the extraction of that
# result. Each round runs in a session of its own.

source $::env(FLOW_DIR)/corner_parasitics.tcl

# Record each net's pins with their cells' places and masters
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend entries "port/[$bterm getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Record each cell's master
proc cell_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Count the slew and capacitance limits broken at the slow corner
proc electrical_misses {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $label: $slew slew and $capacitance capacitance limits broken at the slow corner"
  return [expr {$slew + $capacitance}]
}

# Start the change: excluded cells, fillers off, the extraction read
# The fill stage, which runs each round, sets no dont_use of its own, and a
# setup repair then sized a buffer up to a probe cell (probec_p_8), whose met5
# supply pin no strap reaches (PSM-0069 in the final report) and whose output
# pin lies on met5, above the signal routing's top layer.
proc eco_start {} {
  source $::env(FLOW_DIR)/global_route.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  remove_fillers
  read_corner_parasitics $::env(RESULTS_DIR)/eco_before
}

# Legalize only the new and resized cells
# Unchanged cells are locked meanwhile, and placed again after. Tie cells stay
# free, since the legalizer keeps its padding only around cells that it moves.
proc legalize_changed {block cells_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $master
        && $master ne "sky130_fd_sc_hd__conb_1" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net whose pins changed or moved; returns their count
proc unroute_changed {block before} {
  set after [net_pins $block]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "eco: $rerouted nets to route again"
  return $rerouted
}

# Route again after DRT-1231
# The router's first pass over kept wires can stop with DRT-1231 where a wire
# meets a pin on the edge of one of its 48.3 um routing windows and every access
# point of the pin lies in the next window. That net loses its wires too, read
# from the stage's log, and the route runs again, five times at most.
# pin_access reads the design afresh before each new route, because the stopped
# route leaves its violation markers in the router, which then counts them to
# the end although the wires are clean (runs/eco-route.rst). A route that ends
# with violations stops the stage.
proc route_in_detail {route_args} {
  set log $::env(LOG_DIR)/6_1_fill.tmp.log
  set fresh {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    set start [expr {[file exists $log] ? [file size $log] : 0}]
    if {![catch {detailed_route {*}$route_args {*}$fresh} message]} {
      set violations [detailed_route_num_drvs]
      puts "eco: detailed routing ended with $violations violations"
      if {$violations} {
        error "eco: detailed routing left $violations violations"
      }
      return
    }
    set pin_name ""
    if {[file exists $log]} {
      set file [open $log]
      seek $file $start
      foreach line [split [read $file] "\n"] {
        regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
      }
      close $file
    }
    if {$pin_name eq ""} {
      error "eco: detailed routing failed: $message"
    }
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    puts "eco: $pin_name has no access point, [$net getName] is routed again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    pin_access
    set fresh -no_pin_access
  }
  error "eco: detailed routing failed five times"
}

# Route the changed nets in detail on met1 to met4, then repair antennas
# Each repair needs another detailed route; three rounds at most. With nothing
# to route, the router's access passes (about 10 minutes) are skipped. The
# database is saved ahead of detailed routing (PLACED_DB), as a quick start for
# studying a router fault.
proc route_changed {rerouted placed_db report_prefix} {
  global_route -end_incremental -congestion_report_file ${report_prefix}_congestion.rpt
  write_db $placed_db
  set route_args [list -output_drc ${report_prefix}_route_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  set_routing_layers -signal met1-met4 -clock met3-met4
  if {$rerouted} {
    route_in_detail $route_args
  }
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    route_in_detail $route_args
  }
  check_antennas -report_file ${report_prefix}_antennas.log
  if {![design_is_routed]} {
    error "eco: the design has unrouted nets"
  }
}
