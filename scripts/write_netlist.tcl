# Netlist of a layout stage

source [file join [file dirname [info script]] .. flow setup.tcl]

# Write the netlist for the equivalence check
puts "netlist: writing $::env(NETLIST)"
write_verilog $::env(NETLIST)
