# Scan chain report of the changed database
# Traces each chain from scan_in through the scan data pins and writes the
# report in the form of flow/scan_stitch.tcl's to IRQ_CHAINS, then runs the
# chain and synchronizer check (scripts/scan_check.tcl) on it, with the patched
# RTL's synthesis (IRQ_SYNTH) naming the synchronizers.

set library sky130_fd_sc_hd__
set block [ord::get_db_block]

# The scan data pin that a net reaches through buffers; returns the flop or
# the scan_out port's name
proc next_on_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return $inst
    }
    if {[regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} {
      set found [next_on_chain [pin_net $inst X]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [$bterm getName]
    }
  }
  return ""
}

set chains {}
set domain_flops [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  set domain ""
  set wire 0.0
  while {1} {
    set next [next_on_chain $net]
    if {$next eq ""} {
      error "chains: chain $index ends in no scan_out after [llength $order] flops"
    }
    if {[string match scan_out* $next]} {
      break
    }
    if {[llength $order] > 10000} {
      error "chains: chain $index does not end"
    }
    lassign [$next getLocation] x y
    if {[llength $order]} {
      lassign [[lindex $order end] getLocation] last_x last_y
      set wire [expr {$wire + (abs($x - $last_x) + abs($y - $last_y)) / 1000.0}]
    }
    lappend order $next
    set clocks [lmap clock [get_property [get_pins [$next getName]/CLK] clocks] { get_name $clock }]
    foreach clock $clocks {
      if {$clock ne "scan_clk"} {
        set domain $clock
      }
    }
    set net [pin_net $next Q]
  }
  dict lappend domain_flops $domain {*}$order
  lappend chains [list $index $domain $order $wire]
}

# Count the flops kept off the chains: those of the synchronizer, reset_sync and
# OCC instances of the synthesized netlist
set netlist [open $::env(IRQ_SYNTH)/1_2_yosys.v r]
set off_paths {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(sync_bit|reset_sync|occ)\$galatia_sync\.(\S+) } $line -> type path]} {
    lappend off_paths [string map {. /} $path]
  }
}
close $netlist
set off_chain 0
foreach inst [$block getInsts] {
  if {![regexp "^${library}s?e?df\[a-z\]+_\[0-9\]+\$" [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach path $off_paths {
    if {[string match $path/* $name]} {
      incr off_chain
      break
    }
  }
}

set report [open $::env(IRQ_CHAINS) w]
puts $report "# Scan chains, written by eco/error_irq/chains.tcl from the changed database"
puts $report "# domain flops chains"
dict for {domain flops} $domain_flops {
  puts $report "domain $domain [llength $flops] [llength [lsearch -all -index 1 $chains $domain]]"
}
puts $report "# off-chain flops (synchronizer, reset_sync, OCC) and how many were rebuilt as plain flops"
puts $report "off_chain $off_chain 0"
puts $report "# chain port domain length wire_um first last"
foreach chain $chains {
  lassign $chain index domain order wire
  puts $report [format "chain %d %s %d %.0f %s %s" $index $domain [llength $order] $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
puts $report "# link chain position flop, from scan_in"
foreach chain $chains {
  lassign $chain index domain order wire
  set position 0
  foreach flop $order {
    puts $report "link $index $position [$flop getName]"
    incr position
  }
}
close $report
foreach chain $chains {
  lassign $chain index domain order wire
  puts [format "chains: chain %d %s %d flops, %.0f um between flops" $index $domain [llength $order] $wire]
}
puts "chains: wrote $::env(IRQ_CHAINS)"

# Check the chains and synchronizers against the report
set results_dir $::env(RESULTS_DIR)
set ::env(RESULTS_DIR) $::env(IRQ_SYNTH)
set ::env(SCAN_CHAINS) $::env(IRQ_CHAINS)
source $::env(PROJECT_DIR)/scripts/scan_check.tcl
set ::env(RESULTS_DIR) $results_dir
