# Release 1.1: black level hold, as an ECO on the routed release 1.0 layout

ECO := $(BUILD)/eco
ECO_PATCH := eco/black_hold.patch
# The patched copy of the tree, whose build folder is the link build -> ../work
ECO_TREE := $(ECO)/tree
ECO_WORK := $(ECO)/work
ECO_LAYOUT := $(ECO_WORK)/flow
ECO_CONFIG := signoff/decoupage_eco.toml
# Release 1.0's routed layout, the ECO's start, seen from the copy as build/release_1_0
ECO_START := $(ECO_WORK)/release_1_0
ECO_SIGNOFF_1_0 := $(BUILD)/signoff/decoupage
ECO_IN_TREE = $(MAKE) --no-print-directory -C $(ECO_TREE)

.PHONY: eco-tree eco-synth eco

# Patched copy
# The copy holds the committed files as they stand in the work tree, with the patch applied. It is laid anew when their
# content changes, documents and run records aside, so that a record written in the copy by a sign-off run survives
# until its rows are taken into the tree.
$(ECO)/tree.sha: FORCE
	$(call stamp,$(ECO_PATCH) $(shell git ls-files | grep -v -E '^(doc/|README.md$$|runs/.*[.]rst$$)'))

$(ECO_TREE)/.patched: $(ECO)/tree.sha
	@echo "eco: laying the patched copy in $(ECO_TREE)"
	@rm -rf $(ECO_TREE)
	@mkdir -p $(ECO_TREE) $(ECO_WORK)
	@git ls-files -z | xargs -0 cp --parents -t $(ECO_TREE)
	@ln -sfn ../work $(ECO_TREE)/build
	@ln -sfn ../../flow $(ECO_START)
	patch -p1 -s -d $(ECO_TREE) < $(ECO_PATCH)
	@touch $@

eco-tree: $(ECO_TREE)/.patched

# Reference netlist
# The patched RTL, synthesized as release 1.0 was, is the reference for equivalence.
eco-synth: eco-tree
	$(ECO_IN_TREE) synth THREADS=$(THREADS)

# ECO layout
# flow/eco.tcl edits the routed release 1.0 database in place of the stages from synthesis to routing. The routed
# report, final views, database and GDS then come from the release 1.0 rules, run on the ECO's folder.
ECO_STAGE_ENV := THREADS=$(THREADS) RESULTS=$(ECO_LAYOUT) REPORTS=$(ECO_LAYOUT)/reports BOND_PADS=$(BOND_PADS) MODES="func shift mbist"
ECO_FINISH = $(MAKE) --no-print-directory -o $(ECO_LAYOUT)/route.odb LAYOUT=$(ECO_LAYOUT) ECO_FINISHING=1

# The finishing call of make names the ECO's folder as the layout, where flow.mk's stage rules stand in for these.
ifndef ECO_FINISHING
$(ECO_LAYOUT)/eco.sha: $(LAYOUT)/route.odb $(LAYOUT)/scan_chains.txt FORCE
	$(call stamp,$(LAYOUT)/route.odb $(LAYOUT)/scan_chains.txt $(wildcard $(ECO_SIGNOFF_1_0)/parasitics/*.spef) $(LAYOUT_SETUP) flow/eco.tcl $(SDC_FILES))

$(ECO_LAYOUT)/route.odb: $(ECO_LAYOUT)/eco.sha
	@echo "eco: editing the routed release 1.0 database"
	@mkdir -p $(ECO_LAYOUT)/reports
	env $(ECO_STAGE_ENV) DESIGN_DB=$(LAYOUT)/route.odb ECO_START_CHAINS=$(LAYOUT)/scan_chains.txt ECO_PARASITICS=$(ECO_SIGNOFF_1_0)/parasitics \
	  $(call layout,flow/eco.tcl) > $(ECO_LAYOUT)/eco.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco.log; exit 1; }
	@grep '^eco:' $(ECO_LAYOUT)/eco.log
endif

eco-layout: $(ECO_LAYOUT)/route.odb
	$(ECO_FINISH) $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.odb $(ECO_LAYOUT)/reports/route_timing.tsv

eco: eco-synth eco-layout

.PHONY: eco-layout

# Release 1.0's bench on the patched RTL
# Every release 1.0 run, with its own cases, must pass unchanged on the patched RTL.
ECO_BENCH_1_0 := $(ECO)/bench_1_0
eco-bench-1-0: eco-tree
	$(MAKE) --no-print-directory bench-verilator BENCH_DIR=$(ECO_BENCH_1_0) BENCH_RTL="$(addprefix $(ECO_TREE)/,$(RTL_FILES))"
	@! grep -q FAIL $(ECO_BENCH_1_0)/verilator/summary.txt

# Own checks on the ECO layout
# The floorplan and constraint checks read the ECO's routed database; the scan, port clock and reset checks run in the
# patched copy, where build/flow is the ECO's layout and build/synth its reference netlist.
ECO_OWN_CHECKS := eco-flow-checks eco-scan-check eco-port-clocks eco-reset-x
eco-flow-checks: $(ECO_LAYOUT)/route.odb
	@for mode in func shift mbist; do \
	  echo "eco: constraints of mode $$mode on the ECO layout"; \
	  env $(ECO_STAGE_ENV) DESIGN_DB=$(ECO_LAYOUT)/route.odb MODES=$$mode MODE=$$mode \
	    $(call layout,scripts/check_constraints.tcl) > $(ECO_LAYOUT)/reports/constraints_$$mode.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/reports/constraints_$$mode.log; exit 1; }; \
	  if grep -E '$(UNMATCHED_CONSTRAINT)' $(ECO_LAYOUT)/reports/constraints_$$mode.log; then \
	    echo "eco: a constraint of mode $$mode matches nothing"; exit 1; fi; \
	  grep 'check:' $(ECO_LAYOUT)/reports/constraints_$$mode.log; \
	done
	@echo "eco: floorplan and scan targets on the ECO layout"
	@env $(ECO_STAGE_ENV) DESIGN_DB=$(ECO_LAYOUT)/route.odb $(call layout,scripts/check_floorplan.tcl) > $(ECO_LAYOUT)/reports/check_floorplan.log 2>&1 \
	  || { grep -E 'check:' $(ECO_LAYOUT)/reports/check_floorplan.log; tail -5 $(ECO_LAYOUT)/reports/check_floorplan.log; exit 1; }
	@grep -E 'check:' $(ECO_LAYOUT)/reports/check_floorplan.log

eco-scan-check: eco-tree
	$(ECO_IN_TREE) scan-check SCAN_NETLIST=build/flow/final.v SCAN_CHAINS=build/flow/scan_chains.txt

eco-port-clocks: eco-tree
	$(ECO_IN_TREE) port-clocks PORT_CLOCKS_DEF=build/flow/final.def

eco-reset-x: eco-tree
	$(ECO_IN_TREE) reset-x

# ECO sign-off
# The sign-off command runs in the patched copy, whose build folder holds the reference netlist, the ECO layout and,
# as build/release_1_0, the start. The own checks follow, and any failure fails the target.
eco-signoff: eco
	@status=0; \
	( cd $(ECO_TREE) && signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/decoupage_eco ) || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	  echo "eco: own check $$check"; \
	  $(MAKE) --no-print-directory $$check || { echo "eco: own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# Checks of the patched copy on every landing
ECO_CI_CHECKS := lock,design,bench,mutants,coverage
eco-ci: eco-tree
	@echo "ci: sign-off checks $(ECO_CI_CHECKS) of release 1.1 on the patched copy"
	cd $(ECO_TREE) && signoff run $(ECO_CONFIG) --only $(ECO_CI_CHECKS) --out build/signoff/eco-ci

# Hand-off views of release 1.1
eco-handoff: eco-layout
	$(ECO_FINISH) handoff HANDOFF=$(BUILD)/handoff_1_1 HANDOFF_SIGNOFF=$(ECO_WORK)/signoff/decoupage_eco HANDOFF_LABEL="release 1.1"

.PHONY: eco-bench-1-0 eco-flow-checks eco-scan-check eco-port-clocks eco-reset-x eco-signoff eco-ci eco-handoff

# Picture of the ECO's cells
# The new cells are drawn over the macros and pads: the configuration unit's in blue, the lanes' in red and the three registers in black.
eco-picture: doc/eco_black_hold.png
doc/eco_black_hold.png: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/eco_cells.txt flow/eco_picture.py
	@echo "eco: picture of the new cells"
	klayout -zz -r flow/eco_picture.py -rd routed_def=$< -rd eco_cells=$(ECO_LAYOUT)/eco_cells.txt -rd output=$@ -rd lefs="$(STREAM_LEFS)" \
	  > $(ECO_LAYOUT)/eco_picture.log 2>&1 || { tail -20 $(ECO_LAYOUT)/eco_picture.log; exit 1; }

.PHONY: eco-picture

# Worst paths through the new cells, on the ECO's routed parasitics
eco-paths: eco-layout
	env $(ECO_STAGE_ENV) DESIGN_DB=$(ECO_LAYOUT)/route.odb $(call layout,flow/eco_paths.tcl) > $(ECO_LAYOUT)/eco_paths.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT)/eco_paths.log; exit 1; }
	@grep '^eco paths:' $(ECO_LAYOUT)/eco_paths.log

.PHONY: eco-paths
