# Release 1.1: datapath error interrupts, a functional change on release 1.0
#
# Release 1.0's sources, scripts and databases stay as they are. The change is a
# patch to the RTL and the bench (eco/error_irq/error_irq.patch), applied to a
# copy under the build folder. Synthesis of that copy by release 1.0's script is
# the reference netlist of the change, and the layout is release 1.0's final
# database edited by eco/error_irq/eco.tcl.
IRQ_DIR = build/error_irq
IRQ_SRC = $(IRQ_DIR)/src
IRQ_STAMPS = $(IRQ_DIR)/stamps
IRQ_PATCH = eco/error_irq/error_irq.patch
IRQ_FLOW = $(IRQ_DIR)/flow
IRQ_SYNTH = $(IRQ_FLOW)/results/sky130hd/galatia_sync/base
IRQ_RTL = $(addprefix $(IRQ_SRC)/,$(RTL_FILES))
# The bench runs that the patch adds
IRQ_BENCH_RUNS = +test=error_irq

irq_src_inputs = $(IRQ_PATCH) scripts/patched_design.py design.json $(sort $(wildcard rtl/*.sv tb/*.sv))

$(IRQ_STAMPS)/src.hash: FORCE
	@mkdir -p $(IRQ_STAMPS)
	@sha256sum $(irq_src_inputs) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi

# The patched copy and its design description
.PHONY: irq-src irq-synth
irq-src: $(IRQ_SRC)/design.json
$(IRQ_SRC)/design.json: $(IRQ_STAMPS)/src.hash
	rm -rf $(IRQ_SRC)
	mkdir -p $(IRQ_SRC)
	cp -r rtl tb $(IRQ_SRC)/
	patch -p1 -s -d $(IRQ_SRC) < $(IRQ_PATCH)
	python3 scripts/patched_design.py design.json $(IRQ_SRC) $@ $(IRQ_BENCH_RUNS)

# Synthesis of the patched copy, by release 1.0's script and settings
# The sub-make's own stamps decide whether it reruns.
irq-synth: $(IRQ_SRC)/design.json
	$(MAKE) --no-print-directory $(IRQ_SYNTH)/1_2_yosys.v FLOW_BUILD=$(IRQ_FLOW) RTL_FILES="$(IRQ_RTL)"

# The change on release 1.0's final database
# The error_irq variant starts from a copy of release 1.0's final database and
# runs eco/error_irq/eco.tcl in the fill stage's session, ahead of metal fill.
# The finishing steps then run as in release 1.0, with the final extraction at
# the kit's maximum rules. The stage also writes the chain report.
IRQ_RESULTS = $(FLOW_BUILD)/results/sky130hd/galatia_sync/error_irq
IRQ_LOGS = $(FLOW_BUILD)/logs/sky130hd/galatia_sync/error_irq
IRQ_CHAINS = $(FLOW_BUILD)/error_irq_chains.rpt
IRQ_ORFS = $(ROUTE_ORFS) FLOW_VARIANT=error_irq KEEP_VARS=1 \
  RCX_RULES=$(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  IRQ_SYNTH=$(abspath $(IRQ_SYNTH)) IRQ_CHAINS=$(abspath $(IRQ_CHAINS))
irq_eco_inputs = flow/error_irq.mk eco/error_irq/eco.tcl eco/error_irq/chains.tcl scripts/scan_check.tcl \
  flow/eco_common.tcl flow/global_route.tcl flow/padding.tcl flow/supplies.tcl

$(IRQ_STAMPS)/eco.hash: $(STAMPS)/eco.hash irq-synth FORCE
	@mkdir -p $(IRQ_STAMPS)
	@{ cat $(STAMPS)/eco.hash; sha256sum $(IRQ_SYNTH)/1_2_yosys.v $(irq_eco_inputs); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: error_irq $(notdir $@) changed"; fi

.PHONY: irq-eco irq-gds
irq-eco: $(IRQ_RESULTS)/6_final.odb
$(IRQ_RESULTS)/6_final.odb: $(IRQ_STAMPS)/eco.hash $(ECO_RESULTS)/6_final.odb
	rm -rf $(IRQ_RESULTS) $(IRQ_LOGS) $(IRQ_CHAINS)
	mkdir -p $(IRQ_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(IRQ_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(IRQ_RESULTS)/
	$(IRQ_ORFS) PRE_DENSITY_FILL_TCL=$(abspath eco/error_irq/eco.tcl) \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(IRQ_CHAINS)

irq-gds: $(IRQ_RESULTS)/6_final.gds
$(IRQ_RESULTS)/6_final.gds: $(IRQ_RESULTS)/6_final.odb
	$(call stream_gds,$(IRQ_ORFS),$(IRQ_LOGS))

# Sign-off of release 1.1
# The sign-off command reads the patched copy, its synthesis and the changed
# database; the own checks run on the changed database, its chain report and the
# patched RTL.
IRQ_SIGNOFF_DIR = build/signoff/error_irq
.PHONY: signoff-error-irq irq-mutants
signoff-error-irq: $(IRQ_RESULTS)/6_final.gds irq-src irq-synth
	SIGNOFF_CONFIG=signoff/galatia_sync_error_irq.toml SIGNOFF_DESIGN=$(IRQ_SRC)/design.json \
	  SIGNOFF_SYNTH=$(IRQ_SYNTH) OWN_IRQ_MUTANTS=1 \
	  scripts/signoff_all.sh $(IRQ_SIGNOFF_DIR) $(RESULTS) $(IRQ_RESULTS) $(FLOW_BUILD) $(IRQ_CHAINS)

# Targeted mutants of the new logic, also run by signoff-error-irq
irq-mutants: irq-src
	IRQ_MUTANT_JOBS=4 python3 scripts/irq_mutants.py tests/cases/error_irq_mutants.tsv build/irq_mutants
