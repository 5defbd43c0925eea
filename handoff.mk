# Decoupage hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C
HANDOFF_READBACK := $(HANDOFF)/readback
# The sign-off run of the same layout, whose port timing the read-back must meet
HANDOFF_SIGNOFF ?= build/signoff/decoupage
# RESET_N is asynchronous and has no arc in the timing model
HANDOFF_ASYNCHRONOUS := RESET_N
HANDOFF_LIMIT_NS := 0.1
HANDOFF_LABEL ?= release 2.2
BOND_PAD_LEF := $(BOND_PAD_VIEWS)/$(BOND_PAD).lef

# Views
# The GDS, the constraints of every mode, and from the routed database a LEF abstract, the netlist, the pad table, and a timing model and parasitics for each corner. The pads must keep the plan's order, and the views are then read back. A manifest then gives the SHA-256 of every view and of the routed DEF and netlist.
handoff: $(LAYOUT)/final.gds $(LAYOUT)/final.def
	@mkdir -p $(HANDOFF)
	cp $(LAYOUT)/final.gds $(HANDOFF)/decoupage.gds
	cp constraints/*.sdc $(HANDOFF)/
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: views at $$corner"; \
	  env THREADS=$(THREADS) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) DESIGN_DB=$(LAYOUT)/route.odb \
	    $(call layout,flow/handoff.tcl) > $(HANDOFF)/$$corner.log 2>&1 || { tail -20 $(HANDOFF)/$$corner.log; exit 1; }; \
	  grep '^hand-off:' $(HANDOFF)/$$corner.log; \
	done
	python3 scripts/pad_table.py --pads $(HANDOFF)/pads.csv --plan doc/plan.rst
	@$(MAKE) --no-print-directory handoff-check
	python3 scripts/handoff_manifest.py --views $(HANDOFF) --layout $(LAYOUT) --label "$(HANDOFF_LABEL)" \
	  --output $(HANDOFF)/manifest.sha256

# Read-back
# Each corner's model is timed with the LEF in a fresh timer session, on a board top with the constraints' drivers and loads, and compared port by port with the sign-off run.
handoff-check:
	@mkdir -p $(HANDOFF_READBACK)
	python3 scripts/check_handoff_lef.py --lef $(HANDOFF)/decoupage.lef --layout $(LAYOUT)/final.def --bond-pad-lef $(BOND_PAD_LEF)
	@for corner in $(HANDOFF_CORNERS); do \
	  echo "handoff: read-back at $$corner"; \
	  env HANDOFF_DIR=$(HANDOFF) READBACK_CORNER=$$corner READBACK_MODE=func READBACK_WORK=$(HANDOFF_READBACK) \
	    $(call openroad,scripts/handoff_readback.tcl) > $(HANDOFF_READBACK)/$$corner.log 2>&1 \
	    || { tail -20 $(HANDOFF_READBACK)/$$corner.log; exit 1; }; \
	  grep '^read-back:' $(HANDOFF_READBACK)/$$corner.log; \
	done
	python3 scripts/handoff_compare.py --readback $(HANDOFF_READBACK) --signoff $(HANDOFF_SIGNOFF) --views $(HANDOFF) \
	  --mode func --corners $(HANDOFF_CORNERS) --asynchronous $(HANDOFF_ASYNCHRONOUS) --limit-ns $(HANDOFF_LIMIT_NS) \
	  --gds $(HANDOFF)/decoupage.gds --output $(HANDOFF_READBACK)/comparison.txt

# Pad table of the plan, from the layout
pad-table:
	python3 scripts/pad_table.py --pads $(HANDOFF)/pads.csv --plan doc/plan.rst --write

# Board-level timing of the integration notes, from a sign-off run
# BOARD_TIMING_LABEL names the layout of that run in the notes, for example "the layout of commit abc1234".
board-timing:
	@test -n "$(BOARD_TIMING_LABEL)" || { echo "board timing: set BOARD_TIMING_LABEL to the layout of the sign-off run"; exit 1; }
	python3 scripts/board_timing.py --signoff $(HANDOFF_SIGNOFF) --label "$(BOARD_TIMING_LABEL)" --guide doc/integration.rst

.PHONY: handoff handoff-check pad-table board-timing
