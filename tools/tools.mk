# Tool commands

# Synthesis
# The script takes its inputs from the environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_REPORTS, SYNTH_NETLIST and THREADS.
SYNTHESIS_TOOL := gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
synthesize = $(SYNTHESIS_TOOL) $(SYNTHESIS_SCRIPT)

# Layout
# Each stage script runs in a fresh session and exits.
LAYOUT_TOOL := laypnr
layout = $(LAYOUT_TOOL) -exit $(1)

# Messages of the timer for a constraint that matches nothing
UNMATCHED_CONSTRAINT := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366|STA-0471

# Versions
print_tool_versions = $(SYNTHESIS_TOOL) --version; $(LAYOUT_TOOL) --version; poppy --version; eqcheck --version

# Simulation
# $(call simulate,FILE_LIST,TOP,WORK_DIR,PLUSARGS) builds if needed and runs once. Zero-delay RTL needs the models' specify blocks off, or the SRAM hold checks fire on every edge.
SIMULATION_TOOL := poppy
simulate = $(SIMULATION_TOOL) sim -f $(1) --top $(2) --cache $(3) --threads 2 -nospecify $(4)
