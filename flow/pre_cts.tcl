# Clock roots and region taps before the tree

source $::env(FLOW_DIR)/padding.tcl
source $::env(FLOW_DIR)/clock_walk.tcl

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
# the SRAMs a nanosecond or more before the registers. post_cts.tcl hangs each
# SRAM on a leaf of its region's tree instead.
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

# Find the registers that face a group of ports
# Port registers sit behind buffers only, so the walk passes any cell that is
# not a register and stops at the first register on each side.
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set front [list [$bterm getNet]]
    while {[llength $front]} {
      set front [lassign $front net]
      if {$output} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend front [$iterm getNet]
          }
        }
      } else {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            lappend found $inst
            continue
          }
          foreach load [$inst getITerms] {
            if {[$load isOutputSignal] && [$load getNet] ne "NULL"} {
              lappend front [$load getNet]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Split located items into regions
# Items are {key x y}. The number of groups grows from what the sink limit
# needs until every group's width plus height is at most span and it holds at
# most count items.
proc split_regions {items span count} {
  set located {}
  foreach item $items {
    dict set located [lindex $item 0] $item
  }
  for {set groups [expr {([llength $items] + $count - 1) / $count}]} {1} {incr groups} {
    set regions {}
    set fits 1
    foreach keys [location_groups $items $groups] {
      set region [lmap key $keys {dict get $located $key}]
      set xs [lmap item $region {lindex $item 1}]
      set ys [lmap item $region {lindex $item 2}]
      set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $region] > $count || $extent > $span} {
        set fits 0
      }
      lappend regions $region
    }
    if {$fits || $groups >= [llength $items]} {
      return $regions
    }
  }
}

# Place a clock buffer that takes over a list of clock pins
proc add_tap {name location iterms} {
  set block [ord::get_db_block]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
  $tap setLocation {*}$location
  $tap setPlacementStatus PLACED
  # Name the net apart from the cell, since a Verilog netlist cannot hold both
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  set input [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $input
  [$tap findITerm X] connect $net
  return $tap
}

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]]
}

# Split a clock net's registers and SRAM pins into regions with a tap each
# A region of SRAM pins alone hangs straight on its tap, and the tree builder
# skips that net. Returns the tap entries {name kind net srams}.
proc add_region_taps {prefix net sram_pins span count} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set items {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match *clkp* [$master getName]]} {
      lappend items [concat $iterm [[$iterm getInst] getLocation]]
    }
  }
  foreach pin $sram_pins {
    set box [[[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]] getBBox]
    lappend items [list sram:[join $pin /] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {![llength $items]} {
    return {}
  }
  set entries {}
  set index 0
  foreach region [split_regions $items $span $count] {
    set name ${prefix}_$index
    set registers {}
    set srams {}
    foreach item $region {
      if {[string match sram:* [lindex $item 0]]} {
        lappend srams [string range [lindex $item 0] 5 end]
      } else {
        lappend registers $item
      }
    }
    if {![llength $registers]} {
      set iterms {}
      foreach pin $srams {
        set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
        $iterm connect $net
        lappend iterms $iterm
      }
      set tap [add_tap $name [centroid $region] $iterms]
      lappend entries [list $name sram [$net getName] {}]
    } else {
      set tap [add_tap $name [centroid $registers] [lmap item $registers {lindex $item 0}]]
      lappend entries [list $name region [$net getName] $srams]
    }
    puts [format "pre_cts: %s drives %d registers and %d SRAM pins at (%.1f, %.1f)" $name [llength $registers] \
      [llength $srams] {*}[lmap coordinate [$tap getLocation] {expr {double($coordinate) / $dbu}}]]
    incr index
  }
  return $entries
}

# Give every region of each domain a tap of its own
# Each port register group gets a tap, so that post_cts.tcl can set its clock
# apart from the mean. The other registers of the ungated net, with the SRAM
# clock pins that hang below them later, and those of each clock gate's net are
# split into regions of at most 450 um width plus height and 300 sinks, each
# with a tap at its centroid. The tree builder then builds one shallow tree
# below each tap, and post_cts.tcl builds and balances the tree from the mux
# down to the taps and the gates.
set region_span [expr {450 * $dbu}]
set region_sinks 300
set ::clock_taps {}
set placed_sram_pins 0
foreach {domain mux ports} {core u_occ_core/u_mux/u_cell {bin_* est_* fft_*} smp u_occ_smp/u_mux/u_cell {fe_*}} {
  set root [[[$block findInst $mux] findITerm X] getNet]

  # Split off the port register groups, on whichever net of the domain they sit
  foreach pattern $ports {
    set group [string trimright $pattern _*]
    set by_net {}
    foreach inst [port_registers $pattern] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
          dict lappend by_net [[$iterm getNet] getName] $iterm
        }
      }
    }
    set part 0
    dict for {net_name iterms} $by_net {
      set driver [[$block findNet $net_name] getFirstOutput]
      if {$driver eq "NULL" || ![regexp {__(mux2|sdlclkp)_\d+$} [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      set items [lmap iterm $iterms {concat $iterm [[$iterm getInst] getLocation]}]
      set name ${domain}_${group}_tap[expr {$part ? "_$part" : ""}]
      set tap [add_tap $name [centroid $items] $iterms]
      dict lappend ::clock_taps $domain [list $name port $net_name {} $group]
      puts [format "pre_cts: %s drives %d %s registers on %s at (%.1f, %.1f)" $name [llength $iterms] $pattern \
        $net_name {*}[lmap coordinate [$tap getLocation] {expr {double($coordinate) / $dbu}}]]
      incr part
    }
  }

  # Split the rest of the domain net and of each gate's net into regions
  set gates {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    }
  }
  set sram_pins {}
  if {[dict exists $::sram_clock_nets [$root getName]]} {
    set sram_pins [dict get $::sram_clock_nets [$root getName]]
  }
  incr placed_sram_pins [llength $sram_pins]
  foreach tap [add_region_taps ${domain}_region_tap $root $sram_pins $region_span $region_sinks] {
    dict lappend ::clock_taps $domain $tap
  }
  foreach gate $gates {
    set gated [[$gate findITerm GCLK] getNet]
    set sram_pins {}
    if {[dict exists $::sram_clock_nets [$gated getName]]} {
      set sram_pins [dict get $::sram_clock_nets [$gated getName]]
    }
    incr placed_sram_pins [llength $sram_pins]
    set prefix [string map {/ _} [file dirname [$gate getName]]]_tap
    foreach tap [add_region_taps $prefix $gated $sram_pins $region_span $region_sinks] {
      dict lappend ::clock_taps $domain $tap
    }
    dict lappend ::clock_taps $domain [list [$gate getName] gate [$root getName] {}]
    puts "pre_cts: [$gate getName] stays a tap of [$root getName]"
  }
}
set sram_pin_count [llength [concat {*}[dict values $::sram_clock_nets]]]
if {$placed_sram_pins != $sram_pin_count} {
  error "pre_cts: $placed_sram_pins of $sram_pin_count SRAM clock pins found a region"
}
detailed_placement

# Build trees below the taps alone
# The tree builder would buffer the nets above the taps again, and skipping a
# net leaves every net below it without a tree. It is therefore given exactly
# the nets that need one: each register tap, each controller's flop net and the
# register domain. The nets above the taps stay without a tree, and
# post_cts.tcl builds them. An SRAM tap drives its pins directly.
set tree_nets {}
foreach {domain taps} $::clock_taps {
  foreach tap $taps {
    if {[lindex $tap 1] in {region port}} {
      lappend tree_nets [lindex $tap 0]_clock
    }
  }
}
foreach name {core_clk_controller smp_clk_controller} {
  if {[$block findNet $name] ne "NULL"} {
    lappend tree_nets $name
  }
}
lappend tree_nets [[[[$block findInst u_reg_clk_mux/u_cell] findITerm X] getNet] getName]
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "pre_cts: trees below [llength $tree_nets] nets"
