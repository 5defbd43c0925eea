# Power baseline of release 1.2

POWER_DIR := build/power_baseline
# Release 1.2's sign-off run, as make releases rebuilds it
POWER_RUN := build/releases/tree/build/eco/work/signoff/decoupage_1_2
POWER_RTL_COMMIT := 038542b
POWER_THREADS := 2
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_RTL = $(shell git show $(POWER_RTL_COMMIT):design.json | python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')
POWER_TB := tb/decoupage_tb.sv tb/sram_256x16_model.sv tb/sram_512x64_model.sv
POWER_BIN := $(POWER_DIR)/verilator/Vdecoupage_tb

.PHONY: power-baseline power-baseline-bad

# Take the RTL and bench of the commit, because rtl/ moves on under release 2.0
$(POWER_DIR)/source.stamp:
	@echo "power baseline: RTL and bench of $(POWER_RTL_COMMIT)"
	@mkdir -p $(POWER_DIR)/rtl $(POWER_DIR)/tb
	@set -e; for file in $(POWER_RTL) $(POWER_TB); do git show $(POWER_RTL_COMMIT):$$file > $(POWER_DIR)/$$file; done
	@touch $@

# Give the signal pads a direction, as the bench does, because Verilator refuses an inout pad on an input port
$(POWER_DIR)/kit/sg13g2_io.v: $(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v
	@mkdir -p $(@D)
	awk '/^module /{name = $$2} /inout[ \t]+pad;/{if (name ~ /^sg13g2_IOPadIn/) sub(/inout/, "input"); else if (name ~ /^sg13g2_IOPadOut/) sub(/inout/, "output")} {print}' $< > $@

$(POWER_DIR)/counters.sv: scripts/power_baseline.py
	@mkdir -p $(@D)
	python3 scripts/power_baseline.py counters $@

# Build the bench with the group counters bound into the core
$(POWER_BIN): $(POWER_DIR)/source.stamp $(POWER_DIR)/kit/sg13g2_io.v $(POWER_DIR)/counters.sv
	@echo "power baseline: building the bench with Verilator"
	cd $(POWER_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(POWER_THREADS) \
	  --top-module decoupage_tb -Mdir verilator -o Vdecoupage_tb \
	  kit/sg13g2_io.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	  tb/sram_256x16_model.sv tb/sram_512x64_model.sv $(POWER_RTL) tb/decoupage_tb.sv counters.sv \
	  > verilator_build.log 2>&1 || (tail -40 verilator_build.log; exit 1)

# Run the workload from the project's root, where the bench finds its cases
$(POWER_DIR)/workload.log: $(POWER_BIN)
	@echo "power baseline: workload run"
	$(POWER_BIN) +test=workload +period_ns=8.474 > $@ 2>&1 || (tail -20 $@; exit 1)
	@grep -q '^BENCH PASS' $@ || (echo "power baseline: the workload run did not pass"; exit 1)

power-baseline: $(POWER_DIR)/workload.log
	python3 scripts/power_baseline.py tables --run $(POWER_RUN) --counts $(POWER_DIR)/workload.log \
	  --manifest runs/manifest_1_2.sha256 --manifest runs/manifest_1_1.sha256 --output $(POWER_DIR)/tables.rst

# Remove the leakage column from a copy of the instance table, which must fail
power-baseline-bad: $(POWER_DIR)/workload.log
	@mkdir -p $(POWER_DIR)/bad/power
	@cut -f1-4,6 $(POWER_RUN)/power/instances.tsv > $(POWER_DIR)/bad/power/instances.tsv
	@cp $(POWER_RUN)/report.json $(POWER_DIR)/bad/report.json
	@mkdir -p $(POWER_DIR)/bad/activity $(POWER_DIR)/bad/layout
	@ln -sf $(abspath $(POWER_RUN))/activity/activity.tcl $(POWER_DIR)/bad/activity/activity.tcl
	@ln -sf $(abspath $(POWER_RUN))/layout/final.v $(POWER_DIR)/bad/layout/final.v
	@if python3 scripts/power_baseline.py tables --run $(POWER_DIR)/bad --counts $(POWER_DIR)/workload.log \
	  --manifest runs/manifest_1_2.sha256 --manifest runs/manifest_1_1.sha256 --output $(POWER_DIR)/bad/tables.rst; then \
	  echo "power baseline: the table without its leakage column passed"; exit 1; \
	else echo "power baseline: the table without its leakage column failed, as it must"; fi
