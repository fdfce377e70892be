# Extraction of one corner for the own checks
# Environment: EXTRACT_DB (the routed database), EXTRACT_RULES (max, nom or min,
# the kit's OpenRCX rule set), EXTRACT_SPEF (the file written).
# Each corner is extracted in a session of its own, as in the flow, and the
# database is never written back.

# Check the request
set rules $::env(EXTRACT_RULES)
if {$rules ni {max nom min}} {
  error "extract_corner: unknown rule set '$rules', one of max, nom or min expected"
}
set file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
if {![file readable $file]} {
  error "extract_corner: no extraction rules at $file"
}
if {![file readable $::env(EXTRACT_DB)]} {
  error "extract_corner: no database at $::env(EXTRACT_DB)"
}

# Require a routed wire on every signal and clock net
# Nets without one would get no parasitics, and the corner would read them as ideal.
read_db $::env(EXTRACT_DB)
set nets 0
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "extract_corner: [llength $unrouted] of $nets nets have no routed wire, such as [lrange $unrouted 0 4]"
}

# Extract and write the SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $file
write_spef $::env(EXTRACT_SPEF)
if {![file exists $::env(EXTRACT_SPEF)] || [file size $::env(EXTRACT_SPEF)] == 0} {
  error "extract_corner: no SPEF written at $::env(EXTRACT_SPEF)"
}
puts "extract_corner: $::env(EXTRACT_DB) extracted with the kit's $rules rules into $::env(EXTRACT_SPEF)"
