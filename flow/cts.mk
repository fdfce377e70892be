# Clock tree settings

# Build the trees, then repair once the constraints are read again
# Port delays count from the registers' mean clock arrival, which the
# constraints can find only once the tree exists, so the tree step's own
# repair is skipped and post_cts.tcl repairs instead.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Build the trees without latency padding, in clusters of up to 40 sinks
# With padding, the tree builder delayed the controllers' own flops to 8.6 ns
# and the ring SRAMs to 10.9 ns to match the gated branches. The SRAMs are hung
# on the register tree instead (pre_cts.tcl, post_cts.tcl). Clusters of 30
# within 100 um took a level out of the core tree (0.65 ns at the slow corner);
# clusters of 40 within 150 um then cut core_clk skew at the slow corner from
# 0.733 to 0.395 ns on the placement of 4be33a2 (placement parasitics), and
# post_cts.tcl splits any leaf whose sinks see a slow edge.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -sink_clustering_size 40 -sink_clustering_max_diameter 150
