# One-lane bench runs
# The chip instantiates the correction lanes with two lanes, and sign-off's bench, coverage and mutant draw read only
# that build, in which the one-lane code of correction_lanes.sv is switched off by its parameter. one-lane runs every
# bench run of design.json, in Verilator and in the simulator, on a copy of the RTL whose core sets the lane count to 1
# (scripts/one_lane_copy.py). The cases and their expected output are the same, since one lane gives the same pixels
# at half the rate. Every run must pass.
ONE_LANE_DIR := $(abspath build/one_lane)
ONE_LANE_RUNS := $(words $(BENCH_RUNS))

.PHONY: one-lane
one-lane:
	@status=0; \
	mkdir -p $(ONE_LANE_DIR); \
	python3 scripts/one_lane_copy.py $(ONE_LANE_DIR)/good || exit 1; \
	for simulator in verilator simulator; do \
	  rm -rf $(ONE_LANE_DIR)/good/$$simulator/logs; \
	  $(MAKE) --no-print-directory -f bench.mk bench-$$simulator BENCH_DIR=$(ONE_LANE_DIR)/good \
	    BENCH_RTL="$(patsubst rtl/%,$(ONE_LANE_DIR)/good/rtl/%,$(BENCH_RTL))" || status=1; \
	  runs=$$(ls $(ONE_LANE_DIR)/good/$$simulator/logs/*.log 2>/dev/null | wc -l); \
	  passed=$$(grep -c " PASS " $(ONE_LANE_DIR)/good/$$simulator/summary.txt 2>/dev/null); \
	  [ $$runs -eq $(ONE_LANE_RUNS) ] || { echo "one-lane: $$simulator has $$runs run logs, not $(ONE_LANE_RUNS)"; status=1; }; \
	  [ "$$passed" = "$(ONE_LANE_RUNS)" ] || { echo "one-lane: $$simulator passed $$passed of $(ONE_LANE_RUNS) runs"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "one-lane: all $(ONE_LANE_RUNS) runs pass with one lane in each simulator"; \
	else echo "one-lane: FAIL"; fi; \
	exit $$status

# Bad input
# Each patch named here is applied to the one-lane copy, which Verilator builds; every bench run must then fail with a
# BENCH FAIL line. A copy that does not build, or a run that passes or ends otherwise, fails the target.
ONE_LANE_BAD := one_lane_first_half

.PHONY: one-lane-bad
one-lane-bad:
	@status=0; \
	for mutant in $(ONE_LANE_BAD); do \
	  copy=$(ONE_LANE_DIR)/bad/$$mutant; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  python3 scripts/one_lane_copy.py $$copy --patch formal/mutants/$$mutant.patch || { status=1; continue; }; \
	  $(MAKE) --no-print-directory -f bench.mk $$copy/verilator/Vdecoupage_tb BENCH_DIR=$$copy \
	    BENCH_RTL="$(patsubst rtl/%,$$copy/rtl/%,$(BENCH_RTL))" > $$copy/build.log 2>&1 \
	    || { echo "one-lane-bad: the copy with $$mutant did not build, see $$copy/build.log"; status=1; continue; }; \
	  $(MAKE) --no-print-directory -f bench.mk bench-verilator BENCH_DIR=$$copy \
	    BENCH_RTL="$(patsubst rtl/%,$$copy/rtl/%,$(BENCH_RTL))" > $$copy/runs.log 2>&1; \
	  runs=$$(ls $$copy/verilator/logs/*.log 2>/dev/null | wc -l); \
	  [ $$runs -eq $(ONE_LANE_RUNS) ] || { echo "one-lane-bad: $$mutant has $$runs run logs, not $(ONE_LANE_RUNS)"; status=1; }; \
	  caught=0; \
	  for log in $$copy/verilator/logs/*.log; do \
	    if grep -q "^BENCH FAIL" $$log; then caught=$$((caught + 1)); \
	    else echo "one-lane-bad: $$mutant not caught by $$(basename $$log .log), see $$log"; status=1; fi; \
	  done; \
	  first=$$(grep -h -m1 "ERROR" $$copy/verilator/logs/test=workload.log 2>/dev/null); \
	  echo "one-lane-bad: $$mutant fails $$caught of $$runs runs; workload: $$first"; \
	done; \
	if [ $$status -eq 0 ]; then echo "one-lane-bad: every bad copy was caught in every run"; else echo "one-lane-bad: FAIL"; fi; \
	exit $$status
