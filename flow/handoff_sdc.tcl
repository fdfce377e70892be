# Hand-off constraints

source [file dirname [info script]]/handoff_common.tcl
set mode_sdc $::env(HANDOFF_MODE_SDC)
set out $::env(HANDOFF_SDC)

# Load one corner with its parasitics
# The port delays count from the register nearest the mean clock arrival, and
# the neighbor's lag on the east edge follows the corner, so each corner has a
# file of its own, written as sign-off reads the mode, one corner a session.
set corner $::env(HANDOFF_CORNER)
foreach library [corner_libraries $corner] {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
puts "views: loaded $::env(HANDOFF_DB) at $corner"

# Read the mode as sign-off does, with the tree built
set ::clock_tree_built 1
read_sdc $mode_sdc
puts "views: read $mode_sdc"
write_sdc -no_timestamp $out.raw

# Name the SRAM by its cell alone
# write_sdc names each loaded library, which no other session has.
set channel [open $out.raw r]
set lines [split [read $channel] \n]
close $channel
file delete $out.raw
set seen {}
set kept {}
foreach line $lines {
  regsub -all {get_lib_cells \{[^/\}]+/} $line "get_lib_cells \{*/" line
  if {[regexp {get_lib_cells \{[^*]} $line]} {
    error "views: a library name is left in: $line"
  }
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}
set channel [open $out w]
puts $channel "# [file rootname [file tail $mode_sdc]] mode of [file tail $::env(HANDOFF_DB)] at $corner, read from constraints/[file tail $mode_sdc] and written by flow/handoff_sdc.tcl"
puts -nonewline $channel [join $kept \n]
close $channel
puts "views: wrote $out"
