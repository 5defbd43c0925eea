# Survivors of the mutant draws

SURVIVOR_DIR := $(abspath build/survivors)

# Take the bench's variables when the file is read alone
ifeq ($(filter bench.mk,$(MAKEFILE_LIST)),)
include bench.mk
endif

.PHONY: survivor-proofs survivor-assumptions survivor-assumptions-bad

# Proofs
# Each survivor is proved equal to the RTL under the chip's guarantees, and each bad proof must end with a
# counterexample. A failure, an error or a time-out of any one fails the target, and every proof still runs.
# lanes_ready_index is the lanes' half of estimator_427.
SURVIVOR_PROOFS := lanes_391 fifo_72 lanes_167 \
  estimator_306 lanes_381 estimator_427 lanes_ready_index lanes_172_index trunk_343_count lanes_391_inverted \
  trunk_343_done lanes_200 lanes_180_idle trunk_159 lanes_172_valid
SURVIVOR_BAD_PROOFS := lanes_391_write_through fifo_72_full lanes_167_busy \
  estimator_306_always lanes_381_early estimator_427_always lanes_ready_index_zero lanes_172_index_busy \
  trunk_343_count_ready lanes_391_inverted_early trunk_343_done_reset lanes_200_always lanes_180_idle_busy \
  trunk_159_pins lanes_172_valid_busy

survivor-proofs:
	@mkdir -p $(SURVIVOR_DIR)
	@status=0; \
	python3 formal/survivor_proofs.py $(SURVIVOR_PROOFS) --build $(SURVIVOR_DIR)/proofs || status=1; \
	python3 formal/survivor_proofs.py --bad $(SURVIVOR_BAD_PROOFS) --build $(SURVIVOR_DIR)/bad_proofs || status=1; \
	if [ $$status -eq 0 ]; then echo "survivor-proofs: PASS, $(words $(SURVIVOR_PROOFS)) proofs passed and $(words $(SURVIVOR_BAD_PROOFS)) bad proofs refuted"; \
	else echo "survivor-proofs: FAIL"; fi; \
	exit $$status

# Assumptions in every bench run
# The proofs' assumptions are checked by the eight checks of formal/assumption_checks.sv and by
# formal/survivor_assumptions.sv, whose read data check is bound into each of the five 512 x 64 macros. Every run of
# both simulators must pass with all fourteen armed and no check failing.
SURVIVOR_CHECKS := $(abspath formal/classifier_assumptions.sv formal/assumption_checks.sv formal/survivor_assumptions.sv)
SURVIVOR_ARMED := 14
SURVIVOR_BENCH := $(SURVIVOR_DIR)/assumptions

survivor-assumptions:
	@mkdir -p $(SURVIVOR_DIR)
	@status=0; \
	for simulator in verilator simulator; do \
	  rm -rf $(SURVIVOR_BENCH)/$$simulator/logs; \
	  $(MAKE) --no-print-directory -f bench.mk bench-$$simulator BENCH_DIR=$(SURVIVOR_BENCH) \
	    BENCH_TB="$(BENCH_TB) $(SURVIVOR_CHECKS)" > $(SURVIVOR_BENCH)-$$simulator.log 2>&1 || status=1; \
	  runs=$$(ls $(SURVIVOR_BENCH)/$$simulator/logs/*.log 2>/dev/null | wc -l); \
	  [ $$runs -eq $(words $(BENCH_RUNS)) ] || { echo "survivor-assumptions: $$simulator FAIL, $$runs run logs, not $(words $(BENCH_RUNS))"; status=1; }; \
	  for log in $(SURVIVOR_BENCH)/$$simulator/logs/*.log; do \
	    run=$$(basename $$log .log); \
	    verdict=$$(grep "bench: $$simulator $$run " $(SURVIVOR_BENCH)/$$simulator/summary.txt | awk '{print $$4}'); \
	    armed=$$(grep -c "^assumption checks: armed" $$log); \
	    broken=$$(grep "assumption checks: " $$log | grep -vc "assumption checks: armed"); \
	    if [ "$$verdict" = PASS ] && [ $$armed -eq $(SURVIVOR_ARMED) ] && [ $$broken -eq 0 ]; then \
	      echo "survivor-assumptions: $$simulator $$run PASS, $$armed checks armed"; \
	    else \
	      echo "survivor-assumptions: $$simulator $$run FAIL, bench $${verdict:-missing}, $$armed of $(SURVIVOR_ARMED) checks armed, $$broken broken"; \
	      grep "assumption checks: " $$log | grep -v "assumption checks: armed" | head -3; status=1; \
	    fi; \
	  done; \
	  records=$$(cat $(SURVIVOR_BENCH)/$$simulator/logs/*.log | grep "^assumption records: "); \
	  words=$$(echo "$$records" | sed -n "s/.*receive FIFO held \([0-9]*\) of 8 words.*/\1/p" | sort -n | tail -1); \
	  idle=$$(echo "$$records" | sed -n "s/.*lanes idle for \([0-9]*\) cycles.*/\1/p" | sort -n | head -1); \
	  if [ -n "$$words" ] && [ -n "$$idle" ]; then \
	    echo "survivor-assumptions: $$simulator records, the receive FIFO held $$words of 8 words at most, the lanes were idle for $$idle cycles at least before a row request"; \
	  else echo "survivor-assumptions: $$simulator FAIL, no FIFO or row request record"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-assumptions: PASS, every run of both simulators keeps the survivor proofs' assumptions"; \
	else echo "survivor-assumptions: FAIL"; fi; \
	exit $$status

# Bad inputs of the new checks
# Each entry names a check, an edit of formal/survivor_proofs.py for a copy of the RTL (none for the RTL itself), the
# plusargs of one run with @ for a space, and the message that must stop that run in both simulators. A core clock of
# 16 ns, slower than VIN_CLK, fills the receive FIFO. A macro that reads through its writes changes its read data
# without a read.
SURVIVOR_BAD := rx_full:none:+test=workload@+period_ns=16:the@receive@FIFO@was@full \
  sram_hold:sram_write_through:+test=workload@+period_ns=$(BENCH_PERIOD_NS):changed@without@a@read

survivor-assumptions-bad:
	@status=0; \
	for entry in $(SURVIVOR_BAD); do \
	  check=$${entry%%:*}; rest=$${entry#*:}; edit=$${rest%%:*}; rest=$${rest#*:}; \
	  plusargs=$$(echo $${rest%%:*} | tr @ ' '); message=$$(echo $${rest#*:} | tr @ ' '); \
	  copy=$(SURVIVOR_DIR)/bad/$$check; rm -rf $$copy; mkdir -p $$copy; \
	  rtl="$(BENCH_RTL)"; \
	  if [ $$edit != none ]; then \
	    python3 formal/survivor_proofs.py --copy $$edit $$copy > $$copy/copy.log || { echo "survivor-assumptions-bad: $$check FAIL, no copy"; status=1; continue; }; \
	    rtl="$(patsubst rtl/%,$$copy/rtl/%,$(BENCH_RTL))"; \
	  fi; \
	  $(MAKE) --no-print-directory -f bench.mk $$copy/verilator/Vdecoupage_tb $$copy/simulator/files.f BENCH_DIR=$$copy \
	    BENCH_RTL="$$rtl" BENCH_TB="$(BENCH_TB) $(SURVIVOR_CHECKS)" > $$copy/build.log 2>&1 \
	    || { echo "survivor-assumptions-bad: $$check FAIL, the bench did not build, see $$copy/build.log"; status=1; continue; }; \
	  $$copy/verilator/Vdecoupage_tb $$plusargs > $$copy/verilator.log 2>&1; \
	  $(call simulate,$$copy/simulator/files.f,$(BENCH_TOP),$$copy/simulator/work,$$plusargs) > $$copy/simulator.log 2>&1; \
	  for simulator in verilator simulator; do \
	    if grep "assumption checks: " $$copy/$$simulator.log | grep -q "$$message"; then \
	      echo "survivor-assumptions-bad: $$check PASS, $$simulator stopped '$$plusargs' with: $$message"; \
	    else echo "survivor-assumptions-bad: $$check FAIL, $$simulator did not report '$$message', see $$copy/$$simulator.log"; status=1; fi; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "survivor-assumptions-bad: PASS, each new check caught its bad input"; \
	else echo "survivor-assumptions-bad: FAIL"; fi; \
	exit $$status
