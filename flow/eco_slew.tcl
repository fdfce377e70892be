# Engineering change, first round: slow nets
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the eco_slew variant,
# whose 5_route.odb is a copy of the base variant's, extracted beforehand with
# the kit's corner rules (flow/extract_corners.tcl). Nets over the slew target
# on that extraction take repeaters along their route and stronger drivers;
# only new and resized cells move, the changed nets are routed again, antennas
# are repaired, and the result is written as eco_slew.odb for the second round
# (flow/eco.tcl), which reads its extraction.
# Each step prints what it changed; a step that fails stops the stage.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FLOW_DIR)/eco_common.tcl
eco_start
set before [net_pins $block]
set cells_before [cell_masters $block]
electrical_misses "before"

# Find the nets over the slew target on the extracted wires
# The target is 0.70 ns, 0.05 ns inside the 0.75 ns limit, for the via
# resistance that the kit's rules leave out and for the nets routed again.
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
set_max_transition 0.75 [current_design]
puts "eco: [dict size $slow_nets] nets over the slew target: [lrange [dict keys $slow_nets] 0 9]"

# A driver takes the next stronger buffer (buf_8, buf_12, buf_16, or a
# clkbuf_16 on a clock net), and a logic gate of size 1 or 2 its size 4 where
# the library has one.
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

# The route that a net takes round the macros
# Each macro is kept out with a 10 um halo. A net whose loads lie on the far
# side of an SRAM runs round it, as the upper pilot store's write data do to
# its pins on the north channel (runs/eco-slew.rst). The route is the shortest
# of: an L clear of every halo; or an L to a corner of one halo, along that
# halo's side to the next corner, and an L on to the loads, with every corner
# inside the core and every leg clear. With none of these, the route is taken
# as the straight L, and a repeater that falls in a halo moves to its nearest
# edge, as the log says.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {10 * $dbu}]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# An axis-parallel segment is clear when it enters no halo's inside
proc segment_clear {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {max($x0, $x1) > $bx0 && min($x0, $x1) < $bx1 && max($y0, $y1) > $by0 && min($y0, $y1) < $by1} {
      return 0
    }
  }
  return 1
}
# An L from a to b that is clear, as a list of points, or empty
proc clear_leg {boxes a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach corner [list [list $bx $ay] [list $ax $by]] {
    lassign $corner cx cy
    if {[segment_clear $boxes $ax $ay $cx $cy] && [segment_clear $boxes $cx $cy $bx $by]} {
      return [list $a $corner $b]
    }
  }
  return {}
}
proc path_length {points} {
  set length 0.0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $length
}
# A pin inside a halo (an SRAM's own pins lie within 1 um of its edge) leaves
# it by the halo's nearest edge
proc halo_exit {boxes point} {
  lassign $point x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
      return [lrange [lindex [lsort -real -index 0 $exits] 0] 1 2]
    }
  }
  return $point
}
proc route_path {boxes core_box from to} {
  set start [halo_exit $boxes $from]
  set end [halo_exit $boxes $to]
  set path [route_between $boxes $core_box $start $end]
  if {![llength $path]} {
    return {}
  }
  return [concat [list $from] $path [list $to]]
}
proc route_between {boxes core_box from to} {
  set direct [clear_leg $boxes $from $to]
  if {[llength $direct]} {
    return $direct
  }
  lassign $core_box cx0 cy0 cx1 cy1
  set best {}
  set best_length inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set corners [list [list $x0 $y0] [list $x1 $y0] [list $x1 $y1] [list $x0 $y1]]
    set ways {}
    for {set i 0} {$i < 4} {incr i} {
      set next [expr {($i + 1) % 4}]
      lappend ways [list $i] [list $i $next] [list $next $i]
    }
    foreach way $ways {
      set points [lmap i $way {lindex $corners $i}]
      set inside 1
      foreach point $points {
        lassign $point x y
        if {$x < $cx0 || $x > $cx1 || $y < $cy0 || $y > $cy1} {
          set inside 0
        }
      }
      if {!$inside} {
        continue
      }
      set first [clear_leg $boxes $from [lindex $points 0]]
      set last [clear_leg $boxes [lindex $points end] $to]
      if {![llength $first] || ![llength $last]} {
        continue
      }
      set path [concat $first [lrange $last 1 end]]
      set length [path_length $path]
      if {$length < $best_length} {
        set best $path
        set best_length $length
      }
    }
  }
  return $best
}
# The point at a given distance along a path
proc point_along {points distance} {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr {abs($bx - $ax) + abs($by - $ay)}]
    if {$distance <= $step && $step > 0} {
      set t [expr {$distance / double($step)}]
      return [list [expr {$ax + $t * ($bx - $ax)}] [expr {$ay + $t * ($by - $ay)}]]
    }
    set distance [expr {$distance - $step}]
  }
  return [lindex $points end]
}

# Measure each slow net along its route
# Pins are located by their own shapes, since an SRAM's origin lies up to 420 um
# from its pins. The net's antenna diodes stay and move with the loads beside
# which they were placed: removed, they had to be placed again, and
# repair_antennas stopped with signal 11 (in RepairAntennas::setDiodeLoc) while
# placing ten diodes for one ring SRAM pin (runs/sixth-full-pass.rst).
set plans {}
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
  set diodes 0
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      incr diodes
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
  set centre [list [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]]
  set path [route_path $macro_boxes $core_box [list $driver_x $driver_y] $centre]
  set clear 1
  if {![llength $path]} {
    # The straight L, with repeaters moved out of the halos
    set path [list [list $driver_x $driver_y] [list [lindex $centre 0] $driver_y] $centre]
    set clear 0
  }
  lappend plans [list $name $net $sta_net $driver $clock $loads $diodes $path $clear]
}

# Repeat and strengthen
# A net whose route runs over 150 um takes repeaters at equal steps along it: a
# buf_8 for each 500 um begun past the first on a signal net, and one clkbuf_16
# in the middle of a clock net's route, since each clock stage adds insertion
# delay that the clock balance must then pad everywhere else. Repeaters are
# inserted from the driver's end, because insert_buffer keeps the net on the
# loads' side and each new repeater must take over the loads from the one
# before (runs/eco-slew.rst).
set repeat_length 150
set repeaters 0
set upsized 0
global_route -start_incremental
foreach plan $plans {
  lassign $plan name net sta_net driver clock loads diodes path clear
  set driver_inst [$driver getInst]
  set master_name [[$driver_inst getMaster] getName]
  set stronger [stronger_master $master_name $clock]
  if {$stronger ne ""} {
    $driver_inst swapMaster [[ord::get_db] findMaster $stronger]
    incr upsized
  }
  set action ""
  set length [expr {[path_length $path] / $dbu}]
  if {$length > $repeat_length} {
    set count [expr {$clock ? 1 : max(1, int(ceil($length / 500.0)) - 1)}]
    set cell [expr {$clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8"}]
    set places {}
    lassign $core_box cx0 cy0 cx1 cy1
    for {set i 1} {$i <= $count} {incr i} {
      set point [point_along $path [expr {$i * [path_length $path] / ($count + 1)}]]
      if {!$clear} {
        set point [halo_exit $macro_boxes $point]
      }
      lassign $point x y
      set x [expr {min(max($x, $cx0), $cx1) / double($dbu)}]
      set y [expr {min(max($y, $cy0), $cy1) / double($dbu)}]
      insert_buffer -net $sta_net -buffer_cell $cell -location [list $x $y] \
        -buffer_name eco_repeater_$repeaters -net_name eco_repeater_$repeaters
      incr repeaters
      lappend places [format "(%.0f, %.0f)" $x $y]
    }
    set action ", $count repeaters at [join $places {, }]"
  }
  set action [format ", %s %.0f um%s" [expr {$clear ? "route" : "no clear route, straight L"}] $length $action]
  puts [format "eco: %s%s, %d loads and %d diodes, driver %s%s%s" $name [expr {$clock ? " (clock)" : ""}] \
    $loads $diodes $master_name [expr {$stronger ne "" ? " now $stronger" : ""}] $action]
}
puts "eco: $repeaters repeaters inserted, $upsized drivers upsized"

legalize_changed $block $cells_before
set rerouted [unroute_changed $block $before]
route_changed $rerouted $::env(RESULTS_DIR)/eco_slew_placed.odb $::env(REPORTS_DIR)/eco_slew
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before"

# The second round reads this result and its extraction
write_db $::env(RESULTS_DIR)/eco_slew.odb
