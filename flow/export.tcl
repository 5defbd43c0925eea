# Decoupage database for OpenROAD

# Read the views and the final DEF
# The pads' LEF and the flow's own bond pad come with the rest, so that every instance of the ring has its master.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $::env(BOND_PAD_LEF)
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)

# Write the database
write_db $::env(DATABASE)
puts "export: wrote $::env(DATABASE)"
