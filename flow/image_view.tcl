# Layout picture view

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/met5" visible true

# Color the units, or mark the spare cell groups alone
if {[info exists ::env(IMAGE_SPARES)] && $::env(IMAGE_SPARES)} {
  puts "image: spare cells [select -type Inst -name "spare_*" -highlight 1]"
} else {
  set group 0
  foreach unit {u_sample_ring u_slot_sync u_derotator u_frame_timer u_sample_fifo u_pilot_estimator u_channel_interp u_reg_port} {
    puts "image: $unit [select -type Inst -name "$unit/*" -highlight $group]"
    incr group
  }
}

set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
save_image -resolution [expr {$height / 1200}] $::env(IMAGE_PNG)
