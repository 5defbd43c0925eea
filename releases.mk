# Released designs

# Releases 1.0, 1.1 and 1.2 are rebuilt from the last commit that built them, checked out into a folder of their own,
# by that commit's own make signoff and hand-off targets. The folder is a clone, because those targets lay release
# 1.1's patched copy from the files that git lists. The run must end in SIGNOFF PASS for all three and in each
# release's committed manifest: the routed DEF and netlist and every hand-off view, GDS included.
RELEASES_COMMIT := e224e1c84937ab5e35f30511557865aded47d931
RELEASES_DIR := $(BUILD)/releases
RELEASES_TREE := $(RELEASES_DIR)/tree
RELEASES_MANIFESTS := handoff=manifest_1_0 handoff_1_1=manifest_1_1 handoff_1_2=manifest_1_2
# The release tree reads none of this tree's settings
RELEASES_MAKE := env -u MAKEFLAGS -u MAKELEVEL -u MFLAGS make --no-print-directory -C $(RELEASES_TREE) THREADS=8

.PHONY: releases releases-compare

releases:
	@echo "releases: checking out commit $(RELEASES_COMMIT) in $(RELEASES_TREE)"
	@rm -rf $(RELEASES_TREE) && mkdir -p $(RELEASES_DIR)
	git clone -q --shared --no-checkout $(CURDIR) $(RELEASES_TREE)
	git -C $(RELEASES_TREE) checkout -q --detach $(RELEASES_COMMIT)
	@start=$$(date +%s); status=0; \
	echo "releases: make signoff SIGNOFF_FLAGS=--release, log in $(RELEASES_DIR)/signoff.log"; \
	$(RELEASES_MAKE) signoff SIGNOFF_FLAGS=--release > $(RELEASES_DIR)/signoff.log 2>&1 || status=1; \
	grep -E '^SIGNOFF |^extra decks:|own check .* failed' $(RELEASES_DIR)/signoff.log; \
	for target in handoff eco-handoff r12-handoff; do \
	  echo "releases: make $$target"; \
	  $(RELEASES_MAKE) $$target > $(RELEASES_DIR)/$$target.log 2>&1 || { tail -5 $(RELEASES_DIR)/$$target.log; status=1; }; \
	done; \
	$(MAKE) --no-print-directory releases-compare || status=1; \
	verdicts=$$(grep -c '^SIGNOFF PASS' $(RELEASES_DIR)/signoff.log); \
	[ "$$verdicts" = 3 ] || { echo "releases: $$verdicts of 3 sign-off runs passed"; status=1; }; \
	echo "releases: wall time $$(( $$(date +%s) - start )) s"; \
	exit $$status

# Compare each release's views with its manifest, comment lines aside
releases-compare:
	@status=0; \
	for entry in $(RELEASES_MANIFESTS); do \
	  folder=$${entry%%=*}; manifest=$${entry#*=}; \
	  built=$(RELEASES_TREE)/build/$$folder/manifest.sha256; \
	  if [ ! -f $$built ]; then echo "releases: no $$built"; status=1; continue; fi; \
	  if diff <(grep -v '^#' runs/$$manifest.sha256) <(grep -v '^#' $$built) > $(RELEASES_DIR)/$$manifest.diff; then \
	    echo "releases: $$manifest equal, $$(grep -vc '^#' $$built) sums"; \
	  else echo "releases: $$manifest differs, see $(RELEASES_DIR)/$$manifest.diff"; status=1; fi; \
	done; \
	exit $$status
