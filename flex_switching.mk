# Simultaneous switching on the flex edge

FLEX_SWITCHING ?= build/flex_switching
FLEX_SWITCHING_CONFIG ?= flex/flex_switching.toml
FLEX_SWITCHING_PADS ?= build/handoff/pads.csv
FLEX_SWITCHING_BOND_PAD ?= build/flow/bond_pad/bondpad_70x60.lef
FLEX_SWITCHING_JOBS ?= 4
# FLEX_SWITCHING_MODELS names an ngspice model folder in place of the kit's.
FLEX_SWITCHING_MODELS ?=

.PHONY: flex-switching

# Decks from the pad table, the bond pad's abstract and the kit's IO cells, one ngspice run each, and the summary
flex-switching:
	python3 scripts/flex_switching.py --config $(FLEX_SWITCHING_CONFIG) --pads $(FLEX_SWITCHING_PADS) \
	  --bond-pad $(FLEX_SWITCHING_BOND_PAD) \
	  --out $(FLEX_SWITCHING) --jobs $(FLEX_SWITCHING_JOBS) $(if $(FLEX_SWITCHING_MODELS),--models $(FLEX_SWITCHING_MODELS))
