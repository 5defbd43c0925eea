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
# The SRAMs' timing views come from the kit, as in synthesis and sign-off, because the platform's copy of the 512x64 view gives A_DOUT a load limit a thousand times too small.
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
foreach {corner stdcell pad sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set libraries($corner) [list $platform/lib/sg13g2_stdcell_$stdcell.lib $platform/lib/sg13g2_io_$pad.lib \
    $sram_lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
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
  read_lef $::env(BOND_PAD_LEF)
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

# Give the vias the technology LEF's resistance
# The platform's wire values leave 2 ohms on Via1 to Via4 in the database, a tenth of the LEF's figure, and the estimates and the extraction take them. Sign-off counts the LEF's.
set tech_lef [open $platform/lef/sg13g2_tech.lef]
set layer ""
set type ""
while {[gets $tech_lef line] >= 0} {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} { set type ""; continue }
  regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type
  if {$type eq "CUT" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    lappend via_ohms $layer $ohms
  }
}
close $tech_lef
if {![info exists via_ohms]} { error "setup: no via resistance in the technology LEF" }
puts "setup: via resistance in ohms: $via_ohms"

# Bar pads and special cells from repair
set_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
