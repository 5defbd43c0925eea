# Mutant proofs

FORMAL_DIR := build/formal
MUTANT_PROOFS := trunk_331 trunk_288

.PHONY: mutant-proofs

# Prove each mutant equal to the RTL at its unit's ports and registers
# A proof that fails, ends undecided or cannot run fails the target, and every proof still runs.
mutant-proofs:
	@mkdir -p $(FORMAL_DIR)
	@status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  python3 formal/prove.py $$proof --build $(FORMAL_DIR) || status=1; \
	done; \
	if [ $$status -eq 0 ]; then echo "mutant-proofs: all proved"; else echo "mutant-proofs: FAIL"; fi; \
	exit $$status
