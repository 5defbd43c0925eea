# Release 1.2: slotted TopMetal2 supply joins, as a metal-only change of release 1.1

# The layout and its sign-off run stand in release 1.1's work folder, which the patched copy sees as its build folder
R12_LAYOUT := $(ECO_WORK)/flow_1_2
R12_CONFIG := signoff/decoupage_1_2.toml
R12_EXTRA_CONFIG := signoff/decoupage_1_2_extra.toml
R12_SIGNOFF := $(ECO_WORK)/signoff/decoupage_1_2
R12_EXTRA_SIGNOFF := $(ECO_WORK)/signoff/decoupage_1_2_extra
R12_STAGE_ENV := THREADS=$(THREADS) RESULTS=$(R12_LAYOUT) REPORTS=$(R12_LAYOUT)/reports BOND_PADS=$(BOND_PADS) MODES=func
R12_FINISH = $(MAKE) --no-print-directory -o $(R12_LAYOUT)/route.odb LAYOUT=$(R12_LAYOUT) ECO_FINISHING=1

.PHONY: r12-layout r12-signoff r12-drc-extra r12-drc-extra-run r12-shapes r12-shapes-bad current-density r12-handoff

# Slotted joins
# flow/slotted_joins.tcl edits release 1.1's routed database. The final views, database and GDS then come from the
# release 1.0 rules, run on release 1.2's folder, and the supply feed points from the strips that the stage drew.
ifndef ECO_FINISHING
$(R12_LAYOUT)/joins.sha: $(ECO_LAYOUT)/route.odb FORCE
	$(call stamp,$(ECO_LAYOUT)/route.odb $(LAYOUT_SETUP) flow/slotted_joins.tcl)

$(R12_LAYOUT)/route.odb: $(R12_LAYOUT)/joins.sha
	@echo "release 1.2: slotting the north VDD joins of release 1.1"
	@mkdir -p $(R12_LAYOUT)/reports
	env $(R12_STAGE_ENV) DESIGN_DB=$(ECO_LAYOUT)/route.odb $(call layout,flow/slotted_joins.tcl) > $(R12_LAYOUT)/joins.log 2>&1 \
	  || { tail -20 $(R12_LAYOUT)/joins.log; exit 1; }
	@grep '^slotted joins:' $(R12_LAYOUT)/joins.log

$(R12_LAYOUT)/feed_points.toml: $(R12_LAYOUT)/route.odb scripts/feed_points.py $(ECO_CONFIG)
	python3 scripts/feed_points.py --config $(ECO_CONFIG) --joins $(R12_LAYOUT)/joins.tsv --net VDD --output $@
endif

r12-layout: $(R12_LAYOUT)/route.odb $(R12_LAYOUT)/feed_points.toml
	$(R12_FINISH) $(R12_LAYOUT)/final.gds $(R12_LAYOUT)/final.odb

# Shapes that differ from release 1.1
# Only TopMetal2 may differ, on VDD at the three joins, and TopMetal2 fill near them. A copy of release 1.2's GDS with
# one more Metal5 shape must fail the same comparison. No supply wire may be wider than 30 um both ways, which release
# 1.1's joins are.
R12_SHAPES := $(R12_LAYOUT)/shapes
r12-shapes: eco-layout r12-layout
	@mkdir -p $(R12_SHAPES)
	klayout -zz -r scripts/layout_difference.py -rd before_def=$(ECO_LAYOUT)/final.def -rd after_def=$(R12_LAYOUT)/final.def \
	  -rd before_gds=$(ECO_LAYOUT)/final.gds -rd after_gds=$(R12_LAYOUT)/final.gds -rd joins_table=$(R12_LAYOUT)/joins.tsv \
	  -rd output=$(R12_SHAPES)/difference.txt > $(R12_SHAPES)/difference.log 2>&1 \
	  || { tail -30 $(R12_SHAPES)/difference.log; exit 1; }
	@grep '^difference:' $(R12_SHAPES)/difference.log
	python3 scripts/supply_shapes.py --def $(R12_LAYOUT)/final.def --output $(R12_SHAPES)/supply_widths.tsv

r12-shapes-bad: eco-layout r12-layout
	@mkdir -p $(R12_SHAPES)
	klayout -zz -r scripts/extra_shape.py -rd input=$(R12_LAYOUT)/final.gds -rd output=$(R12_SHAPES)/extra_metal5.gds \
	  -rd layer=67/0 > $(R12_SHAPES)/extra_metal5.log 2>&1 || { tail -20 $(R12_SHAPES)/extra_metal5.log; exit 1; }
	@if klayout -zz -r scripts/layout_difference.py -rd before_def=$(ECO_LAYOUT)/final.def -rd after_def=$(R12_LAYOUT)/final.def \
	  -rd before_gds=$(ECO_LAYOUT)/final.gds -rd after_gds=$(R12_SHAPES)/extra_metal5.gds -rd joins_table=$(R12_LAYOUT)/joins.tsv \
	  -rd output=$(R12_SHAPES)/difference_bad.txt > $(R12_SHAPES)/difference_bad.log 2>&1; then \
	  echo "release 1.2: the comparison passed a GDS with an extra Metal5 shape"; exit 1; fi
	@grep '^difference:' $(R12_SHAPES)/difference_bad.log
	@echo "release 1.2: the comparison failed the GDS with an extra Metal5 shape, as it must"
	@if python3 scripts/supply_shapes.py --def $(ECO_LAYOUT)/final.def --output $(R12_SHAPES)/supply_widths_1_1.tsv; then \
	  echo "release 1.2: the supply widths passed release 1.1's unslotted joins"; exit 1; fi
	@echo "release 1.2: the supply widths failed release 1.1's unslotted joins, as they must"

# Sign-off of release 1.2
# The sign-off command runs in the patched copy, as for release 1.1, with release 1.1's routed database as its frozen start.
R12_OWN_CHECKS := r12-shapes r12-shapes-bad r12-corner-power current-density current-density-bad
r12-signoff: eco r12-layout
	@status=0; \
	( cd $(ECO_TREE) && signoff run $(R12_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/decoupage_1_2 ) || status=1; \
	for check in $(R12_OWN_CHECKS); do \
	  echo "release 1.2: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "release 1.2: own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Extra rule decks on release 1.2
# A release run of this size leaves the kit's extra decks out, so the drc check runs here alone, without --release, in a
# configuration of its own. Its report may hold no failed rule but Pad.dR, which stands in signoff/pending.
R12_DRC_THREADS ?= 4
r12-drc-extra: r12-layout
	$(MAKE) --no-print-directory r12-drc-extra-run

# The run alone, with no prerequisite, so that make signoff can start it beside its other work
r12-drc-extra-run:
	( cd $(ECO_TREE) && signoff run $(R12_EXTRA_CONFIG) --only drc -j $(R12_DRC_THREADS) --out build/signoff/decoupage_1_2_extra ) \
	  > $(R12_LAYOUT)/drc_extra.log 2>&1 || { tail -20 $(R12_LAYOUT)/drc_extra.log; exit 1; }
	python3 scripts/extra_deck_result.py --report $(R12_EXTRA_SIGNOFF)/report.json --allow Pad.dR --absent Slt.c.TM2

# Power at the slow and fast corners
# The drop analysis runs at the typical corner, so release 1.2's power is also measured at the other two, in
# configurations that include release 1.2's and name the corner. The current density check scales to the corner that
# draws the most.
R12_POWER_CORNERS := slow_1p08V_125C=1.08=3.0 fast_1p32V_m40C=1.32=3.6
r12-corner-power: r12-layout eco
	@mkdir -p $(ECO_WORK)/current_scale
	@for entry in $(R12_POWER_CORNERS); do \
	  corner=$${entry%%=*}; \
	  printf 'include = ["%s"]\n\n[power]\ncorner = "%s"\n' $(R12_CONFIG) $$corner \
	    > $(ECO_WORK)/current_scale/decoupage_1_2_$$corner.toml; \
	  echo "release 1.2: power at $$corner"; \
	  ( cd $(ECO_TREE) && signoff run build/current_scale/decoupage_1_2_$$corner.toml --only power \
	    --out build/signoff/power_$$corner ) > $(ECO_WORK)/current_scale/power_$$corner.log 2>&1 \
	    || { tail -20 $(ECO_WORK)/current_scale/power_$$corner.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) +power' $(ECO_WORK)/current_scale/power_$$corner.log; \
	done

# Current density of the supply grid
# Each release's sign-off run leaves its drop analysis's currents of every supply segment and via, which are scaled to
# the corner that draws the most and compared with the technology LEF's limits.
CURRENT_DENSITY_CORNERS := typ_1p20V_25C=1.20=3.3=$(R12_SIGNOFF)/report.json \
  $(foreach entry,$(R12_POWER_CORNERS),$(entry)=$(ECO_WORK)/signoff/power_$(firstword $(subst =, ,$(entry)))/report.json)
CURRENT_DENSITY_RUNS := release_1_0=$(BUILD)/signoff/decoupage=$(LAYOUT)/final.def \
  release_1_1=$(ECO_WORK)/signoff/decoupage_eco=$(ECO_LAYOUT)/final.def \
  release_1_2=$(R12_SIGNOFF)=$(R12_LAYOUT)/final.def
current-density:
	@mkdir -p $(BUILD)/current_density
	@for run in $(CURRENT_DENSITY_RUNS); do \
	  name=$${run%%=*}; rest=$${run#*=}; folder=$${rest%%=*}; def=$${rest#*=}; \
	  echo "current density: $$name from $$folder"; \
	  env DEF=$$def OUTPUT=$(BUILD)/current_density/$$name.shapes.tsv $(call layout,scripts/supply_shapes.tcl) \
	    > $(BUILD)/current_density/$$name.shapes.log 2>&1 || { tail -20 $(BUILD)/current_density/$$name.shapes.log; exit 1; }; \
	  python3 scripts/current_density.py --signoff $$folder --shapes $(BUILD)/current_density/$$name.shapes.tsv \
	    --lef $(PLATFORM)/lef/sg13g2_tech.lef --corners $(CURRENT_DENSITY_CORNERS) \
	    --pad-cells VDD=sg13g2_IOPadVdd VSS=sg13g2_IOPadVss \
	    $$( [ $$name = release_1_2 ] && echo --joins $(R12_LAYOUT)/joins.tsv ) \
	    --output $(BUILD)/current_density/$$name.txt > $(BUILD)/current_density/$$name.log 2>&1 \
	    || { tail -20 $(BUILD)/current_density/$$name.log; exit 1; }; \
	  grep -E 'scaled|worst [0-9.]+ of|pads feed|within its limit' $(BUILD)/current_density/$$name.log; \
	done

# A table in which the first TopMetal2 segment of release 1.2 that carries over 1 mA carries 1 A must fail the current
# density check
current-density-bad:
	@rm -rf $(BUILD)/current_density/bad && mkdir -p $(BUILD)/current_density/bad/ir
	cd $(BUILD)/current_density/bad/ir && for file in $(abspath $(R12_SIGNOFF))/ir/*; do ln -s $$file; done && rm VDD.current.csv
	awk -F, 'BEGIN { OFS = "," } NR > 1 && $$1 == "TopMetal2" && $$7 + 0 > 0.001 && !done { $$7 = "1.0"; done = 1 } { print }' \
	  $(R12_SIGNOFF)/ir/VDD.current.csv > $(BUILD)/current_density/bad/ir/VDD.current.csv
	@if python3 scripts/current_density.py --signoff $(BUILD)/current_density/bad --shapes $(BUILD)/current_density/release_1_2.shapes.tsv \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef --corners $(CURRENT_DENSITY_CORNERS) --pad-cells VDD=sg13g2_IOPadVdd VSS=sg13g2_IOPadVss \
	  --nets VDD --output $(BUILD)/current_density/bad.txt > $(BUILD)/current_density/bad.log 2>&1; then \
	  echo "current density: a segment of 1 A passed"; exit 1; fi
	@grep -E 'over its limit|^current density: [0-9]+ segments' $(BUILD)/current_density/bad.log
	@echo "current density: the table with a segment of 1 A failed, as it must"

.PHONY: r12-corner-power current-density-bad

# Hand-off views of release 1.2
r12-handoff: r12-layout
	$(R12_FINISH) handoff HANDOFF=$(BUILD)/handoff_1_2 HANDOFF_SIGNOFF=$(R12_SIGNOFF) HANDOFF_LABEL="release 1.2"

# Picture of the middle north VDD pad's slotted join, for the README
r12-picture: doc/slotted_join.png
doc/slotted_join.png: $(R12_LAYOUT)/final.gds $(R12_LAYOUT)/joins.tsv flow/join_picture.py
	klayout -zz -r flow/join_picture.py -rd gds=$< -rd joins=$(R12_LAYOUT)/joins.tsv -rd pad=u_pad_vdd_north_middle -rd output=$@ \
	  -rd layer_properties=$(PLATFORM)/sg13g2.lyp > $(R12_LAYOUT)/join_picture.log 2>&1 || { tail -20 $(R12_LAYOUT)/join_picture.log; exit 1; }

.PHONY: r12-picture
