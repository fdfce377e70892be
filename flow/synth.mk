# Synthesis settings

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 11111

# Map for delay only where the clock needs it
# Without -noabc, adders become ripple chains on sky130hd. An empty adder map
# keeps full-adder cells out, which missed core_clk by 3.7 ns.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export SYNTH_DELAY_MODULES = cordic_rotate channel_interp pilot_estimator

# Keep enable flops out
# Their scan twin (sedfxtp) costs twice the slow-corner delay of a mux ahead
# of sdfxtp.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
