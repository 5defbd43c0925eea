# Constraint coverage check

source [file join [file dirname [info script]] .. flow setup.tcl]

# List the clock source ports
# The forwarded clock's own output port is the source of VOUT_CLK and needs no delay of its own.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }
}

# Check the mode's constraints on the placed design
set report $::env(REPORTS)/check_setup_$::env(MODE).rpt
check_setup -verbose > $report
set file [open $report]
set gaps {}
foreach line [split [read $file] \n] {
  if {[regexp {^Warning: (.*)} $line -> finding]} continue
  set name [string trim $line]
  if {$name ne "" && $name ni $clock_sources} { lappend gaps "$finding $name" }
}
close $file
foreach gap $gaps { puts "check: mode $::env(MODE): $gap" }
if {[llength $gaps]} { error "mode $::env(MODE) has [llength $gaps] gaps in its constraints, listed in $report" }
puts "check: mode $::env(MODE): every endpoint is timed, clock sources [join $clock_sources {, }]"

# Report placed timing in this mode
estimate_parasitics -placement
puts [format "check: mode %s: placed setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, slow and fast corners with 5%% derates" $::env(MODE) \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
