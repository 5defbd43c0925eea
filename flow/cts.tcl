# Decoupage clock trees

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc port_pad {port} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
  }
  error "no pad on port $port"
}

# Find the gap in the macro strip under CLK_CORE
set clock_pad [[port_pad CLK_CORE] getBBox]
set clock_x [expr {([$clock_pad xMin] + [$clock_pad xMax]) / 2}]
set gap_west [[$block getCoreArea] xMin]
set gap_east [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $clock_x} { set gap_west [expr {max($gap_west, [$box xMax])}] }
  if {[$box xMin] >= $clock_x} { set gap_east [expr {min($gap_east, [$box xMin])}] }
}
set channel_x [expr {($gap_west + $gap_east) / 2}]
set core_top [[$block getCoreArea] yMax]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "clock trees: north channel from x = %.2f to %.2f um" [expr {$gap_west / double($dbu)}] [expr {$gap_east / double($dbu)}]]

# Bring the status registers to their pads
# BIST_DONE, BIST_FAIL and IRQ leave through pads that take over 4 ns into the board load, so each register sits at the top of the channel beside its pad and drives it through one strong buffer.
set status_flops {}
set row 1
foreach port {BIST_DONE BIST_FAIL IRQ} {
  set pad [port_pad $port]
  set pad_pin [$pad findITerm c2p]
  set net [$pad_pin getNet]
  set chain {}
  set inversions 0
  while {1} {
    set source [[driver $net] getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$source getMaster] getName] -> kind]} break
    lappend chain $source
    if {$kind eq "inv"} { incr inversions }
    set net [[$source findITerm A] getNet]
  }
  if {$inversions % 2 || ![string match sg13g2_sdf* [[$source getMaster] getName]]} { error "$port is not driven by a register through buffers" }
  set flop $source
  lappend status_flops $flop
  # The buffer and its net take different names, since sign-off's netlist reader needs instance and net names apart.
  set name "status_driver_[string tolower $port]"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] ${name}_buffer]
  set drive [odb::dbNet_create $block $name]
  $pad_pin disconnect
  $pad_pin connect $drive
  [$buffer findITerm X] connect $drive
  [$buffer findITerm A] connect [[$flop findITerm Q] getNet]
  foreach cell [lreverse $chain] {
    set output [[$cell findITerm [expr {[$cell findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
    if {[llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
  set y [expr {$core_top - $row * $row_height}]
  $flop setLocation [expr {$channel_x - [[$flop getMaster] getWidth] / 2}] $y
  $buffer setLocation [expr {$channel_x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - $row_height}]
  $flop setPlacementStatus PLACED
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells ${name}_buffer]
  incr row 2
  puts "clock trees: $port from [$flop getName] through ${name}_buffer, [llength $chain] old buffers dropped"
}
global_connect
detailed_placement

# Build both trees
# Leaves drive at most eight sinks for the fanout limit.
puts "clock trees: building"
clock_tree_synthesis -sink_clustering_size 8 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} {*}$tree_options

# Reload the constraints on the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock the status registers early
# Their pads leave no room for the full tree latency, so they take the clock from a tree buffer that reaches them about 0.8 ns before the tree's mean at the slow corner. Sign-off lists them as registers clocked apart for pin timing.
source /opt/signoff/sdc.tcl
set mean [mean_clock_arrival CLK_CORE func_slow]
set status_early [expr {[info exists ::env(STATUS_CLOCK_EARLY)] ? $::env(STATUS_CLOCK_EARLY) : 0.8}]
set aim [expr {1.05 * ($mean - $status_early)}]
set candidates {}
set pending [list [[[port_pad CLK_CORE] findITerm p2c] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
    set cell [$iterm getInst]
    set output [[$cell findITerm X] getNet]
    lappend pending $output
    if {[llength [$output getITerms]] > 8} continue
    set box [$cell getBBox]
    set distance [expr {abs([$box xMin] - $channel_x) + abs([$box yMin] - $core_top)}]
    lappend candidates [list [late_arrival [$cell getName]/X] $distance $cell]
  }
}
set early [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] status_clock_buffer]
set early_net [odb::dbNet_create $block status_clock]
[$early findITerm X] connect $early_net
foreach flop $status_flops {
  [$flop findITerm CLK] disconnect
  [$flop findITerm CLK] connect $early_net
}
$early setLocation [expr {$channel_x - [[$early getMaster] getWidth] / 2}] [expr {$core_top - 8 * $row_height}]
$early setPlacementStatus PLACED
global_connect

# Pick the tap by the arrival it gives, in two passes
# A tap that would reach the registers before the aim is never kept, so that they stay within the bar.
proc tap_status_clock {tap} {
  if {[[$::early findITerm A] getNet] ne "NULL"} { [$::early findITerm A] disconnect }
  [$::early findITerm A] connect [[$tap findITerm X] getNet]
  detailed_placement
  estimate_parasitics -placement
  late_arrival [[lindex $::status_flops 0] getName]/CLK
}
set buffer_delay 0.25
set best {}
foreach pass {1 2} {
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate arrival distance cell
    set late [expr {$arrival + $buffer_delay - $aim}]
    if {$late < -0.02} continue
    lappend ranked [list [expr {round($late / 0.03)}] $distance $cell $arrival]
  }
  lassign [lindex [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] 0] step distance tap tap_arrival
  set reached [tap_status_clock $tap]
  set buffer_delay [expr {$reached - $tap_arrival}]
  puts [format "clock trees: status registers on %s, late arrival %.3f ns, aim %.3f ns, tree mean %.3f ns" [$tap getName] $reached $aim $mean]
  if {$reached >= $aim - 0.02 && (![llength $best] || $reached < [lindex $best 1])} { set best [list $tap $reached] }
}
if {![llength $best]} { error "no clock tree tap reaches the status registers late enough" }
lassign $best tap reached
if {[[[$early findITerm A] getNet] getName] ne [[[$tap findITerm X] getNet] getName]} { set reached [tap_status_clock $tap] }
puts [format "clock trees: status registers kept on %s, late arrival %.3f ns" [$tap getName] $reached]
set_dont_touch [get_cells status_clock_buffer]
report_clock_skew > $reports/cts_skew.rpt
puts [format "clock trees: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns before repair" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -scenes {func_slow shift_slow mbist_slow} -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/cts_setup_before.rpt
report_checks -scenes {func_fast shift_fast mbist_fast} -path_delay min -group_path_count 3 > $reports/cts_hold_before.rpt

# Repair setup, then hold at both corners
repair_timing -setup
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# Report timing on the trees
estimate_parasitics -placement
report_checks -scenes {func_slow shift_slow mbist_slow} -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup.rpt
report_checks -scenes {func_fast shift_fast mbist_fast} -path_delay min -group_path_count 5 > $reports/cts_hold.rpt
report_checks -scenes {func_slow shift_slow mbist_slow} -path_delay min -group_path_count 5 > $reports/cts_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_clock_skew >> $reports/cts_skew.rpt
puts [format "clock trees: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

# Save the trees
write_db $::env(RESULTS)/cts.odb
puts "clock trees: wrote $::env(RESULTS)/cts.odb"
