# Hand-off views

# Take the variant that sign-off reads as final
# The grade's configuration names it in its [vars].
HANDOFF_CONFIG ?= signoff/galatia_sync_90.toml
HANDOFF_VARIANT ?= $(notdir $(shell python3 -c "import tomllib; print(tomllib.load(open('$(HANDOFF_CONFIG)', 'rb'))['vars']['final'])"))
HANDOFF_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/galatia_sync/$(HANDOFF_VARIANT)
HANDOFF_VIEWS ?= $(FLOW_BUILD)/views
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_THREADS ?= 1
HANDOFF_TIMEOUT ?= 3600
PYTHON_EXE ?= python3

HANDOFF_DB = $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift capture
SRAM_VIEWS = $(HANDOFF_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_slow.lib $(HANDOFF_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_fast.lib
handoff = $(HANDOFF_DIR)/galatia_sync
handoff_gds = $(handoff).gds
handoff_netlists = $(handoff).v $(handoff)_pg.v
handoff_spefs = $(HANDOFF_CORNERS:%=$(handoff)_%.spef)
handoff_libs = $(HANDOFF_CORNERS:%=$(handoff)_%.lib)
handoff_sdcs = $(HANDOFF_MODES:%=$(handoff)_%.sdc)

.PHONY: views
views: $(HANDOFF_DIR)/check_views.txt

# Run one OpenROAD session in the work folder, with its log there
# Arguments: what it writes, script, log name. Each rule gives its own
# settings in session_env.
define handoff_session
	@echo "views: $(1)"
	@mkdir -p $(HANDOFF_WORK)
	@cd $(HANDOFF_WORK) && env HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(session_env) \
	  timeout $(HANDOFF_TIMEOUT) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(CURDIR)/$(2) > $(3).log 2>&1 \
	  || { tail -20 $(3).log; echo "views: $(2) failed, see $(HANDOFF_WORK)/$(3).log"; exit 1; }
	@grep "^views:" $(HANDOFF_WORK)/$(3).log
endef

# Copy the GDS that the flow streamed
$(handoff_gds): $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Abstract and netlists
$(handoff).lef $(handoff_netlists) &: $(HANDOFF_DB) flow/handoff_abstract.tcl flow/handoff_common.tcl
	$(call handoff_session,abstract and netlists,flow/handoff_abstract.tcl,abstract)

# Parasitics, one corner a session
$(handoff_spefs): private session_env = HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $@)
$(handoff_spefs): $(handoff)_%.spef: $(HANDOFF_DB) flow/handoff_parasitics.tcl flow/handoff_common.tcl
	$(call handoff_session,parasitics at $*,flow/handoff_parasitics.tcl,parasitics_$*)

# Flat constraints of each mode, read on the final netlist at every corner
$(handoff_sdcs): private session_env = HANDOFF_MODE_SDC=$(abspath $<) HANDOFF_SDC=$(abspath $@) \
  HANDOFF_SPEF_PATTERN=$(abspath $(handoff))_%CORNER%.spef
$(handoff_sdcs): $(handoff)_%.sdc: constraints/%.sdc $(wildcard constraints/*.sdc) $(handoff_spefs) $(SRAM_VIEWS) \
  $(HANDOFF_DB) flow/handoff_sdc.tcl flow/handoff_common.tcl
	$(call handoff_session,$* constraints,flow/handoff_sdc.tcl,sdc_$*)

# Functional timing models, one corner a session
# With several corners loaded, the fast model would get the slow corner's
# clock-to-output, which hides hold misses at the top.
$(handoff_libs): private session_env = HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $<) \
  HANDOFF_SDC=$(abspath $(handoff)_func.sdc) HANDOFF_LIB=$(abspath $@)
$(handoff_libs): $(handoff)_%.lib: $(handoff)_%.spef $(handoff)_func.sdc $(SRAM_VIEWS) \
  $(HANDOFF_DB) flow/handoff_model.tcl flow/handoff_common.tcl
	$(call handoff_session,timing model at $*,flow/handoff_model.tcl,model_$*)

# Check that the pins agree across the views
$(HANDOFF_DIR)/check_views.txt: $(handoff).lef $(handoff_netlists) $(handoff_libs) $(handoff_gds) $(handoff_sdcs) \
  $(handoff_spefs) scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py --design galatia_sync --lef $(handoff).lef \
	  $(handoff_netlists:%=--netlist %) $(handoff_libs:%=--liberty %) $(handoff_spefs:%=--spef %) --gds $(handoff_gds) | tee $@
