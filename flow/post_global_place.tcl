# After global placement

source $::env(FLOW_DIR)/buffer_scope.tcl
source $::env(FLOW_DIR)/supplies.tcl

# Move the east port flops beside their pins
# Every bin_* input and est_* output has a flop with no logic between it and
# its pin, within about 100 um of the pin, since the bins keep only 2.45 ns at
# ss after the port delay. Global placement draws these flops up to 460 um in
# toward their logic, so each flop and the port buffer between it and its pin
# move to the pin's row against the east core edge, the buffer nearer the pin.
# Detailed placement then makes the places legal.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(bin|est)_} [$bterm getName]]} {
    continue
  }
  set input [string match bin_* [$bterm getName]]
  set pin [$bterm getBBox]
  set row [expr {(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row_height}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set x [$core xMax]
  set front [list [$bterm getNet]]
  while {[llength $front]} {
    set front [lassign $front net]
    foreach iterm [$net getITerms] {
      if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set x [expr {$x - [$master getWidth]}]
      $inst setLocation $x $y
      incr moved
      if {[$master isSequential]} {
        continue
      }
      if {![regexp {__buf_\d+$} [$master getName]]} {
        error "post_global_place: [$bterm getName] reaches [$inst getName] ([$master getName]) before its flop"
      }
      foreach pin [$inst getITerms] {
        if {($input ? [$pin isOutputSignal] : [$pin isInputSignal]) && [$pin getNet] ne "NULL"} {
          lappend front [$pin getNet]
        }
      }
    }
  }
}
puts "post_global_place: $moved port flops and buffers moved beside their pins"

# Slow the bin port buffers for hold at ff
# The bins' hold counts from this block's mean arrival, which the neighbor's
# lag never loosens, and a buf_2 beside the flop leaves the data 0.1 ns too
# early for it at ff. In shift mode the bins' hold also carries the derate on
# scan_clk's feed from the south pin, about 0.05 ns more than in func.
# clkdlybuf4s25_1 takes 0.157 ns rising and 0.153 ns falling at ff with a
# flop's pin as load (Liberty tables at 0.03 ns input slew), 0.035 and 0.030 ns
# more than clkdlybuf4s18_1, which left shift hold at -0.013 ns. The two cells
# share one footprint. The buffer and its two nets are dont_touch, because the
# flow's repairs time every corner's bins with the slow corner's lag and would
# undo the delay.
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s25_1]
set slowed 0
foreach bterm [$block getBTerms] {
  if {![string match bin_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {__buf_\d+$} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "post_global_place: [$bterm getName] does not drive a single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  $buffer swapMaster $delay_master
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
  incr slowed
}
puts "post_global_place: $slowed bin port buffers are clkdlybuf4s25_1, dont_touch"
