# Decoupage detailed routing

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Time on the built trees
set ::clock_tree_built 1
read_constraints

# Route in detail
puts "routing: detailed route"
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair timing on the extracted routes
# The estimates before routing read the long VOUT paths about 0.2 ns early at the slow corner, so the routed repair keeps 0.1 ns of setup and 0.03 ns of hold in hand.
repair_routed $::platform/rcx_patterns.rules 0.1 0.03
check_antennas -report_file $reports/antennas.rpt

# Save the routed design
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
puts "routing: wrote $::env(RESULTS)/route.odb"

# Report the routed area
report_design_area
