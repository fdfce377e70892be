# Engineering change on the routed database
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the eco variant, whose
# 5_route.odb is a copy of the base variant's, extracted beforehand with the
# kit's corner rules (flow/extract_corners.tcl). Slew, capacitance and setup
# are repaired against that extraction, the clock trees are balanced and hold
# is repaired, only new and resized cells move, the nets whose pins changed are
# routed again, and antennas, filler cells and supplies are put right before
# metal fill.
# Each step prints what it changed; a step that fails stops the stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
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

# Count the slew and capacitance limits broken at the slow corner
proc electrical_misses {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "eco: $label: $slew slew and $capacitance capacitance limits broken at the slow corner"
  return [expr {$slew + $capacitance}]
}

# Routing resources and placement padding as in global routing
source $::env(FLOW_DIR)/global_route.tcl

# Keep the platform's excluded cells out of every repair
# The fill stage, which runs this change, sets no dont_use of its own, and the
# setup repair then sized a buffer up to a probe cell (probec_p_8), whose met5
# supply pin no strap reaches (PSM-0069 in the final report).
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
read_corner_parasitics $::env(RESULTS_DIR)/eco_before
set before [net_pins $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
electrical_misses "before"

# Find the nets over the slew target on the extracted wires
# The target is 0.70 ns, 0.05 ns inside the 0.75 ns limit, for the via
# resistance that the kit's rules leave out and for the nets routed again. It
# holds through the setup repair below, and the limit is restored after.
set_max_transition 0.70 [current_design]
set report ""
with_output_to_variable report {
  report_check_types -max_slew -violators -digits 3
}
set slow_nets [dict create]
foreach line [split $report "\n"] {
  # An SRAM pin carries the macro's own, tighter limit, which the constraints
  # leave to the macro; every pin is judged here by its slew against the target.
  if {[regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
    set pin [get_pins -quiet $pin_name]
    if {![llength $pin] || $slew <= 0.70} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net]} {
      set db_net [sta::sta_to_db_net $net]
      if {[$db_net getSigType] in {SIGNAL CLOCK}} {
        dict set slow_nets [$db_net getName] [list $db_net $net]
      }
    }
  }
}
puts "eco: [dict size $slow_nets] nets over the slew target: [lrange [dict keys $slow_nets] 0 9]"

# Repeat each slow net halfway to its loads, and strengthen its driver
# repair_design served neither way here: against the extraction its new nets
# had wire loads only, so it put long-wire buffers in the wrong places (3.3 ns
# after routing), and on placement parasitics it crashed (signal 11). So each
# slow net whose load pins lie more than 150 um from its driver pin takes a
# repeater halfway along its route: a buf_8 on a signal net, a clkbuf_16 on a
# clock net (a clock feed can run a millimetre from near the root to a far
# SRAM). Pins are located by their own shapes, since an SRAM's origin lies up
# to 420 um from its pins. The net's antenna diodes stay with its loads, and
# the antenna repair below places what the shorter nets still need. A driver
# takes the next stronger buffer (buf_8, buf_12, buf_16, or a clkbuf_16 on a clock net),
# and a logic gate of size 1 or 2 its size 4 where the library has one.
set repeaters 0
set upsized 0
proc stronger_master {master_name clock} {
  set stronger ""
  if {$clock} {
    if {[regexp {__clkbuf_([0-9]+)$} $master_name -> size] && $size < 16} {
      set stronger sky130_fd_sc_hd__clkbuf_16
    }
  } elseif {[regexp {__(?:clk)?buf_([0-9]+)$} $master_name -> size]} {
    foreach next {8 12 16} {
      if {$next > $size} {
        set stronger sky130_fd_sc_hd__buf_$next
        break
      }
    }
  } elseif {[regexp {^(sky130_fd_sc_hd__(?:a|o|n|x|i)\w*)_([12])$} $master_name -> base size]} {
    foreach next {4 2} {
      if {$next > $size && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
        set stronger ${base}_$next
        break
      }
    }
  }
  return $stronger
}
# Find a point halfway along an L-shaped route that keeps clear of the macros
# The straight midpoint of a net that runs round an SRAM lies inside it, and
# the legalizer then moved the repeater up to 230 um, into the rows above it.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {10 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc repeater_location {macro_boxes from_x from_y to_x to_y} {
  set half [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / 2.0}]
  set step_x [expr {$to_x >= $from_x ? 1 : -1}]
  set step_y [expr {$to_y >= $from_y ? 1 : -1}]
  set first_x [expr {min($half, abs($to_x - $from_x))}]
  set first_y [expr {min($half, abs($to_y - $from_y))}]
  set candidates [list \
    [list [expr {$from_x + $step_x * $first_x}] [expr {$from_y + $step_y * ($half - $first_x)}]] \
    [list [expr {$from_x + $step_x * ($half - $first_y)}] [expr {$from_y + $step_y * $first_y}]]]
  foreach point $candidates {
    lassign $point x y
    set clear 1
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $point
    }
  }
  # Leave the macro by its nearest edge where both routes cross it
  lassign [list [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}]] x y
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      return [lrange [lindex [lsort -real -index 0 $exits] 0] 1 2]
    }
  }
  return [list $x $y]
}

# Measure each slow net
# Its antenna diodes stay, and move to the repeater's output with the loads
# beside which they were placed. Removed, they had to be placed again, and
# repair_antennas stopped with signal 11 (in RepairAntennas::setDiodeLoc) while
# placing ten diodes for one ring SRAM pin, in this session and in a fresh one
# alike (runs/sixth-full-pass.rst).
set plans {}
set diodes_kept 0
dict for {name nets} $slow_nets {
  lassign $nets net sta_net
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco: $name has no driving cell and is left as it is"
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set sum_x 0.0
  set sum_y 0.0
  set loads 0
  set diodes {}
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      lappend diodes $inst
      continue
    }
    if {![$iterm isInputSignal] && !($clock && [$iterm getIoType] eq "INPUT")} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr loads
  }
  if {!$loads} {
    continue
  }
  set centre_x [expr {$sum_x / $loads}]
  set centre_y [expr {$sum_y / $loads}]
  set distance [expr {(abs($centre_x - $driver_x) + abs($centre_y - $driver_y)) / $dbu}]
  if {$distance > 150} {
    incr diodes_kept [llength $diodes]
  }
  lappend plans [list $name $net $sta_net $driver $clock $loads [llength $diodes] $driver_x $driver_y $centre_x $centre_y $distance]
}
puts "eco: $diodes_kept antenna diodes move with the loads of the nets to be repeated"

# Repeat and strengthen
global_route -start_incremental
foreach plan $plans {
  lassign $plan name net sta_net driver clock loads diodes driver_x driver_y centre_x centre_y distance
  set driver_inst [$driver getInst]
  set master_name [[$driver_inst getMaster] getName]
  set stronger [stronger_master $master_name $clock]
  if {$stronger ne ""} {
    $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
    incr upsized
  }
  set action ""
  if {$distance > 150} {
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    lassign [repeater_location $macro_boxes $driver_x $driver_y $centre_x $centre_y] x y
    insert_buffer -net $sta_net -buffer_cell $cell -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] \
      -buffer_name eco_repeater_$repeaters -net_name eco_repeater_$repeaters
    incr repeaters
    set action ", repeated"
  }
  puts [format "eco: %s%s, %d loads and %d diodes %.0f um from its driver %s%s" $name [expr {$clock ? " (clock)" : ""}] \
    $loads $diodes $distance $master_name [expr {$stronger ne "" ? " now $stronger" : ""}]$action]
}
puts "eco: $repeaters repeaters inserted, $upsized drivers upsized"

# Balance the clock trees on the extracted wires
# Insertion stays within the domain's latest sink, so the window is the skew
# limit less 0.1 ns for the wires that the pads and moved pins add.
source $::env(FLOW_DIR)/eco_clock.tcl
balance_leaves u_occ_core/u_mux/u_cell 0.40
balance_leaves u_occ_smp/u_mux/u_cell 0.70

# Repair setup on the extracted wires, by sizing and pin swaps alone
# A resized cell keeps its nets' extracted wires, whereas a new buffer's net
# would have no wire until routed and look faster than it is. The 0.05 ns
# margin is for the nets that are routed again.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.05 -verbose
set_max_transition 0.75 [current_design]

# Repair hold at both corners
# The pads delay the capture clock of every path into their leaves.
repair_timing -hold -hold_margin 0.03 -verbose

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
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
    continue
  }
  lappend changed $net
}
set rerouted 0
foreach net $changed {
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
# Save the database ahead of detailed routing
write_db $::env(RESULTS_DIR)/eco_placed.odb

# Let the detailed router patch guides up to met5
# With met4 as its top layer, the detailed router's guide processing stopped
# on an assertion (a guide layer past the top, GuideProcessor::genGuides) on
# this stage's database, and with met5 it went on. The global routes stay on
# met1 to met4, so met5 can carry only a patched guide.
set_routing_layers -signal met1-met5 -clock met3-met5

if {$rerouted} {
  route_in_detail $route_args
}
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route_in_detail $route_args
}
set_routing_layers -signal met1-met4 -clock met3-met4
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

# Name new top-level buffers by scope
source $::env(FLOW_DIR)/buffer_scope.tcl

# Put filler cells back and connect the supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before, fillers included"
