# Clock tree, routing and finishing

# Run the later stages on a fixed thread count
# Detailed routing depends on the thread count, so a run repeats only with the
# same count. Metrics are skipped: with test_mode and scan_en free, the flow's
# report_checks -from an input that selects a clock never ends once port delays
# have a reference pin.
# Detailed routing, alone on the machine by then, takes more threads.
BACKEND_CORES ?= 8
ROUTE_CORES ?= 12
BACKEND_ORFS = $(ORFS) NUM_CORES=$(BACKEND_CORES) FLOW_SDC=$(abspath $(SDC)) SKIP_REPORT_METRICS=1
ROUTE_ORFS = $(ORFS) NUM_CORES=$(ROUTE_CORES) FLOW_SDC=$(abspath $(SDC)) SKIP_REPORT_METRICS=1

.PHONY: cts global-route route finish gds eco eco-gds final-image final-image-spares clock-report spare-report sram-read power-sources signoff

# Hash the inputs of each stage
cts_inputs = flow/cts.mk flow/padding.tcl flow/pre_cts.tcl flow/post_cts.tcl flow/clock_walk.tcl flow/stage_timing.tcl flow/supplies.tcl
global_route_inputs = flow/route.mk flow/global_route.tcl flow/post_global_route.tcl flow/overflow_check.tcl
route_inputs = flow/route.mk
finish_inputs = flow/klayout_tech.tcl

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stamp,cat $<,$(cts_inputs))
$(STAMPS)/global_route.hash: $(STAMPS)/cts.hash FORCE
	$(call stamp,cat $<,$(global_route_inputs))
$(STAMPS)/route.hash: $(STAMPS)/global_route.hash FORCE
	$(call stamp,cat $<,$(route_inputs))
$(STAMPS)/finish.hash: $(STAMPS)/route.hash FORCE
	$(call stamp,cat $<,$(finish_inputs))

# Clock tree, then repair with the port delays at the mean arrival
cts: $(RESULTS)/4_cts.odb
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.hash | $(RESULTS)/3_place.odb
	$(BACKEND_ORFS) do-4_1_cts do-4_cts

# Global routing, repair and antenna repair
# The stage fails on any overflow or congested route.
GRT_OVERFLOW_LIMIT = 0
global-route: $(RESULTS)/5_1_grt.odb
$(RESULTS)/5_1_grt.odb: $(STAMPS)/global_route.hash | $(RESULTS)/4_cts.odb
	$(BACKEND_ORFS) do-5_1_grt
	tclsh flow/overflow_check.tcl $(GRT_OVERFLOW_LIMIT) $(LOGS)/5_1_grt.log || { rm -f $@; exit 1; }

# Detailed routing and filler cells
route: $(RESULTS)/5_route.odb
$(RESULTS)/5_route.odb: $(STAMPS)/route.hash | $(RESULTS)/5_1_grt.odb
	$(ROUTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill, extraction and the final database, netlist and DEF
finish: $(RESULTS)/6_final.odb
$(RESULTS)/6_final.odb: $(STAMPS)/finish.hash | $(RESULTS)/5_route.odb
	$(BACKEND_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# Stream the GDS
# KLayout finds the LEFs relative to the DEF's folder and only warns about a
# via that it cannot find, so any warning of the merge stops the build. Both
# variants use this recipe, with the variant's flow call and log folder.
define stream_gds
	@mkdir -p $(FLOW_BUILD)/views
	tclsh flow/klayout_tech.tcl $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(FLOW_BUILD)/views/sky130hd_fill.lyt
	$(1) do-gds
	@if grep -i "warn\|error" $(2)/6_1_merge.log; then \
	  echo "$@: the merge warned, see $(2)/6_1_merge.log"; rm -f $@; exit 1; fi
endef
gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(call stream_gds,$(BACKEND_ORFS),$(LOGS))

include flow/eco.mk

eco-gds: $(ECO_RESULTS)/6_final.gds
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(call stream_gds,$(ECO_ORFS),$(ECO_LOGS))

# Layout picture of the routed design
final-image: $(FLOW_BUILD)/final.png
$(FLOW_BUILD)/final.png: $(FINAL)/6_final.odb flow/image.tcl flow/image_view.tcl
	FLOW_DIR=$(CURDIR)/flow IMAGE_DB=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/image.tcl
final-image-spares: $(FLOW_BUILD)/final_spares.png
$(FLOW_BUILD)/final_spares.png: $(FINAL)/6_final.odb flow/image.tcl flow/image_view.tcl
	FLOW_DIR=$(CURDIR)/flow IMAGE_SPARES=1 IMAGE_DB=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/image.tcl

# Insertion delay and skew of the routed trees at every corner
clock-report: $(FLOW_BUILD)/clock_report.rst
$(FLOW_BUILD)/clock_report.rst: $(FINAL)/6_final.odb flow/clock_report.tcl flow/clock_walk.tcl scripts/clock_report.sh
	CLOCK_OUT=$(FLOW_BUILD)/clock_report FLOW_VIEWS=$(FLOW_BUILD)/views \
	  scripts/clock_report.sh $(FINAL)/6_final.odb $(FINAL)/6_final.spef

# Spare cell groups of the final layout: place, nearest domain, ties and loads
spare-report: $(FLOW_BUILD)/spare_cells.rpt
$(FLOW_BUILD)/spare_cells.rpt: $(FINAL)/6_final.odb scripts/spare_report.tcl
	SPARE_DB=$(abspath $<) SPARE_SDC=$(abspath $(SDC)) SPARE_VIEWS=$(abspath $(FLOW_BUILD))/views SPARE_RPT=$(abspath $@) \
	  openroad -no_init -no_splash -threads 1 -exit scripts/spare_report.tcl

# SRAM read slack at the slow corner, an estimate on the SRAMs' typical view
sram-read: $(FLOW_BUILD)/sram_read.txt
$(FLOW_BUILD)/sram_read.txt: $(FINAL)/6_final.odb flow/sram_read_slack.tcl
	SRAM_DB=$(FINAL)/6_final.odb SRAM_SPEF=$(FINAL)/6_final.spef \
	  SRAM_LIB=$(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib OUT=$@ \
	  openroad -no_init -no_splash -threads 2 -exit flow/sram_read_slack.tcl
	cat $@

# Feed points of the supply nets, for the [power] table of the sign-off configuration
power-sources: $(RESULTS)/2_floorplan.odb
	POWER_DB=$(RESULTS)/2_floorplan.odb POWER_OUT=$(FLOW_BUILD)/power_sources.toml \
	  openroad -no_init -no_splash -exit -threads 1 flow/power_sources.tcl
	@grep -v '^#' $(FLOW_BUILD)/power_sources.toml | while IFS= read -r line; do \
	  grep -Fxq -- "$$line" signoff/galatia_sync.common.toml || { echo "power-sources: the sign-off configuration lacks: $$line"; exit 1; }; \
	done
	@grep -F '["met5",' signoff/galatia_sync.common.toml | while IFS= read -r line; do \
	  grep -Fxq -- "$$line" $(FLOW_BUILD)/power_sources.toml || { echo "power-sources: no strap end at: $$line"; exit 1; }; \
	done

# Sign-off from a clean checkout
# Every stage is rebuilt as its inputs require, then the sign-off command and the
# project's own checks run, each to its own report under build/signoff.
SIGNOFF_DIR = build/signoff
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.rpt
signoff: $(FINAL)/6_final.gds power-sources sram-read
	SIGNOFF_CONFIG=signoff/galatia_sync_90.toml \
	  scripts/signoff_all.sh $(SIGNOFF_DIR) $(RESULTS) $(FINAL) $(FLOW_BUILD) $(SCAN_CHAINS)
