# Pin centres of a database

read_db $::env(PIN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set out [open $::env(PIN_OUT) w]

# Write each signal pin's edge and centre
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    error "pin_dump: [$bterm getName] touches no die edge"
  }
  puts $out [format "%s %s %.3f %.3f" [$bterm getName] $edge $x $y]
  incr count
}
close $out
puts "pin_dump: $count pins of $::env(PIN_DB) written to $::env(PIN_OUT)"
