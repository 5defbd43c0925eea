# Hold and delay cells of a routed layout

ifeq ($(filter tools/tools.mk,$(MAKEFILE_LIST)),)
-include tools/tools.mk
endif

HOLD_LAYOUT ?= build/flow
HOLD_DB ?= $(HOLD_LAYOUT)/route.odb
HOLD_DIR ?= build/hold_cells
HOLD_THREADS ?= 4
HOLD_MARGIN ?= 0.1
HOLD_SPEF_slow := $(HOLD_LAYOUT)/route_slow_1p08V_125C.spef
HOLD_SPEF_fast := $(HOLD_LAYOUT)/route_fast_1p32V_m40C.spef

.PHONY: hold-cells

# Time every cell at each corner in a session of its own, then total them by cause
hold-cells:
	@test -n '$(value layout)' || { echo "hold cells: the layout tool's command line, layout, is missing from tools/tools.mk"; exit 1; }
	@mkdir -p $(HOLD_DIR)
	@for corner in slow fast; do \
	  rm -f $(HOLD_DIR)/hold_$$corner.tsv; \
	  spef=$$(case $$corner in slow) echo $(HOLD_SPEF_slow);; fast) echo $(HOLD_SPEF_fast);; esac); \
	  echo "hold cells: timing the $$corner corner"; \
	  env THREADS=$(HOLD_THREADS) DESIGN_DB=$(HOLD_DB) SPEF=$$spef CORNER=$$corner MODES="func shift mbist" \
	    HOLD_TABLE=$(HOLD_DIR)/hold_$$corner.tsv $(call layout,scripts/hold_cells.tcl) > $(HOLD_DIR)/hold_$$corner.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/hold_$$corner.log; exit 1; }; \
	  grep '^hold cells:' $(HOLD_DIR)/hold_$$corner.log; \
	done
	python3 scripts/hold_cells.py $(HOLD_DIR)/hold_slow.tsv $(HOLD_DIR)/hold_fast.tsv --margin $(HOLD_MARGIN) \
	  --cells $(HOLD_DIR)/hold_cells.tsv --summary $(HOLD_DIR)/hold_summary.tsv
