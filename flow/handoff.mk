# Hand-off views

# Take the variant that sign-off reads as final
# The grade's configuration names it in its [vars].
HANDOFF_CONFIG ?= signoff/galatia_sync_90.toml
HANDOFF_VARIANT ?= $(notdir $(shell python3 -c "import tomllib; print(tomllib.load(open('$(HANDOFF_CONFIG)', 'rb'))['vars']['final'])"))
HANDOFF_RESULTS ?= $(FLOW_BUILD)/results/sky130hd/galatia_sync/$(HANDOFF_VARIANT)
HANDOFF_VIEWS ?= $(FLOW_BUILD)/views
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff/$(HANDOFF_VARIANT)
HANDOFF_THREADS ?= 1
HANDOFF_SIGNOFF ?= build/signoff/full/report.json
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
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(handoff)_$(mode)_%.sdc))
handoff_readbacks = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/readback_$(mode)_%.txt))

.PHONY: views
views: $(HANDOFF_DIR)/check_views.txt $(HANDOFF_DIR)/check_readback.txt

# Run one OpenROAD session in the work folder, with its log there
# Arguments: what it writes, script, log name, and the tool when it is not
# OpenROAD. Each rule gives its own settings in session_env.
define handoff_session
	@echo "views: $(1)"
	@mkdir -p $(HANDOFF_WORK)
	@cd $(HANDOFF_WORK) && env HANDOFF_DB=$(abspath $(HANDOFF_DB)) HANDOFF_VIEWS=$(abspath $(HANDOFF_VIEWS)) \
	  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) $(session_env) \
	  timeout $(HANDOFF_TIMEOUT) $(or $(4),openroad -no_init -no_splash -threads $(HANDOFF_THREADS)) -exit $(CURDIR)/$(2) > $(3).log 2>&1 \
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

# Flat constraints of each mode at each corner, one corner a session
define handoff_sdc_rule
$(handoff)_$(1)_$(2).sdc: private session_env = HANDOFF_MODE_SDC=$(abspath constraints/$(1).sdc) HANDOFF_SDC=$$(abspath $$@) \
  HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(abspath $(handoff)_$(2).spef)
$(handoff)_$(1)_$(2).sdc: constraints/$(1).sdc $(wildcard constraints/*.sdc) $(handoff)_$(2).spef $(SRAM_VIEWS) \
  $(HANDOFF_DB) flow/handoff_sdc.tcl flow/handoff_common.tcl
	$$(call handoff_session,$(1) constraints at $(2),flow/handoff_sdc.tcl,sdc_$(1)_$(2))

# Read each file back on the hand-off netlist and parasitics
# OpenSTA reads the netlist without the technology that OpenROAD would want.
$(HANDOFF_WORK)/readback_$(1)_$(2).txt: private session_env = HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_SDC=$(abspath $(handoff)_$(1)_$(2).sdc) HANDOFF_SPEF=$(abspath $(handoff)_$(2).spef) \
  HANDOFF_NETLIST=$(abspath $(handoff).v) HANDOFF_READBACK=$$(abspath $$@)
$(HANDOFF_WORK)/readback_$(1)_$(2).txt: $(handoff)_$(1)_$(2).sdc $(handoff).v $(handoff)_$(2).spef $(SRAM_VIEWS) \
  flow/handoff_readback.tcl flow/handoff_common.tcl
	$$(call handoff_session,$(1) read back at $(2),flow/handoff_readback.tcl,readback_$(1)_$(2),sta -no_init -no_splash)
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Functional timing models, one corner a session
# With several corners loaded, the fast model would get the slow corner's
# clock-to-output, which hides hold misses at the top.
$(handoff_libs): private session_env = HANDOFF_CORNER=$* HANDOFF_SPEF=$(abspath $<) \
  HANDOFF_SDC=$(abspath $(handoff)_func_$*.sdc) HANDOFF_LIB=$(abspath $@)
$(handoff_libs): $(handoff)_%.lib: $(handoff)_%.spef $(handoff)_func_%.sdc $(SRAM_VIEWS) \
  $(HANDOFF_DB) flow/handoff_model.tcl flow/handoff_common.tcl
	$(call handoff_session,timing model at $*,flow/handoff_model.tcl,model_$*)

# Check that the pins agree across the views
$(HANDOFF_DIR)/check_views.txt: $(handoff).lef $(handoff_netlists) $(handoff_libs) $(handoff_gds) $(handoff_sdcs) \
  $(handoff_spefs) scripts/check_views.py
	$(PYTHON_EXE) scripts/check_views.py --design galatia_sync --lef $(handoff).lef \
	  $(handoff_netlists:%=--netlist %) $(handoff_libs:%=--liberty %) $(handoff_spefs:%=--spef %) --gds $(handoff_gds) \
	  > $@.tmp; status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@

# Compare the flat constraints' slack with sign-off's on the same layout
$(HANDOFF_DIR)/check_readback.txt: $(handoff_readbacks) $(HANDOFF_SIGNOFF) scripts/check_readback.py
	$(PYTHON_EXE) scripts/check_readback.py --report $(HANDOFF_SIGNOFF) $(handoff_readbacks) \
	  > $@.tmp; status=$$?; cat $@.tmp; [ $$status -eq 0 ] && mv $@.tmp $@
