# Equivalence check of the placed netlist against the RTL

# The checker refuses paths through a symbolic link and inputs in its own folder, so it runs in the real build folder with its inputs one level down.
EQUIV_DIR = $(realpath $(BUILD))/equiv
# Pads are read as plain functions, since a pad cell from its Liberty is a box and would hide the constant on SCAN_EN.
EQUIV_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: equiv-ci

# Prove the placed netlist equal to the RTL in functional mode
# Scan flops are swapped in but not stitched, so the proof holds SCAN_EN low; both clocks are listed, which needs the glitch rule off.
equiv-ci: $(LAYOUT)/place.odb
	@echo "equiv: writing the placed netlist"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	env $(STAGE_ENV) DESIGN_DB=$(LAYOUT)/place.odb NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(call layout,scripts/write_netlist.tcl) > $(EQUIV_DIR)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	@echo "equiv: writing the RTL reference"
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  --lib $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib -o $(EQUIV_DIR)/in/ref.v \
	  --findings $(EQUIV_DIR)/in/findings.txt $(abspath $(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp -r $(realpath $(SYNTH))/stages $(EQUIV_DIR)/in/stages
	cp scripts/equivalence_pads.v $(EQUIV_DIR)/in/pads.v
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/pads.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files:" \
	  $(foreach lib,$(EQUIV_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [CLK_CORE, VIN_CLK]" \
	  "control_rule: off" \
	  "constants: {SCAN_EN: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	@echo "equiv: proving"
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; grep 'Verdict' run.log; exit $$status
