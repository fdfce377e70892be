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

# Sort {key x y} items by distance from a point, farthest first
proc farthest_first {items x0 y0} {
  return [lsort -decreasing -command [list apply {{x0 y0 a b} {
    expr {(abs([lindex $a 1] - $x0) + abs([lindex $a 2] - $y0)) - (abs([lindex $b 1] - $x0) + abs([lindex $b 2] - $y0))}
  }} $x0 $y0] $items]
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

# Move each tree's first buffer beside its mux
# The tree builder puts its first buffer at the middle of the sinks, so the weak
# mux would drive the long wire to it. Beside the mux, the clkbuf_16 drives that
# wire instead.
foreach mux {u_occ_core/u_mux/u_cell u_occ_smp/u_mux/u_cell} {
  set inst [$block findInst $mux]
  set net [[$inst findITerm X] getNet]
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {__clkbuf_\d+$} [[[$iterm getInst] getMaster] getName]]} {
      lappend roots [$iterm getInst]
    }
  }
  if {[llength $roots] != 1} {
    error "post_cts: $mux drives [llength $roots] clock buffers, one expected"
  }
  set root [lindex $roots 0]
  lassign [$inst getLocation] x y
  $root setLocation $x $y
  puts "post_cts: [$root getName] moves beside $mux"
}

# Drive the tree's wide branch nets from parallel copies
# The tree builder stops dividing its H-tree once a branch holds fewer than 15
# clusters, so one last branch buffer can drive many leaf buffers spread over a
# millimetre, which slows the far leaves' edges and delays the whole branch.
# Each buffer that drives at least six clock buffers over more than 300 um keeps
# one group of them, split by location, and gives every other group of up to
# five to a copy of itself placed beside it, so the depth of the tree stays as
# it was and each wire is driven alone.
proc location_groups {items count} {
  # items: {key x y} triples; returns count groups of keys by k-means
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
set wide_dbu [expr {300 * [$block getDbUnitsPerMicron]}]
set copies 0
foreach {inst net} [clock_buffer_nets] {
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
# pre_cts.tcl took these pins off the domain nets. A clkbuf_16 beside the
# nearest upright leaf buffer of the domain's tree, fed from the same net,
# drives the pin alone, so the SRAM is clocked at the registers' depth and the
# wire to it loads no other branch. A leaf net would carry the far pins' long
# wires, and a copy beside the pin would put that wire on the branch above.
set dbu [$block getDbUnitsPerMicron]
set sram_clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set sram_repeater_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
set count 0
dict for {net_name pins} $::sram_clock_nets {
  set leaves [clock_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "post_cts: no leaf of the $net_name tree found"
  }
  foreach pin $pins {
    lassign $pin inst_name pin_name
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

# Move each clock gate up its domain's tree
# The tree builder clocks a gate like a register, so its registers come a gate
# and a subtree later than the rest. Each gate's clock pin moves to the latest
# ancestor net that still leaves its registers early on the mean of the ungated
# ones, and clock buffers ahead of the gate take up the rest. A level of the
# tree is about 0.5 ns at the slow corner. The mux's own net is never chosen,
# since the gates' wires there would delay the mux and so every sink of the
# domain. Functional case analysis keeps the selects' input delays out of the
# arrivals, where they would stand in for the clock's own arrival.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set count 0
foreach mux {u_occ_core/u_mux/u_cell u_occ_smp/u_mux/u_cell} {
  lassign [tree_below [get_pins $mux/X]] ungated gates
  set target [mean $ungated]
  foreach gate $gates {
    set gate_name [get_full_name [get_cells -of_objects $gate]]
    set gated_mean [mean [lindex [tree_below [get_pins $gate_name/GCLK]] 0]]
    set start [get_property $gate arrival_max_rise]
    set best ""
    set pin $gate
    while {1} {
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction==output"]
      set driver_cell [get_cells -of_objects $driver]
      if {![regexp {__clkbuf_\d+$} [get_property $driver_cell ref_name]]} {
        break
      }
      set predicted [expr {$gated_mean - $start + [get_property $driver arrival_max_rise]}]
      if {$best eq "" || ($predicted <= $target && ($best_predicted > $target || $predicted > $best_predicted))
          || ($predicted > $target && $best_predicted > $target && $predicted < $best_predicted)} {
        set best [get_full_name $net]
        set best_predicted $predicted
      }
      set pin [get_pins -of_objects $driver_cell -filter "direction==input"]
    }
    if {$best eq ""} {
      set best [get_full_name [get_nets -of_objects $gate]]
    }
    set iterm [[$block findInst $gate_name] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    estimate_parasitics -placement
    set offset [expr {[mean [lindex [tree_below [get_pins $gate_name/GCLK]] 0]] - $target}]
    puts [format "post_cts: %s moves to %s, its registers %+.3f ns from the ungated mean (were %+.3f)" \
      $gate_name $best $offset [expr {$gated_mean - $target}]]

    # Feed a gate that stays late from the mux through a buffer of its own
    # The gated subtree has a level more than the ungated one below the first
    # buffer, so the gate takes a clkbuf_16 beside the mux in its place,
    # where it does not load the mux with its wire. The buffer stays only if it
    # brings the registers nearer the mean.
    if {$offset > 0.15} {
      set iterm [[$block findInst $gate_name] findITerm CLK]
      $iterm disconnect
      $iterm connect [[[$block findInst $mux] findITerm X] getNet]
      estimate_parasitics -placement
      lassign [[$block findInst $mux] getLocation] mux_x mux_y
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $gate_name/CLK] \
        -location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]] \
        -buffer_name gate_root_buffer_$count -net_name gate_root_$count
      estimate_parasitics -placement
      set root_offset [expr {[mean [lindex [tree_below [get_pins $gate_name/GCLK]] 0]] - $target}]
      if {abs($root_offset) < abs($offset)} {
        puts [format "post_cts: %s takes a buffer beside %s, its registers %+.3f ns from the ungated mean" \
          $gate_name $mux $root_offset]
        set offset $root_offset
      } else {
        set buffer [$block findInst gate_root_buffer_$count]
        set buffer_net [[$buffer findITerm X] getNet]
        $iterm disconnect
        $iterm connect [$block findNet $best]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
        estimate_parasitics -placement
        puts [format "post_cts: %s stays on %s, a buffer beside %s gave %+.3f ns" $gate_name $best $mux $root_offset]
      }
      incr count
    }
    set location [[$block findInst $gate_name] getLocation]
    while {$offset < -0.15 && $count < 12} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins $gate_name/CLK] \
        -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}] \
        -buffer_name gate_clock_buffer_$count -net_name gate_clock_$count
      incr count
      estimate_parasitics -placement
      set offset [expr {[mean [lindex [tree_below [get_pins $gate_name/GCLK]] 0]] - $target}]
      puts [format "post_cts: %s gets a clock buffer, its registers %+.3f ns from the ungated mean" $gate_name $offset]
    }
  }
}

unset_case_analysis [get_ports {test_mode scan_en}]

# Feed late SRAM clock buffers from one level up the tree
# A copy of a leaf buffer clocks its SRAM a buffer and a long wire after the
# leaf's input, which can put a far SRAM after the latest register. Where a pin
# comes more than 0.15 ns after its domain's mean, its buffer moves to the net
# above its leaf, beside the leaf's parent so that the wire to it does not slow
# that net, and clkbuf_2 pad buffers ahead of it bring the pin back to within
# 0.15 ns before the mean, since without them the SRAM would come a level early.
# Functional case analysis keeps the selects' input delays out of the arrivals.
set_case_analysis 0 [get_ports {test_mode scan_en}]
estimate_parasitics -placement
set pad_count 0
foreach {mux domain} {u_occ_core/u_mux/u_cell core u_occ_smp/u_mux/u_cell smp} {
  lassign [tree_below [get_pins $mux/X]] ungated
  set target [mean $ungated]
  foreach sram_buffer [$block getInsts] {
    if {![string match sram_clock_buffer_* [$sram_buffer getName]]} {
      continue
    }
    set sram_pin ""
    set front [list [[$sram_buffer findITerm X] getNet]]
    while {[llength $front]} {
      set front [lassign $front output]
      foreach iterm [$output getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
          set sram_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        } elseif {[$iterm isInputSignal] && [regexp {__clkbuf_\d+$} [$master getName]]} {
          lappend front [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {$sram_pin eq ""} {
      error "post_cts: [$sram_buffer getName] drives no SRAM pin"
    }
    set arrival [get_property [get_pins $sram_pin] arrival_max_rise]
    # Skip buffers of the other domain, found by walking up to the mux
    set input [[$sram_buffer findITerm A] getNet]
    set parent [$input getFirstOutput]
    if {$parent eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$parent getInst] getMaster] getName]]} {
      continue
    }
    set up [[[$parent getInst] findITerm A] getNet]
    set domain_root [get_full_name [get_nets -of_objects [get_pins $mux/X]]]
    set walk $input
    set in_domain 0
    while {$walk ne "NULL"} {
      if {[$walk getName] eq $domain_root} {
        set in_domain 1
        break
      }
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set walk [[[$driver getInst] findITerm A] getNet]
    }
    if {!$in_domain || $arrival - $target <= 0.15} {
      continue
    }
    # Climb further while the pin stays late, short of the mux's own net
    while {1} {
      [$sram_buffer findITerm A] disconnect
      [$sram_buffer findITerm A] connect $up
      $sram_buffer setLocation {*}[[$parent getInst] getLocation]
      estimate_parasitics -placement
      set moved [get_property [get_pins $sram_pin] arrival_max_rise]
      set next [$up getFirstOutput]
      if {$moved - $target <= 0.15 || $next eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$next getInst] getMaster] getName]]} {
        break
      }
      set next_up [[[$next getInst] findITerm A] getNet]
      set above [$next_up getFirstOutput]
      if {$above eq "NULL" || ![regexp {__clkbuf_\d+$} [[[$above getInst] getMaster] getName]]} {
        break
      }
      set parent $next
      set up $next_up
    }
    set pads 0
    while {$moved < $target - 0.15 && $pads < 3} {
      insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins [$sram_buffer getName]/A] \
        -location [lmap coordinate [$sram_buffer getLocation] {expr {double($coordinate) / $dbu}}] \
        -buffer_name sram_clock_pad_$pad_count -net_name sram_clock_pad_$pad_count
      incr pad_count
      incr pads
      estimate_parasitics -placement
      set moved [get_property [get_pins $sram_pin] arrival_max_rise]
    }
    if {abs($moved - $target) < abs($arrival - $target)} {
      puts [format "post_cts: %s moves up to %s with %d pad buffers, %+.3f ns from the %s mean (was %+.3f)" \
        $sram_pin [$up getName] $pads [expr {$moved - $target}] $domain [expr {$arrival - $target}]]
    } else {
      puts [format "post_cts: %s moves up to %s with %d pad buffers and ends %+.3f ns from the %s mean, no nearer than at its leaf (%+.3f)" \
        $sram_pin [$up getName] $pads [expr {$moved - $target}] $domain [expr {$arrival - $target}]]
    }
  }
}

# Pad the early leaves of each domain
# Gated branches, SRAM feeds and leaves of few sinks leave the domain's earliest
# registers well before its latest, and routing widens that spread. A leaf whose
# sinks all come more than 0.30 ns before the domain's latest sink takes a
# clkbuf_2 ahead of its input, at most two, which leaves insertion delay as it
# is.
set leaf_pads 0
foreach mux {u_occ_core/u_mux/u_cell u_occ_smp/u_mux/u_cell} {
  for {set round 0} {$round < 2} {incr round} {
    set leaves [leaf_arrivals $mux]
    set latest [tcl::mathfunc::max {*}[concat {*}[dict values $leaves]]]
    set padded 0
    dict for {leaf arrivals} $leaves {
      set cell [get_cells $leaf]
      if {![regexp {__clkbuf_\d+$} [get_property $cell ref_name]]
          || [tcl::mathfunc::max {*}$arrivals] >= $latest - 0.30} {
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
unset_case_analysis [get_ports {test_mode scan_en}]

# Split the leaves that the later steps left slow
# The SRAM, gate and pad steps load some leaves again after they were judged,
# so the split runs again on the final tree.
set split [split_slow_leaves $split]
puts "post_cts: split $split clock leaves in all"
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
