# Spare cell groups

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set library sky130_fd_sc_hd__

# Stop on a database that already holds spares
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare_cells: [$inst getName] is already in the database"
  }
}

# Measure the standard-cell area, taps left out
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# Sort the flops by the functional clock at their clock pin
# Each domain's flops stand for its logic. A flop that sees more than one
# functional clock, such as a clock controller's own, counts for none.
set domains {core_clk core smp_clk smp reg_clk reg}
set domain_flops {}
foreach inst [$block getInsts] {
  if {![regexp "^${library}s?e?df" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/$clock_pin] clocks] {
    if {[get_name $clock] ne "scan_clk" && [get_name $clock] ni $clocks} {
      lappend clocks [get_name $clock]
    }
  }
  if {[llength $clocks] != 1 || ![dict exists $domains $clocks]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend domain_flops $clocks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
dict for {clock short} $domains {
  if {![dict exists $domain_flops $clock]} {
    error "spare_cells: no flop is clocked by $clock"
  }
  puts "spare_cells: $clock [llength [dict get $domain_flops $clock]] flops"
}

# Cells of one group, in their order along the row
set members {
  flop sdfrtp_1
  nand_0 nand2_1
  nand_1 nand2_1
  nor_0 nor2_1
  nor_1 nor2_1
  inv_0 inv_2
  inv_1 inv_2
  tie conb_1
  mux mux2_1
  xor xor2_1
  buf buf_2
}
set group_area 0.0
set group_width 0
dict for {suffix cell} $members {
  set master [$db findMaster $library$cell]
  if {$master eq "NULL"} {
    error "spare_cells: no master $library$cell"
  }
  set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr group_width [$master getWidth]
}

# Find the groups of one grid pitch
# A grid square holds a group of a domain where at least 8 of the domain's
# flops lie. The group goes to the flop nearest the square's centre, so that it
# lands on rows inside that logic rather than in a macro or channel. Squares
# with more flops come first, and a group closer than half a pitch to one
# already taken is dropped, since logic at a square's edge can put two groups
# side by side.
proc spare_groups {domain_flops core pitch} {
  set groups {}
  dict for {clock flops} $domain_flops {
    set squares {}
    foreach flop $flops {
      lassign $flop x y
      dict lappend squares [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]] $flop
    }
    set ranked {}
    dict for {square members} $squares {
      if {[llength $members] >= 8} {
        lappend ranked [list $square [llength $members]]
      }
    }
    set taken {}
    foreach entry [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]] {
      lassign [lindex $entry 0] column row
      set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch}]
      set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch}]
      set nearest ""
      foreach flop [dict get $squares [lindex $entry 0]] {
        set distance [expr {hypot([lindex $flop 0] - $centre_x, [lindex $flop 1] - $centre_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $flop
          set nearest_distance $distance
        }
      }
      set clear 1
      foreach other $taken {
        if {hypot([lindex $other 0] - [lindex $nearest 0], [lindex $other 1] - [lindex $nearest 1]) < $pitch / 2.0} {
          set clear 0
        }
      }
      if {$clear} {
        lappend taken $nearest
      }
    }
    foreach flop [lsort -integer -index 0 [lsort -integer -index 1 $taken]] {
      lappend groups [list $clock {*}$flop]
    }
  }
  return $groups
}

# Choose the pitch whose groups come nearest 1% of the cell area
# Pitches from 150 to 200 um are tried in 5 um steps, and a finer grid gives
# more groups.
set target [expr {0.01 * $cell_area}]
set best_pitch ""
for {set pitch_um 150} {$pitch_um <= 200} {incr pitch_um 5} {
  set count [llength [spare_groups $domain_flops $core [expr {$pitch_um * $dbu}]]]
  set miss [expr {abs($count * $group_area - $target)}]
  puts [format "spare_cells: pitch %d um gives %d groups, %.2f%% of %.0f um2" $pitch_um $count \
    [expr {100.0 * $count * $group_area / $cell_area}] $cell_area]
  if {$best_pitch eq "" || $miss < $best_miss} {
    set best_pitch $pitch_um
    set best_miss $miss
  }
}
set groups [spare_groups $domain_flops $core [expr {$best_pitch * $dbu}]]
puts "spare_cells: pitch $best_pitch um"

# Find the row under a point
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient]]
}
proc row_at {rows y} {
  set best ""
  foreach row $rows {
    lassign $row bottom top
    if {$best eq "" || abs(($bottom + $top) / 2 - $y) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $y)} {
      set best $row
    }
  }
  return $best
}

# Create each group in one row, centred on its place
# Every input is tied through the group's conb_1: active-low resets and sets
# high, everything else low, the flop's clock, scan enable and scan data
# included. Outputs stay open. The gates and the tie are dont_touch, so that
# repair neither sizes nor removes them. The flop is left free, because a
# dont_touch flop stops the tree builder (ODB-0370). The tie starts with a free
# site on each side, as padding.tcl keeps it in every legalization, since conb_1
# against some cells breaks npc.2.
set site [expr {round(0.46 * $dbu)}]
set domain_groups {}
set domain_cells {}
set spare_cells {}
foreach group $groups {
  lassign $group clock x y
  set short [dict get $domains $clock]
  set index [expr {[dict exists $domain_groups $clock] ? [dict get $domain_groups $clock] : 0}]
  dict incr domain_groups $clock
  set prefix [format "spare_%s_%02d" $short $index]
  lassign [row_at $rows $y] bottom top row_left row_right orient
  set left [expr {$x - $group_width / 2 - $site}]
  set left [expr {max($row_left, min($left, $row_right - $group_width - 2 * $site))}]
  set left [expr {$row_left + ($left - $row_left) / $site * $site}]

  set low [odb::dbNet_create $block ${prefix}_low]
  set high [odb::dbNet_create $block ${prefix}_high]
  set cells {}
  dict for {suffix cell} $members {
    set inst [odb::dbInst_create $block [$db findMaster $library$cell] ${prefix}_$suffix]
    if {$suffix eq "tie"} {
      incr left $site
    }
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
    if {$suffix eq "tie"} {
      incr left $site
      [$inst findITerm LO] connect $low
      [$inst findITerm HI] connect $high
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {[string match *_B [[$iterm getMTerm] getName]] ? $high : $low}]
      }
    }
    lappend cells $inst
  }
  dict incr domain_cells $clock [llength $cells]
  lappend spare_cells {*}$cells
}

# Connect the supplies, then hold the gates and ties
# global_connect skips dont_touch cells, so their supply pins are joined first.
source $::env(FLOW_DIR)/supplies.tcl
foreach inst $spare_cells {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

# Summarize the groups
set total 0
dict for {clock count} $domain_groups {
  puts [format "spare_cells: %s %d groups, %d cells, %.1f um2" $clock $count [dict get $domain_cells $clock] \
    [expr {$count * $group_area}]]
  incr total $count
}
puts [format "spare_cells: %d groups of %d cells, %.1f um2, %.2f%% of the %.0f um2 of standard cells" $total \
  [dict size $members] [expr {$total * $group_area}] [expr {100.0 * $total * $group_area / $cell_area}] $cell_area]
