# Decoupage-IRC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow.mk
include handoff.mk
include model.mk
include bench.mk
include tools/equivalence.mk
include scan.mk
include formal.mk
include eco.mk
include flex_switching.mk
include release_1_2.mk
include releases.mk

SIGNOFF_CONFIG := signoff/decoupage.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: help ci ci-model ci-function ci-flow ci-early signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make bench      every testbench run in both simulators"
	@echo "make place      the layout through global placement"
	@echo "make signoff    release 1.0 to GDS, release 1.1's ECO and release 1.2's slotted joins, each with the sign-off command and the own checks"
	@echo "make handoff    the hand-off views of release 1.0, read back against sign-off"
	@echo "make eco-handoff the hand-off views of release 1.1"
	@echo "make r12-handoff the hand-off views of release 1.2, the tape-out database"
	@echo "make flex-switching  simultaneous switching of the panel outputs on the flex edge (after make handoff)"

# Model and generated cases
ci-model: model-test cases

# Testbench, mutants, coverage and the lock, by the sign-off command
ci-function:
	@echo "ci: sign-off checks $(CI_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function

# Layout through global placement with its own checks
ci-flow: flow-ci equiv-ci

# Constraints and placement by the sign-off command before routing
ci-early: place
	@echo "ci: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def

# Release 1.1's patched copy: the bench, mutants and coverage by the sign-off command
ci-eco: eco-ci

ci: ci-model ci-function ci-flow ci-early ci-eco
	@echo "ci: 5 passed, 0 failed"

# Whole chip and sign-off
# Release 1.0 is built and signed off first. Release 1.1's ECO, which reads release 1.0's sign-off parasitics, and
# release 1.2's slotted joins are then laid out, and the extra rule decks start on release 1.2's GDS in the background.
# The project's own checks on release 1.0 follow (the floorplan and constraint checks, the scan chains on the final
# netlist, the clocks at the port registers and the four-state reset simulation), then the sign-off of release 1.1 in
# the patched copy and of release 1.2, each with its own checks. Every one runs, and any failure fails the target.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
OWN_CHECKS := flow-ci scan-check port-clocks reset-x
SIGNOFF_FLAGS ?=
R12_DRC_LOG := $(BUILD)/release_1_2_drc_extra.log
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/decoupage || status=1; \
	echo "signoff: laying out releases 1.1 and 1.2"; \
	$(MAKE) --no-print-directory eco r12-layout || status=1; \
	echo "signoff: extra rule decks of release 1.2 in the background, in $(R12_DRC_LOG)"; \
	$(MAKE) --no-print-directory r12-drc-extra-run > $(R12_DRC_LOG) 2>&1 & extra=$$!; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(LAYOUT)/final.v || { echo "signoff: own check $$check failed"; status=1; }; \
	done; \
	echo "signoff: release 1.1"; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	echo "signoff: release 1.2"; \
	$(MAKE) --no-print-directory r12-signoff || status=1; \
	echo "signoff: waiting for the extra rule decks of release 1.2"; \
	wait $$extra || { tail -20 $(R12_DRC_LOG); echo "signoff: extra rule decks of release 1.2 failed"; status=1; }; \
	grep '^extra decks:' $(R12_DRC_LOG); \
	exit $$status

# Extra rule decks
# The kit's extra DRC rules, which the sign-off command leaves out of a release run of this size, run here on their own,
# outside CI, for hours on this die. A copy of each release's configuration turns extra_rules on, and the drc check
# alone runs on that release's GDS.
DRC_EXTRA_THREADS ?= 4
.PHONY: drc-extra eco-drc-extra
drc-extra: final
	@mkdir -p build/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG) > build/drc_extra/decoupage_extra.toml
	grep -q '^extra_rules = true$$' build/drc_extra/decoupage_extra.toml
	signoff run build/drc_extra/decoupage_extra.toml --only drc -j $(DRC_EXTRA_THREADS) --out build/signoff/drc_extra

eco-drc-extra: eco
	@mkdir -p $(ECO_TREE)/build/drc_extra
	sed 's/^extra_rules = false$$/extra_rules = true/' $(ECO_CONFIG) > $(ECO_TREE)/build/drc_extra/decoupage_eco_extra.toml
	grep -q '^extra_rules = true$$' $(ECO_TREE)/build/drc_extra/decoupage_eco_extra.toml
	cd $(ECO_TREE) && signoff run build/drc_extra/decoupage_eco_extra.toml --only drc -j $(DRC_EXTRA_THREADS) \
	  --out build/signoff/drc_extra
