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
