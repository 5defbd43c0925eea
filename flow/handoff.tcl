# Decoupage hand-off views

# Each corner's timing model is written in a session of its own, because with several corners loaded a model can take one corner's delays for another's.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_DIR)
file mkdir $output
set_thread_count $::env(THREADS)
if {[info exists ::env(LAYOUT_SETTINGS)]} { source $::env(LAYOUT_SETTINGS) }

# Read the corner's libraries
array set names {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ_1p20V_25C   {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign $names($corner) stdcell pad memory
read_liberty $platform/lib/sg13g2_stdcell_$stdcell.lib
read_liberty $platform/lib/sg13g2_io_$pad.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$memory.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$memory.lib

# Read the routed database
read_db $::env(DESIGN_DB)
puts "hand-off: $corner from $::env(DESIGN_DB)"

# Read the functional constraints without the board's driver
# A driving cell on the clock port would be counted into every arc of the model, so the hand-off copy of the constraints leaves it out.
set sdc_copy $output/sdc_$corner
file mkdir $sdc_copy
foreach file [glob constraints/*.sdc] {
  set in [open $file]
  set out [open $sdc_copy/[file tail $file] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} { puts $out $line }
  }
  close $in
  close $out
}
read_sdc $sdc_copy/decoupage_func.sdc
set_propagated_clock [all_clocks]

# Give RESET_N no arc
# RESET_N is asynchronous and its bound counts from the pad without clock latency. An arc of the model would credit that bound with the clock tree's latency, and the board has no clock to time RESET_N against, so the model leaves it out.
set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets RESET_N]]]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_handoff $platform/rcx_patterns.rules
write_spef $output/extracted_$corner.spef

# Scale the wire capacitance to the corner
# The extraction rules give nominal wires, and sign-off times the slow corner with 12% more capacitance and the fast corner with 12% less.
array set wire_scale {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}

# Leave the port nets out of the parasitics
# Extraction counts the pad's own pin metal and the bond pad on every port net, which the pad's timing view already holds in part and sign-off does not count. The model would load every board driver and output with it, so those nets keep no parasitics, as in sign-off.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] { dict set port_nets [[$bterm getNet] getName] 1 }
set in [open $output/extracted_$corner.spef]
set out [open $output/decoupage_$corner.spef w]
set spef_names {}
set skip 0
set dropped 0
while {[gets $in line] >= 0} {
  if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> unit unit_name]} { set line "*C_UNIT [expr {$unit * $wire_scale($corner)}] $unit_name" }
  if {[regexp {^(\*\d+) (\S+)$} $line -> index name]} { dict set spef_names $index [string map {\\ {}} $name] }
  if {[regexp {^\*D_NET (\S+) } $line -> index]} {
    set name [expr {[dict exists $spef_names $index] ? [dict get $spef_names $index] : [string map {\\ {}} $index]}]
    set skip [dict exists $port_nets $name]
    incr dropped $skip
  }
  if {!$skip} { puts $out $line }
  if {$skip && [string match {\*END*} $line]} { set skip 0 }
}
close $in
close $out
file delete $output/extracted_$corner.spef
puts "hand-off: left $dropped of [dict size $port_nets] port nets out of the parasitics"
read_spef $output/decoupage_$corner.spef

# Write the timing model
write_timing_model -library_name decoupage_$corner $output/decoupage_$corner.lib
puts "hand-off: wrote $output/decoupage_$corner.lib and decoupage_$corner.spef"

# Write the corner-free views once
if {$corner eq "typ_1p20V_25C"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top_signal_layer [[[ord::get_db] getTech] findLayer Metal5]

  # Put every supply pin on its bond pads
  # The supply terminals lie on the bond pads and along the core ring and straps, and the LEF would offer the ring as a pin. Each supply gets one Metal5 pin on each of its bond pads instead, as the signals have, in this session only.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getType] ne "COVER"} continue
      set box [[$iterm getInst] getBBox]
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $top_signal_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $bpin setPlacementStatus FIRM
    }
    puts "hand-off: [$bterm getName] on [llength [$bterm getBPins]] bond pads"
  }

  write_abstract_lef -bloat_occupied_layers $output/decoupage.lef
  write_verilog $output/decoupage.v
  puts "hand-off: wrote decoupage.lef and decoupage.v"

  # List the pads from the die's south-west corner
  # Each pad is placed on the edge it lies nearest to, and gets its cell's centre and its bond pad's centre, or the middle of its outer edge where the layout has no bond pads.
  array set supply_pin {sg13g2_IOPadVdd vdd sg13g2_IOPadVss vss sg13g2_IOPadIOVdd iovdd sg13g2_IOPadIOVss iovss}
  set rows {}
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $cell]} continue
    set pin [expr {[info exists supply_pin($cell)] ? $supply_pin($cell) : "pad"}]
    set net [[$inst findITerm $pin] getNet]
    set box [$inst getBBox]
    set gaps [list [expr {[$box yMin] - [$die yMin]}] [expr {[$die yMax] - [$box yMax]}] [expr {[$box xMin] - [$die xMin]}] [expr {[$die xMax] - [$box xMax]}]]
    set side [lsearch $gaps [tcl::mathfunc::min {*}$gaps]]
    set edge [lindex {South North West East} $side]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    set bond [$block findInst "IO_BOND_[$inst getName]"]
    if {$bond ne "NULL"} {
      set outer [$bond getBBox]
      set bond_x [expr {([$outer xMin] + [$outer xMax]) / 2.0 - [$die xMin]}]
      set bond_y [expr {([$outer yMin] + [$outer yMax]) / 2.0 - [$die yMin]}]
    } else {
      set bond_x [lindex [list $x $x [expr {[$box xMin] - [$die xMin]}] [expr {[$box xMax] - [$die xMin]}]] $side]
      set bond_y [lindex [list [expr {[$box yMin] - [$die yMin]}] [expr {[$box yMax] - [$die yMin]}] $y $y] $side]
    }
    set along [expr {$side < 2 ? $x : $y}]
    lappend rows [list $side $along $edge [expr {$x / $dbu}] [expr {$y / $dbu}] $cell [$net getName] [string map {\\ {}} [$inst getName]] \
      [expr {$bond_x / $dbu}] [expr {$bond_y / $dbu}]]
  }

  # Number them as the plan does
  # The flex edge comes first, from the west, then the north edge from the west, then the west and east edges from the south.
  set table [open $output/pads.csv w]
  puts $table "# Pads in the plan's order, in um from the die's south-west corner, written by flow/handoff.tcl from the routed layout"
  puts $table "number,edge,x_um,y_um,cell,net,instance,bond_x_um,bond_y_um"
  set number 0
  foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
    puts $table [format "%d,%s,%.2f,%.2f,%s,%s,%s,%.2f,%.2f" [incr number] {*}[lrange $row 2 end]]
  }
  close $table
  puts "hand-off: wrote pads.csv with [llength $rows] pads"
}
