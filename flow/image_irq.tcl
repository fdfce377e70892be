# Layout picture of the release 1.1 change

read_db $::env(IMAGE_DB)
gui::show "source $::env(FLOW_DIR)/image_irq_view.tcl" false
