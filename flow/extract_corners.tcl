# Extraction of a routed database at the kit's corner rules
# Environment: EXTRACT_DB (the database), EXTRACT_PREFIX (written as
# PREFIX_slow.spef and PREFIX_fast.spef).
# The platform's extraction rules and wire estimates are nominal, while ss
# belongs with the kit's maximum rules and ff with its minimum ones; the nominal
# extraction reads setup and slew too kindly for the change to repair what
# sign-off finds (runs/eco-extraction.rst). The kit's rules hold no via
# resistance. This runs
# in a session of its own, which saves nothing: extracted in the engineering
# change's own session, the database came to the detailed router with
# non-orthogonal wires (DRT-1010) on nets that the change had not touched.
read_db $::env(EXTRACT_DB)
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min} {
  set file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  if {![file readable $file]} {
    error "extract_corners: no extraction rules at $file"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $file
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  puts "extract_corners: $corner corner extracted with the kit's $rules rules"
}
