# Scan chain and synchronizer check

set library sky130_fd_sc_hd__
set chain_count 8

# Read the netlist and constraints when run on their own
if {[info exists ::env(SCAN_NETLIST)]} {
  foreach lef $::env(SCAN_LEFS) {
    read_lef $lef
  }
  foreach liberty $::env(SCAN_LIBERTY) {
    read_liberty $liberty
  }
  read_verilog $::env(SCAN_NETLIST)
  link_design galatia_sync
  read_sdc $::env(SCAN_SDC)
  puts "scan_check: read $::env(SCAN_NETLIST) with $::env(SCAN_SDC)"
}
set block [ord::get_db_block]
set failures {}

# List the pins a net reaches through buffers
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[regexp {__(clk)?buf_|__dlygate|__dlymetal|__clkdlybuf} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pins {*}[sink_pins $output]
      }
    } else {
      lappend pins [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return $pins
}

# Find the synchronizer, reset_sync and OCC instances
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
set instance_types {}
while {[gets $netlist line] >= 0} {
  if {[regexp {^module \\(sync_bit|reset_sync|occ)\$galatia_sync\.(\S+) } $line -> type path]} {
    dict set instance_types $path $type
  }
}
close $netlist
if {[dict size $instance_types] == 0} {
  error "scan_check: no synchronizer instances in $::env(RESULTS_DIR)/1_2_yosys.v"
}

# Gather the flops, each under the innermost listed instance above it
# Names are compared without backslashes and with dots for slashes, as in the
# synthesized netlist's module paths.
set instance_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![regexp "^${library}(s?)e?df\[a-z\]+_\[0-9\]+\$" [[$inst getMaster] getName] -> scan]} {
    continue
  }
  if {$scan eq "s"} {
    dict set scan_flops $inst 1
  }
  set name [string map {/ .} [string map {\\ {}} [$inst getName]]]
  set owner ""
  set start 0
  while {[set dot [string first . $name $start]] >= 0} {
    set prefix [string range $name 0 [expr {$dot - 1}]]
    if {[dict exists $instance_types $prefix]} {
      set owner $prefix
    }
    set start [expr {$dot + 1}]
  }
  if {$owner ne ""} {
    dict lappend instance_flops $owner $inst
  }
}

# Check every synchronizer's stages and keep its flops off the chains
# Each stage but the last may feed only the next stage's D. No flop of these
# instances may have a scan data pin in use or feed one.
set synchronizers 0
set off_chain 0
dict for {path type} $instance_types {
  if {![dict exists $instance_flops $path]} {
    lappend failures "$path ($type) has no flops in the netlist"
    continue
  }
  set members [dict get $instance_flops $path]
  incr off_chain [llength $members]
  foreach inst $members {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
      lappend failures "[$inst getName] has its scan data pin in use"
    }
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach sink [sink_pins $q_net] {
      if {[lindex $sink 1] eq "SCD"} {
        lappend failures "[$inst getName] feeds the scan data pin of [[lindex $sink 0] getName]"
      }
      if {[lindex $sink 0] eq "port"} {
        lappend failures "[$inst getName] drives port [lindex $sink 1]"
      }
    }
  }
  if {$type eq "occ"} {
    continue
  }

  # Order the stages from the one that no other stage feeds
  set next_stage {}
  set fed {}
  foreach inst $members {
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
      continue
    }
    foreach sink [sink_pins $q_net] {
      if {[lindex $sink 0] in $members && [lindex $sink 1] eq "D"} {
        dict set next_stage $inst [lindex $sink 0]
        lappend fed [lindex $sink 0]
      }
    }
  }
  set firsts {}
  foreach inst $members {
    if {$inst ni $fed} {
      lappend firsts $inst
    }
  }
  if {[llength $members] < 2 || [llength $firsts] != 1} {
    lappend failures "$path ($type) has [llength $members] flops and [llength $firsts] first stages"
    continue
  }
  set stages [lindex $firsts 0]
  while {[dict exists $next_stage [lindex $stages end]] && [llength $stages] <= [llength $members]} {
    lappend stages [dict get $next_stage [lindex $stages end]]
  }
  if {[llength $stages] != [llength $members]} {
    lappend failures "$path ($type) stages do not form one line"
    continue
  }
  foreach stage [lrange $stages 0 end-1] following [lrange $stages 1 end] {
    set sinks [sink_pins [[$stage findITerm Q] getNet]]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne $following || [lindex $sinks 0 1] ne "D"} {
      set names [lmap sink $sinks {
        expr {[lindex $sink 0] eq "port" ? "port [lindex $sink 1]" : "[[lindex $sink 0] getName]/[lindex $sink 1]"}
      }]
      lappend failures "[$stage getName] feeds [join $names {, }], not only the next stage"
    }
  }
  incr synchronizers
  puts "scan_check: $path [join [lmap stage $stages {lindex [split [$stage getName] /] end}] { -> }]"
}

# Read the planned chains
set report [open $::env(SCAN_CHAINS) r]
set planned {}
while {[gets $report line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> index domain length]} {
    dict set planned $index [list $domain $length]
  }
}
close $report
if {[dict size $planned] != $chain_count} {
  lappend failures "$::env(SCAN_CHAINS) lists [dict size $planned] chains, not $chain_count"
}

# Trace each chain from scan_in through SCD and Q to scan_out
# Every flop on a chain must sample on the rising edge of the chain's one
# functional clock.
set on_chain {}
set domain_lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set domains {}
  set length 0
  set end ""
  while {$end eq ""} {
    set sinks [sink_pins $net]
    set links [lsearch -all -inline -index 1 -exact $sinks SCD]
    if {[llength $links] == 0} {
      set outputs [lsearch -all -inline -index 1 -glob $sinks {scan_out*}]
      set end [expr {[llength $outputs] == 1 ? [lindex $outputs 0 1] : "no scan_out"}]
      break
    }
    if {[llength $links] > 1} {
      set end "[llength $links] scan inputs"
      break
    }
    set inst [lindex $links 0 0]
    if {[dict exists $on_chain $inst]} {
      set end "[$inst getName] a second time"
      break
    }
    dict set on_chain $inst $index
    incr length
    if {[$inst findITerm CLK] eq "NULL"} {
      lappend failures "chain $index holds [$inst getName], which samples on a falling edge"
    }
    foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] {
      if {[get_name $clock] ne "scan_clk" && [get_name $clock] ni $domains} {
        lappend domains [get_name $clock]
      }
    }
    set net [[$inst findITerm Q] getNet]
  }
  set domain none
  set planned_length 0
  if {[dict exists $planned $index]} {
    lassign [dict get $planned $index] domain planned_length
  }
  if {$end ne "scan_out\[$index\]"} {
    lappend failures "chain $index reaches $end after $length flops"
    continue
  }
  if {[llength $domains] != 1} {
    lappend failures "chain $index is clocked by {$domains}, not by one clock"
    continue
  }
  dict lappend domain_lengths $domains $length
  if {$domains ne [list $domain] || $length != $planned_length} {
    lappend failures "chain $index has $length flops on {$domains}, planned $planned_length on $domain"
    continue
  }
  puts "scan_check: chain $index $domain $length flops from scan_in\[$index\] to scan_out\[$index\]"
}

# Check the chains' lengths inside each domain
dict for {domain lengths} $domain_lengths {
  if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    lappend failures "$domain chains of $lengths differ by more than 10%"
  }
}

# Check that every scan flop is on a chain
# Spare flops stay scan flops off the chains, so that a later change can
# stitch them in. They are known by their spare_ names alone and counted apart.
set missing {}
set spares {}
foreach inst [dict keys $scan_flops] {
  if {[dict exists $on_chain $inst]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    lappend spares [$inst getName]
  } else {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  lappend failures "[llength $missing] scan flops are on no chain: [lrange $missing 0 4]"
}
foreach name [lsort $spares] {
  puts "scan_check: spare $name off the chains"
}
puts "scan_check: [llength $spares] spare scan flops off the chains"

# Give the verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "scan_check fault: $failure"
  }
  puts "SCAN CHECK FAIL: [llength $failures] faults"
  error "scan_check: failed"
}
puts "SCAN CHECK PASS: $chain_count chains of [dict size $on_chain] flops, one clock each, as planned and within 10% in each domain;\
  $synchronizers synchronizers whose first stages feed only their second; $off_chain synchronizer,\
  reset_sync and OCC flops and [llength $spares] spare flops off the chains"
