# Layout picture of the release 1.1 change: the area round the new cells
# The view shows the cells' outlines, with the 39 new cells of the change
# highlighted, in the box IMAGE_BOX (microns: x0 y0 x1 y1).
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set patterns {
  "u_smp_regs/error_any*" "u_core_regs/error_any*"
  "u_reg_port/error_irq_*" "u_reg_port/u_*_error_sync/*" "u_reg_port/far_error_last*"
  "u_reg_port/irq_enable??2??\$_DFF*" "u_reg_port/irq_enable??3??\$_DFF*"
  "u_reg_port/irq_status??2??\$_DFF*" "u_reg_port/irq_status??3??\$_DFF*"
}
set count 0
foreach pattern $patterns {
  incr count [select -type Inst -name $pattern -highlight 0]
}
puts "image: $count new cells highlighted"
gui::zoom_to {*}$::env(IMAGE_BOX)
save_image -area $::env(IMAGE_BOX) -resolution 0.25 $::env(IMAGE_PNG)
