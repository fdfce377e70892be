# Engineering change on the routed database, in two rounds
# The eco_slew variant starts from a copy of the base variant's routed database,
# extracted at the kit's corner rules, repeats its slow nets along their routes
# and routes them (flow/eco_slew.tcl, in the fill stage's session with metal fill
# off, writing eco_slew.odb). The eco variant starts from that result and its
# own extraction, and balances the clocks and repairs setup and hold on it
# (flow/eco.tcl) before metal fill; the finishing steps then run as in the base
# variant, with the final extraction at the kit's maximum rules, the slow
# corner's, which the reports below read. The fill stage keeps every setting
# (KEEP_VARS), since the change places filler cells again.
# Each round has a stamp of its own, so that a change to the second round's
# scripts starts from the first round's result.
# Sign-off and the reports read the eco variant.
eco_common_inputs = flow/eco.mk flow/eco_common.tcl flow/extract_corners.tcl flow/corner_parasitics.tcl \
  flow/global_route.tcl flow/padding.tcl
eco_slew_inputs = $(eco_common_inputs) flow/eco_slew.tcl
eco_inputs = $(eco_common_inputs) flow/eco.tcl flow/eco_clock.tcl flow/clock_walk.tcl flow/buffer_scope.tcl \
  flow/supplies.tcl

$(STAMPS)/eco_slew.hash: $(STAMPS)/finish.hash FORCE
	$(call stamp,cat $<,$(eco_slew_inputs))
$(STAMPS)/eco.hash: $(STAMPS)/eco_slew.hash FORCE
	$(call stamp,cat $<,$(eco_inputs))

SLEW_RESULTS = $(FLOW_BUILD)/results/sky130hd/galatia_sync/eco_slew
SLEW_LOGS = $(FLOW_BUILD)/logs/sky130hd/galatia_sync/eco_slew
SLEW_ORFS = $(ROUTE_ORFS) FLOW_VARIANT=eco_slew KEEP_VARS=1 USE_FILL=0
ECO_RESULTS = $(FLOW_BUILD)/results/sky130hd/galatia_sync/eco
FINAL = $(ECO_RESULTS)
ECO_LOGS = $(FLOW_BUILD)/logs/sky130hd/galatia_sync/eco
ECO_ORFS = $(ROUTE_ORFS) FLOW_VARIANT=eco KEEP_VARS=1 RCX_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
define extract_eco
	EXTRACT_DB=$(1)/5_route.odb EXTRACT_PREFIX=$(1)/eco_before \
	  openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/extract_corners.tcl
endef

# First round: slow nets
$(SLEW_RESULTS)/eco_slew.odb: $(STAMPS)/eco_slew.hash | $(RESULTS)/6_final.odb
	rm -rf $(SLEW_RESULTS) $(SLEW_LOGS)
	mkdir -p $(SLEW_RESULTS)
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(SLEW_RESULTS)/
	$(call extract_eco,$(SLEW_RESULTS))
	$(SLEW_ORFS) PRE_DENSITY_FILL_TCL=$(abspath flow/eco_slew.tcl) do-6_1_fill
	test -s $@

# Second round: clocks, setup and hold, then the finishing steps
eco: $(ECO_RESULTS)/6_final.odb
$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco.hash $(SLEW_RESULTS)/eco_slew.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS)
	cp $(SLEW_RESULTS)/eco_slew.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/
	$(call extract_eco,$(ECO_RESULTS))
	$(ECO_ORFS) PRE_DENSITY_FILL_TCL=$(abspath flow/eco.tcl) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
