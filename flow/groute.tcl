# Decoupage global routing

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Time on the built trees
set ::clock_tree_built 1
read_constraints

# Reserve room on the crowded lower layers
# Metal2 carries the cell pins and the macro pins, so global routing leaves it the most room for detailed routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally
puts "routing: global route"
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "routing: global route setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Repair timing on the global routes
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_checks -scenes {func_slow shift_slow mbist_slow} -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/groute_setup.rpt
report_checks -scenes {func_fast shift_fast mbist_fast} -path_delay min -group_path_count 5 > $reports/groute_hold.rpt
puts [format "routing: repaired global route setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10

# Fill the rows
# Plain fill cells only, because the decap cells break the Metal1 spacing rule beside some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Save the global routes
write_db $::env(RESULTS)/groute.odb
puts "routing: wrote $::env(RESULTS)/groute.odb"
