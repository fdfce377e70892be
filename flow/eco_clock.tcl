# Clock skew repair on the extracted tree

source $::env(FLOW_DIR)/clock_walk.tcl

set ::eco_clock_pads 0

# Speed up stray late leaves, then pad the early ones
# Routed wires move the leaves by different amounts from their placement
# estimate, most of all around the SRAMs, so a tree balanced on placement
# parasitics comes out wider once extracted, with a few late leaves setting the
# skew. While the latest sink comes more than 0.05 ns after the 99th percentile
# of the domain's sinks, its leaf takes the next larger clock buffer, up to a
# clkbuf_16. Then every leaf whose first sink comes more than the window before
# the domain's latest takes a clkbuf_2 beside it, ahead of its input, in up to
# three rounds. New nets have no parasitics until routed, and a pad beside its
# leaf has almost no wire, so each round is timed as it stands. Arrivals are
# the slow corner's, with functional case analysis, so that the selects' input
# delays do not stand in for the clock.
# The leaves of the port register groups keep their place: the tree sets those
# against the domain's mean for the edges' timing budgets, and a pad there took
# the bins 0.14 ns late at the fast corner, past their shift-mode hold
# (runs/grade-clock-tree.rst).
proc balance_leaves {mux window} {
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set block [ord::get_db_block]
  set fixed [port_leaves]
  set pads 0
  set upsized 0
  set pad_rounds 0
  for {set round 0} {$round < 12 && $pad_rounds < 3} {incr round} {
    set leaves [leaf_arrivals $mux]
    set all [lsort -real [concat {*}[dict values $leaves]]]
    set latest [lindex $all end]
    set percentile [lindex $all [expr {int(0.99 * ([llength $all] - 1))}]]
    set late_leaf ""
    dict for {leaf arrivals} $leaves {
      if {[tcl::mathfunc::max {*}$arrivals] == $latest} {
        set late_leaf $leaf
      }
    }
    if {$latest - $percentile > 0.05 && $late_leaf ni $fixed} {
      set inst [$block findInst $late_leaf]
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*__clkbuf_)(\d+)$} $master -> stem size] && $size < 16} {
        set larger [[ord::get_db] findMaster $stem[expr {$size * 2}]]
        $inst swapMaster $larger
        incr upsized
        puts [format "eco_clock: %s takes %s, latest %.3f ns, 99th percentile %.3f ns" $late_leaf \
          [$larger getName] $latest $percentile]
        continue
      }
    }
    set early 0
    dict for {leaf arrivals} $leaves {
      if {$latest - [tcl::mathfunc::min {*}$arrivals] <= $window || $leaf in $fixed} {
        continue
      }
      set inst [$block findInst $leaf]
      if {![regexp {__clkbuf_\d+$} [[$inst getMaster] getName]]} {
        continue
      }
      set input [[$inst findITerm A] getNet]
      set name eco_clock_pad_$::eco_clock_pads
      set pad [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_2] $name]
      $pad setLocation {*}[$inst getLocation]
      $pad setPlacementStatus PLACED
      # Name the net apart from the cell, since a Verilog netlist cannot hold both
      set padded [odb::dbNet_create $block ${name}_clock]
      $padded setSigType CLOCK
      [$inst findITerm A] disconnect
      [$pad findITerm A] connect $input
      [$pad findITerm X] connect $padded
      [$inst findITerm A] connect $padded
      incr ::eco_clock_pads
      incr pads
      incr early
    }
    puts [format "eco_clock: %s, latest %.3f ns, %d leaves padded" $mux $latest $early]
    if {!$early} {
      break
    }
    incr pad_rounds
  }
  set all [concat {*}[dict values [leaf_arrivals $mux]]]
  puts [format "eco_clock: %s %d pads, %d leaves upsized, sinks from %.3f to %.3f ns" $mux $pads $upsized \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  unset_case_analysis [get_ports {test_mode scan_en}]
  return [list $pads $upsized]
}
