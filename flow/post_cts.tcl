# Clock tree completion and repair

set block [ord::get_db_block]
source $::env(FLOW_DIR)/clock_walk.tcl

# Place a clock buffer fed from a net, driving a new clock net
proc add_clock_buffer {master name net_name location input} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
  return [list $buffer $output]
}

# List every clock buffer with the net that it drives
proc clock_buffer_nets {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        lappend pairs $inst $net
      }
    }
  }
  return $pairs
}

# Move clock pins to the nearest of a list of leaf buffers
# Distance is measured between instance origins; of equal distances the first
# leaf in the list wins. Returns the number of pins moved, none for an empty
# list.
proc move_to_nearest {iterms leaves} {
  set moved 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr moved
    }
  }
  return $moved
}

# Find the leaf buffers below a clock net
# A leaf buffer drives register clock pins and no other buffer. The walk passes
# buffers and inverters only, so a leaf behind a clock gate is never found, and
# each leaf carries the parity of the inverters above it.
proc clock_leaves {net} {
  set leaves {}
  set front [list $net 0]
  while {[llength $front]} {
    set front [lassign $front net inverted]
    set driver [$net getFirstOutput]
    set registers 0
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
        set output [$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend front [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]
          incr buffers
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* $master]} {
        incr registers
      }
    }
    if {$registers && !$buffers && $driver ne "NULL" && [regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
      lappend leaves [list [$driver getInst] $inverted]
    }
  }
  return $leaves
}

# Fold the tree builder's root buffer into its tap
# The builder puts a root buffer at the middle of each tap's sinks, next to the
# tap, so the tap drives the root's loads itself and the level goes.
set folded 0
foreach {domain taps} $::clock_taps {
  foreach tap $taps {
    set inst [$block findInst [lindex $tap 0]]
    if {[lindex $tap 1] ni {region port}} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match clkbuf_0_* [[[lindex $loads 0] getInst] getName]]} {
      continue
    }
    set root_buffer [[lindex $loads 0] getInst]
    set root_net [[$root_buffer findITerm X] getNet]
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $root_buffer
    odb::dbNet_destroy $root_net
    incr folded
  }
}
puts "post_cts: $folded root buffers folded into their taps"

# Drive the tree's wide branch nets from parallel copies
# The tree builder stops dividing its H-tree once a branch holds fewer than 15
# clusters, so one last branch buffer can drive many leaf buffers spread over a
# millimetre, which slows the far leaves' edges and delays the whole branch.
# Each buffer that drives at least six clock buffers over more than 300 um keeps
# one group of them, split by location, and gives every other group of up to
# five to a copy of itself placed beside it, so the depth of the tree stays as
# it was and each wire is driven alone. The taps are left alone, since their
# feeds come later and a copy would stay on the old net.
set wide_dbu [expr {300 * [$block getDbUnitsPerMicron]}]
set copies 0
set tap_names {}
foreach {domain taps} $::clock_taps {
  lappend tap_names {*}[lmap tap $taps {lindex $tap 0}]
}
foreach {inst net} [clock_buffer_nets] {
  if {[$inst getName] in $tap_names} {
    continue
  }
  set items {}
  lassign [$inst getLocation] x0 y0
  set xmin $x0
  set xmax $x0
  set ymin $y0
  set ymax $y0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![regexp {__clk(buf|inv)_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $iterm $x $y]
    set xmin [expr {min($xmin, $x)}]
    set xmax [expr {max($xmax, $x)}]
    set ymin [expr {min($ymin, $y)}]
    set ymax [expr {max($ymax, $y)}]
  }
  if {[llength $items] < 6 || $xmax - $xmin + $ymax - $ymin <= $wide_dbu} {
    continue
  }
  # Start the groups from the load farthest from the driver
  set items [farthest_first $items $x0 $y0]
  set groups [location_groups $items [expr {([llength $items] + 4) / 5}]]
  set kept [llength [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    lassign [add_clock_buffer [$inst getMaster] clock_branch_buffer_$copies clock_branch_$copies \
      [list $x0 $y0] [[$inst findITerm A] getNet]] copy copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    incr copies
  }
  puts [format "post_cts: %s drives %d clock buffers over %.0f um, split into %d groups" [$inst getName] \
    [llength $items] [expr {double($xmax - $xmin + $ymax - $ymin) / [$block getDbUnitsPerMicron]}] [llength $groups]]
}
puts "post_cts: $copies copies drive wide branch nets"

# Give each SRAM clock pin a leaf buffer of its own
# pre_cts.tcl took these pins off the domain nets and gave each to a region. A
# clkbuf_16 beside the nearest upright leaf buffer of the region's tree, fed
# from the same net,
# drives the pin alone, so the SRAM is clocked at the registers' depth and the
# wire to it loads no other branch. A leaf net would carry the far pins' long
# wires, and a copy beside the pin would put that wire on the branch above.
set dbu [$block getDbUnitsPerMicron]
set sram_clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set count 0
foreach {domain taps} $::clock_taps {
  foreach tap $taps {
    lassign $tap tap_name kind root_name pins
    if {![llength $pins]} {
      continue
    }
    set leaves [clock_leaves [[[$block findInst $tap_name] findITerm X] getNet]]
    if {![llength $leaves]} {
      error "post_cts: no leaf of the $tap_name tree found"
    }
    foreach pin $pins {
      set inst_name [file dirname $pin]
      set pin_name [file tail $pin]
      set sram [$block findInst $inst_name]
      set iterm [$sram findITerm $pin_name]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set pin_location [list $x $y]
      set best ""
      foreach leaf $leaves {
        lassign $leaf leaf_inst inverted
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {!$inverted && ($best eq "" || $distance < $best_distance)} {
          set best $leaf_inst
          set best_distance $distance
        }
      }

      # Copy the leaf buffer beside itself for the pin
      lassign [$best getLocation] x y
      lassign [add_clock_buffer $sram_clock_master sram_clock_buffer_$count sram_clock_$count \
        [list $x $y] [[$best findITerm A] getNet]] buffer net
      $iterm connect $net
      puts [format "post_cts: %s/%s gets a copy of %s, %.1f um away" $inst_name $pin_name \
        [$best getName] [expr {double($best_distance) / $dbu}]]

      # Repeat a long wire beside the pin
      # Even a clkbuf_16 leaves too slow an edge at the end of several hundred
      # microns, so a clkbuf_8 beside the pin drives the pin alone. Its delay is
      # taken back below, where late SRAM clocks move up the tree.
      if {$best_distance > 200 * $dbu} {
        lassign [add_clock_buffer $sram_repeater_master sram_clock_repeater_$count sram_clock_pin_$count \
          $pin_location $net] repeater pin_net
        $iterm disconnect
        $iterm connect $pin_net
        puts "post_cts: $inst_name/$pin_name gets a repeater beside it"
      }
      incr count
    }
  }
}
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Find the net above a leaf where its tree starts
# The walk climbs buffers and inverters to the mux or clock gate that drives
# them, and returns that net with the parity of the inverters on the way.
proc leaf_root {leaf} {
  set net [[$leaf findITerm A] getNet]
  set inverted 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {__(clk)?(buf|inv)_\d+$} $master -> clock kind]} {
      break
    }
    set inverted [expr {$kind eq "inv" ? !$inverted : $inverted}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $net $inverted]
}

# Move registers off branch nets onto leaves
# The tree builder hangs a few registers on nets that also drive buffers, where
# they come a level early. Each moves to the nearest leaf below its net.
set moved 0
foreach mux {u_occ_core/u_mux/u_cell u_occ_smp/u_mux/u_cell u_reg_clk_mux/u_cell} {
  set front [list [[[$block findInst $mux] findITerm X] getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    set registers {}
    set buffered 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf_\d+|sdlclkp_\d+)$} $master -> kind]} {
        set output [$inst findITerm [expr {[string match sdlclkp* $kind] ? "GCLK" : "X"}]]
        if {[$output getNet] ne "NULL"} {
          lappend front [$output getNet]
          incr buffered [string match clkbuf* $kind]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend registers $iterm
      }
    }
    if {!$buffered || ![llength $registers]} {
      continue
    }
    set candidates {}
    foreach leaf [clock_leaves $net] {
      lassign $leaf leaf_inst inverted
      if {!$inverted && [[$leaf_inst findITerm X] getNet] ne $net} {
        lappend candidates $leaf_inst
      }
    }
    incr moved [move_to_nearest $registers $candidates]
  }
}
puts "post_cts: moved $moved registers from branch nets to leaves"

# Split clock leaves whose sinks see a slow edge
# Sign-off limits clock-pin slew to 150 ps at the typical corner. The slow
# corner reads about 1.5 times the typical slew, and routed wires read about 1.4
# times the placement estimate, so a leaf whose sinks see more than 0.15 ns at
# the slow corner splits its sinks into two groups by location and gives the one
# farther from it to a copy of itself placed beside it, in two rounds. Placed
# among those sinks, the copy's input wire would slow the whole branch above.
# Halves taken by distance alone would leave the copy a ring of sinks.
set_propagated_clock [all_clocks]
proc split_slow_leaves {first} {
  set block [ord::get_db_block]
  set split $first
  for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    set split_round 0
    foreach {inst net} [clock_buffer_nets] {
      set sinks {}
      set others 0
      set worst 0.0
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        # The tree builder's dummy loads (clkload*) drive nothing and stay behind
        if {[string match *clkinvlp* [$master getName]] || [string match clkload* [[$iterm getInst] getName]]} {
          continue
        }
        if {[get_property $pin is_register_clock] && ![$master isBlock]} {
          lappend sinks $iterm
          set slew [get_property $pin slew_max]
          if {$slew ne "" && $slew > $worst} {
            set worst $slew
          }
        } else {
          incr others
        }
      }
      if {$others || [llength $sinks] < 4 || $worst <= 0.15} {
        continue
      }
      lassign [$inst getLocation] leaf_x leaf_y
      set items {}
      foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend items [list $iterm $x $y]
      }
      set items [farthest_first $items $leaf_x $leaf_y]
      set groups [location_groups $items 2]
      if {[llength $groups] < 2} {
        continue
      }
      set far [lindex $groups 0]

      # Hang a far group of one or two sinks on the nearest other leaf
      # A copy beside the leaf would drive a lone far sink over the whole wire
      # and give it a slow edge.
      if {[llength $far] < 3} {
        lassign [leaf_root $inst] root parity
        set candidates {}
        foreach leaf [clock_leaves $root] {
          lassign $leaf leaf_inst inverted
          if {$leaf_inst eq $inst || $inverted != $parity} {
            continue
          }
          set feeds_sram 0
          foreach load [[[$leaf_inst findITerm X] getNet] getITerms] {
            incr feeds_sram [[[$load getInst] getMaster] isBlock]
          }
          if {!$feeds_sram} {
            lappend candidates $leaf_inst
          }
        }
        set moved_sinks [move_to_nearest $far $candidates]
        puts [format "post_cts: %s hands %d of its %d sinks to nearer leaves (slew %.3f ns)" [$inst getName] \
          $moved_sinks [llength $sinks] $worst]
        incr split_round $moved_sinks
        continue
      }
      lassign [add_clock_buffer [$inst getMaster] clock_split_buffer_$split clock_split_$split \
        [list $leaf_x $leaf_y] [[$inst findITerm A] getNet]] copy copy_net
      foreach iterm $far {
        $iterm disconnect
        $iterm connect $copy_net
      }
      puts [format "post_cts: %s splits, %d of its %d sinks go to a copy (slew %.3f ns)" [$inst getName] \
        [llength $far] [llength $sinks] $worst]
      incr split
      incr split_round
    }
    if {!$split_round} {
      break
    }
  }
  return $split
}
set split [split_slow_leaves 0]
puts "post_cts: split $split clock leaves"
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Take the arrivals of the registers below a pin, and the gates met on the way
proc tree_below {pin} {
  lassign [clock_walk $pin 0] sinks gates
  return [list [lmap sink $sinks {get_property $sink arrival_max_rise}] $gates]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Take the arrivals of the sinks of one tap
# A clock gate's sinks are those of its own taps, less those of a port tap
# among them.
proc tap_arrivals {tap_name} {
  set inst [[ord::get_db_block] findInst $tap_name]
  set output [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "GCLK" : "X"}]
  lassign [clock_walk [get_pins $tap_name/$output]] sinks
  set nested {}
  foreach {domain taps} $::clock_taps {
    foreach tap $taps {
      if {[lindex $tap 1] eq "port" && [lindex $tap 2] eq [[[$inst findITerm $output] getNet] getName]} {
        lappend nested {*}[lindex [clock_walk [get_pins [lindex $tap 0]/X]] 0]
      }
    }
  }
  set arrivals {}
  foreach sink $sinks {
    if {[lsearch -exact $nested $sink] < 0} {
      lappend arrivals [get_property $sink arrival_max_rise]
    }
  }
  return $arrivals
}

# Find the corners of a route that keeps off the macros
# A route runs horizontal first, so its vertical leg lies at the end's x. An
# SRAM leaves met4 clear only in strips along its two edges, which the router
# reaches from a leg near an edge. From a leg deep inside, it took detours of
# twice the length down to met1 (570 to 780 ohm a 540 um stage, where a clear
# one has 150 to 250, for the ring's channel regions on smp_clk). Such a leg
# runs 15 um beyond the macro instead, on the side away from the core edge that
# the macro is flush with, and the route reaches the end along the end's own
# row, which is clear since a tap stands there.
proc route_corners {from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign $from x0 y0
  lassign $to x1 y1
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set edge [expr {50 * $dbu}]
    if {$x1 < [$box xMin] + $edge || $x1 > [$box xMax] - $edge || max($y0, $y1) < [$box yMin] || min($y0, $y1) > [$box yMax]} {
      continue
    }
    set gap [expr {15 * $dbu}]
    set x [expr {[$box xMin] - [$core xMin] < $gap ? [$box xMax] + $gap : [$box xMin] - $gap}]
    return [list $from [list $x $y1] $to]
  }
  return [list $from $to]
}

# Lay a chain of clock buffers from one point to another
# The first buffer sits at the start and one more every 900 um along the route
# of route_corners, horizontal first between its corners, since a clkbuf_16
# drives 900 um of clock wire with an edge well inside the slew limit. Returns
# the last net, which reaches the end.
proc lay_route {prefix input from to} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set step [expr {900 * [$block getDbUnitsPerMicron]}]
  set corners [route_corners $from $to]
  if {[llength $corners] > 2} {
    incr ::detoured_routes
  }
  set legs {}
  set length 0
  foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
    lassign $start x0 y0
    lassign $end x1 y1
    lappend legs [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1]
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set stages [expr {max(1, int(ceil(double($length) / $step)))}]
  set net $input
  for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$length * $stage / $stages}]
    foreach leg $legs {
      lassign $leg xa ya xb yb
      set leg_length [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$distance <= $leg_length} {
        break
      }
      set distance [expr {$distance - $leg_length}]
    }
    set point [list [expr {$xa + ($xb < $xa ? -$distance : ($xb > $xa ? $distance : 0))}] \
      [expr {$ya + ($yb < $ya ? -$distance : ($yb > $ya ? $distance : 0))}]]
    lassign [add_clock_buffer $master ${prefix}_$stage ${prefix}_${stage}_clock $point $net] buffer net
  }
  return $net
}

proc tap_input {tap_name} {
  set inst [[ord::get_db_block] findInst $tap_name]
  return [$inst findITerm [expr {[string match *sdlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

# Choose where a domain's tree splits
# Of the points on a 50 um grid, those whose longest path from the mux through
# the point to a tap is within 150 um of the shortest such path are kept, and
# the one farthest from the mux is taken, so the path common to every register
# is as long as the longest path allows.
proc split_point {from locations} {
  set step [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set margin [expr {150 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set xs [concat [lindex $from 0] [lmap location $locations {lindex $location 0}]]
  set ys [concat [lindex $from 1] [lmap location $locations {lindex $location 1}]]
  set candidates {}
  for {set x [tcl::mathfunc::min {*}$xs]} {$x <= [tcl::mathfunc::max {*}$xs]} {incr x $step} {
    for {set y [tcl::mathfunc::min {*}$ys]} {$y <= [tcl::mathfunc::max {*}$ys]} {incr y $step} {
      set trunk [expr {abs($x - [lindex $from 0]) + abs($y - [lindex $from 1])}]
      set longest 0
      foreach location $locations {
        set longest [expr {max($longest, $trunk + abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]))}]
      }
      lappend candidates [list $x $y $trunk $longest]
    }
  }
  set shortest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 3}]]
  set best ""
  foreach candidate $candidates {
    if {[lindex $candidate 3] <= $shortest + $margin && ($best eq "" || [lindex $candidate 2] > [lindex $best 2])} {
      set best $candidate
    }
  }
  return [lrange $best 0 1]
}

# Build each domain's tree from the mux down to its taps
# A trunk of clkbuf_16 repeaters carries the clock from the mux to the split
# point, and each tap has a feed of its own from there, a clkbuf_16 beside the
# split point and repeaters along it, so no region's wire loads another's.
# A clock gate stands in for the trunk's last buffer: it sits beside that
# buffer, takes the same input and drives its own wire to the split point,
# where its taps' feeds start. The gated registers then have as many stages as
# the others, where a gate below the split point would make them a gate later.
# smp_clk's registers spread over the whole width from a pin on the west edge,
# so a longer trunk would add a level to every path there, and its tree splits
# beside its mux.
set ::detoured_routes 0
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set split_points {}
foreach {domain mux} {core u_occ_core/u_mux/u_cell smp u_occ_smp/u_mux/u_cell} {
  set root [[[$block findInst $mux] findITerm X] getNet]
  set parents [dict create [$root getName] {}]
  foreach tap [dict get $::clock_taps $domain] {
    dict lappend parents [lindex $tap 2] [lindex $tap 0]
  }
  set from [[$block findInst $mux] getLocation]
  dict for {parent tap_names} $parents {
    if {$parent eq [$root getName]} {
      set locations [lmap tap_name $tap_names {[$block findInst $tap_name] getLocation}]
      set split_at [expr {$domain eq "core" ? [split_point $from $locations] : $from}]
      dict set split_points $domain $split_at
      set split_net [lay_route ${domain}_trunk $root $from $split_at]
      set last_trunk [[$split_net getFirstOutput] getInst]
      set above [[$last_trunk findITerm A] getNet]
    } else {
      set split_at [dict get $split_points $domain]
      set split_net [$block findNet $parent]
    }
    foreach tap_name $tap_names {
      set inst [$block findInst $tap_name]
      set input [tap_input $tap_name]
      $input disconnect
      if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        $inst setLocation {*}[$last_trunk getLocation]
        $input connect $above
        continue
      }
      $input connect [lay_route ${tap_name}_feed $split_net $split_at [$inst getLocation]]
    }
    puts [format "post_cts: %s splits at (%.1f, %.1f) into %d taps" $parent \
      {*}[lmap coordinate $split_at {expr {double($coordinate) / $dbu}}] [llength $tap_names]]
  }
}
puts "post_cts: $::detoured_routes routes laid beside a macro"
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Balance the taps
# The taps of each split are brought to the mean of its latest tap by delay
# cells at the start of their feeds, beside the split point, where they load
# no other tap, or at the clock pin of a gate without a feed. The gates' splits
# are balanced first, and the domain's own split then takes each gate at the
# mean of its taps. A port tap aims at the domain's mean plus the offset of its
# group. Every offset is zero, since the east-edge budget takes the port flops
# at the mean and leaves the split between setup and hold to the data path.
# smp_clk's skew limit is 0.8 ns, so its taps are brought only to within
# 0.30 ns of its latest, which keeps the delay cells off most of them, and its
# port tap aims at the middle of that range.
set port_offsets {bin 0.0 est 0.0 fft 0.0 fe 0.0}
set tolerances {core 0.0 smp 0.30}
set delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.95 sky130_fd_sc_hd__clkdlybuf4s25_2 0.55 sky130_fd_sc_hd__clkbuf_2 0.20}
set delays 0
foreach level {gate root} {
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set inserted 0
    foreach {domain mux} {core u_occ_core/u_mux/u_cell smp u_occ_smp/u_mux/u_cell} {
      set root_name [get_full_name [get_nets -of_objects [get_pins $mux/X]]]
      set means {}
      set targets {}
      foreach tap [dict get $::clock_taps $domain] {
        lassign $tap tap_name kind parent
        set arrivals [tap_arrivals $tap_name]
        if {![llength $arrivals]} {
          continue
        }
        dict set means $tap_name [mean $arrivals]
        if {$kind ne "port"} {
          dict set targets $parent [expr {[dict exists $targets $parent] ?
            max([dict get $targets $parent], [mean $arrivals]) : [mean $arrivals]}]
        }
      }
      foreach tap [dict get $::clock_taps $domain] {
        lassign $tap tap_name kind parent
        if {![dict exists $means $tap_name] || ($level eq "root") != ($kind eq "port" || $parent eq $root_name)} {
          continue
        }
        if {$kind eq "port"} {
          set offset [dict get $port_offsets [lindex $tap 4]]
          set deficit [expr {[dict get $targets $root_name] - [dict get $tolerances $domain] / 2 + $offset - [dict get $means $tap_name]}]
        } else {
          set deficit [expr {[dict get $targets $parent] - [dict get $tolerances $domain] - [dict get $means $tap_name]}]
        }
        set cell ""
        foreach {master delay} $delay_cells {
          if {$deficit >= 0.08 && $delay <= $deficit + 0.05} {
            set cell $master
            break
          }
        }
        if {$cell eq ""} {
          continue
        }
        set feed [$block findInst ${tap_name}_feed_0]
        set input [expr {$feed eq "NULL" ? [tap_input $tap_name] : [$feed findITerm A]}]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]] \
          -location [lmap coordinate [[$input getInst] getLocation] {expr {double($coordinate) / $dbu}}] \
          -buffer_name tap_delay_$delays -net_name tap_delay_$delays
        incr delays
        incr inserted
      }
      puts [format "post_cts: %s round %d, %s tap means %s, targets %s" $level $round $domain \
        [join [lmap {name value} $means {format "%s %.3f" $name $value}] ", "] \
        [join [lmap {name value} $targets {format "%s %.3f" $name $value}] ", "]]
    }
    if {!$inserted} {
      break
    }
  }
}
puts "post_cts: $delays tap delay cells"
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Delay the core tree's root to its mean arrival at the fast corner
# The estimates and time samples must stay until the neighbor's registers,
# clocked at 1.27 ns at ff, have taken them. A mean near that leaves their hold
# to the short port paths, where an earlier mean would need delay cells on the
# outputs that cost about three times their delay in setup at ss. Delay cells
# at the mux output make up what the balanced tree lacks, on the path common to
# every register. The routed mean came out 0.05 ns below this stage's estimate
# in a trial run (1.165 against 1.215 ns). Each 0.01 ns at ff costs about 0.026
# ns at ss, where the core's latest sink must stay within 3.5 ns, so the
# smallest cell that closes the gap is taken. The fast-corner delays in the
# table are earlier runs' figures, and each round measures again.
source /opt/signoff/sdc.tcl
set root_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.36 sky130_fd_sc_hd__clkdlybuf4s25_2 0.22 sky130_fd_sc_hd__clkbuf_2 0.09
  sky130_fd_sc_hd__clkbuf_1 0.06}
set core_mean_target 1.21
set root_delays 0
lassign [[$block findInst u_occ_core/u_mux/u_cell] getLocation] mux_x mux_y
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set fast_mean [mean_clock_arrival core_clk fast]
  set slow_mean [mean_clock_arrival core_clk slow]
  puts [format "post_cts: core_clk mean arrival %.3f ns at fast, %.3f ns at slow, after %d root delay cells" \
    $fast_mean $slow_mean $root_delays]
  set deficit [expr {$core_mean_target - $fast_mean}]
  set cell ""
  foreach {master delay} $root_cells {
    if {$deficit > 0.01 && $delay <= $deficit + 0.02} {
      set cell $master
      break
    }
  }
  if {$cell eq ""} {
    break
  }
  set root_net [get_nets -of_objects [get_pins u_occ_core/u_mux/u_cell/X]]
  insert_buffer -buffer_cell $cell -net [get_full_name $root_net] \
    -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
    -buffer_name core_root_delay_$root_delays -net_name core_root_delay_$root_delays
  incr root_delays
}
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Pad the early leaves of each domain, as the last step
# The taps are balanced on their means, so a few leaves inside a region's tree
# can still come early. A leaf whose sinks all come more than 0.40 ns (core)
# or 0.65 ns (smp) before the domain's latest sink takes a clkbuf_2 ahead of
# its input, in at most two rounds, which leaves insertion delay as it is.
# The port groups' leaves keep the place that the tap balance gave them.
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set leaf_pads 0
set fixed_leaves [port_leaves]
foreach {mux window} {u_occ_core/u_mux/u_cell 0.40 u_occ_smp/u_mux/u_cell 0.65} {
  for {set round 0} {$round < 2} {incr round} {
    set leaves [leaf_arrivals $mux]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set padded 0
    dict for {leaf arrivals} $leaves {
      set cell [get_cells $leaf]
      if {![regexp {__clkbuf_\d+$} [get_property $cell ref_name]]
          || [tcl::mathfunc::max {*}$arrivals] >= $latest - $window || $leaf in $fixed_leaves} {
        continue
      }
      set location [[sta::sta_to_db_inst $cell] getLocation]
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins -of_objects $cell -filter "direction==input"] \
        -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}] \
        -buffer_name leaf_clock_pad_$leaf_pads -net_name leaf_clock_pad_$leaf_pads
      incr leaf_pads
      incr padded
    }
    puts [format "post_cts: round %d pads %d early leaves below %s, latest sink %.3f ns" $round $padded $mux $latest]
    if {!$padded} {
      break
    }
    estimate_parasitics -placement
  }
}
puts "post_cts: $leaf_pads leaf pad buffers"
unset_case_analysis [get_ports {test_mode scan_en}]

# Split the leaves that the later steps left slow
# The SRAM, gate and pad steps load some leaves again after they were judged,
# so the split runs again on the final tree.
set split [split_slow_leaves $split]
puts "post_cts: split $split clock leaves in all"
detailed_placement

# Drive scan_clk from a buffer at its pin, with a feed to each mux
# The pin sits on the south edge, and the port would otherwise drive one net
# from there to the core mux on the east edge and the smp mux on the west edge,
# which put scan_clk 1.9 ns late at the far muxes at the slow corner and its
# mean 0.8 ns after core_clk's at the fast one. The shift-mode bin hold and the
# east-edge budget need that offset within 0.47 ns. Each mux then gets a feed
# of its own, as the taps do.
set scan_port [$block findBTerm scan_clk]
set scan_net [$scan_port getNet]
set box [[lindex [$scan_port getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set inset [expr {15 * $dbu}]
set pin_at [list [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin] + $inset), [$core_box xMax] - $inset)}] \
  [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin] + $inset), [$core_box yMax] - $inset)}]]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend scan_loads $iterm
  }
}
lassign [add_clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] scan_clk_buffer scan_clk_root \
  $pin_at $scan_net] scan_buffer scan_root
set feed 0
set scan_mux_pins {}
foreach iterm $scan_loads {
  set inst [$iterm getInst]
  $iterm disconnect
  $iterm connect [lay_route scan_clk_feed_$feed $scan_root $pin_at [$inst getLocation]]
  dict set scan_mux_pins [$inst getName] [$inst getName]/[[$iterm getMTerm] getName]
  incr feed
  puts "post_cts: scan_clk reaches [$inst getName]/[[$iterm getMTerm] getName] through a feed of its own"
}
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# The registers below a clock pin, through its gates, with their arrivals
proc registers_below {pin} {
  lassign [tree_below $pin] arrivals gates
  foreach gate $gates {
    set gate_name [get_full_name [get_cells -of_objects $gate]]
    lappend arrivals {*}[registers_below [get_pins $gate_name/GCLK]]
  }
  return $arrivals
}
proc scan_arrivals {mux} {
  return [registers_below [get_pins $mux/X]]
}

# Bring the two OCC domains to one mean under scan_clk
# In shift mode the bins' hold counts from the mean of every register under
# scan_clk, while their flops follow the core domain. The core tree carries the
# root delay cells that the east-edge budget needs under core_clk, and its feed
# runs further from the south pin, so under scan_clk the core registers came
# after the smp ones and the bins missed shift hold at ff by 0.036 ns in the
# second full pass. Delay cells at the scan_clk pin of the earlier domain's mux
# bring its mean to within 0.05 ns of the other's; the functional clocks do not
# pass them. Arrivals are the slow corner's, with test_mode and scan_en high.
proc domain_scan_mean {mux} {
  set arrivals [scan_arrivals $mux]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
set scan_delay_cells {sky130_fd_sc_hd__clkdlybuf4s50_2 0.85 sky130_fd_sc_hd__clkdlybuf4s25_2 0.50 sky130_fd_sc_hd__clkbuf_2 0.17}
set scan_delays 0
set_case_analysis 1 [get_ports {test_mode scan_en}]
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set core_mean [domain_scan_mean u_occ_core/u_mux/u_cell]
  set smp_mean [domain_scan_mean u_occ_smp/u_mux/u_cell]
  puts [format "post_cts: under scan_clk the core mean is %.3f ns and the smp mean %.3f ns, after %d delay cells" \
    $core_mean $smp_mean $scan_delays]
  set deficit [expr {abs($core_mean - $smp_mean)}]
  set early [expr {$core_mean < $smp_mean ? "u_occ_core/u_mux/u_cell" : "u_occ_smp/u_mux/u_cell"}]
  set cell ""
  foreach {master delay} $scan_delay_cells {
    if {$deficit > 0.05 && $delay <= $deficit + 0.05} {
      set cell $master
      break
    }
  }
  if {$cell eq ""} {
    break
  }
  set pin [dict get $scan_mux_pins $early]
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] \
    -location [lmap coordinate [[$block findInst $early] getLocation] {expr {double($coordinate) / $dbu}}] \
    -buffer_name scan_delay_$scan_delays -net_name scan_delay_net_$scan_delays
  incr scan_delays
}
unset_case_analysis [get_ports {test_mode scan_en}]
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Delay the register domain's tree to the mean of scan_clk
# In shift mode scan_clk clocks every chained flop, and the register port's
# delays count from scan_clk's mean arrival over all of them. The register
# domain's tree is shallow, so its registers would come more than a nanosecond
# before that mean, past the port-skew limit, and reg_rdata would fail output
# hold in shift. Delay buffers at the register mux's output bring the domain's
# mean to within 0.5 ns before the mean of all registers under scan_clk. In
# functional mode reg_clk only gains insertion, which its port delays follow.
# The arrivals are taken with test_mode and scan_en held high, as in shift:
# left free, their input delays reach the clock pins through the muxes' selects
# as data and mask the clock's own arrival.
set_case_analysis 1 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set register_mux u_reg_clk_mux/u_cell
lassign [[$block findInst $register_mux] getLocation] x y
set delays 0
while {1} {
  set register [scan_arrivals $register_mux]
  set all [concat $register [scan_arrivals u_occ_core/u_mux/u_cell] [scan_arrivals u_occ_smp/u_mux/u_cell]]
  set offset [expr {[mean $register] - [mean $all]}]
  puts [format "post_cts: register domain %+.3f ns from the mean of %d registers under scan_clk, after %d delay buffers" \
    $offset [llength $all] $delays]
  if {$offset > -0.5 || $delays >= 4} {
    break
  }
  set net [get_nets -of_objects [get_pins $register_mux/X]]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [get_full_name $net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name reg_clock_delay_$delays -net_name reg_clock_delay_$delays
  incr delays
  estimate_parasitics -placement
}
unset_case_analysis [get_ports {test_mode scan_en}]
detailed_placement

# Upsize clock buffers whose sinks see a slow edge
# Sign-off limits clock-pin slew to 150 ps at the typical corner, about 250 ps
# at the slow one. Placement parasitics read low against the routed wires, so a
# driver whose sinks see more than 200 ps at the slow corner takes the next size.
estimate_parasitics -placement
set sizes {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
for {set round 0} {$round < 3} {incr round} {
  set upsized 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    foreach load [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst > 0.200} {
      $inst swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  puts "post_cts: round $round upsized $upsized clock buffers for slew"
  if {!$upsized} {
    break
  }
  estimate_parasitics -placement
}
detailed_placement

# Read the constraints again with the tree built
# The flow drops SDC_FILE before this stage, so FLOW_SDC names the file.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Repair capacitance with a margin
# The SRAM outputs may load 27.56 fF, and routed wires come in above the
# placement estimate.
repair_design -cap_margin 25

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair buffers
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl

# Report the tree and the timing
estimate_parasitics -placement
report_cts
source $::env(FLOW_DIR)/stage_timing.tcl
check_name_clashes post_cts
