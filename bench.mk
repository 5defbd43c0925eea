# Top-level bench

BENCH_DIR := build/bench
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_TOP := decoupage_tb
BENCH_PERIOD_NS := 8.474
BENCH_THREADS := 2
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := tb/decoupage_tb.sv

# Runs, one for each plusargs entry of design.json, with @ in place of spaces
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "@") for a in json.load(open("design.json"))["bench"]["plusargs"]))')
bench_run_args = $$(echo $(1) | tr '@' ' ')
bench_run_name = $$(echo $(1) | sed 's/^+//; s/@+/,/g')

# Kit models
# The pad models declare their pad pin inout, which Verilator refuses on an input port, so the bench reads a copy with the direction of each signal pad.
# The SRAMs use the bench's own models, which behave as the kit's and add a stuck cell on request.
BENCH_PADS := $(BENCH_DIR)/kit/sg13g2_io.v
BENCH_SRAM_MODELS := tb/sram_256x16_model.sv tb/sram_512x64_model.sv
BENCH_MODELS := $(BENCH_PADS) \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_SRAM_MODELS)
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB)

# Simulator command line
# The tools' fragment defines simulate: $(call simulate,FILE_LIST,TOP,WORK_DIR,PLUSARGS) builds if needed and runs once.
ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif

BENCH_VERILATOR_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-verilator bench-simulator

bench: bench-verilator bench-simulator
	@echo "bench: summary"
	@cat $(BENCH_DIR)/verilator/summary.txt $(BENCH_DIR)/simulator/summary.txt
	@! grep -q FAIL $(BENCH_DIR)/verilator/summary.txt $(BENCH_DIR)/simulator/summary.txt

$(BENCH_PADS): $(BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v
	@mkdir -p $(@D)
	awk '/^module /{name = $$2} /inout[ \t]+pad;/{if (name ~ /^sg13g2_IOPadIn/) sub(/inout/, "input"); else if (name ~ /^sg13g2_IOPadOut/) sub(/inout/, "output")} {print}' $< > $@

$(BENCH_VERILATOR_BIN): $(BENCH_SOURCES) design.json
	@echo "bench: building with Verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -j $(BENCH_THREADS) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator_build.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator_build.log; exit 1)

# Run every test and keep going after a failure
bench-verilator: $(BENCH_VERILATOR_BIN)
	@mkdir -p $(BENCH_DIR)/verilator/logs
	@: > $(BENCH_DIR)/verilator/summary.txt
	@for run in $(BENCH_RUNS); do \
	  name=$(call bench_run_name,$$run); \
	  log=$(BENCH_DIR)/verilator/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR_BIN) $(call bench_run_args,$$run) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "bench: verilator %-34s %s %6.1f s\n" $$name $$verdict $$seconds | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	done

$(BENCH_DIR)/simulator/files.f: $(BENCH_SOURCES) design.json
	@mkdir -p $(@D)
	@printf "%s\n" $(BENCH_SOURCES) > $@

bench-simulator: $(BENCH_DIR)/simulator/files.f
	@test -n '$(value simulate)' || (echo "bench: the simulator's command line, simulate, is missing from tools/tools.mk"; exit 1)
	@mkdir -p $(BENCH_DIR)/simulator/logs
	@: > $(BENCH_DIR)/simulator/summary.txt
	@for run in $(BENCH_RUNS); do \
	  name=$(call bench_run_name,$$run); \
	  log=$(BENCH_DIR)/simulator/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(BENCH_DIR)/simulator/files.f,$(BENCH_TOP),$(BENCH_DIR)/simulator/work,$(call bench_run_args,$$run) +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "bench: simulator %-34s %s %6.1f s\n" $$name $$verdict $$seconds | tee -a $(BENCH_DIR)/simulator/summary.txt; \
	done

# Reset X check
# check_reset_x.py writes the file lists and runs reset-x-sim once each for the RTL, the synthesized netlist and the
# routed netlist. reset-x-bad runs it on a copy of the routed netlist whose BIST_DONE flop has its reset pin tied off,
# and passes only if that copy fails on BIST_DONE.
RESET_X_DIR ?= build/reset_x
RESET_X_NETLIST ?= build/synth/decoupage.v
RESET_X_ROUTED ?= build/flow/final.v
.PHONY: reset-x reset-x-bad reset-x-sim

reset-x:
	python3 scripts/check_reset_x.py --netlist $(RESET_X_NETLIST) --routed $(RESET_X_ROUTED) --work $(RESET_X_DIR)

reset-x-bad:
	python3 scripts/check_reset_x.py --bad --routed $(RESET_X_ROUTED) --work $(RESET_X_DIR)

reset-x-sim:
	@test -n '$(value simulate)' || (echo "reset-x: the simulator's command line, simulate, is missing from tools/tools.mk"; exit 1)
	$(call simulate,$(RESET_X_LIST),reset_x_tb,$(RESET_X_WORK),)
