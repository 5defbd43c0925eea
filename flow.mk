# Decoupage implementation flow

include tools/tools.mk

TOP := decoupage
THREADS ?= 8
BUILD := build
SYNTH := $(BUILD)/synth
# BOND_PADS=0 leaves out the bond pads outside the pads, in a layout folder of its own
BOND_PADS ?= 1
LAYOUT := $(BUILD)/flow$(if $(filter 0,$(BOND_PADS)),-no-bond-pads)
REPORTS := $(LAYOUT)/reports
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_SETUP := flow/setup.tcl
STAGE_ENV := THREADS=$(THREADS) RESULTS=$(LAYOUT) REPORTS=$(REPORTS) BOND_PADS=$(BOND_PADS)
# The floorplan and placement are timed in the functional mode; from the scan chains on, every mode is timed and repaired.
LATE_ENV := $(STAGE_ENV) MODES="func shift mbist"
# The bond pad's views are drawn into the layout folder, by its full path because KLayout looks for a relative LEF beside the DEF
BOND_PAD := bondpad_70x60
BOND_PAD_VIEWS := $(abspath $(LAYOUT))/bond_pad

# Stages
final: $(LAYOUT)/final.gds $(LAYOUT)/final.odb $(REPORTS)/route_timing.tsv $(BOND_PAD_VIEWS)/$(BOND_PAD).spice $(BOND_PAD_VIEWS)/$(BOND_PAD).lib
route: $(LAYOUT)/route.odb $(REPORTS)/route_timing.tsv
groute: $(LAYOUT)/groute.odb
cts: $(LAYOUT)/cts.odb
stitch: $(LAYOUT)/stitch.odb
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

$(LAYOUT)/floorplan.sha: $(SYNTH)/$(TOP).v $(BOND_PAD_VIEWS)/$(BOND_PAD).lef FORCE
	$(call stamp,$(filter-out FORCE,$^) $(LAYOUT_SETUP) flow/floorplan.tcl flow/pdn.tcl $(SDC_FILES))

$(LAYOUT)/scan.sha: $(LAYOUT)/floorplan.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/scan_swap.tcl)

$(LAYOUT)/place.sha: $(LAYOUT)/scan.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/place.tcl $(SDC_FILES))

$(LAYOUT)/stitch.sha: $(LAYOUT)/place.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/scan_stitch.tcl)

$(LAYOUT)/cts.sha: $(LAYOUT)/stitch.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/cts.tcl $(SDC_FILES))

$(LAYOUT)/groute.sha: $(LAYOUT)/cts.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/groute.tcl $(SDC_FILES))

$(LAYOUT)/route.sha: $(LAYOUT)/groute.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/route.tcl $(SDC_FILES))

$(LAYOUT)/report.sha: $(LAYOUT)/route.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/report.tcl tools/layout.tcl $(SDC_FILES))

$(LAYOUT)/final.sha: $(LAYOUT)/route.odb FORCE
	$(call stamp,$< $(LAYOUT_SETUP) flow/finish.tcl flow/stream.py)

# Synthesis
$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	@echo "flow: synthesis"
	env THREADS=$(THREADS) SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/decoupage_func.sdc \
	  SYNTH_REPORTS=$(SYNTH)/reports SYNTH_NETLIST=$@ $(synthesize) > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }

# Bond pad views
# The bond pad is metal alone, so its netlist for LVS is an empty subcircuit with its one pin
$(BOND_PAD_VIEWS)/$(BOND_PAD).lef $(BOND_PAD_VIEWS)/$(BOND_PAD).gds $(BOND_PAD_VIEWS)/$(BOND_PAD).lib $(BOND_PAD_VIEWS)/$(BOND_PAD).spice &: flow/bond_pad.py
	@mkdir -p $(BOND_PAD_VIEWS)
	klayout -zz -r flow/bond_pad.py -rd cell_name=$(BOND_PAD) -rd lef=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef \
	  -rd gds=$(BOND_PAD_VIEWS)/$(BOND_PAD).gds -rd lib=$(BOND_PAD_VIEWS)/$(BOND_PAD).lib > $(BOND_PAD_VIEWS)/bond_pad.log 2>&1 \
	  || { tail -20 $(BOND_PAD_VIEWS)/bond_pad.log; exit 1; }
	printf '.subckt %s pad\n.ends\n' $(BOND_PAD) > $(BOND_PAD_VIEWS)/$(BOND_PAD).spice

# Floorplan, pads, macros and power grid
$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.sha
	@echo "flow: floorplan"
	env $(STAGE_ENV) NETLIST=$(SYNTH)/$(TOP).v BOND_PAD_LEF=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef $(call layout,flow/floorplan.tcl) > $(LAYOUT)/floorplan.log 2>&1 || { tail -20 $(LAYOUT)/floorplan.log; exit 1; }

# Scan flops
$(LAYOUT)/scan.odb: $(LAYOUT)/scan.sha
	@echo "flow: scan flop swap"
	env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/floorplan.odb $(call layout,flow/scan_swap.tcl) > $(LAYOUT)/scan.log 2>&1 || { tail -20 $(LAYOUT)/scan.log; exit 1; }

# Global placement
$(LAYOUT)/place.odb: $(LAYOUT)/place.sha
	@echo "flow: placement"
	env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/scan.odb $(call layout,flow/place.tcl) > $(LAYOUT)/place.log 2>&1 || { tail -20 $(LAYOUT)/place.log; exit 1; }

# Scan chains
$(LAYOUT)/stitch.odb: $(LAYOUT)/stitch.sha
	@echo "flow: scan stitching"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/place.odb $(call layout,flow/scan_stitch.tcl) > $(LAYOUT)/stitch.log 2>&1 || { tail -20 $(LAYOUT)/stitch.log; exit 1; }

# Clock trees and timing repair
$(LAYOUT)/cts.odb: $(LAYOUT)/cts.sha
	@echo "flow: clock trees"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/stitch.odb $(call layout,flow/cts.tcl) > $(LAYOUT)/cts.log 2>&1 || { tail -20 $(LAYOUT)/cts.log; exit 1; }

# Global routing, antennas and fill cells
$(LAYOUT)/groute.odb: $(LAYOUT)/groute.sha
	@echo "flow: global routing"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/cts.odb $(call layout,flow/groute.tcl) > $(LAYOUT)/groute.log 2>&1 || { tail -20 $(LAYOUT)/groute.log; exit 1; }

# Detailed routing
$(LAYOUT)/route.odb: $(LAYOUT)/route.sha
	@echo "flow: detailed routing"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/groute.odb $(call layout,flow/route.tcl) > $(LAYOUT)/route.log 2>&1 || { tail -20 $(LAYOUT)/route.log; exit 1; }

# Routed timing of every mode at sign-off's slow and fast corners
$(REPORTS)/route_timing.tsv: $(LAYOUT)/report.sha
	@echo "flow: routed timing"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/route.odb $(call layout,flow/report.tcl) > $(LAYOUT)/report.log 2>&1 || { tail -20 $(LAYOUT)/report.log; exit 1; }
	@grep '^report:' $(LAYOUT)/report.log

# Final DEF and netlist
$(LAYOUT)/final.def: $(LAYOUT)/final.sha
	@echo "flow: final views"
	env $(LATE_ENV) DESIGN_DB=$(LAYOUT)/route.odb $(call layout,flow/finish.tcl) > $(LAYOUT)/finish.log 2>&1 || { tail -20 $(LAYOUT)/finish.log; exit 1; }

# Database for OpenROAD and sign-off
$(LAYOUT)/final.odb: $(LAYOUT)/final.def $(BOND_PAD_VIEWS)/$(BOND_PAD).lef
	@echo "flow: database for OpenROAD"
	env DEF=$< DATABASE=$@ BOND_PAD_LEF=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef $(call openroad,flow/export.tcl) > $(LAYOUT)/export.log 2>&1 || { tail -20 $(LAYOUT)/export.log; exit 1; }

# GDS with seal ring and metal fill
$(LAYOUT)/gds.sha: $(LAYOUT)/final.def $(BOND_PAD_VIEWS)/$(BOND_PAD).lef $(BOND_PAD_VIEWS)/$(BOND_PAD).gds FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/stream.py flow/fill.py tools/tools.mk)

$(LAYOUT)/final.gds: $(LAYOUT)/gds.sha
	@echo "flow: GDS"
	$(call stream,$(LAYOUT)/final.def,$(LAYOUT)/unsealed.gds) > $(LAYOUT)/gds.log 2>&1 || { tail -20 $(LAYOUT)/gds.log; exit 1; }
	$(call seal,$(LAYOUT)/unsealed.gds,$(LAYOUT)/final.def,$(LAYOUT)/sealed.gds) >> $(LAYOUT)/gds.log 2>&1 || { tail -20 $(LAYOUT)/gds.log; exit 1; }
	$(call fill,$(LAYOUT)/sealed.gds,$@) >> $(LAYOUT)/gds.log 2>&1 || { tail -20 $(LAYOUT)/gds.log; exit 1; }

# Layout pictures
# The clock tree's picture shows the routed clock nets in red and their buffers in black, over the macros and pads.
# The gated clock tree's picture draws the nets from CLK_CORE to the clock gates in red, those from another clock root in orange, the gates in black and the nets below them in blue.
picture: doc/layout.png doc/clock_tree.png doc/gated_clock_tree.png
doc/layout.png: $(LAYOUT)/final.gds flow/picture.py
	@echo "flow: layout picture"
	$(call picture,$<,$@) > $(LAYOUT)/picture.log 2>&1 || { tail -20 $(LAYOUT)/picture.log; exit 1; }
doc/clock_tree.png: $(LAYOUT)/final.def flow/clock_picture.py
	@echo "flow: clock tree picture"
	klayout -zz -r flow/clock_picture.py -rd routed_def=$< -rd output=$@ -rd lefs="$(STREAM_LEFS)" > $(LAYOUT)/clock_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/clock_picture.log; exit 1; }
doc/gated_clock_tree.png: $(LAYOUT)/final.def flow/gated_clock_picture.py
	@echo "flow: gated clock tree picture"
	klayout -zz -r flow/gated_clock_picture.py -rd routed_def=$< -rd output=$@ -rd lefs="$(STREAM_LEFS)" > $(LAYOUT)/gated_clock_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/gated_clock_picture.log; exit 1; }

# Sign-off timing between layouts
signoff-timing: $(LAYOUT)/final.odb
	signoff run signoff/decoupage.toml --only slack,electrical --out $(BUILD)/signoff-timing

# Continuous integration through global placement
# Each mode's constraints are read on the placed design, which must leave no endpoint untimed and no constraint unmatched. The chains are stitched too, which takes seconds, so that the check holds their lengths.
flow-ci: place stitch
	@for mode in func shift mbist; do \
	  echo "flow-ci: constraints of mode $$mode"; \
	  env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/place.odb MODES=$$mode MODE=$$mode \
	    $(call layout,scripts/check_constraints.tcl) > $(REPORTS)/constraints_$$mode.log 2>&1 \
	    || { tail -20 $(REPORTS)/constraints_$$mode.log; exit 1; }; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(REPORTS)/constraints_$$mode.log; then \
	    echo "flow-ci: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  grep 'check:' $(REPORTS)/constraints_$$mode.log; \
	done
	@echo "flow-ci: floorplan and scan targets"
	@env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/stitch.odb $(call layout,scripts/check_floorplan.tcl) > $(REPORTS)/check_floorplan.log 2>&1 \
	  || { grep -E 'check:' $(REPORTS)/check_floorplan.log; tail -5 $(REPORTS)/check_floorplan.log; exit 1; }
	@grep -E 'check:' $(REPORTS)/check_floorplan.log
	@echo "flow-ci: passed"

# Tool versions
tool-versions:
	@$(print_tool_versions)

.DELETE_ON_ERROR:
FORCE:
.PHONY: synth floorplan place stitch cts groute route final picture signoff-timing flow-ci tool-versions FORCE
