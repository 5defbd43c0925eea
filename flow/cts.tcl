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

# Put each clock gate at the centre of its registers
# The placer leaves a gate near its enable logic, which can be far from the registers that it clocks. From the centre,
# the tree below the gate is short and balanced, and the enable path takes the wire instead of the clock.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} { error "clock gate [$inst getName] clocks nothing" }
  $inst setLocation [expr {$sum_x / $sinks - [[$inst getMaster] getWidth] / 2}] [expr {$sum_y / $sinks}]
  $inst setPlacementStatus PLACED
  incr gate_count
}
puts "clock trees: $gate_count clock gates placed at the centre of their registers"
detailed_placement

# Ask for early clocks at the status registers and the SRAMs
# The status pads leave no room for the full tree latency, so their registers are clocked about 1.5 ns before the other registers at the slow corner, which brings them to about 0.9 ns behind the clock pad as in release 1.0, whose tree had no gates and was 0.45 ns shorter. Sign-off lists them as registers clocked apart for pin timing.
# Every SRAM input met hold at the fast corner only with delay cells, while the paths into the SRAMs have about 4 ns of setup to spare and the read paths are among the longest. Both clock pins of each SRAM are therefore clocked about 1.0 ns before the registers. At 0.5 ns, release 1.0 still needed 293 hold cells at the SRAM inputs.
# The tree builder builds each pin's latency as skew on purpose and then drops it, so the pins are timed on the tree after the build.
set status_early [expr {[info exists ::env(STATUS_CLOCK_EARLY)] ? $::env(STATUS_CLOCK_EARLY) : 1.5}]
set sram_early [expr {[info exists ::env(SRAM_CLOCK_EARLY)] ? $::env(SRAM_CLOCK_EARLY) : 1.0}]
set status_clocks [get_pins [lmap flop $status_flops { string cat [$flop getName] /CLK }]]
set sram_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name==A_CLK || name==A_BIST_CLK"]
foreach mode $modes {
  set_mode $mode
  set_clock_latency -clock CLK_CORE [expr {-$status_early}] $status_clocks
  if {$sram_early > 0} { set_clock_latency -clock CLK_CORE [expr {-$sram_early}] $sram_clocks }
}
set_mode [lindex $modes 0]

# Build both trees
# Leaves drive at most eight sinks for the fanout limit.
puts "clock trees: building"
clock_tree_synthesis -sink_clustering_size 8 -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -latency_as_skew {*}$tree_options

# Reload the constraints on the built trees
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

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

# Report the clock arrivals at the slow corner
# The registers clocked early on purpose, the SRAMs and the lockup latches are counted apart from the other registers.
set groups [dict create]
set status_names [lmap flop $status_flops { string cat [$flop getName] /CLK }]
foreach pin [get_pins -of_objects [all_registers -clock CLK_CORE] -filter "is_register_clock==true"] {
  set name [get_full_name $pin]
  set cell [get_property [get_property $pin instance] ref_name]
  if {$name in $status_names} {
    set group status
  } elseif {[string match RM_* $cell]} {
    set group sram
  } elseif {[string match *dll* $cell]} {
    set group lockup
  } else {
    set group register
  }
  dict lappend groups $group [late_arrival $name]
}
dict for {group times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock trees: %-8s %5d pins, arrival %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $group [llength $times] \
    [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dlygate* $master]} { dict incr counts "delay cells" }
  if {[string match hold* [$inst getName]]} { dict incr counts "hold cells" }
  if {[string match clkbuf* [$inst getName]]} { dict incr counts "clock buffers" }
}
puts "clock trees: [join [lmap {kind count} $counts { string cat $count " " $kind }] {, }]"
puts [format "clock trees: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

# Save the trees
write_db $::env(RESULTS)/cts.odb
puts "clock trees: wrote $::env(RESULTS)/cts.odb"
