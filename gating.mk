# Clock gating checks

GATING_DIR := $(abspath build/gating)
GATING_CHECKS = $(abspath $(sort $(wildcard formal/gating_*.sv)))
GATING_RUNS := $(words $(BENCH_RUNS))

# Checker instances
# Each bind line arms its checker once in every instance of its target module, or in the one instance that a
# hierarchical target names, so the count follows the checker files and the design. Only the bound checkers count,
# because a checker may hold checkers of its own. A bind line of another form fails the count.
GATING_HIERARCHY := $(GATING_DIR)/hierarchy.log
GATING_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
GATING_CELL_LIBS := $(BENCH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(BENCH_KIT)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib

define GATING_COUNT
import re, sys
hierarchy = open(sys.argv[1]).read()
used = set(re.findall(r"^Used module: *\\(\S+)$$", hierarchy, re.M))
expected, names, status = 0, set(), 0
for path in sys.argv[3:]:
    text = re.sub(r"//[^\n]*", "", open(path).read())
    for line in re.findall(r"^\s*bind\b[^;]*;", text, re.M):
        parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\))?"
        match = re.match(r"\s*bind\s+([\w.]+)\s+(\w+)\s*" + parameters + r"\s*(\w+)\s*\(", line)
        if not match:
            print("gating-checks: unparsed bind line in %s: %s" % (path, line.split("(")[0].strip()))
            status = 1
            continue
        target, checker, instance = match.groups()
        count = 1 if "." in target else sum(1 for name in used if name.split("$$")[0] == target)
        if count == 0:
            print("gating-checks: %s binds %s into %s, which the design lacks" % (path, checker, target))
            status = 1
        expected += count
        names.add(instance)
if status == 0 and expected:
    open(sys.argv[2], "w").write("%d\n%s\n" % (expected, "\n".join(sorted(names))))
sys.exit(status)
endef
export GATING_COUNT

.PHONY: gating-armed
gating-armed:
	@mkdir -p $(GATING_DIR)
	@rm -f $(GATING_DIR)/armed.txt
	@[ -n "$(GATING_CHECKS)" ] || { echo "gating-checks: no formal/gating_*.sv"; exit 1; }
	@yosys -p "read_verilog -lib formal/macros.v; $(foreach lib,$(GATING_CELL_LIBS),read_liberty -lib $(lib);) \
	  read_slang --top $(GATING_TOP) --keep-hierarchy -j 1 $(BENCH_RTL); hierarchy -top $(GATING_TOP)" \
	  > $(GATING_HIERARCHY) 2>&1 || { echo "gating-checks: the design's hierarchy did not elaborate, see $(GATING_HIERARCHY)"; exit 1; }
	@python3 -c "$$GATING_COUNT" $(GATING_HIERARCHY) $(GATING_DIR)/armed.txt $(GATING_CHECKS)
	@echo "gating-checks: $$(head -1 $(GATING_DIR)/armed.txt) checkers bound from $(words $(GATING_CHECKS)) files: $(notdir $(GATING_CHECKS))"

# Checks in every bench run
# Both simulators run the testbench with the checkers bound in. Every run must pass, arm every checker and log
# no gating error.
GATING_BENCH := $(GATING_DIR)/checks

.PHONY: gating-checks
gating-checks: gating-armed
	@status=0; \
	expected=$$(head -1 $(GATING_DIR)/armed.txt); \
	tail -n +2 $(GATING_DIR)/armed.txt | sed 's/^/[.]/; s/$$/$$/' > $(GATING_DIR)/instances.txt; \
	for simulator in verilator simulator; do \
	  rm -rf $(GATING_BENCH)/$$simulator/logs; \
	  $(MAKE) --no-print-directory -f bench.mk bench-$$simulator BENCH_DIR=$(GATING_BENCH) \
	    BENCH_TB="$(BENCH_TB) $(GATING_CHECKS)" || status=1; \
	  runs=$$(ls $(GATING_BENCH)/$$simulator/logs/*.log 2>/dev/null | wc -l); \
	  [ $$runs -eq $(GATING_RUNS) ] || { echo "gating-checks: $$simulator has $$runs run logs, not $(GATING_RUNS)"; status=1; }; \
	  [ $$(grep -c PASS $(GATING_BENCH)/$$simulator/summary.txt) -eq $(GATING_RUNS) ] \
	    || { echo "gating-checks: $$simulator has runs that did not pass"; status=1; }; \
	  for log in $(GATING_BENCH)/$$simulator/logs/*.log; do \
	    armed=$$(grep "gating checks: armed in " $$log | grep -cf $(GATING_DIR)/instances.txt); \
	    errors=$$(grep "gating checks: " $$log | grep -vc "gating checks: armed in "); \
	    [ $$armed -eq $$expected ] || { echo "gating-checks: $$log shows $$armed of $$expected checkers armed"; status=1; }; \
	    [ $$errors -eq 0 ] || { echo "gating-checks: $$log has $$errors gating errors:"; \
	      grep "gating checks: " $$log | grep -v "armed in " | head -3; status=1; }; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "gating-checks: $(GATING_RUNS) runs in each simulator pass with $$expected checkers armed"; \
	else echo "gating-checks: FAIL"; fi; \
	exit $$status

# Bad inputs of the checks
# Each entry names a unit, its file, one clock gate instance and the bench run that exercises it. The gate's enable is
# tied low in a copy of the RTL, and the checkers must report a gating error in that run.
GATING_BAD := config:rtl/config_unit.sv:u_active_gate:workload \
  mbist:rtl/mbist_controller.sv:u_march_gate:mbist \
  fifo:rtl/async_fifo.sv:u_entry_gate:workload \
  estimator:rtl/current_estimator.sv:u_stage_b_gate:workload \
  trunk:rtl/trunk_engine.sv:u_walk_gate:workload \
  lanes:rtl/correction_lane.sv:u_stage_d_gate:workload
GATING_BAD_DIR := $(GATING_DIR)/bad

.PHONY: gating-bad
gating-bad:
	@status=0; \
	for entry in $(GATING_BAD); do \
	  unit=$${entry%%:*}; rest=$${entry#*:}; file=$${rest%%:*}; rest=$${rest#*:}; gate=$${rest%%:*}; run=$${rest#*:}; \
	  copy=$(GATING_BAD_DIR)/$$unit; \
	  python3 formal/prove_gating.py --break $$file:$$gate --copy $$copy || { status=1; continue; }; \
	  $(MAKE) --no-print-directory -f bench.mk $$copy/verilator/Vdecoupage_tb BENCH_DIR=$$copy \
	    BENCH_RTL="$(patsubst rtl/%,$$copy/rtl/%,$(BENCH_RTL))" BENCH_TB="$(BENCH_TB) $(GATING_CHECKS)" \
	    > $$copy/build.log 2>&1 || { echo "gating-bad: the copy of $$unit did not build, see $$copy/build.log"; status=1; continue; }; \
	  $$copy/verilator/Vdecoupage_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$copy/run.log 2>&1; \
	  error=$$(grep "gating checks: " $$copy/run.log | grep -v "armed in " | head -1); \
	  if [ -n "$$error" ]; then echo "gating-bad: $$unit with $$gate tied low stopped test=$$run as it must: $$error"; \
	  else echo "gating-bad: $$unit with $$gate tied low was not caught in test=$$run, see $$copy/run.log"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "gating-bad: every broken gate was caught"; else echo "gating-bad: FAIL"; fi; \
	exit $$status

# Proofs against release 1.1
# Every unit of formal/prove_gating.py must pass. A copy of the configuration unit with its active gate tied low must
# fail, to show that the miter sees a broken gate.
GATING_PROOF_DIR := $(GATING_DIR)/proofs
GATING_PROOF_BAD := rtl/config_unit.sv:u_active_gate

.PHONY: gating-proofs
gating-proofs:
	@status=0; \
	python3 formal/prove_gating.py --build $(GATING_PROOF_DIR) || status=1; \
	python3 formal/prove_gating.py --break $(GATING_PROOF_BAD) --copy $(GATING_PROOF_DIR)/bad/copy > /dev/null \
	  && python3 formal/prove_gating.py config --rtl $(GATING_PROOF_DIR)/bad/copy --build $(GATING_PROOF_DIR)/bad \
	  > $(GATING_PROOF_DIR)/bad.log 2>&1; \
	if grep -q "^prove: config FAIL, sby status FAIL" $(GATING_PROOF_DIR)/bad.log; then \
	  echo "gating-proofs: the configuration unit with $(GATING_PROOF_BAD) tied low fails its proof as it must"; \
	else echo "gating-proofs: the broken copy was not refuted, see $(GATING_PROOF_DIR)/bad.log"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "gating-proofs: every unit proved"; else echo "gating-proofs: FAIL"; fi; \
	exit $$status

# Gating report
# The gates that must exist are every clock_gate instance of the RTL (GATING_ONLY keeps those under one instance
# path). A gate list with one gate more, which the layout lacks, must fail the report.
GATING_RUN ?= build/signoff/decoupage
GATING_NETLIST ?= build/flow/final.v
GATING_ONLY ?= u_core.
GATING_GATES := $(GATING_DIR)/gates.txt

.PHONY: gating-report
gating-report: gating-armed
	@grep "^Used module: *\\\\clock_gate\\$$" $(GATING_HIERARCHY) | sed 's/.*\$$$(GATING_TOP)\.//; s/$$/.u_cell/' | sort -u \
	  | grep "^$(subst .,[.],$(GATING_ONLY))" > $(GATING_GATES) || { echo "gating-report: FAIL, no clock gate in the RTL"; exit 1; }
	@status=0; \
	python3 scripts/gating_report.py --run $(GATING_RUN) --netlist $(GATING_NETLIST) --gates $(GATING_GATES) \
	  > $(GATING_DIR)/report.txt 2>&1 || status=1; \
	cat $(GATING_DIR)/report.txt; \
	{ cat $(GATING_GATES); echo u_core.u_missing_gate.u_cell; } > $(GATING_DIR)/gates_bad.txt; \
	if python3 scripts/gating_report.py --run $(GATING_RUN) --netlist $(GATING_NETLIST) --gates $(GATING_DIR)/gates_bad.txt \
	  > $(GATING_DIR)/report_bad.txt 2>&1 || ! grep -q "u_missing_gate.u_cell is missing from the layout" $(GATING_DIR)/report_bad.txt; \
	then echo "gating-report: a list with a gate that the layout lacks did not fail, see $(GATING_DIR)/report_bad.txt"; status=1; \
	else echo "gating-report: a list with a gate that the layout lacks fails as it must"; fi; \
	exit $$status
