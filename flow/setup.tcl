# Decoupage layout setup

set_thread_count $::env(THREADS)

# Find views
# Take each view from the flow platform, as sign-off does, and a macro's from the kit where the platform lacks it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc macro_view {folder file} {
  set view $::platform/$folder/$file
  if {![file exists $view]} { set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$folder/$file }
  return $view
}

# Read the slow and fast corners
define_corners slow fast
foreach {corner stdcell pad sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$stdcell.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pad.lib
  read_liberty -corner $corner [macro_view lib RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib]
  read_liberty -corner $corner [macro_view lib RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
}

# Read the design
# The floorplan starts from the netlist and the views; every later stage starts from the database of the one before.
if {[info exists ::env(DESIGN_DB)]} {
  puts "setup: reading $::env(DESIGN_DB)"
  read_db $::env(DESIGN_DB)
} else {
  puts "setup: reading $::env(NETLIST)"
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $platform/lef/sg13g2_io.lef
  read_lef [macro_view lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef]
  read_lef [macro_view lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
  read_verilog $::env(NETLIST)
  link_design decoupage
}

# Read the functional constraints
read_sdc $::env(SDC)

# Set wire values
source $platform/setRC.tcl

# Bar pads and special cells from repair
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
