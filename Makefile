# Galatia-SYNC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_BUILD ?= build/flow
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC ?= constraints/flow.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) SDC_FILE=$(abspath $(SDC)) \
  VERILOG_FILES="$(abspath $(RTL_FILES))"
RESULTS = $(FLOW_BUILD)/results/sky130hd/galatia_sync/base
LOGS = $(FLOW_BUILD)/logs/sky130hd/galatia_sync/base
STAMPS = $(FLOW_BUILD)/stamps

.PHONY: all synth floorplan global-place place image image-spares port-timing check-floorplan check-design ci-flow clean-flow FORCE
all: place

# Hash the inputs of each stage
# A stage reruns when the hash of its inputs changes, whatever the files'
# dates. Each hash folds in the one before, so a change reruns every later
# stage.
netlist_inputs = $(RTL_FILES) flow/config.mk flow/synth.mk flow/synth.tcl flow/views.tcl
synth_inputs = $(wildcard $(dir $(SDC))*.sdc)
floorplan_inputs = flow/floorplan.mk flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/tapcell.tcl \
  flow/pdn.tcl flow/pdn_pins.tcl flow/supplies.tcl
global_place_inputs = flow/place.mk flow/post_global_place.tcl flow/buffer_scope.tcl flow/supplies.tcl
place_inputs = flow/padding.tcl flow/pre_resize.tcl flow/sram_capture.tcl flow/post_resize.tcl flow/scan_stitch.tcl flow/spare_cells.tcl scripts/scan_check.tcl

define stamp
	@mkdir -p $(STAMPS)
	@{ $(1); echo "$(FLOW_BUILD) $(SDC) $(MAKEOVERRIDES)"; sha256sum $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

$(STAMPS)/netlist.hash: FORCE
	$(call stamp,yosys -V; openroad -version; git -C $(FLOW_HOME) rev-parse HEAD 2>/dev/null || true,$(netlist_inputs))
$(STAMPS)/synth.hash: $(STAMPS)/netlist.hash FORCE
	$(call stamp,cat $<,$(synth_inputs))
$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stamp,cat $<,$(floorplan_inputs))
$(STAMPS)/global_place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stamp,cat $<,$(global_place_inputs))
$(STAMPS)/place.hash: $(STAMPS)/global_place.hash FORCE
	$(call stamp,cat $<,$(place_inputs))

# Synthesis, then the netlist with its constraints in a database
# The constraints are sourced from their own folder, since they source their
# neighbors.
synth: $(RESULTS)/1_synth.odb $(FLOW_BUILD)/units.rst
$(RESULTS)/1_2_yosys.v: $(STAMPS)/netlist.hash
	@echo "synth: $(words $(RTL_FILES)) RTL files"
	tclsh flow/views.tcl $(FLOW_BUILD)/views
	$(ORFS) do-yosys-canonicalize do-yosys
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.hash | $(RESULTS)/1_2_yosys.v
	@echo "synth: constraints $(SDC)"
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
$(FLOW_BUILD)/units.rst: $(RESULTS)/1_synth.odb flow/units.tcl
	UNITS_DB=$(abspath $<) UNITS_RST=$(abspath $@) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/units.tcl RUN_LOG_NAME_STEM=1_units

# Floorplan, scan swap, taps and power grid
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.hash | $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan

# Global placement, the last stage that CI runs
global-place: $(RESULTS)/3_3_place_gp.odb
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/global_place.hash | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Repair at both corners and detailed placement
place: $(RESULTS)/3_place.odb $(FLOW_BUILD)/place_timing.rpt
$(RESULTS)/3_place.odb: $(STAMPS)/place.hash | $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
$(FLOW_BUILD)/place_timing.rpt: $(RESULTS)/3_place.odb flow/timing.tcl
	TIMING_DB=$(abspath $<) TIMING_SDC=$(abspath $(SDC)) TIMING_RPT=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing.tcl RUN_LOG_NAME_STEM=3_timing

# East port timing at ss, tt and ff on the placed design, ideal clocks
port-timing: $(FLOW_BUILD)/port_timing.rpt
$(FLOW_BUILD)/port_timing.rpt: $(RESULTS)/3_place.odb flow/port_timing.tcl scripts/port_timing.sh
	scripts/port_timing.sh $< $(FLOW_BUILD)/views $@

# Layout picture of the placed design
image: $(FLOW_BUILD)/place.png
$(FLOW_BUILD)/place.png: $(RESULTS)/3_place.odb flow/image.tcl flow/image_view.tcl
	FLOW_DIR=$(CURDIR)/flow IMAGE_DB=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/image.tcl
image-spares: $(FLOW_BUILD)/place_spares.png
$(FLOW_BUILD)/place_spares.png: $(RESULTS)/3_place.odb flow/image.tcl flow/image_view.tcl
	FLOW_DIR=$(CURDIR)/flow IMAGE_SPARES=1 IMAGE_DB=$(abspath $<) IMAGE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 4 -exit flow/image.tcl

# Checks on the globally placed design
check-floorplan: $(RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(abspath $<) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=3_check_floorplan
check-design: $(RESULTS)/3_3_place_gp.odb
	CHECK_DB=$(abspath $<) CHECK_SDC=$(abspath $(SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_design.tcl RUN_LOG_NAME_STEM=3_check_design

# Flow through global placement for CI, in a folder of its own
# The placer's timing-driven mode is left out here. At 66,000 cells it takes
# 500 s of the 560 s of global placement, and none of the checks depends on it.
ci-flow:
	$(MAKE) check-design check-floorplan FLOW_BUILD=build/flow_ci GPL_TIMING_DRIVEN=0

clean-flow:
	rm -rf $(FLOW_BUILD)

# Project test command, run by CI
# Function checks of the grade, model checks and the OCC pulse simulation, then
# the flow through global placement with its checks and the early sign-off run.
# The layout is judged by make signoff alone.
GRADE_CONFIG = signoff/galatia_sync_90.toml
CI_DIR = build/ci
CI_RESULTS = build/flow_ci/results/sky130hd/galatia_sync/base
.PHONY: ci ci-function ci-model ci-occ ci-taps ci-early
ci: ci-function ci-model ci-occ ci-taps ci-early

ci-function:
	signoff run $(GRADE_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

ci-model:
	python3 model/test_model.py

ci-occ:
	BUILD_DIR=$(CI_DIR)/occ scripts/occ_pulse_sim.sh

ci-taps:
	python3 scripts/taps_bench.py $(CI_DIR)/taps_bench

ci-early: ci-flow
	signoff run $(GRADE_CONFIG) --early $(CI_RESULTS)/3_3_place_gp.odb --out $(CI_DIR)/early

# Vectors and the model checks
.PHONY: cases model-check
cases:
	python3 model/make_cases.py

model-check: ci-model

# Scan shift simulation of the stitched, placed design
.PHONY: scan-shift
scan-shift: $(RESULTS)/3_place.odb
	BUILD_DIR=build/scan FLOW_RESULTS=$(RESULTS) FLOW_VIEWS=$(FLOW_BUILD)/views \
	  scripts/scan_shift_sim.sh $(RESULTS)/3_place.odb $(FLOW_BUILD)/scan_chains.rpt

include flow/backend.mk
include flow/handoff.mk
include flow/releases.mk

# Small layout picture for the README
readme-image: runs/placed.png
runs/placed.png: $(FLOW_BUILD)/place.png
	convert $< -resize 360x -strip -colors 64 $@

# The repairs run with the interpolator at four and six taps, also run by make signoff
.PHONY: taps-bench
taps-bench:
	python3 scripts/taps_bench.py build/taps_bench

# Targeted mutants of the error interrupt logic, also run by make signoff
.PHONY: irq-mutants
irq-mutants:
	IRQ_MUTANT_JOBS=2 python3 scripts/irq_mutants.py tests/cases/error_irq_mutants.tsv build/irq_mutants
