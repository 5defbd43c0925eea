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

# Power and drop at the slow and fast corners
# The sign-off run analyses the drop at the typical corner, so power and drop are also analysed at the other two, in
# configurations that include the sign-off configuration and name the corner. The current density check then reads
# each corner's own segment currents.
POWER_CORNERS := slow_1p08V_125C=1.08=3.0 fast_1p32V_m40C=1.32=3.6
corner-power: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	@for entry in $(POWER_CORNERS); do \
	  corner=$${entry%%=*}; \
	  printf 'include = ["%s"]\n\n[power]\ncorner = "%s"\n' $(SIGNOFF_CONFIG) $$corner > $(SUPPLY_DIR)/decoupage_$$corner.toml; \
	  echo "supply: power and drop at $$corner"; \
	  signoff run $(SUPPLY_DIR)/decoupage_$$corner.toml --only power,ir --out $(BUILD)/signoff/power_$$corner \
	    > $(SUPPLY_DIR)/power_$$corner.log 2>&1 || { tail -20 $(SUPPLY_DIR)/power_$$corner.log; exit 1; }; \
	  grep -E '^(PASS|FAIL) +(power|ir)' $(SUPPLY_DIR)/power_$$corner.log; \
	done

# Current density of the supply grid
# Every supply segment and via of each corner's drop analysis is compared with the technology LEF's limits.
CURRENT_DENSITY_CORNERS := typ_1p20V_25C=1.20=3.3=$(SIGNOFF_RUN) \
  $(foreach entry,$(POWER_CORNERS),$(entry)=$(BUILD)/signoff/power_$(firstword $(subst =, ,$(entry))))
CURRENT_DENSITY_ARGUMENTS = --lef $(PLATFORM)/lef/sg13g2_tech.lef --pad-cells VDD=sg13g2_IOPadVdd VSS=sg13g2_IOPadVss
current-density: $(LAYOUT)/final.def
	@mkdir -p $(SUPPLY_DIR)
	env DEF=$< BOND_PAD_LEF=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef OUTPUT=$(SUPPLY_DIR)/shapes.tsv $(call layout,scripts/supply_shapes.tcl) > $(SUPPLY_DIR)/shapes.log 2>&1 \
	  || { tail -20 $(SUPPLY_DIR)/shapes.log; exit 1; }
	python3 scripts/current_density.py --corners $(CURRENT_DENSITY_CORNERS) --shapes $(SUPPLY_DIR)/shapes.tsv $(CURRENT_DENSITY_ARGUMENTS) \
	  --joins $(LAYOUT)/joins.tsv --output $(SUPPLY_DIR)/current_density.txt > $(SUPPLY_DIR)/current_density.log 2>&1 \
	  || { tail -20 $(SUPPLY_DIR)/current_density.log; exit 1; }
	@grep -E '^current density: corner|every segment' $(SUPPLY_DIR)/current_density.log

# A fast corner table in which the first TopMetal2 segment that carries over 1 mA carries 1 A must fail the current
# density check
CURRENT_DENSITY_FAST := $(BUILD)/signoff/power_fast_1p32V_m40C
current-density-bad:
	@rm -rf $(SUPPLY_DIR)/bad && mkdir -p $(SUPPLY_DIR)/bad/ir
	ln -s $(abspath $(CURRENT_DENSITY_FAST))/report.json $(SUPPLY_DIR)/bad/report.json
	cd $(SUPPLY_DIR)/bad/ir && for file in $(abspath $(CURRENT_DENSITY_FAST))/ir/*; do ln -s $$file; done && rm VDD.current.csv
	awk -F, 'BEGIN { OFS = "," } NR > 1 && $$1 == "TopMetal2" && $$7 + 0 > 0.001 && !done { $$7 = "1.0"; done = 1 } { print }' \
	  $(CURRENT_DENSITY_FAST)/ir/VDD.current.csv > $(SUPPLY_DIR)/bad/ir/VDD.current.csv
	@if python3 scripts/current_density.py --corners typ_1p20V_25C=1.20=3.3=$(SIGNOFF_RUN) fast_1p32V_m40C=1.32=3.6=$(SUPPLY_DIR)/bad \
	  --shapes $(SUPPLY_DIR)/shapes.tsv $(CURRENT_DENSITY_ARGUMENTS) --nets VDD --output $(SUPPLY_DIR)/bad.txt > $(SUPPLY_DIR)/bad.log 2>&1; then \
	  echo "current density: a segment of 1 A passed"; exit 1; fi
	@grep -E 'over its limit|^current density: [0-9]+ segments' $(SUPPLY_DIR)/bad.log
	@echo "current density: the table with a segment of 1 A failed, as it must"
