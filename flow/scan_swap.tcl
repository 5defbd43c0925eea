# Decoupage scan flop swap

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]

# Find the scan enable
# The clock gates' test enables carry SCAN_EN and TEST_MODE combined, which also selects the scan path of every register.
set scan_enable NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    set scan_enable [[$inst findITerm SCE] getNet]
    break
  }
}
if {$scan_enable eq "NULL"} { error "no clock gate shows the scan enable" }
puts "scan swap: scan enable is net [$scan_enable getName]"

# Swap each flop for its scan twin
# The scan input takes the flop's own output until the chains are stitched after the first placement, so that no input floats.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match sg13g2_df* [$master getName]]} continue
  set twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$twin eq "NULL"} { error "no scan twin for [$master getName]" }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  [$scan_flop findITerm SCD] connect [dict get $connections Q]
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped for scan flops"

# Save the scan netlist
write_db $::env(RESULTS)/scan.odb
puts "scan swap: wrote $::env(RESULTS)/scan.odb"
