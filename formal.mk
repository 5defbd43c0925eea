# Mutant proofs
# Each entry of formal/mutate.py names a line of release 2.0's RTL and its text, and a moved line stops the proof.

FORMAL_DIR := build/formal
MUTANT_PROOFS := trunk_331 trunk_288 trunk_301 estimator_189 panel_52 mbist_140 mbist_75 mbist_50 mbist_63 \
  config_235 config_252 config_209 config_245 lanes_150 lanes_154 lanes_162 lanes_162_right lanes_162_inverted
LANE_LINE := 122

.PHONY: mutant-proofs

# Prove each mutant equal to the RTL at its unit's ports and registers
# A proof that fails, ends undecided or cannot run fails the target, and every proof still runs.
mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  python3 formal/prove.py $$proof --build $(FORMAL_DIR) $(PROVE_FLAGS) || status=1; \
	done; \
	python3 formal/prove_address.py --build $(FORMAL_DIR) || status=1; \
	for lemma in stream config tables estimator window; do \
	  python3 formal/prove_classifier.py $$lemma --build $(FORMAL_DIR) || status=1; \
	done; \
	echo "prove: lane_74, the lane's drop sum at correction_lane.sv:$(LANE_LINE) with bit 21 of its rail part forced high, by SAT"; \
	if ! grep -qxF "$$(sed -n $(LANE_LINE)p rtl/correction_lane.sv)" formal/lane_drop_top.sv; then \
	  echo "prove: lane_74 FAIL, line $(LANE_LINE) of rtl/correction_lane.sv is not the sum in formal/lane_drop_top.sv"; status=1; \
	elif yosys -s formal/lane_drop_top.ys > $(FORMAL_DIR)/lane_74.log 2>&1 && grep -q "no model found: SUCCESS" $(FORMAL_DIR)/lane_74.log; then \
	  echo "prove: lane_74 PASS"; \
	else echo "prove: lane_74 FAIL, see $(FORMAL_DIR)/lane_74.log"; status=1; fi; \
	if [ $$status -eq 0 ]; then echo "mutant-proofs: all proved"; else echo "mutant-proofs: FAIL"; fi; \
	exit $$status

# Mutant draws
# Sign-off's own draw and seven others, several at a time. Each draw's report stays in its own folder, and the summary lists every draw's figures and survivors.
MUTANT_DRAWS_DIR := $(abspath build/mutant_draws)
MUTANT_SEEDS := own 2 3 4 5 6 7 8
MUTANT_JOBS := 4
MUTANT_CORES := 3

.PHONY: mutant-draws
mutant-draws:
	@mkdir -p $(MUTANT_DRAWS_DIR)
	@for seed in $(MUTANT_SEEDS); do \
	  flag=$$([ $$seed = own ] || echo "--seed $$seed"); \
	  echo "cd $(CURDIR) && signoff run $(SIGNOFF_CONFIG) --only mutants $$flag -j $(MUTANT_CORES) --out $(MUTANT_DRAWS_DIR)/$$seed > $(MUTANT_DRAWS_DIR)/$$seed.log 2>&1"; \
	done > $(MUTANT_DRAWS_DIR)/jobs.txt
	@echo "mutant-draws: $$(wc -l < $(MUTANT_DRAWS_DIR)/jobs.txt) draws, $(MUTANT_JOBS) at a time"
	@xargs -P $(MUTANT_JOBS) -I{} sh -c '{}' < $(MUTANT_DRAWS_DIR)/jobs.txt || true
	python3 scripts/mutant_draws.py $(MUTANT_DRAWS_DIR) $(MUTANT_SEEDS)

# Mutant copies
# Each patch in formal/mutants is one survivor of a draw written back as source, or a fault in a bench model. The bench
# runs that formal/kills lists beside it must fail on the copy.
MUTANT_KILLS_DIR := $(abspath build/mutant_kills)
.PHONY: mutant-kills
mutant-kills:
	@status=0; \
	python3 scripts/mutant_kills.py --work $(MUTANT_KILLS_DIR) --jobs $(MUTANT_JOBS) || status=1; \
	exit $$status

# Proof assumptions on the chip
# The proofs of config_235, config_252, lanes_150 and trunk_147 assume what the rest of the chip guarantees at their
# units' ports. formal/assumption_checks.sv checks those assumptions in every bench run, in Verilator and in the
# simulator. Each run must pass and show its eight checks armed.
ASSUMPTION_DIR := $(abspath build/assumptions)
ASSUMPTION_CHECKS := $(abspath formal/classifier_assumptions.sv formal/assumption_checks.sv)
.PHONY: assumption-runs
assumption-runs:
	@status=0; \
	for simulator in verilator simulator; do \
	  $(MAKE) --no-print-directory bench-$$simulator BENCH_DIR=$(ASSUMPTION_DIR) \
	    BENCH_TB="$(BENCH_TB) $(ASSUMPTION_CHECKS)" || status=1; \
	done; \
	for run in verilator simulator; do \
	  runs=$$(ls $(ASSUMPTION_DIR)/$$run/logs/*.log 2>/dev/null | wc -l); \
	  [ $$runs -eq 12 ] || { echo "assumption-runs: $$run has $$runs run logs, not 12"; status=1; }; \
	  grep -q FAIL $(ASSUMPTION_DIR)/$$run/summary.txt && status=1; \
	  for log in $(ASSUMPTION_DIR)/$$run/logs/*.log; do \
	    armed=$$(grep -c "^assumption checks: armed" $$log); \
	    [ $$armed -eq 8 ] || { echo "assumption-runs: $$log shows $$armed of 8 checks armed"; status=1; }; \
	  done; \
	done; \
	for run in verilator simulator; do \
	  records=$$(cat $(ASSUMPTION_DIR)/$$run/logs/*.log | grep "^assumption records: "); \
	  idle=$$(echo "$$records" | sed -n "s/.*lanes idle for \([0-9]*\) cycles.*/\1/p" | sort -n | head -1); \
	  gap=$$(echo "$$records" | sed -n "s/.*classifier gap of \([0-9]*\) cycles.*/\1/p" | sort -n | head -1); \
	  tables=$$(echo "$$records" | grep -c "after a table packet"); \
	  cuts=$$(echo "$$records" | grep -c "burst cut by a reset"); \
	  passes=$$(echo "$$records" | grep -c "MBIST pass starts"); \
	  [ -n "$$idle" ] && [ -n "$$gap" ] || { echo "assumption-runs: $$run records no row request or no gap"; status=1; }; \
	  echo "assumption-runs: $$run, lanes idle for $$idle cycles at least before a row request, gaps with a VS marker of $$gap cycles at least (33 assumed), $$tables of them after a table packet, $$cuts bursts cut by a reset, $$passes MBIST passes"; \
	done; \
	if [ $$status -eq 0 ]; then echo "assumption-runs: every run keeps the proofs' assumptions"; else echo "assumption-runs: FAIL"; fi; \
	exit $$status

# Bad inputs of the assumption checks
# Each copy in formal/mutate.py named assume_* breaks one assumption of the proofs. Its check must stop the named run.
ASSUMPTION_BAD := assume_lanes:packets:busy assume_offset:packets:waited assume_order:packets:burst \
  assume_reset:workload:datapath assume_test:workload:TEST_MODE assume_march:mbist:March \
  assume_marker:workload:A1 assume_access:mbist:access
.PHONY: assumption-bad
assumption-bad:
	@status=0; \
	mkdir -p $(ASSUMPTION_DIR)/flags; rm -f $(ASSUMPTION_DIR)/flags/*.log; \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module classifier_assumptions_tb \
	  -Mdir $(ASSUMPTION_DIR)/flags/verilator -o classifier_assumptions_tb formal/classifier_assumptions.sv \
	  formal/classifier_assumptions_tb.sv > $(ASSUMPTION_DIR)/flags/build.log 2>&1 \
	  && $(ASSUMPTION_DIR)/flags/verilator/classifier_assumptions_tb > $(ASSUMPTION_DIR)/flags/verilator.log 2>&1; \
	printf "%s\n" $(abspath formal/classifier_assumptions.sv formal/classifier_assumptions_tb.sv) > $(ASSUMPTION_DIR)/flags/files.f; \
	$(call simulate,$(ASSUMPTION_DIR)/flags/files.f,classifier_assumptions_tb,$(ASSUMPTION_DIR)/flags/work,) \
	  > $(ASSUMPTION_DIR)/flags/simulator.log 2>&1; \
	for log in verilator simulator; do \
	  if grep -q "^CLASSIFIER ASSUMPTIONS PASS$$" $(ASSUMPTION_DIR)/flags/$$log.log; then \
	    echo "assumption-bad: each of the twelve bad sequences lowered its classifier assumption flag ($$log.log)"; \
	  else echo "assumption-bad: the classifier assumption flags missed a bad sequence, see $(ASSUMPTION_DIR)/flags/$$log.log"; status=1; fi; \
	done; \
	for entry in $(ASSUMPTION_BAD); do \
	  mutant=$${entry%%:*}; rest=$${entry#*:}; run=$${rest%%:*}; word=$${rest#*:}; \
	  copy=$(ASSUMPTION_DIR)/bad/$$mutant; \
	  python3 formal/mutate.py $$mutant $$copy > /dev/null || { status=1; continue; }; \
	  $(MAKE) --no-print-directory -f bench.mk $$copy/verilator/Vdecoupage_tb BENCH_DIR=$$copy \
	    BENCH_RTL="$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#rtl/#$$copy/rtl/#g")" \
	    BENCH_TB="$(BENCH_TB) $(ASSUMPTION_CHECKS)" > $$copy/build.log 2>&1 || { echo "assumption-bad: $$mutant did not build"; status=1; continue; }; \
	  $$copy/verilator/Vdecoupage_tb +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$copy/run.log 2>&1; \
	  if grep "assumption checks: " $$copy/run.log | grep -v "checks: armed" | grep -q "$$word"; then echo "assumption-bad: $$mutant stopped test=$$run as it must"; \
	  else echo "assumption-bad: $$mutant was not caught in test=$$run"; status=1; fi; \
	done; \
	exit $$status

# Lanes margin against the core clock
# The workload and extremes runs, with the assumption checks bound in, at core clock periods from
# 8.474 ns to 12.5 ns (VIN_CLK's period). Each run must pass and log the lanes' least idle time before a row request.
MARGIN_DIR := $(ASSUMPTION_DIR)/margin
MARGIN_PERIODS := 8.474 9.5 10.5 11.5 12.5
.PHONY: lanes-margin
lanes-margin:
	@mkdir -p $(MARGIN_DIR)
	@$(MAKE) --no-print-directory -f bench.mk $(MARGIN_DIR)/verilator/Vdecoupage_tb BENCH_DIR=$(MARGIN_DIR) \
	  BENCH_TB="$(BENCH_TB) $(ASSUMPTION_CHECKS)" > $(MARGIN_DIR)/build.log 2>&1 || { echo "lanes-margin: the bench did not build"; exit 1; }
	@status=0; \
	for period in $(MARGIN_PERIODS); do \
	  for run in workload extremes; do \
	    log=$(MARGIN_DIR)/$${run}_$$period.log; \
	    $(MARGIN_DIR)/verilator/Vdecoupage_tb +test=$$run +period_ns=$$period > $$log 2>&1; \
	    least=$$(sed -n "s/^assumption records: lanes idle for \([0-9]*\) cycles.*/\1/p" $$log | sort -n | head -1); \
	    if [ "$$(grep -v '^- ' $$log | tail -1)" != "BENCH PASS" ] || [ -z "$$least" ]; then \
	      echo "lanes-margin: $$run at $$period ns FAIL, see $$log"; status=1; \
	    else \
	      echo "lanes-margin: $$run at $$period ns, lanes idle for $$least core cycles at least ($$(awk "BEGIN { printf \"%.0f\", $$least * $$period }") ns)"; \
	    fi; \
	  done; \
	done; \
	exit $$status
