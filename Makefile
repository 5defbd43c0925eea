# Decoupage-IRC build

SHELL := /bin/bash
.DEFAULT_GOAL := help

include flow.mk
include handoff.mk
include model.mk
include bench.mk
include gating.mk
include tools/equivalence.mk
include scan.mk
include formal.mk
include survivors.mk
include flex_switching.mk
include supply.mk
include power.mk
include hold.mk
include one_lane.mk
include releases.mk

SIGNOFF_CONFIG := signoff/decoupage.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: help ci ci-model ci-function ci-gating ci-one-lane ci-flow ci-early signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make bench      every testbench run in both simulators"
	@echo "make one-lane   every testbench run with one correction lane, in both simulators"
	@echo "make place      the layout through global placement"
	@echo "make signoff    the layout to GDS, the sign-off command, the extra rule decks and the own checks"
	@echo "make handoff    the hand-off views, read back against sign-off"
	@echo "make releases   releases 1.0, 1.1 and 1.2 rebuilt from their commit and compared with their manifests"
	@echo "make flex-switching  simultaneous switching of the panel outputs on the flex edge (after make handoff)"

# Model and generated cases
ci-model: model-test cases

# Testbench, mutants, coverage and the lock, by the sign-off command
ci-function:
	@echo "ci: sign-off checks $(CI_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out build/signoff/ci-function

# Clock gating checks bound into the bench, in both simulators
ci-gating: gating-checks

# The bench runs with one correction lane, and their bad input
ci-one-lane:
	$(MAKE) --no-print-directory one-lane
	$(MAKE) --no-print-directory one-lane-bad

# Layout through global placement with its own checks
ci-flow: flow-ci equiv-ci

# Constraints and placement by the sign-off command before routing
ci-early: place
	@echo "ci: early sign-off on the placed layout"
	signoff run $(SIGNOFF_CONFIG) --early $(LAYOUT)/place.def

# The cases are compared first, since the generator rewrites them; the rest runs three at a time.
ci: ci-model
	$(MAKE) --no-print-directory -j 3 ci-function ci-gating ci-one-lane ci-flow ci-early
	@echo "ci: 6 passed, 0 failed"

# Whole chip and sign-off
# The layout is built and signed off, and the extra rule decks start on its GDS in the background, in a configuration of
# their own. The project's own checks follow: the floorplan and constraint checks, the scan chains on the final netlist,
# the clocks at the port registers, the four-state reset simulation with its bad copy, the supply shapes against the
# slit rules, the power and drop at the slow and fast corners with the current density of the supply grid, and the
# gating report. Every one runs, and any failure fails the target. SIGNOFF_FLAGS passes --record or --release to the
# sign-off command.
OWN_CHECKS := flow-ci scan-check port-clocks reset-x reset-x-bad supply-shapes supply-shapes-bad corner-power current-density \
  current-density-bad gating-report
SIGNOFF_FLAGS ?=
EXTRA_CONFIG := signoff/decoupage_extra.toml
EXTRA_SIGNOFF := $(BUILD)/signoff/decoupage_extra
EXTRA_LOG := $(BUILD)/drc_extra.log
EXTRA_THREADS ?= 4
signoff: final
	@status=0; \
	echo "signoff: extra rule decks in the background, in $(EXTRA_LOG)"; \
	$(MAKE) --no-print-directory drc-extra-run > $(EXTRA_LOG) 2>&1 & extra=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/decoupage || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(LAYOUT)/final.v || { echo "signoff: own check $$check failed"; status=1; }; \
	done; \
	echo "signoff: waiting for the extra rule decks"; \
	wait $$extra || { tail -20 $(EXTRA_LOG); echo "signoff: extra rule decks failed"; status=1; }; \
	grep '^extra decks:' $(EXTRA_LOG); \
	exit $$status

# Extra rule decks
# A release run of this size leaves the kit's extra DRC rules out, so the drc check runs here alone, without --release,
# in a configuration that turns them on. It must end without a marker.
.PHONY: drc-extra drc-extra-run
drc-extra: final
	$(MAKE) --no-print-directory drc-extra-run

# The run alone, with no prerequisite, so that make signoff can start it beside its other work
drc-extra-run:
	signoff run $(EXTRA_CONFIG) --only drc -j $(EXTRA_THREADS) --out $(EXTRA_SIGNOFF) > $(BUILD)/drc_extra_run.log 2>&1 \
	  || { tail -20 $(BUILD)/drc_extra_run.log; exit 1; }
	python3 scripts/extra_deck_result.py --report $(EXTRA_SIGNOFF)/report.json --absent Slt.c.TM2 Pad.dR
