# Scan chain and port clock checks

SCAN_DIR := build/dft
SCAN_NETLIST ?= build/flow/stitch.v
SCAN_CHAINS ?= build/flow/scan_chains.txt
SCAN_SEED ?= 1
SCAN_WORK ?= $(SCAN_DIR)/scan

# The routed DEF, or before routing ends a DEF written from the clock tree stage's database
PORT_CLOCKS_DEF ?= $(firstword $(wildcard build/flow/final.def) $(SCAN_DIR)/cts.def)
PORT_CLOCKS_SDC ?= constraints/decoupage_func.sdc
PORT_CLOCKS_WORK ?= $(SCAN_DIR)/port_clocks

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif

.PHONY: scan-check scan-sim port-clocks

# Shift and capture through the chains
# check_scan.py writes the bench and the file list, and runs scan-sim once.
scan-check:
	python3 scripts/check_scan.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --seed $(SCAN_SEED) --work $(SCAN_WORK) $(SCAN_OPTIONS)

scan-sim:
	@test -n '$(value simulate)' || (echo "scan: the simulator's command line, simulate, is missing from tools/tools.mk"; exit 1)
	$(call simulate,$(SCAN_LIST),scan_tb,$(SCAN_CACHE),$(SCAN_PLUSARGS))

# Clock arrival at the port registers
port-clocks: THREADS := 2
port-clocks:
	@mkdir -p $(SCAN_DIR)
	@if [ "$(PORT_CLOCKS_DEF)" = "$(SCAN_DIR)/cts.def" ]; then $(MAKE) --no-print-directory -f scan.mk $(SCAN_DIR)/cts.def; fi
	env BOND_PAD_LEF=$(BOND_PAD_VIEWS)/$(BOND_PAD).lef PORT_CLOCKS_DEF=$(PORT_CLOCKS_DEF) PORT_CLOCKS_SDC=$(PORT_CLOCKS_SDC) PORT_CLOCKS_WORK=$(PORT_CLOCKS_WORK) \
	  PORT_CLOCKS_BOUND_NS="$(PORT_CLOCKS_BOUND_NS)" PORT_CLOCKS_DOCTOR="$(PORT_CLOCKS_DOCTOR)" \
	  $(call openroad,scripts/check_port_clocks.tcl) > $(PORT_CLOCKS_WORK).log 2>&1; \
	  status=$$?; grep -E '^port clocks:|Error' $(PORT_CLOCKS_WORK).log; exit $$status

# Write the clock tree stage's database as DEF, which OpenROAD reads
$(SCAN_DIR)/cts.def: build/flow/cts.odb
	@mkdir -p $(@D)
	@printf 'read_db %s\nwrite_def %s\n' $< $@ > $(SCAN_DIR)/cts_def.tcl
	@echo "port clocks: writing $@ from $<"
	$(call layout,$(SCAN_DIR)/cts_def.tcl) > $(SCAN_DIR)/cts_def.log 2>&1 || { tail -5 $(SCAN_DIR)/cts_def.log; exit 1; }
