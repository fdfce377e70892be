# Floorplan and scan check

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {condition message} {
  upvar failures failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "check_floorplan: pass  $message"
  } else {
    puts "check_floorplan: FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]

# Outline: fixed at RTL freeze, 1.4 tall to 1 wide
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set die_area [expr {$die_width * $die_height}]
check {abs($core_width - 1805.50) < 0.01 && abs($core_height - 2526.88) < 0.01} \
  [format "core %.2f x %.2f um (1,805.50 x 2,526.88)" $core_width $core_height]
check {$die_area >= 4605000 && $die_area <= 4652000} \
  [format "die %.2f x %.2f um, %.0f um2 (4,605,000 to 4,652,000)" $die_width $die_height $die_area]

# Report the starting utilization of the synthesized cells and macros
# The outline no longer follows synthesis, so the figure only needs to stay
# near the 46% that sized it.
set report [open $::env(REPORTS_DIR)/synth_stat.txt r]
set text [read $report]
close $report
if {![regexp {Chip area for top module '\\galatia_sync': ([0-9.]+)} $text -> synth_area]} {
  error "check_floorplan: no top-level area in synth_stat.txt"
}
set utilization [expr {100.0 * $synth_area / ($core_width * $core_height)}]
check {$utilization >= 44.0 && $utilization <= 48.0} [format "starting utilization %.2f%% (44 to 48%%)" $utilization]

# Macros: ring column flush west below a north channel, pilot stores flush east above a south channel
set ring {}
set pilot {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {^u_sample_ring/u_bank(\d)/u_sram$} [$inst getName] -> bank]} {
      dict set ring $bank $inst
    } elseif {[regexp {^u_pilot_estimator/u_store(\d)/u_sram$} [$inst getName] -> store]} {
      dict set pilot $store $inst
    }
  }
}
check {[dict size $ring] == 4 && [dict size $pilot] == 2} "four ring and two pilot SRAMs"

# Report the mean center of an SRAM's pins that match a pattern and connect to other cells
proc pin_center {inst pattern} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[string match $pattern [[$iterm getMTerm] getName]] && $net ne "NULL" &&
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Find the read port from the data outputs that have loads
proc read_port {inst} {
  return [expr {[llength [pin_center $inst {dout1*}]] > 0 ? 1 : 0}]
}

set edge [expr {round(2.0 * $dbu)}]
set top [$core yMax]
foreach bank {0 1 2 3} {
  set inst [dict get $ring $bank]
  set box [$inst getBBox]
  set port [read_port $inst]
  lassign [pin_center $inst "dout$port*"] data_x data_y
  lassign [pin_center $inst "csb$port"] control_x control_y
  check {abs($data_y - [$box yMin]) <= $edge} "ring bank $bank read data on its south edge, toward the channel"
  check {abs($control_x - [$box xMax]) <= $edge} "ring bank $bank read control on its east edge"
  set east [microns [$box xMax]]
  check {[$box xMin] >= [$core xMin] && [$box xMin] - [$core xMin] < round(6.9 * $dbu) && abs($east - 6.9 * round($east / 6.9)) < 0.005} \
    [format "ring bank %d at the west core edge, east edge %.2f um on the 6.9 um grid" $bank $east]
  if {$bank == 0} {
    set gap [microns [expr {[$core yMax] - [$box yMax]}]]
    check {$gap >= 41.4 && $gap < 41.4 + 6.9} [format "ring bank 0 top %.2f um below the core top (41.4 to 48.3)" $gap]
  } else {
    set channel [microns [expr {$top - [$box yMax]}]]
    check {$channel >= 60.0} [format "ring channel above bank %d is %.2f um (at least 60)" $bank $channel]
  }
  set top [$box yMin]
}
set upper [[dict get $pilot 0] getBBox]
set lower [[dict get $pilot 1] getBBox]
foreach store {0 1} {
  set inst [dict get $pilot $store]
  set box [$inst getBBox]
  set port [read_port $inst]
  lassign [pin_center $inst "dout$port*"] data_x data_y
  lassign [pin_center $inst "csb$port"] control_x control_y
  set facing [expr {$store == 0 ? [$box yMin] : [$box yMax]}]
  check {abs($data_y - $facing) <= $edge} "pilot store $store read data (port $port) faces the pilot gap"
  check {abs($control_x - [$box xMin]) <= $edge} "pilot store $store read control on its west edge"
}
check {[$upper xMax] == [$core xMax] && [$lower xMax] == [$core xMax]} "pilot stores flush with the east core edge"
set channel [microns [expr {[$lower yMin] - [$core yMin]}]]
check {$channel >= 41.4 && $channel < 41.4 + 6.9} [format "lower pilot store %.2f um above the core bottom (41.4 to 48.3)" $channel]
set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
check {$gap >= 860.0 && $gap <= 900.0} [format "pilot gap %.2f um (860 to 900)" $gap]
foreach inst [concat [dict values $ring] [dict values $pilot]] {
  set offset [expr {fmod([microns [[$inst getBBox] yMax]] + 0.005, 6.9) - 0.005}]
  check {abs($offset) <= 0.005} [format "%s top edge %.3f um off the 6.9 um routing grid (0)" [$inst getName] $offset]
}

# Keep-outs: no row within 3 um of a macro, soft blockages over the ring channels
set keepout [expr {round(2.9 * $dbu)}]
set crowded 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst [concat [dict values $ring] [dict values $pilot]] {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] + $keepout && [$row_box xMax] > [$box xMin] - $keepout &&
        [$row_box yMin] < [$box yMax] + $keepout && [$row_box yMax] > [$box yMin] - $keepout} {
      incr crowded
    }
  }
}
check {$crowded == 0} "no row within 3 um of an SRAM ($crowded found)"
for {set bank 1} {$bank < 4} {incr bank} {
  set above [[dict get $ring [expr {$bank - 1}]] getBBox]
  set below [[dict get $ring $bank] getBBox]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$blockage isSoft] && [$box xMin] <= [$below xMin] && [$box xMax] >= [$below xMax] &&
        [$box yMin] <= [$below yMax] && [microns [expr {[$above yMin] - [$box yMax]}]] >= 15.0} {
      set covered 1
    }
  }
  check $covered "ring channel above bank $bank blocked, with open rows under the data edge of bank [expr {$bank - 1}]"
}
set pilot_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] > [$lower yMax] && [$box yMin] < [$upper yMin] && [$box xMax] > [$lower xMin]} {
    set pilot_blocked 1
  }
}
check {!$pilot_blocked} "pilot gap open for the read-capture registers and the pilot logic"

# Pins: each port on the edge that the interface specification gives
set spec [open $::env(PROJECT_DIR)/doc/interface.rst r]
set text [read $spec]
close $spec
set table [string range $text [string first "\nPorts\n" $text] [string first "Every output" $text]]
set edges {}
foreach {match names edge} [regexp -all -inline {\* - ([^\n]*)\n\s+-[^\n]*\n\s+-[^\n]*\n\s+-[^\n]*\n\s+- (\w+)\n} $table] {
  foreach {quoted name} [regexp -all -inline {``(\w+)``} $names] {
    dict set edges $name $edge
  }
}
set missing {}
dict for {name edge} $edges {
  if {[llength [$block findBTerm $name]] == 0 || [$block findBTerm $name] eq "NULL"} {
    if {[$block findBTerm "$name\[0\]"] eq "NULL"} {
      lappend missing $name
    }
  }
}
check {[dict size $edges] > 0 && [llength $missing] == 0} \
  "design has the [dict size $edges] ports of the interface specification ([llength $missing] missing: $missing)"
set die [$block getDieArea]
set wrong {}
set span {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [regsub {\[\d+\]$} [$bterm getName] ""]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {![dict exists $edges $name] || [dict get $edges $name] ne $side} {
    lappend wrong [$bterm getName]
  }
  set group [lindex [split $name _] 0]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![dict exists $span $group]} {
    dict set span $group [list $y $y]
  }
  lassign [dict get $span $group] low high
  dict set span $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      dict set pin_layers [[$pin_box getTechLayer] getName] 1
    }
  }
}
check {[llength $wrong] == 0} "every port on its specified edge ([llength $wrong] wrong: [lrange $wrong 0 4])"
set ring_bottom [microns [[[dict get $ring 3] getBBox] yMin]]
check {[lindex [dict get $span fe] 1] < $ring_bottom} "front-end pins below the ring column"
set gap_bottom [microns [$lower yMax]]
set gap_top [microns [$upper yMin]]
set outside {}
foreach group {bin core est fft} {
  lassign [dict get $span $group] low high
  if {$low < $gap_bottom || $high > $gap_top} {
    lappend outside $group
  }
}
check {[llength $outside] == 0} "east pins in the pilot gap ([llength $outside] groups outside: $outside)"
check {[lindex [dict get $span bin] 0] > [lindex [dict get $span core] 1] &&
       [lindex [dict get $span core] 0] > [lindex [dict get $span est] 1] &&
       [lindex [dict get $span est] 0] > [lindex [dict get $span fft] 1]} \
  "east groups north to south: bins, core clock and reset, estimates, time samples"

# Pilot logic: core_clk paths between the pilot stores, none round a macro
# A core_clk path cell is a register clocked from the core_clk port, or a gate
# that such registers drive and that drives such a register, with no other
# register in its fan-in. A net between two path cells needs a detour when both
# L-shaped routes from driver to load enter a macro. Asynchronous resets are
# left out, since repair buffers them. Global placement leaves some cells a few
# microns inside a macro's edge, so each macro counts 10 um smaller on every
# side, and the few repair buffers that it leaves deeper inside, which detailed
# placement moves out, are counted apart.
set macro_boxes {}
set tolerance [expr {round(10.0 * $dbu)}]
foreach inst [concat [dict values $ring] [dict values $pilot]] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] + $tolerance}] [expr {[$box yMin] + $tolerance}] \
    [expr {[$box xMax] - $tolerance}] [expr {[$box yMax] - $tolerance}]]
}

# Report whether a horizontal or vertical leg enters a macro
proc leg_blocked {x1 y1 x2 y2 boxes} {
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  foreach box $boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$high_x > $box_left && $low_x < $box_right && $high_y > $box_bottom && $low_y < $box_top} {
      return 1
    }
  }
  return 0
}

proc term_center {term} {
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc signal_nets {inst output} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal] &&
        [[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {RESET_B SET_B}} {
      lappend nets $net
    }
  }
  return $nets
}

# Find the registers clocked from the core_clk port
# The walk passes buffers, inverters, clock gates and the OCC's clock mux.
set pass_through {__(clkbuf|clkinv|clkinvlp|buf|inv|sdlclkp|dlclkp|mux2|mux2i)_\d+$}
set core_registers {}
set front [list [[$block findBTerm core_clk] getNet]]
while {[llength $front]} {
  set front [lassign $front net]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[regexp $pass_through [$master getName]]} {
      lappend front {*}[signal_nets $inst 1]
    } elseif {[$master isSequential] && ![$master isBlock] && [[$load getMTerm] getSigType] eq "CLOCK"} {
      dict set core_registers [$inst getName] $inst
    }
  }
}

# Mark the gates that a set of registers reaches, forward or backward
proc mark_cone {sources mark forward} {
  upvar cone cone
  set front {}
  foreach inst $sources {
    lappend front {*}[signal_nets $inst $forward]
  }
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {($forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]) ||
          [$master isSequential] || [$master isBlock]} {
        continue
      }
      set name [$inst getName]
      if {![dict exists $cone $name] || $mark ni [dict get $cone $name]} {
        dict lappend cone $name $mark
        lappend front {*}[signal_nets $inst $forward]
      }
    }
  }
}
set cone [dict create]
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![dict exists $core_registers [$inst getName]]} {
    lappend other_registers $inst
  }
}
mark_cone [dict values $core_registers] core 1
mark_cone $other_registers other 1
mark_cone [dict values $core_registers] feeds_core 0
set core_cells $core_registers
dict for {name marks} $cone {
  if {"core" in $marks && "other" ni $marks && "feeds_core" in $marks} {
    dict set core_cells $name [$block findInst $name]
  }
}

# Count the core_clk path cells between the pilot stores and inside macros
set between 0
set buried {}
dict for {name inst} $core_cells {
  lassign [term_center $inst] x y
  if {$y >= [$lower yMax] && $y <= [$upper yMin]} {
    incr between
  }
  if {[leg_blocked $x $y $x $y $macro_boxes]} {
    dict set buried $name 1
  }
}
set share [expr {100.0 * $between / [dict size $core_cells]}]
check {$share >= 90.0} [format "%d of %d core_clk path cells (%.1f%%) between the pilot stores (at least 90%%)" \
  $between [dict size $core_cells] $share]
check {[dict size $buried] <= 20} "[dict size $buried] core_clk path cells inside a macro after global placement (at most 20)"

# Count core_clk connections that need a detour round a macro
set detours 0
set worst {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {![dict exists $core_cells $name] || [dict exists $buried $name]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    } elseif {[[$iterm getMTerm] getName] ni {RESET_B SET_B} && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^bin_} [$bterm getName]]} {
      lappend drivers $bterm
    } elseif {[regexp {^(est|fft)_} [$bterm getName]]} {
      lappend loads $bterm
    }
  }
  foreach driver $drivers {
    lassign [term_center $driver] x1 y1
    foreach load $loads {
      lassign [term_center $load] x2 y2
      if {([leg_blocked $x1 $y1 $x2 $y1 $macro_boxes] || [leg_blocked $x2 $y1 $x2 $y2 $macro_boxes]) &&
          ([leg_blocked $x1 $y1 $x1 $y2 $macro_boxes] || [leg_blocked $x1 $y2 $x2 $y2 $macro_boxes])} {
        incr detours
        if {[llength $worst] < 5} {
          lappend worst [$net getName]
        }
      }
    }
  }
}
check {$detours == 0} "no core_clk connection runs round a macro ($detours found: $worst)"

# Port flops: every bin_* input and est_* output flop within 100 um of its pin
# The walk passes the port buffers, from the pin to the loads of an input and
# to the driver of an output.
set far {}
set port_flops {}
set pins 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(bin|est)_} [$bterm getName]]} {
    continue
  }
  incr pins
  set input [string match bin_* [$bterm getName]]
  lassign [term_center $bterm] pin_x pin_y
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        dict set port_flops [$inst getName] 1
        lassign [term_center $inst] x y
        if {abs($x - $pin_x) + abs($y - $pin_y) > 100 * $dbu} {
          lappend far [$bterm getName]
        }
      } elseif {[regexp {__(buf_\d+|clkdlybuf4s\d+_\d+)$} [[$inst getMaster] getName]]} {
        lappend front {*}[signal_nets $inst $input]
      } else {
        lappend far [$bterm getName]
      }
    }
  }
}
check {$pins == 90 && [llength $far] == 0} \
  "[dict size $port_flops] port flops behind the $pins bin_* and est_* pins, [llength $far] over 100 um from the pin or behind logic: [lrange $far 0 4]"

# Layers: signals on met1 to met4, grid on met1, met4 and met5
# Via stacks leave small patches on met2 and met3, which are not straps.
check {$::env(MIN_ROUTING_LAYER) eq "met1" && $::env(MAX_ROUTING_LAYER) eq "met4"} \
  "signal routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) (met1 to met4)"
check {[lsort [dict keys $pin_layers]] eq {met2 met3}} "signal pins on [lsort [dict keys $pin_layers]] (met2 met3)"
set grid_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {[lsort [dict keys $grid_layers]] eq {met1 met4 met5}} "grid on [lsort [dict keys $grid_layers]] (met1 met4 met5)"

# Scan: every functional flop swapped, synchronizers kept, eight chains by plan
set netlist [open $::env(RESULTS_DIR)/1_2_yosys.v r]
set text [read $netlist]
close $netlist
set kept_paths {}
foreach {match type path} [regexp -all -inline -line {^module \\(sync_bit|reset_sync|occ)\$galatia_sync\.(\S+) } $text] {
  lappend kept_paths [string map {. /} $path]
}
set scan_flops 0
set plain_flops {}
set kept_scan {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {__(s?)e?df[a-z]+_\d+$} $master -> scan]} {
    continue
  }
  # Compare without the escapes and dots that odb keeps in names such as g_read_sync\[0\].u_sync
  set plain_name [string map {\\ {} . /} [$inst getName]]
  set kept 0
  foreach path $kept_paths {
    if {[string first $path/ $plain_name] == 0} {
      set kept 1
    }
  }
  if {$kept && $scan eq "s"} {
    lappend kept_scan [$inst getName]
  } elseif {!$kept && $scan eq ""} {
    lappend plain_flops [$inst getName]
  } elseif {!$kept} {
    incr scan_flops
  }
}
check {[llength $plain_flops] == 0} "every functional flop is a scan flop ([llength $plain_flops] are not: [lrange $plain_flops 0 2])"
check {[llength $kept_scan] == 0} "no synchronizer, reset or OCC flop is a scan flop ([llength $kept_scan] are)"
source $::env(SCAN_PLAN)
set planned_flops 0
set planned_chains 0
dict for {domain plan} $scan_plan {
  set lengths [dict get $plan lengths]
  incr planned_flops [dict get $plan flops]
  incr planned_chains [llength $lengths]
  set spread [expr {double([tcl::mathfunc::max {*}$lengths]) / [tcl::mathfunc::min {*}$lengths]}]
  check {[tcl::mathop::+ {*}$lengths] == [dict get $plan flops]} "$domain chains hold all [dict get $plan flops] of its flops"
  check {$spread <= 1.10} [format "%s chain lengths %s within 10%%" $domain $lengths]
}
check {[dict size $scan_plan] == 3} "chains in each of the three domains ([dict keys $scan_plan])"
check {$planned_chains == 8} "eight chains planned ($planned_chains)"
check {$planned_flops == $scan_flops} "plan covers the $scan_flops scan flops in the design ($planned_flops)"

if {$failures > 0} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks passed"
