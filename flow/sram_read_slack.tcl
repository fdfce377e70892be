# SRAM read paths at the slow corner
# Reports, for each SRAM, the worst setup slack of the paths that start at its
# clock pins, that is of its read data. Capacitance on the read data pins is
# sign-off's electrical check.
# The SRAMs have a typical view only, derated by 10% as in the sign-off
# constraints, so every figure here is an estimate.
# Environment: SRAM_DB, SRAM_SPEF (empty for placement parasitics), SRAM_LIB, OUT.
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(SRAM_DB)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {$::env(SRAM_SPEF) ne ""} {
  read_spef $::env(SRAM_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set out [open $::env(OUT) w]
puts $out "SRAM read paths, slow corner (ss, 1.60 V, 100 C), func mode, parasitics $parasitics; estimates"
set srams [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $srams] != 6} {
  error "sram_read_slack: [llength $srams] SRAMs found, six expected"
}
foreach sram $srams {
  set name [get_full_name $sram]
  set worst ""
  foreach clock_pin {clk0 clk1} {
    set paths [find_timing_paths -from [get_pins $name/$clock_pin] -path_delay max -group_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $path endpoint]]
      }
    }
  }
  if {$worst eq ""} {
    puts $out [format "%-36s no read path" $name]
  } else {
    puts $out [format "%-36s worst read setup slack %7.3f ns to %s" $name $worst $endpoint]
  }
}
close $out
