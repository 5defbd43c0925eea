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

SIGNOFF_CONFIG := signoff/decoupage.toml
CI_CHECKS := lock,design,bench,mutants,coverage

.PHONY: help ci ci-model ci-function ci-flow ci-early signoff

help:
	@echo "make ci         checks that run on every landing"
	@echo "make bench      every testbench run in both simulators"
	@echo "make place      the layout through global placement"
	@echo "make signoff    the whole chip to GDS, then the sign-off command and the own checks"
	@echo "make handoff    the hand-off views of the routed chip, read back against sign-off"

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

ci: ci-model ci-function ci-flow ci-early
	@echo "ci: 4 passed, 0 failed"

# Whole chip and sign-off
# The sign-off command runs first, then the project's own checks on the same layout: the floorplan and constraint checks, the scan chains on the final netlist, the clocks at the port registers and the four-state reset simulation. Every one runs, and any failure fails the target.
# SIGNOFF_FLAGS passes --record or --release to the sign-off command.
OWN_CHECKS := flow-ci scan-check port-clocks reset-x
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/decoupage || status=1; \
	for check in $(OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  $(MAKE) --no-print-directory $$check SCAN_NETLIST=$(LAYOUT)/final.v || { echo "signoff: own check $$check failed"; status=1; }; \
	done; \
	exit $$status
