# Clock tree completion and repair

set block [ord::get_db_block]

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
# The tree builder puts its first buffer at the middle of the sinks, so the mux
# drove that wire itself: 0.88 ns for the mux and 0.70 ns for the first buffer,
# fed a 0.88 ns edge, at the slow corner. Beside the mux, the clkbuf_16 drives
# the wire instead.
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

# Give each SRAM clock pin a leaf buffer of its own
# pre_cts.tcl took these pins off the domain nets. A clkbuf_16 beside the
# nearest upright leaf buffer of the domain's tree, fed from the same net,
# drives the pin alone, so the SRAM is clocked at the registers' depth and the
# wire to it loads no other branch. Hung on a leaf net directly, the farthest pin
# took 1.1 mm of wire and came 0.3 ns late, and with the copy beside the pin that
# wire slowed the branch above by 0.3 ns. A copy of the leaf's own size drove
# those wires with up to 265 ps of slew at the typical corner (limit 150).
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
    set buffer [odb::dbInst_create $block $sram_clock_master sram_clock_buffer_$count]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $iterm connect $net
    puts [format "post_cts: %s/%s gets a copy of %s, %.1f um away" $inst_name $pin_name \
      [$best getName] [expr {double($best_distance) / $dbu}]]

    # Repeat a long wire beside the pin
    # A clkbuf_16 still gave 0.18 to 0.19 ns of slew at the typical corner at the
    # end of 600 um, over the 150 ps limit, so a clkbuf_8 beside the pin drives
    # the pin alone. Its delay is taken back below, where late SRAM clocks move
    # up the tree.
    if {$best_distance > 200 * $dbu} {
      set repeater [odb::dbInst_create $block $sram_repeater_master sram_clock_repeater_$count]
      $repeater setLocation {*}$pin_location
      $repeater setPlacementStatus PLACED
      set pin_net [odb::dbNet_create $block sram_clock_pin_$count]
      $pin_net setSigType CLOCK
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $pin_net
      $iterm disconnect
      $iterm connect $pin_net
      puts "post_cts: $inst_name/$pin_name gets a repeater beside it"
    }
    incr count
  }
}
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Move registers off branch nets onto leaves
# The tree builder hangs a few registers on nets that also drive buffers, where
# they come up to 0.7 ns early. Each moves to the nearest leaf below its net.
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
    set leaves [clock_leaves $net]
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf leaf_inst inverted
        lassign [$leaf_inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {!$inverted && [[$leaf_inst findITerm X] getNet] ne $net && ($best eq "" || $distance < $best_distance)} {
          set best $leaf_inst
          set best_distance $distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect [[$best findITerm X] getNet]
        incr moved
      }
    }
  }
}
puts "post_cts: moved $moved registers from branch nets to leaves"

# Split clock leaves whose far sinks see a slow edge
# Sign-off limits clock-pin slew to 150 ps at the typical corner. The slow
# corner reads about 1.5 times the typical slew, and routed wires a little more
# than this estimate, so a leaf whose sinks see more than 0.21 ns at the slow
# corner gives its farther half of sinks to a copy of itself placed beside it.
# Placed among those sinks, the copy's input wire slowed the whole branch above.
# The slews are the propagated clocks' own.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set split 0
foreach inst [$block getInsts] {
  if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks {}
  set others 0
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match *clkinvlp* [$master getName]]} {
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
  if {$others || [llength $sinks] < 4 || $worst <= 0.21} {
    continue
  }
  lassign [$inst getLocation] leaf_x leaf_y
  set ranked {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend ranked [list $iterm [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]]
  }
  set far [lrange [lsort -integer -index 1 $ranked] [expr {[llength $ranked] / 2}] end]
  set copy [odb::dbInst_create $block [$inst getMaster] clock_split_buffer_$split]
  $copy setLocation $leaf_x $leaf_y
  $copy setPlacementStatus PLACED
  set copy_net [odb::dbNet_create $block clock_split_$split]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm X] connect $copy_net
  foreach entry $far {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  puts [format "post_cts: %s splits, %d of its %d sinks go to a copy (slew %.3f ns)" [$inst getName] \
    [llength $far] [llength $sinks] $worst]
  incr split
}
puts "post_cts: split $split clock leaves"
source $::env(FLOW_DIR)/supplies.tcl
detailed_placement

# Walk a clock tree through its buffers
# Returns the arrival of every register clock pin below the pin, and the clock
# pins of the clock gates met on the way.
proc tree_below {pin} {
  set arrivals {}
  set gates {}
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
      if {[regexp {__(clkbuf|clkinv|clkinvlp|bufinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
        lappend front {*}[get_pins -of_objects $cell -filter "direction==output"]
      } elseif {[string match *sdlclkp* $master]} {
        lappend gates $load
      } elseif {[get_property $load is_register_clock]} {
        lappend arrivals [get_property $load arrival_max_rise]
      }
    }
  }
  return [list $arrivals $gates]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Move each clock gate up its domain's tree
# The tree builder clocks a gate like a register, so its registers come a gate
# and a subtree later than the rest (1.4 ns at the slow corner). Each gate's
# clock pin moves to the latest ancestor net that still leaves its registers
# early on the mean of the ungated ones, and clock buffers ahead of the gate
# take up the rest. A level of the tree is about 0.5 ns at the slow corner.
set_propagated_clock [all_clocks]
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
      set predicted [expr {$gated_mean - $start + [get_property $driver arrival_max_rise]}]
      if {$best eq "" || ($predicted <= $target && ($best_predicted > $target || $predicted > $best_predicted))
          || ($predicted > $target && $best_predicted > $target && $predicted < $best_predicted)} {
        set best [get_full_name $net]
        set best_predicted $predicted
      }
      set driver_cell [get_cells -of_objects $driver]
      if {![regexp {__clkbuf_\d+$} [get_property $driver_cell ref_name]]} {
        break
      }
      set pin [get_pins -of_objects $driver_cell -filter "direction==input"]
    }
    set iterm [[$block findInst $gate_name] findITerm CLK]
    $iterm disconnect
    $iterm connect [$block findNet $best]
    estimate_parasitics -placement
    set offset [expr {[mean [lindex [tree_below [get_pins $gate_name/GCLK]] 0]] - $target}]
    puts [format "post_cts: %s moves to %s, its registers %+.3f ns from the ungated mean (were %+.3f)" \
      $gate_name $best $offset [expr {$gated_mean - $target}]]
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

# Feed late SRAM clock buffers from one level up the tree
# A copy of a leaf buffer clocks its SRAM a buffer and a long wire after the
# leaf's input, which put the upper pilot store 0.34 ns after the latest
# register at the slow corner. Where a pin comes more than 0.15 ns after its
# domain's mean, its buffer moves to the net above its leaf, beside the leaf's
# parent so that the wire to it does not slow that net, and clkbuf_2 pad buffers
# ahead of it bring the pin back to within 0.15 ns before the mean. Moved without
# pads, the upper pilot store came 0.41 ns early and set core_clk's skew.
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
    lassign [$sram_buffer getLocation] copy_x copy_y
    [$sram_buffer findITerm A] disconnect
    [$sram_buffer findITerm A] connect $up
    $sram_buffer setLocation {*}[[$parent getInst] getLocation]
    estimate_parasitics -placement
    set moved [get_property [get_pins $sram_pin] arrival_max_rise]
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
unset_case_analysis [get_ports {test_mode scan_en}]

# Delay the register domain's tree to the mean of scan_clk
# In shift mode scan_clk clocks every chained flop, and the register port's
# delays count from scan_clk's mean arrival over all of them. The register
# domain's tree is shallow (170 flops), so its registers came 1.5 ns before that
# mean at the slow corner: past the port-skew limit, and reg_rdata failed output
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
# The SRAM outputs may load 27.56 fF, and routed wires came in above the
# placement estimate (29.9 fF on a ring bank's read data).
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
