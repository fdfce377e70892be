# Engineering change on the routed database
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the eco variant, whose
# 5_route.odb is a copy of the base variant's. The base variant's extraction
# gives the parasitics. Slew and capacitance are repaired against them, only
# new and resized cells move, the nets whose pins changed are routed again, and
# antennas, filler cells and supplies are put right before metal fill.
# Each step prints what it changed; a step that fails stops the stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the extracted parasitics for both corners
# With one read, the fast corner keeps the slow corner's wires' delays.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]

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

# Count the slew and capacitance limits broken at the slow corner
proc electrical_misses {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $label: $slew slew and $capacitance capacitance limits broken at the slow corner"
  return [expr {$slew + $capacitance}]
}

# Routing resources and placement padding as in global routing
source $::env(FLOW_DIR)/global_route.tcl

remove_fillers
set before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
electrical_misses "before"

# Repair slew and capacitance on the extracted wires
# A margin of 20% on slew covers the wires that detailed routing lengthens
# again (second full pass: 297 pins over 0.75 ns at the slow corner, up to
# 1.086 ns, on long nets to the SRAM address pins and their antenna diodes).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose

# Legalize only the new and resized cells
# Unchanged cells are locked meanwhile, and placed again after. Tie cells stay
# free, since the legalizer keeps its padding only around cells that it moves.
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

# Take the wires off every net whose pins changed or moved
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
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Route in detail, then repair antennas
# Each repair needs another detailed route; three rounds at most. With nothing
# to route, the router's access passes (about 10 minutes) are skipped.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
if {$rerouted} {
  detailed_route {*}$route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Put filler cells back and connect the supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before, fillers included"
