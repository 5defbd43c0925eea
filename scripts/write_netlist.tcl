# Netlist of a layout stage

source [file join [file dirname [info script]] .. flow setup.tcl]

# Leave out the bond pads
# They are metal alone on their pad's net and have no counterpart in the RTL. The session is never saved.
set bond_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match bondpad_* [[$inst getMaster] getName]]} continue
  odb::dbInst_destroy $inst
  incr bond_pads
}
puts "netlist: left out $bond_pads bond pads"

# Write the netlist for the equivalence check
puts "netlist: writing $::env(NETLIST)"
write_verilog $::env(NETLIST)
