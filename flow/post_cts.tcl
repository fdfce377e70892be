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
    incr count
    puts [format "post_cts: %s/%s gets a copy of %s, %.1f um away" $inst_name $pin_name \
      [$best getName] [expr {double($best_distance) / $dbu}]]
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
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf4s\d+)_\d+$} $master]} {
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

# Delay the register domain's tree to the mean of scan_clk
# In shift mode scan_clk clocks every chained flop, and the register port's
# delays count from scan_clk's mean arrival over all of them. The register
# domain's tree is shallow (170 flops), so its registers came 1.5 ns before that
# mean at the slow corner: past the port-skew limit, and reg_rdata failed output
# hold in shift. Delay buffers at the register mux's output bring the domain's
# mean to within 0.3 ns before the mean of all registers under scan_clk. In
# functional mode reg_clk only gains insertion, which its port delays follow.
set_case_analysis 1 [get_ports test_mode]
estimate_parasitics -placement
set mux_output [get_pins u_reg_clk_mux/u_cell/X]
lassign [[$block findInst u_reg_clk_mux/u_cell] getLocation] x y
set delays 0
while {1} {
  set all {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      lappend all $arrival
    }
  }
  set register_mean [mean [lindex [tree_below $mux_output] 0]]
  set offset [expr {$register_mean - [mean $all]}]
  puts [format "post_cts: register domain %+.3f ns from the mean of %d registers under scan_clk, after %d delay buffers" \
    $offset [llength $all] $delays]
  if {$offset > -0.3 || $delays >= 8} {
    break
  }
  set net [get_nets -of_objects $mux_output]
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkdlybuf4s50_2 -net [get_full_name $net] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name reg_clock_delay_$delays -net_name reg_clock_delay_$delays
  incr delays
  estimate_parasitics -placement
}
unset_case_analysis [get_ports test_mode]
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
