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
