# Decoupage final views

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Check the routed design
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
report_design_area > $reports/final_area.rpt

# Count the cells as sign-off does
# Fill cells, antenna diodes and pads are left out of the cell count.
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [regexp {^sg13g2_(fill|decap|antennanp)} [$master getName]]} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set die [$block getDieArea]
puts [format "final: %d cells, %.0f um2 of cell area, core %.2f x %.2f um, die %.1f x %.1f um" $cells $area \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Write the final views
write_def $::env(RESULTS)/final.def
write_verilog $::env(RESULTS)/final.v
puts "final: wrote $::env(RESULTS)/final.def and final.v"
