# Mutant proofs

FORMAL_DIR := build/formal
MUTANT_PROOFS := trunk_331 trunk_288 trunk_301 estimator_189 panel_52 mbist_140 mbist_75 mbist_50 mbist_63

.PHONY: mutant-proofs

# Prove each mutant equal to the RTL at its unit's ports and registers
# A proof that fails, ends undecided or cannot run fails the target, and every proof still runs.
mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  python3 formal/prove.py $$proof --build $(FORMAL_DIR) || status=1; \
	done; \
	echo "prove: lane_74, the lane's drop sum with bit 21 of its rail part forced high, by SAT"; \
	yosys -s formal/lane_drop_top.ys > $(FORMAL_DIR)/lane_74.log 2>&1 && grep -q "no model found: SUCCESS" $(FORMAL_DIR)/lane_74.log \
	  && echo "prove: lane_74 PASS" || { echo "prove: lane_74 FAIL, see $(FORMAL_DIR)/lane_74.log"; status=1; }; \
	if [ $$status -eq 0 ]; then echo "mutant-proofs: all proved"; else echo "mutant-proofs: FAIL"; fi; \
	exit $$status

# Mutant draws
# Sign-off's own draw and seven others, on release 1.0's RTL here and on release 1.1's in the patched copy, several at a
# time. Each draw's report stays in its own folder, and the summary lists every draw's figures and survivors.
MUTANT_DRAWS_DIR := $(abspath build/mutant_draws)
MUTANT_SEEDS := own 2 3 4 5 6 7 8
MUTANT_JOBS := 4
MUTANT_CORES := 3

.PHONY: mutant-draws
mutant-draws: eco-tree
	@mkdir -p $(MUTANT_DRAWS_DIR)
	@for seed in $(MUTANT_SEEDS); do \
	  flag=$$([ $$seed = own ] || echo "--seed $$seed"); \
	  echo "cd $(CURDIR) && signoff run $(SIGNOFF_CONFIG) --only mutants $$flag -j $(MUTANT_CORES) --out $(MUTANT_DRAWS_DIR)/1_0_$$seed > $(MUTANT_DRAWS_DIR)/1_0_$$seed.log 2>&1"; \
	  echo "cd $(abspath $(ECO_TREE)) && signoff run $(ECO_CONFIG) --only mutants $$flag -j $(MUTANT_CORES) --out $(MUTANT_DRAWS_DIR)/1_1_$$seed > $(MUTANT_DRAWS_DIR)/1_1_$$seed.log 2>&1"; \
	done > $(MUTANT_DRAWS_DIR)/jobs.txt
	@echo "mutant-draws: $$(wc -l < $(MUTANT_DRAWS_DIR)/jobs.txt) draws, $(MUTANT_JOBS) at a time"
	@xargs -P $(MUTANT_JOBS) -I{} sh -c '{}' < $(MUTANT_DRAWS_DIR)/jobs.txt || true
	python3 scripts/mutant_draws.py $(MUTANT_DRAWS_DIR) $(MUTANT_SEEDS)

# Mutant copies
# Each patch in formal/mutants is one survivor of a draw written back as source, or a fault in a bench model. The bench
# runs that formal/kills lists beside it must fail on the copy, for release 1.0 and on the ECO patch for release 1.1.
MUTANT_KILLS_DIR := $(abspath build/mutant_kills)
.PHONY: mutant-kills
mutant-kills:
	@status=0; \
	python3 scripts/mutant_kills.py --release 1.0 --work $(MUTANT_KILLS_DIR) --jobs $(MUTANT_JOBS) || status=1; \
	python3 scripts/mutant_kills.py --release 1.1 --work $(MUTANT_KILLS_DIR) --jobs $(MUTANT_JOBS) || status=1; \
	exit $$status
