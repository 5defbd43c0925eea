# Top-level bench

BENCH_DIR := build/bench
BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_TOP := decoupage_tb
BENCH_PERIOD_NS := 8.474
BENCH_THREADS := 2
BENCH_TESTS := workload reset_pin reset_core reset_pixel packets overrun extremes fifo_full bank_invalidate mbist
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_TB := tb/decoupage_tb.sv

# Kit models
# The pad models declare their pad pin inout, which Verilator refuses on an input port, so the bench reads a copy with the direction of each signal pad.
BENCH_PADS := $(BENCH_DIR)/kit/sg13g2_io.v
BENCH_MODELS := $(BENCH_PADS) \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
  $(BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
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
	@for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/verilator/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_VERILATOR_BIN) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "bench: verilator %-16s %s %6.1f s\n" $$test $$verdict $$seconds | tee -a $(BENCH_DIR)/verilator/summary.txt; \
	done

$(BENCH_DIR)/simulator/files.f: $(BENCH_SOURCES) design.json
	@mkdir -p $(@D)
	@printf "%s\n" $(BENCH_SOURCES) > $@

bench-simulator: $(BENCH_DIR)/simulator/files.f
	@test -n '$(value simulate)' || (echo "bench: the simulator's command line, simulate, is missing from tools/tools.mk"; exit 1)
	@mkdir -p $(BENCH_DIR)/simulator/logs
	@: > $(BENCH_DIR)/simulator/summary.txt
	@for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/simulator/logs/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(call simulate,$(BENCH_DIR)/simulator/files.f,$(BENCH_TOP),$(BENCH_DIR)/simulator/work,+test=$$test +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(awk "BEGIN {print $$(date +%s.%N) - $$start}"); \
	  if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  printf "bench: simulator %-16s %s %6.1f s\n" $$test $$verdict $$seconds | tee -a $(BENCH_DIR)/simulator/summary.txt; \
	done
