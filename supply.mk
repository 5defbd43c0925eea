# Supply grid checks on the routed layout

SUPPLY_DIR := $(BUILD)/supply
SIGNOFF_RUN := $(BUILD)/signoff/decoupage

.PHONY: supply-shapes supply-shapes-bad corner-power current-density current-density-bad

# Supply widths against the slit rules
# No supply wire may be wider than 30 um both ways. A copy of the DEF whose first VDD wire on TopMetal2 is 65 um wide,
# as the joins of releases 1.0 and 1.1 were, must fail.
supply-shapes: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	python3 scripts/supply_shapes.py --def $< --output $(SUPPLY_DIR)/supply_widths.tsv

supply-shapes-bad: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	awk '/^SPECIALNETS/ { special = 1 } special && /^ *- / { net = $$2 } \
	  special && net == "VDD" && !done && match($$0, /TopMetal2 [0-9]+ \+ SHAPE/) { sub(/TopMetal2 [0-9]+ /, "TopMetal2 65000 "); done = 1 } \
	  { print } END { if (!done) exit 1 }' $< > $(SUPPLY_DIR)/wide_join.def
	@if python3 scripts/supply_shapes.py --def $(SUPPLY_DIR)/wide_join.def --output $(SUPPLY_DIR)/supply_widths_bad.tsv; then \
	  echo "supply shapes: a VDD wire 65 um wide passed"; exit 1; fi
	@echo "supply shapes: the DEF with a VDD wire 65 um wide failed, as it must"

# Power at the slow and fast corners
# The drop analysis runs at the typical corner, so the power is also measured at the other two, in configurations that
# include the sign-off configuration and name the corner. The current density check scales to the corner that draws
# the most.
POWER_CORNERS := slow_1p08V_125C=1.08=3.0 fast_1p32V_m40C=1.32=3.6
corner-power: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	@for entry in $(POWER_CORNERS); do \
	  corner=$${entry%%=*}; \
	  printf 'include = ["%s"]\n\n[power]\ncorner = "%s"\n' $(SIGNOFF_CONFIG) $$corner > $(SUPPLY_DIR)/decoupage_$$corner.toml; \
	  echo "supply: power at $$corner"; \
	  signoff run $(SUPPLY_DIR)/decoupage_$$corner.toml --only power --out $(BUILD)/signoff/power_$$corner \
	    > $(SUPPLY_DIR)/power_$$corner.log 2>&1 || { tail -20 $(SUPPLY_DIR)/power_$$corner.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) +power' $(SUPPLY_DIR)/power_$$corner.log; \
	done

# Current density of the supply grid
# The sign-off run's drop analysis leaves the current of every supply segment and via, which is scaled to the corner
# that draws the most and compared with the technology LEF's limits.
CURRENT_DENSITY_CORNERS := typ_1p20V_25C=1.20=3.3=$(SIGNOFF_RUN)/report.json \
  $(foreach entry,$(POWER_CORNERS),$(entry)=$(BUILD)/signoff/power_$(firstword $(subst =, ,$(entry)))/report.json)
CURRENT_DENSITY_ARGUMENTS = --lef $(PLATFORM)/lef/sg13g2_tech.lef --corners $(CURRENT_DENSITY_CORNERS) \
  --pad-cells VDD=sg13g2_IOPadVdd VSS=sg13g2_IOPadVss
current-density: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	env DEF=$< BOND_PAD_LEF=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef OUTPUT=$(SUPPLY_DIR)/shapes.tsv $(call layout,scripts/supply_shapes.tcl) > $(SUPPLY_DIR)/shapes.log 2>&1 \
	  || { tail -20 $(SUPPLY_DIR)/shapes.log; exit 1; }
	python3 scripts/current_density.py --signoff $(SIGNOFF_RUN) --shapes $(SUPPLY_DIR)/shapes.tsv $(CURRENT_DENSITY_ARGUMENTS) \
	  --joins $(LAYOUT)/joins.tsv --output $(SUPPLY_DIR)/current_density.txt > $(SUPPLY_DIR)/current_density.log 2>&1 \
	  || { tail -20 $(SUPPLY_DIR)/current_density.log; exit 1; }
	@grep -E 'scaled|worst [0-9.]+ of|pads feed|within its limit' $(SUPPLY_DIR)/current_density.log

# A table in which the first TopMetal2 segment that carries over 1 mA carries 1 A must fail the current density check
current-density-bad:
	@rm -rf $(SUPPLY_DIR)/bad && mkdir -p $(SUPPLY_DIR)/bad/ir
	cd $(SUPPLY_DIR)/bad/ir && for file in $(abspath $(SIGNOFF_RUN))/ir/*; do ln -s $$file; done && rm VDD.current.csv
	awk -F, 'BEGIN { OFS = "," } NR > 1 && $$1 == "TopMetal2" && $$7 + 0 > 0.001 && !done { $$7 = "1.0"; done = 1 } { print }' \
	  $(SIGNOFF_RUN)/ir/VDD.current.csv > $(SUPPLY_DIR)/bad/ir/VDD.current.csv
	@if python3 scripts/current_density.py --signoff $(SUPPLY_DIR)/bad --shapes $(SUPPLY_DIR)/shapes.tsv $(CURRENT_DENSITY_ARGUMENTS) \
	  --nets VDD --output $(SUPPLY_DIR)/bad.txt > $(SUPPLY_DIR)/bad.log 2>&1; then \
	  echo "current density: a segment of 1 A passed"; exit 1; fi
	@grep -E 'over its limit|^current density: [0-9]+ segments' $(SUPPLY_DIR)/bad.log
	@echo "current density: the table with a segment of 1 A failed, as it must"
