# Register-to-register setup slack of core_clk at ss

set cells $::env(PDK_ROOT)/sky130A/libs.ref
read_liberty $cells/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $cells/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $::env(REG_DB)
read_spef $::env(REG_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Report the worst paths between core_clk registers
set registers [all_registers -clock core_clk]
set paths [find_timing_paths -path_delay max -from $registers -to $registers -group_path_count 12 -endpoint_path_count 1]
if {![llength $paths]} {
  error "reg_slack: no core_clk register path"
}
foreach path $paths {
  puts [format "reg_slack: %7.3f ns  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Write the worst data path in full, recovery checks aside
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  if {[string match */D $endpoint]} {
    report_checks -path_delay max -from [get_property $path startpoint] -to [get_pins $endpoint] \
      -format full_clock_expanded -digits 3
    break
  }
}
