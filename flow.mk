# Decoupage implementation flow

include tools/tools.mk

TOP := decoupage
THREADS ?= 8
BUILD := build
SYNTH := $(BUILD)/synth
LAYOUT := $(BUILD)/flow
REPORTS := $(BUILD)/flow/reports
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_SETUP := flow/setup.tcl
STAGE_ENV := THREADS=$(THREADS) SDC=constraints/decoupage_func.sdc RESULTS=$(LAYOUT) REPORTS=$(REPORTS)

# Stages
place: $(LAYOUT)/place.odb
floorplan: $(LAYOUT)/floorplan.odb
synth: $(SYNTH)/$(TOP).v

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns when content changes and not when dates do.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(@D) changed"; fi
endef

$(SYNTH)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTHESIS_SCRIPT) $(SDC_FILES))

$(LAYOUT)/floorplan.sha: $(SYNTH)/$(TOP).v FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/floorplan.tcl flow/pdn.tcl $(SDC_FILES))

$(LAYOUT)/scan.sha: $(LAYOUT)/floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/scan_swap.tcl)

$(LAYOUT)/place.sha: $(LAYOUT)/scan.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/place.tcl $(SDC_FILES))

# Synthesis
$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	@echo "flow: synthesis"
	env THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/decoupage_func.sdc \
	  SYNTH_REPORTS=$(SYNTH)/reports SYNTH_NETLIST=$@ $(synthesize) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }

# Floorplan, pads, macros and power grid
$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.sha
	@echo "flow: floorplan"
	env $(STAGE_ENV) NETLIST=$(SYNTH)/$(TOP).v $(call layout,flow/floorplan.tcl) > $(LAYOUT)/floorplan.log 2>&1 || { tail -20 $(LAYOUT)/floorplan.log; exit 1; }

# Scan flops
$(LAYOUT)/scan.odb: $(LAYOUT)/scan.sha
	@echo "flow: scan flop swap"
	env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/floorplan.odb $(call layout,flow/scan_swap.tcl) > $(LAYOUT)/scan.log 2>&1 || { tail -20 $(LAYOUT)/scan.log; exit 1; }

# Global placement
$(LAYOUT)/place.odb: $(LAYOUT)/place.sha
	@echo "flow: placement"
	env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/scan.odb $(call layout,flow/place.tcl) > $(LAYOUT)/place.log 2>&1 || { tail -20 $(LAYOUT)/place.log; exit 1; }

# Continuous integration through global placement
# Each mode's constraints are read on the placed design, which must leave no endpoint untimed and no constraint unmatched.
flow-ci: place
	@for mode in func shift mbist; do \
	  echo "flow-ci: constraints of mode $$mode"; \
	  env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/place.odb SDC=constraints/decoupage_$$mode.sdc MODE=$$mode \
	    $(call layout,scripts/check_constraints.tcl) > $(REPORTS)/constraints_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/constraints_$$mode.log; exit 1; }; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(REPORTS)/constraints_$$mode.log; then \
	    echo "flow-ci: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  grep 'check:' $(REPORTS)/constraints_$$mode.log; \
	done
	@echo "flow-ci: floorplan and scan targets"
	@env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/place.odb $(call layout,scripts/check_floorplan.tcl) > $(REPORTS)/check_floorplan.log 2>&1 \
	  || { grep -E 'check:' $(REPORTS)/check_floorplan.log; tail -5 $(REPORTS)/check_floorplan.log; exit 1; }
	@grep -E 'check:' $(REPORTS)/check_floorplan.log
	@echo "flow-ci: passed"

# Tool versions
tool-versions:
	@$(print_tool_versions)

FORCE:
.PHONY: synth floorplan place flow-ci tool-versions FORCE
