# Clock tree walk

# Find the loads below a clock pin
# Buffers and inverters pass the clock on, and clock gates too unless told
# otherwise. Returns the register clock pins, the clock pins of the gates met,
# the number of antenna diodes on the way and any other pin reached.
proc clock_walk {pin {through_gates 1}} {
  set sinks {}
  set gates {}
  set diodes 0
  set stray {}
  set front [list $pin]
  while {[llength $front]} {
    set front [lassign $front driver]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv|clkdlybuf4s\d+|dlygate4sd\d)_\d+$} $master]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[regexp {__(sdlclkp|dlclkp)_\d+$} $master]} {
        lappend gates $load
        if {$through_gates} {
          lappend front {*}[get_pins -of_objects $cell -filter "direction==output"]
        }
      } elseif {[get_property $load is_register_clock]} {
        lappend sinks $load
      } elseif {[regexp {__diode_\d+$} $master]} {
        incr diodes
      } else {
        lappend stray $load
      }
    }
  }
  return [list $sinks $gates $diodes $stray]
}

# Take the arrival of every register clock pin below a clock mux, by leaf
# Returns a dictionary from each leaf's instance name to the latest rising
# arrivals of the register clock pins that it drives. The caller sets the case
# analysis under which the arrivals are read.
proc leaf_arrivals {mux} {
  set leaves [dict create]
  lassign [clock_walk [get_pins $mux/X]] sinks
  foreach sink $sinks {
    set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
    dict lappend leaves [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName] [get_property $sink arrival_max_rise]
  }
  return $leaves
}

# Sort {key x y} items by distance from a point, farthest first
proc farthest_first {items x0 y0} {
  return [lsort -decreasing -command [list apply {{x0 y0 a b} {
    expr {(abs([lindex $a 1] - $x0) + abs([lindex $a 2] - $y0)) - (abs([lindex $b 1] - $x0) + abs([lindex $b 2] - $y0))}
  }} $x0 $y0] $items]
}

# Group {key x y} items into count groups by location
# k-means from centers picked farthest first, so that an outlying group of
# items gets a center of its own. Returns the keys of each non-empty group.
proc location_groups {items count} {
  set centers {}
  lappend centers [lrange [lindex $items 0] 1 2]
  while {[llength $centers] < $count} {
    set best ""
    foreach item $items {
      lassign $item key x y
      set near ""
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$near eq "" || $distance < $near} {
          set near $distance
        }
      }
      if {$best eq "" || $near > $best_distance} {
        set best [list $x $y]
        set best_distance $near
      }
    }
    lappend centers $best
  }
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat $count {}]
    foreach item $items {
      lassign $item key x y
      set nearest 0
      set near ""
      set index 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$near eq "" || $distance < $near} {
          set near $distance
          set nearest $index
        }
        incr index
      }
      lset groups $nearest [concat [lindex $groups $nearest] [list $item]]
    }
    set moved_centers {}
    foreach group $groups center $centers {
      if {![llength $group]} {
        lappend moved_centers $center
        continue
      }
      set sx 0.0
      set sy 0.0
      foreach item $group {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
      }
      lappend moved_centers [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
    }
    if {$moved_centers eq $centers} {
      break
    }
    set centers $moved_centers
  }
  set result {}
  foreach group $groups {
    if {[llength $group]} {
      lappend result [lmap item $group {lindex $item 0}]
    }
  }
  return $result
}

# Find the leaves of the east- and west-edge port register groups
# Each port group has a tap of its own, whose arrival the tree sets against the
# domain's mean for the edge's timing budget (post_cts.tcl). Returns the names
# of the leaf cells that drive those registers' clock pins.
proc port_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(core_(bin|est|fft)|smp_fe)_tap(_\d+)?$} [$inst getName]]} {
      continue
    }
    lassign [clock_walk [get_pins [$inst getName]/X]] sinks
    foreach sink $sinks {
      set driver [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction==output"]
      lappend leaves [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getName]
    }
  }
  return [lsort -unique $leaves]
}

# Stop on a name that a net and a cell share
# A Verilog netlist declares nets and cells in one scope, so the written netlist
# of such a database cannot be read again, and every check on it fails.
proc check_name_clashes {stage} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] 1
  }
  set clashes {}
  foreach net [$block getNets] {
    if {[dict exists $cells [$net getName]]} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes]} {
    error "$stage: [llength $clashes] names belong to a net and a cell: [lrange $clashes 0 9]"
  }
  puts "$stage: no name belongs to both a net and a cell"
}
