# Decoupage synthesis in gatesyn

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read cells, pads and macros
puts "synthesis: reading libraries"
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# Bar pads, scan flops and special cells
# Scan flops come from the swap after the floorplan, and pads only from the pad ring's RTL.
set_dont_use {sg13g2_IOPad* sg13g2_sdf* sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*}

# Read the design
puts "synthesis: reading [llength $::env(SYNTH_FILES)] source files"
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)

# Keep registers as written
# Keep every register of the source, so that the sign-off RTL check and equivalence pair them by name, and so that the area that sizes the core holds them all.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_reset_inputs RESET_N

# Read constraints
puts "synthesis: reading $::env(SYNTH_SDC)"
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

# Synthesize
# Keep the inner stages beside the netlist, which guide the equivalence check
puts "synthesis: mapping"
synthesize -effort medium -stages [file join [file dirname $::env(SYNTH_NETLIST)] stages]
report_results
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 5 > $reports/checks.txt

# Write the netlist
write_netlist $::env(SYNTH_NETLIST)
puts "synthesis: wrote $::env(SYNTH_NETLIST)"
