# Decoupage layout setup

set_thread_count $::env(THREADS)

# Take the layout tool's own settings
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Find views
# Take each view from the flow platform, as sign-off does, and a macro's from the kit where the platform lacks it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
proc macro_view {folder file} {
  set view $::platform/$folder/$file
  if {![file exists $view]} { set view $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$folder/$file }
  return $view
}

# Read the slow and fast corners
foreach {corner stdcell pad sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set libraries($corner) [list $platform/lib/sg13g2_stdcell_$stdcell.lib $platform/lib/sg13g2_io_$pad.lib \
    [macro_view lib RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib] [macro_view lib RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]]
  foreach library $libraries($corner) { read_liberty $library }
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
  read_lef $platform/lef/bondpad_70x70.lef
  read_lef [macro_view lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef]
  read_lef [macro_view lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]
  read_verilog $::env(NETLIST)
  link_design decoupage
}

# Read the constraints of each mode
# Each mode is timed at both corners in a scene of its own, so that a forwarded clock's latency never mixes the corners. From the clock trees on, every mode is repaired together.
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func"}]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
proc read_constraints {} {
  foreach mode $::modes {
    read_sdc -mode $mode $::constraints/decoupage_$mode.sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $::modes 0]
}
read_constraints
foreach mode $modes {
  foreach corner {slow fast} { define_scene ${mode}_$corner -mode $mode -liberty $libraries($corner) }
}
set_mode [lindex $modes 0]

# Set wire values
source $platform/setRC.tcl

# Bar pads and special cells from repair
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
