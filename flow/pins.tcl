# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_center [expr {double([$core xMin] + [$core xMax]) / 2 / $dbu}]

# Place pins in order along one edge, on the layer's tracks
# West and east pins run north to south from start, south pins west to east.
proc place_edge_pins {edge names start pitch} {
  set block [ord::get_db_block]
  set die_right [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
  if {$edge eq "south"} {
    set layer met2
    set track_offset 0.23
    set track_pitch 0.46
    set size {0.14 2.0}
  } else {
    set layer met3
    set track_offset 0.34
    set track_pitch 0.68
    set size {2.0 0.3}
  }
  set position $start
  foreach name $names {
    set track [expr {$track_offset + $track_pitch * round(($position - $track_offset) / $track_pitch)}]
    switch $edge {
      west  { set location [list 0 $track] }
      east  { set location [list $die_right $track] }
      south { set location [list $track 0] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$edge eq "south" ? $position + $pitch : $position - $pitch}]
  }
  return $position
}

# Expand bus names into bits, most significant first
proc bits {args} {
  set names {}
  foreach bus $args {
    set indices {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[regexp "^$bus\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
        lappend indices $index
      }
    }
    if {[llength $indices] == 0} {
      lappend names $bus
    }
    foreach index [lsort -integer -decreasing $indices] {
      lappend names "$bus\[$index\]"
    }
  }
  return $names
}

# Find the bottom of the ring column and the gap between the pilot stores
set ring_bottom Inf
set pilot_tops {}
set pilot_bottoms {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_sample_ring/* [$inst getName]]} {
    set ring_bottom [expr {min($ring_bottom, double([$box yMin]) / $dbu)}]
  } else {
    lappend pilot_tops [expr {double([$box yMax]) / $dbu}]
    lappend pilot_bottoms [expr {double([$box yMin]) / $dbu}]
  }
}
set gap_north [tcl::mathfunc::max {*}$pilot_bottoms]
set gap_south [tcl::mathfunc::min {*}$pilot_tops]

# Front-end samples, west below the ring column
set front_end [bits smp_clk smp_rst_n fe_valid fe_i fe_q]
set pitch 4.08
set start [expr {($ring_bottom + $core_bottom + [llength $front_end] * $pitch) / 2}]
place_edge_pins west $front_end $start $pitch

# FFT interface, east in the pilot gap, north to south
# The groups face the pilot estimator and interpolator between the stores,
# centered in the gap.
set gap 30.0
set east_groups [list [bits bin_valid bin_index bin_i bin_q] [bits core_clk core_rst_n] \
  [bits est_valid est_index est_i est_q] [bits fft_valid fft_start fft_i fft_q]]
set span [expr {[llength [concat {*}$east_groups]] * $pitch + ([llength $east_groups] - 1) * $gap}]
if {$span > $gap_north - $gap_south} {
  error [format "pins: east pins need %.2f um, the pilot gap has %.2f um" $span [expr {$gap_north - $gap_south}]]
}
set position [expr {($gap_north + $gap_south + $span) / 2}]
foreach group $east_groups {
  set position [expr {[place_edge_pins east $group $position $pitch] - $gap}]
}

# Register port and test, south center, west to east
set register [bits reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata reg_irq]
set test [bits test_mode scan_en scan_clk scan_in scan_out]
set pitch 4.6
set start [expr {$core_center - ([llength $register] + [llength $test]) * $pitch / 2 - $gap / 2}]
set position [place_edge_pins south $register $start $pitch]
place_edge_pins south $test [expr {$position + $gap}] $pitch

# Confirm that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins: no place for [llength $unplaced] ports: [lrange $unplaced 0 9]"
}
puts "pins: placed [llength [$block getBTerms]] ports"
