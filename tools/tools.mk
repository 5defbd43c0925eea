# Tool commands

# Synthesis
# The script takes its inputs from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_REPORTS, SYNTH_NETLIST and THREADS.
SYNTHESIS_TOOL := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
synthesize = $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# Layout
# Each stage script runs in a fresh session and exits. tools/layout.tcl gives the stage scripts the options and commands that OpenROAD lacks.
LAYOUT_TOOL := laypnr
layout = env LAYOUT_SETTINGS=tools/layout.tcl $(LAYOUT_TOOL) -exit $(1)

# GDS
# KLayout streams the DEF with the cells' layouts, and the kit's scripts add the seal ring and the metal fill.
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT := env PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
# The bond pad's views are drawn by the flow, so these two lists expand where they are used.
STREAM_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(BOND_PAD_VIEWS)/$(BOND_PAD).lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
STREAM_CELLS = $(PLATFORM)/gds/sg13g2_stdcell.gds $(PLATFORM)/gds/sg13g2_io.gds $(BOND_PAD_VIEWS)/$(BOND_PAD).gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x16_c2_bm_bist.gds $(PLATFORM)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
stream = klayout -zz -r flow/stream.py -rd routed_def=$(1) -rd output=$(2) -rd top=$(TOP) -rd tech=$(PLATFORM)/sg13g2.lyt \
  -rd layer_map=$(PLATFORM)/sg13g2.map -rd lefs="$(STREAM_LEFS)" -rd cells="$(STREAM_CELLS)"
# The seal ring script hands its width to the PCell's extent along y and its height to the extent along x, so the die's height goes in as the width.
seal = $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$(1) -rd output=$(3) \
  $$(awk '/^DIEAREA/ { printf "-rd width=%g -rd height=%g", $$8 / 1000, $$7 / 1000 }' $(2))
# The kit's fill of Activ and poly takes too long on this die, so flow/fill.py lays poly and dense Metal2 outside the cells first.
fill = { klayout -zz -r flow/fill.py -rd input_gds=$(1) -rd output_gds=$(1:.gds=_room.gds) && \
  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(2) -rd no_activ $(1:.gds=_room.gds); }

# OpenROAD
# OpenROAD can't read the layout tool's database, so it gets the final DEF and writes its own database for sign-off.
openroad = openroad -threads $(THREADS) -exit $(1)

# Picture
# KLayout draws the final GDS, because OpenROAD without a display can't hide the supply straps.
picture = klayout -zz -r flow/picture.py -rd gds=$(1) -rd output=$(2) -rd layer_properties=$(PLATFORM)/sg13g2.lyp

# Messages of the timer for a constraint that matches nothing
UNMATCHED_CONSTRAINT := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471

# Versions
print_tool_versions = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; poppy --version; eqcheck --version

# Simulation
# $(call simulate,FILE_LIST,TOP,WORK_DIR,PLUSARGS) builds if needed and runs once. Zero-delay RTL needs the models' specify blocks off, or the SRAM hold checks fire on every edge.
SIMULATION_TOOL := poppy
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --cache $(3) --threads 2 -nospecify $(4)
