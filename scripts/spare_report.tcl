# Spare cell report

set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_liberty $cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SPARE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib
read_db $::env(SPARE_DB)
read_sdc $::env(SPARE_SDC)
puts "spare_report: read $::env(SPARE_DB) with $::env(SPARE_SDC)"
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set domains {core_clk smp_clk reg_clk}
set kinds {sdfrtp nand2 nor2 inv mux2 xor2 buf conb}
set failures {}

# Measure the standard-cell area
# Taps, fillers, decaps and antenna diodes are left out.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![regexp {__(decap|fill)} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Gather the spare groups and each domain's flops
set groups {}
set domain_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match spare_* $name]} {
    if {![regexp {^(spare_([a-z]+)_\d+)_[a-z0-9_]+$} $name -> group short]} {
      lappend failures "$name does not name its group"
      continue
    }
    dict lappend groups $group $inst
    continue
  }
  if {![regexp {__s?e?df} $master]} {
    continue
  }
  set clock_pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "CLK_N"}]
  set clocks {}
  foreach clock [get_property [get_pins $name/$clock_pin] clocks] {
    if {[get_name $clock] in $domains && [get_name $clock] ni $clocks} {
      lappend clocks [get_name $clock]
    }
  }
  if {[llength $clocks] == 1} {
    set box [$inst getBBox]
    dict lappend domain_flops $clocks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach domain $domains {
  if {![dict exists $domain_flops $domain]} {
    lappend failures "no flop is clocked by $domain"
    dict set domain_flops $domain {}
  }
  puts "spare_report: $domain [llength [dict get $domain_flops $domain]] flops"
}
puts "spare_report: [dict size $groups] spare groups"

# Find the nearest flop of a domain to a point
proc nearest_flop {flops x y} {
  set best ""
  foreach flop $flops {
    set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Check one group's cells and connections
# The group's one tie cell drives every input: active-low resets and sets
# from HI, every other pin from LO. No output has a load. The gates and the tie
# are dont_touch, the flop is a scan flop.
proc check_group {group members} {
  set faults {}
  set ties {}
  foreach inst $members {
    if {[string match *__conb_* [[$inst getMaster] getName]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 1} {
    return [list "$group has [llength $ties] tie cells"]
  }
  set tie [lindex $ties 0]
  set tie_nets {}
  foreach pin {HI LO} {
    set net [[$tie findITerm $pin] getNet]
    dict set tie_nets $pin [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  foreach inst $members {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus]"
    }
    set sequential [[$inst getMaster] isSequential]
    if {$sequential && ![string match *__sdf* [[$inst getMaster] getName]]} {
      lappend faults "$name is not a scan flop"
    }
    if {!$sequential && ![$inst isDoNotTouch]} {
      lappend faults "$name is not dont_touch"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal]} {
        set wanted [dict get $tie_nets [expr {[string match *_B $pin] ? "HI" : "LO"}]]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
          lappend faults "$name/$pin is not tied to [$tie getName]"
        }
      } elseif {[$iterm isOutputSignal] && $inst ne $tie && $net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      }
    }
  }
  return $faults
}

# Describe each group: place, cells, nearest domain
set rows {}
set totals {}
foreach domain $domains {
  dict set totals $domain [list groups 0 cells 0 area 0.0]
}
foreach group [lsort [dict keys $groups]] {
  set members [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict get $groups $group]]
  regexp {^spare_([a-z]+)_} $group -> short
  set domain ${short}_clk
  if {$domain ni $domains} {
    lappend failures "$group names no clock domain"
    continue
  }
  lappend failures {*}[check_group $group $members]

  set xs {}
  set ys {}
  set group_area 0
  set names {}
  foreach inst $members {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    set group_area [expr {$group_area + [$box getDX] * [$box getDY]}]
    lappend names [string range [$inst getName] [string length $group]+1 end]:[regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
  set group_area [expr {double($group_area) / $dbu / $dbu}]
  set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs],
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]

  set masters [lmap inst $members {[$inst getMaster] getName}]
  foreach kind $kinds {
    if {[lsearch -regexp $masters "__${kind}_\\d+\$"] < 0} {
      lappend failures "$group has no $kind"
    }
  }

  set nearest ""
  foreach other $domains {
    set distance [nearest_flop [dict get $domain_flops $other] $x $y]
    if {$distance ne "" && ($nearest eq "" || $distance < $nearest_distance)} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  set own_distance [nearest_flop [dict get $domain_flops $domain] $x $y]

  # Hold each group inside its domain's logic and together
  # A group starts on a flop of its domain in one row about 31 um long, and
  # legalization moves its cells a few microns. A group more than 100 um from
  # its domain or spread over more than 60 um has been pushed out of place.
  if {$own_distance eq "" || $own_distance > 100.0} {
    lappend failures [format "%s lies %s um from the nearest %s flop" $group \
      [expr {$own_distance eq "" ? "unknown" : [format %.1f $own_distance]}] $domain]
  }
  if {$spread > 60.0} {
    lappend failures [format "%s spreads over %.1f um" $group $spread]
  }

  lappend rows [format "group %-16s %8.2f %8.2f %5.1f %-8s %6.1f %-8s %6.1f %3d %s" $group $x $y $spread $domain \
    $own_distance $nearest $nearest_distance [llength $members] [join $names " "]]
  dict set totals $domain groups [expr {[dict get $totals $domain groups] + 1}]
  dict set totals $domain cells [expr {[dict get $totals $domain cells] + [llength $members]}]
  dict set totals $domain area [expr {[dict get $totals $domain area] + $group_area}]
}

# Check that every domain holds groups
foreach domain $domains {
  if {[dict get $totals $domain groups] == 0} {
    lappend failures "$domain holds no spare group"
  }
}

# Write the report
set report [open $::env(SPARE_RPT) w]
puts $report "# Spare cells of $::env(SPARE_DB), written by scripts/spare_report.tcl"
puts $report "# group name x_um y_um spread_um domain distance_um nearest_domain distance_um cells members"
puts $report "# x and y give the centre of the group's cells and spread the larger side of their box;"
puts $report "# distances run from that centre to the nearest flop of the domain"
foreach row $rows {
  puts $report $row
}
puts $report "# domain name groups cells area_um2 percent_of_cell_area"
set all_groups 0
set all_cells 0
set all_area 0.0
foreach domain $domains {
  set area [dict get $totals $domain area]
  set line [format "domain %-8s %3d %4d %8.1f %5.2f" $domain [dict get $totals $domain groups] \
    [dict get $totals $domain cells] $area [expr {100.0 * $area / $cell_area}]]
  puts $report $line
  puts "spare_report: $line"
  incr all_groups [dict get $totals $domain groups]
  incr all_cells [dict get $totals $domain cells]
  set all_area [expr {$all_area + $area}]
}
set line [format "total %-9s %3d %4d %8.1f %5.2f of %.0f um2" all $all_groups $all_cells $all_area \
  [expr {100.0 * $all_area / $cell_area}] $cell_area]
puts $report $line
puts "spare_report: $line"

# Give the verdict
foreach failure $failures {
  puts $report "fault $failure"
  puts "spare_report fault: $failure"
}
if {[llength $failures] > 0} {
  puts $report "SPARE REPORT FAIL: [llength $failures] faults"
  close $report
  puts "SPARE REPORT FAIL: [llength $failures] faults"
  error "spare_report: failed"
}
puts $report "SPARE REPORT PASS: $all_groups groups"
close $report
puts "SPARE REPORT PASS: $all_groups groups of $all_cells cells in [llength $domains] domains, inputs tied, outputs open;\
  written to $::env(SPARE_RPT)"
