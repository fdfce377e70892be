# Released versions, each built from its own commit
# A release is checked out into a worktree under build/releases and built there
# by that commit's own make signoff, with a build folder of its own. The sums of
# the final databases are then compared with the release records.
RELEASES_DIR = build/releases
RELEASE_1.0_COMMIT = a2de82e
RELEASE_1.1_COMMIT = 77d8b6e

# Check out a release and run its sign-off
# Arguments: release, commit
define build_release
	@echo "release-$(1): commit $(2) in $(RELEASES_DIR)/$(1)"
	rm -rf $(RELEASES_DIR)/$(1)
	git worktree prune
	git worktree add --detach $(RELEASES_DIR)/$(1) $(2)
	mkdir -p $(RELEASES_DIR)/$(1)-build
	ln -sfn $(abspath $(RELEASES_DIR)/$(1)-build) $(RELEASES_DIR)/$(1)/build
	cd $(RELEASES_DIR)/$(1) && $(MAKE) --no-print-directory signoff
endef

# Compare a release's final databases with its records
# Arguments: release, then one database=md5 word for each database
define compare_release
	@cd $(RELEASES_DIR)/$(1)-build/flow/results/sky130hd/galatia_sync && failed=0; \
	for pair in $(2); do \
	  file=$${pair%%=*}; sum=$${pair#*=}; \
	  got=$$(md5sum $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$got" = "$$sum" ]; then echo "release-$(1): $$file $$got, as recorded"; \
	  else echo "release-$(1): $$file $${got:-missing}, recorded $$sum"; failed=1; fi; \
	done; exit $$failed
endef

RELEASE_1.0_SUMS = eco/6_final.odb=e26e30905f13a8c1bf63f45c9d48bdbb base/6_final.odb=7513b01bcb11b8f9428941c538d28e81
# Release 1.1's sign-off builds release 1.0 first, then the change on it
RELEASE_1.1_SUMS = $(RELEASE_1.0_SUMS) error_irq/6_final.odb=2e0fc68af612daba3fa8550c786c0afa

.PHONY: release-1.0 release-1.1 release-1.0-sums release-1.1-sums
release-1.0:
	$(call build_release,1.0,$(RELEASE_1.0_COMMIT))
	$(call compare_release,1.0,$(RELEASE_1.0_SUMS))
release-1.1:
	$(call build_release,1.1,$(RELEASE_1.1_COMMIT))
	$(call compare_release,1.1,$(RELEASE_1.1_SUMS))

# Compare an existing release build alone
release-1.0-sums:
	$(call compare_release,1.0,$(RELEASE_1.0_SUMS))
release-1.1-sums:
	$(call compare_release,1.1,$(RELEASE_1.1_SUMS))

# Pin moves from release 1.1 to the main line, for the integration guide
# Reads release 1.1's floorplan from make release-1.1's build.
RELEASE_1.1_FLOORPLAN = $(RELEASES_DIR)/1.1-build/flow/results/sky130hd/galatia_sync/base/2_floorplan.odb
.PHONY: pin-moves
pin-moves: $(RESULTS)/2_floorplan.odb
	@test -f $(RELEASE_1.1_FLOORPLAN) || { echo "pin-moves: no $(RELEASE_1.1_FLOORPLAN), run make release-1.1"; exit 1; }
	PIN_DB=$(RELEASE_1.1_FLOORPLAN) PIN_OUT=$(FLOW_BUILD)/pins_1.1.txt openroad -no_init -no_splash -threads 1 -exit scripts/pin_dump.tcl
	PIN_DB=$(RESULTS)/2_floorplan.odb PIN_OUT=$(FLOW_BUILD)/pins.txt openroad -no_init -no_splash -threads 1 -exit scripts/pin_dump.tcl
	python3 scripts/pin_moves.py $(FLOW_BUILD)/pins_1.1.txt $(FLOW_BUILD)/pins.txt "Release 1.1" "Release 2.0" doc/pin_moves.inc
