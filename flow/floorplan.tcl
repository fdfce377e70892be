# Macro placement and channels

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Leave a routing channel above the ring column and below the pilot column
# With both SRAM ports in use, one data or control edge of the outer macros
# faces the core edge, and flush with the core top its nets crossed the macro in
# global routing. The ring column's top and the pilot column's bottom sit at
# least 41.4 um (six 6.9 um routing cells) inside the core.
# Put the column tops exactly on the 6.9 um global routing grid.
# The global router copies the SRAM's met3 obstruction strip, 0.62 to 0.76 um
# below its top edge, onto met2 and met4, and where that strip lies alone in the
# routing row above a grid line, it takes away every vertical track out of the
# row. With the top edge 0.8 um or more above a grid line, the cells placed
# above the SRAM in that row had no vertical capacity.
set macro_grid 6.9
set edge_channel 41.4
set column_top [expr {$macro_grid * floor(($core_top - $edge_channel) / $macro_grid)}]

# Find the SRAMs by master and instance path
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set ring_banks {}
set pilot_stores {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[$master getName] ne $sram_master} {
    error "floorplan: unexpected macro $name ([$master getName])"
  } elseif {[regexp {^u_sample_ring/u_bank(\d)/u_sram$} $name -> bank]} {
    dict set ring_banks $bank $name
  } elseif {[regexp {^u_pilot_estimator/u_store(\d)/u_sram$} $name -> store]} {
    dict set pilot_stores $store $name
  } else {
    error "floorplan: SRAM $name belongs to no column"
  }
}
if {[dict size $ring_banks] != 4 || [dict size $pilot_stores] != 2} {
  error "floorplan: found [dict size $ring_banks] ring and [dict size $pilot_stores] pilot SRAMs, expected 4 and 2"
}
set master [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]

# Space macro tops by whole multiples of 6.9 um
# Each pitch is the least multiple that leaves at least the channel or gap.
# The pilot gap holds the pilot estimator, its read-capture registers and the
# interpolator, with all 118 east pins on its east side, so that no core_clk
# path between registers runs round a pilot store.
set ring_channel 60.0
set pilot_gap 880.0
set ring_pitch [expr {$macro_grid * ceil(($sram_height + $ring_channel) / $macro_grid)}]
set pilot_pitch [expr {$macro_grid * ceil(($sram_height + $pilot_gap) / $macro_grid)}]

# Place one SRAM, fixed, with its box reported
proc place_sram {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f, %.3f) to (%.3f, %.3f)" $name $orientation \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Find the port that each column reads through
# The read port is the one whose data outputs have loads. Port 0 has its data
# on the bottom edge and its address and control on the west edge, port 1 its
# data on the top edge and most of its address on the east edge.
proc read_port {name} {
  set net [[[ord::get_db_block] findInst $name] findITerm {dout1[0]}]
  set net [$net getNet]
  return [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 ? 1 : 0}]
}
if {[read_port [dict get $ring_banks 0]] != 0} {
  error "floorplan: the ring column is planned for reads through port 0"
}
set pilot_port [read_port [dict get $pilot_stores 0]]
puts "floorplan: pilot stores read through port $pilot_port"

# Stack the ring SRAMs at the west edge from the column top
# MY turns the address and control pins of port 0 to face east. The data pins
# stay on the bottom edge, above the open rows of the channel below.
# Put the column's east edge on the routing grid, a few microns in from the
# core's west edge. MY brings the SRAM's met3 obstruction strips to that edge,
# and lying alone in a routing column they took the horizontal met1 and met3
# tracks out of that column along most of the SRAM's height.
set ring_left [expr {$macro_grid * ceil(($core_left + $sram_width) / $macro_grid) - $sram_width}]
foreach bank [lsort [dict keys $ring_banks]] {
  place_sram [dict get $ring_banks $bank] $ring_left \
    [expr {$column_top - $bank * $ring_pitch - $sram_height}] MY
}

# Place the pilot SRAMs flush east, one above and one below the gap
# The column stands at the south end of the east edge, level with the sample
# domain, the sample FIFO and the register port, so that the pilot logic meets
# them at the gap's west side and not round a store. The two stores face their
# read data edges across the gap, with the read address pins to the west, so
# that each read lands in a register beside the macro within half a core_clk
# cycle and goes on into the logic between them. Their write ports face away
# from the gap, toward the open rows above the upper store and the south channel.
if {$pilot_port == 0} {
  lassign {R0 MX} upper_orientation lower_orientation
} else {
  lassign {R180 MY} upper_orientation lower_orientation
}
set pilot_left [expr {$core_right - $sram_width}]
set lower_top [expr {$macro_grid * ceil(($core_bottom + $edge_channel + $sram_height) / $macro_grid)}]
place_sram [dict get $pilot_stores 1] $pilot_left [expr {$lower_top - $sram_height}] $lower_orientation
place_sram [dict get $pilot_stores 0] $pilot_left [expr {$lower_top + $pilot_pitch - $sram_height}] \
  $upper_orientation

# Block placement in the ring channels
# Each channel keeps open rows under the data edge of the SRAM above it, for
# its read-capture registers. Repair buffers may still use the blocked rows.
set open_rows 20.0
for {set bank 1} {$bank < [dict size $ring_banks]} {incr bank} {
  set above [[$block findInst [dict get $ring_banks [expr {$bank - 1}]]] getBBox]
  set below [[$block findInst [dict get $ring_banks $bank]] getBBox]
  set blockage [odb::dbBlockage_create $block [$below xMin] [$below yMax] [$below xMax] \
    [expr {[$above yMin] - round($open_rows * $dbu)}]]
  $blockage setSoft
}
puts [format "floorplan: ring pitch %.2f um (channel %.2f), pilot pitch %.2f um (gap %.2f)" \
  $ring_pitch [expr {$ring_pitch - $sram_height}] $pilot_pitch [expr {$pilot_pitch - $sram_height}]]

source $::env(FLOW_DIR)/pins.tcl
