# Released versions, each built from its own commit
# A release is checked out into a worktree under build/releases and built there
# by that commit's own make signoff, with a build folder of its own. The sums of
# the final databases are then compared with the release records.
RELEASES_DIR = build/releases
RELEASE_1.0_COMMIT = a2de82e
RELEASE_1.1_COMMIT = 77d8b6e

# Check out a release and run its sign-off
# Arguments: release, commit, then each database and its recorded md5 sum
define build_release
	@echo "release-$(1): commit $(2) in $(RELEASES_DIR)/$(1)"
	rm -rf $(RELEASES_DIR)/$(1)
	git worktree prune
	git worktree add --detach $(RELEASES_DIR)/$(1) $(2)
	mkdir -p $(RELEASES_DIR)/$(1)-build
	ln -sfn $(abspath $(RELEASES_DIR)/$(1)-build) $(RELEASES_DIR)/$(1)/build
	cd $(RELEASES_DIR)/$(1) && $(MAKE) --no-print-directory signoff
	@cd $(RELEASES_DIR)/$(1)/build/flow/results/sky130hd/galatia_sync && md5sum $(3) | tee $(abspath $(RELEASES_DIR))/$(1).md5
	@echo "$(4)" | tr ' ' '\n' | paste - - | while read file sum; do \
	  got=$$(grep " $$file$$" $(RELEASES_DIR)/$(1).md5 | cut -d' ' -f1); \
	  if [ "$$got" = "$$sum" ]; then echo "release-$(1): $$file $$got, as recorded"; \
	  else echo "release-$(1): $$file $$got, recorded $$sum"; exit 1; fi; \
	done
endef

.PHONY: release-1.0 release-1.1
release-1.0:
	$(call build_release,1.0,$(RELEASE_1.0_COMMIT),eco/6_final.odb base/6_final.odb,\
	  eco/6_final.odb e26e30905f13a8c1bf63f45c9d48bdbb base/6_final.odb 7513b01bcb11b8f9428941c538d28e81)

# Release 1.1's sign-off builds release 1.0 first, then the change on it
release-1.1:
	$(call build_release,1.1,$(RELEASE_1.1_COMMIT),eco/6_final.odb base/6_final.odb error_irq/6_final.odb,\
	  eco/6_final.odb e26e30905f13a8c1bf63f45c9d48bdbb base/6_final.odb 7513b01bcb11b8f9428941c538d28e81 \
	  error_irq/6_final.odb 2e0fc68af612daba3fa8550c786c0afa)
