# Parasitics of the routed wires at each corner

# Read the corner extraction of flow/extract_corners.tcl
# The constraints stay as the session read them: their port delays count from a
# register at the mean clock arrival (-reference_pin), whose arrival follows the
# new parasitics. Read again on top of the written ones, they stopped OpenROAD
# (ORD-2018 in the arrival search).
proc read_corner_parasitics {prefix} {
  foreach corner {slow fast} {
    if {![file readable ${prefix}_$corner.spef]} {
      error "corner_parasitics: no extraction at ${prefix}_$corner.spef"
    }
    read_spef -corner $corner ${prefix}_$corner.spef
    puts "corner_parasitics: $corner corner read from ${prefix}_$corner.spef"
  }
  set_propagated_clock [all_clocks]
}
