# Decoupage placement

source [file join [file dirname [info script]] setup.tcl]
set reports $::env(REPORTS)
file mkdir $reports

# Keep the synchronizers and the scan outputs unbuffered
# A synchronizer's two stages must stay joined by one short wire, and scan stitching turns each VOUT_D gate of the first four pads into a multiplexer that drives its pad directly.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {[string match *.stage1\$* [$inst getName]]} {
    [[$inst findITerm Q] getNet] setDoNotTouch 1
    incr kept
  }
}
foreach index {0 1 2 3} {
  foreach iterm [[[$block findBTerm "VOUT_D\[$index\]"] getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    [[$pad findITerm c2p] getNet] setDoNotTouch 1
    incr kept
  }
}
puts "placement: $kept synchronizer and scan output nets kept unbuffered"

# Place cells by timing
# The density leaves room in the logic band for the clock trees and the hold buffers at the macro inputs.
puts "placement: global placement"
global_placement -timing_driven -density 0.62 -random_seed 1

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
check_placement -verbose

# Report placed timing
estimate_parasitics -placement
report_checks -scenes func_slow -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -scenes func_fast -path_delay min -group_path_count 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
check_setup -verbose > $reports/place_check_setup.rpt
report_design_area > $reports/place_area.rpt
puts [format "placement: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

# Save the placement
write_db $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
puts "placement: wrote $::env(RESULTS)/place.odb"
