# Engineering change, second round: clocks, setup and hold
# Sourced before metal fill (PRE_DENSITY_FILL_TCL) in the eco variant, whose
# 5_route.odb is the first round's result (flow/eco_slew.tcl), extracted
# beforehand with the kit's corner rules (flow/extract_corners.tcl), so that
# every repair here reads routed wires, the first round's repeaters included.
# The clock trees are balanced, setup is repaired by sizing and hold by
# buffers, only new and resized cells move, the nets whose pins changed are
# routed again, and antennas, filler cells and supplies are put right before
# metal fill.
# Each step prints what it changed; a step that fails stops the stage.

set block [ord::get_db_block]
source $::env(FLOW_DIR)/eco_common.tcl
eco_start
set before [net_pins $block]
set cells_before [cell_masters $block]
electrical_misses "after the first round"
global_route -start_incremental

# Strengthen the drivers of nets still over the slew target
# The first round's routes can push a net that it did not touch over the
# target, beside its repeaters. Its driver takes the strongest buffer of its
# kind, or a logic gate, mux or flop its size 4; a repeater here would be timed
# without its wire (runs/eco-slew.rst). The first round repeats long nets only,
# so a flop's short output net stays with its driver: in the second full pass
# four such pins kept 0.803 ns at sign-off behind an sdfxtp_1. A stronger
# driver loads its own input net more, so the search runs again after each
# round of swaps, four rounds at most: in the third attempt an xor2_1 made an
# xor2_4 left the gate ahead of it at 0.977 ns at sign-off.
set_max_transition 0.70 [current_design]
set strengthened {}
for {set round 0} {$round < 4} {incr round} {
  set report ""
  with_output_to_variable report {
    report_check_types -max_slew -violators -digits 3
  }
  set swapped 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name slew] || $slew <= 0.70} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {![llength $net]} {
      continue
    }
    set driver [[sta::sta_to_db_net $net] getFirstOutput]
    if {$driver eq "NULL" || [[$driver getInst] getName] in $strengthened} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set strongest ""
    if {[regexp {__clkbuf_\d+$} $master] && [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
      set strongest sky130_fd_sc_hd__clkbuf_16
    } elseif {[regexp {__(?:clk)?buf_\d+$} $master]} {
      set strongest sky130_fd_sc_hd__buf_16
    } elseif {[regexp {^(sky130_fd_sc_hd__(?:a|o|n|x|i|m|s|d)\w*)_[012]$} $master -> base]
        && [[ord::get_db] findMaster ${base}_4] ne "NULL"} {
      set strongest ${base}_4
    }
    if {$strongest ne "" && $strongest ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $strongest]
      lappend strengthened [$inst getName]
      incr swapped
      puts "eco: round $round, [get_full_name $net] at $slew ns on $pin_name, driver [$inst getName] $master now $strongest"
    }
  }
  if {!$swapped} {
    break
  }
}
set_max_transition 0.75 [current_design]
puts "eco: [llength $strengthened] drivers strengthened"

# Balance the clock trees on the extracted wires
# Insertion stays within the domain's latest sink, so the window is the skew
# limit less 0.1 ns for the wires that the pads and moved pins add.
source $::env(FLOW_DIR)/eco_clock.tcl
balance_leaves u_occ_core/u_mux/u_cell 0.40
balance_leaves u_occ_smp/u_mux/u_cell 0.70

# Slow the bin port buffers for hold in shift mode at ff
# In shift mode the bins' hold counts from scan_clk's mean. With the smp feeds
# laid beside the ring SRAMs that mean came 0.046 ns earlier at ff, and 33 bins
# had -0.013 ns of shift hold at sign-off with the placement's clkdlybuf4s25_1.
# clkdlybuf4s50_1 has its footprint and takes 0.155 ns more at ff and 0.33 ns
# more at ss, where the bins kept +0.96 ns of setup. Its pins are drawn apart,
# and both nets of each buffer are routed again, as every net whose pins changed.
# The buffers stay dont_touch, which is lifted for the swap alone.
set bin_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set bins 0
set slowed 0
foreach bterm [$block getBTerms] {
  if {![string match bin_* [$bterm getName]]} {
    continue
  }
  incr bins
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkdlybuf4s25_1"} {
      continue
    }
    $inst setDoNotTouch 0
    $inst swapMaster $bin_master
    $inst setDoNotTouch 1
    incr slowed
  }
}
if {$slowed != $bins} {
  error "eco: $slowed of $bins bin port buffers found as clkdlybuf4s25_1"
}
puts "eco: $slowed bin port buffers now clkdlybuf4s50_1"

# Repair setup on the extracted wires, by sizing and pin swaps alone
# A resized cell keeps its nets' extracted wires, whereas a new buffer's net
# would have no wire until routed and look faster than it is. The 0.10 ns
# margin is for the nets that are routed again and the diodes that the antenna
# repair adds after it.
repair_timing -setup -sequence "sizeup,swap" -setup_margin 0.10 -verbose

# Repair hold at both corners
# The pads delay the capture clock of every path into their leaves, and they are
# timed before their nets are routed, which costs hold once they are; the
# margin covers that (runs/eco-slew.rst).
repair_timing -hold -hold_margin 0.08 -verbose

legalize_changed $block $cells_before
set rerouted [unroute_changed $block $before]
route_changed $rerouted $::env(RESULTS_DIR)/eco_placed.odb $::env(REPORTS_DIR)/eco

# Name new top-level buffers by scope
source $::env(FLOW_DIR)/buffer_scope.tcl
check_name_clashes eco

# Put filler cells back and connect the supplies of every new cell
filler_placement $::env(FILL_CELLS)
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
puts "eco: [expr {[llength [$block getInsts]] - [dict size $cells_before]}] cells more than before, fillers included"
