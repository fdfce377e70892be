# Clock roots before the tree

source $::env(FLOW_DIR)/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Upsize the clock gates and clock muxes
# The wrappers instantiate the smallest cells. Each drives the root of a tree
# that can sit far from it, and at the slow corner an sdlclkp_1 took 1.4 ns.
set stronger {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__mux2_2 sky130_fd_sc_hd__mux2_8}
set clock_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *sdlclkp* $master] || [string match u_occ_*/u_mux/u_cell $name] || $name eq "u_reg_clk_mux/u_cell"} {
    lappend clock_cells $inst
    if {[dict exists $stronger $master]} {
      $inst swapMaster [$db findMaster [dict get $stronger $master]]
    }
    puts "pre_cts: [$inst getName] is [[$inst getMaster] getName]"
  }
}

# Move each clock controller next to its clock pin
# The placer spreads the controller toward its loads, so the port's driver
# would see hundreds of microns of wire ahead of the gate. Every cell of the
# controller goes to a point 15 um inside the pin, and legalization spreads them
# from there. The gate and the mux are then held, because the tree builder
# otherwise moves the mux to the middle of its sinks.
set core [$block getCoreArea]
foreach {root pin_name} {u_occ_core core_clk u_occ_smp smp_clk u_reg_clk_mux reg_clk} {
  set bpin [lindex [[$block findBTerm $pin_name] getBPins] 0]
  set box [$bpin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inset [expr {15 * $dbu}]
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $root/* [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  puts [format "pre_cts: moved %d cells of %s to (%.1f, %.1f) beside %s" $moved $root \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pin_name]
}
detailed_placement
foreach inst $clock_cells {
  if {[string match u_occ_*/u_* [$inst getName]] || [string match u_reg_clk_mux/* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Take the SRAM clock pins off the domain nets
# The tree builder gives macros a shallow tree of their own, which would clock
# the SRAMs a nanosecond or more before the registers. post_cts.tcl hangs each SRAM on
# a leaf of the register tree instead.
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match clk* [[$iterm getMTerm] getName]]} {
      continue
    }
    dict lappend ::sram_clock_nets [$net getName] [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
dict for {net pins} $::sram_clock_nets {
  puts "pre_cts: took [llength $pins] SRAM clock pins off $net"
}

# Leave the root nets without a tree
# Each controller sits beside its pin, so the port drives its few cells
# directly, and a tree there only puts two buffers ahead of the gate.
set_cts_config -skip_nets {core_clk smp_clk reg_clk}

# Buffer the clock of each controller's own flops
# Sign-off wants a buffer between a clock port and its registers. The gate stays
# on the port net, so the domain's insertion delay does not change.
foreach pin_name {core_clk smp_clk} {
  set net [[$block findBTerm $pin_name] getNet]
  set flops {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* $master]} {
      lappend flops "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {![llength $flops]} {
    continue
  }
  set location [[$block findInst [file dirname [lindex $flops 0]]] getLocation]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -net [$net getName] -load_pins [get_pins $flops] \
    -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}] \
    -buffer_name ${pin_name}_controller_buffer -net_name ${pin_name}_controller
  puts "pre_cts: [llength $flops] flops of the $pin_name controller behind a clock buffer"
}
detailed_placement
