# Decoupage scan stitching

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 4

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

proc pad_net {port pin} { [[port_pad $port] findITerm $pin] getNet }

# Name the clock tree of a register
# Trace the clock pin back through clock gates and buffers to the CLK_CORE pad or the test clock mux, whose output is the pixel clock.
set pixel_source [[[$block findInst u_core.u_pixel_clock_mux.u_cell] findITerm X] getNet]
set core_source [pad_net CLK_CORE p2c]
proc clock_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq $::pixel_source} { return pixel }
    if {$net eq $::core_source} { return core }
    set iterm [driver $net]
    if {$iterm eq "NULL"} break
    set inst [$iterm getInst]
    set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    if {[$inst findITerm $input] eq "NULL"} break
    set net [[$inst findITerm $input] getNet]
  }
  error "clock net [$net getName] reaches neither tree"
}

# Free the nets that placement kept unbuffered
# The database refuses to rewire a net marked dont_touch, so the marks are taken off for stitching and put back afterwards.
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
}

# Collect the scan flops
# A synchronizer's first stage is stitched straight into its second stage, so that its output feeds that flop alone and no chain ends on it.
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set second_stage {}
foreach inst $flops {
  if {![string match *.stage1\$* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getInst] ne $inst} { dict set second_stage $inst [$iterm getInst] }
  }
  if {![dict exists $second_stage $inst]} { error "no second stage behind [$inst getName]" }
}
set paired [dict values $second_stage]

# Group flops into units with a place and a tree
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set core_units {}
set pixel_units {}
foreach inst $flops {
  if {$inst in $paired} continue
  set members [expr {[dict exists $second_stage $inst] ? [list $inst [dict get $second_stage $inst]] : [list $inst]}]
  set unit [list {*}[center $inst] $members]
  if {[clock_tree [[$inst findITerm CLK] getNet]] eq "pixel"} { lappend pixel_units $unit } else { lappend core_units $unit }
}
puts "scan stitch: [llength $flops] scan flops, [dict size $second_stage] synchronizers kept whole, [llength $pixel_units] pixel units"

# Cut the logic band into stripes
# Each chain takes a stripe of equal flop count, from the flex edge up, so that every chain runs the length of the core and passes its output pad.
proc unit_size {unit} { llength [lindex $unit 2] }
proc split_by {units key parts} {
  set sorted [lsort -integer -index $key $units]
  set total 0
  foreach unit $sorted { incr total [unit_size $unit] }
  set groups {}
  set group {}
  set taken 0
  set part 1
  foreach unit $sorted {
    lappend group $unit
    incr taken [unit_size $unit]
    if {$part < $parts && $taken >= round(double($total) * $part / $parts)} {
      lappend groups $group
      set group {}
      incr part
    }
  }
  lappend groups $group
  return $groups
}

# Order each stripe as a serpentine
# West of the output pad the chain runs an odd number of rows, so it arrives at the pad's x going east. East of it an even number of rows brings it back there.
set row_height [expr {15.0 * $dbu}]
proc serpentine {units rows east_first} {
  set ordered {}
  set east $east_first
  foreach row [split_by $units 1 $rows] {
    set row [lsort -integer -index 0 $row]
    if {!$east} { set row [lreverse $row] }
    lappend ordered {*}$row
    set east [expr {!$east}]
  }
  return $ordered
}

# Start each chain at a receiver register beside its input pad
# The first register of a chain takes its scan input straight from a VIN_D pad, so it is a pixel register, for which the hold delay that shift mode needs at the pad costs no bounded crossing into the core.
set heads {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_box [[port_pad "VIN_D\[$chain\]"] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [$pad_box yMax]
  set nearest -1
  set best_distance ""
  foreach unit $pixel_units {
    if {[llength [lindex $unit 2]] != 1} continue
    set distance [expr {abs([lindex $unit 0] - $pad_x) + abs([lindex $unit 1] - $pad_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set nearest [lsearch -exact $pixel_units $unit]
    }
  }
  lappend heads [lindex $pixel_units $nearest 2 0]
  set pixel_units [lreplace $pixel_units $nearest $nearest]
}
puts "scan stitch: chains start at [join [lmap head $heads { $head getName }] {, }]"

# Gather the pixel flops into short runs
# Each run of pixel flops enters the chains as one unit, so that a chain changes clock tree only twice for each run. Runs of at most 32 flops keep the chains within 2% of each other.
set run_limit 32
set clusters {}
set cluster {}
set last_x ""
foreach unit [lsort -integer -index 0 $pixel_units] {
  if {$last_x ne "" && [lindex $unit 0] - $last_x > 150 * $dbu} {
    lappend clusters $cluster
    set cluster {}
  }
  lappend cluster $unit
  set last_x [lindex $unit 0]
}
lappend clusters $cluster
set units $core_units
foreach cluster $clusters {
  set run {}
  set sum_x 0
  set sum_y 0
  foreach unit [serpentine $cluster 3 1] {
    lappend run {*}[lindex $unit 2]
    set sum_x [expr {$sum_x + [lindex $unit 0]}]
    set sum_y [expr {$sum_y + [lindex $unit 1]}]
    if {[llength $run] >= $run_limit} {
      lappend units [list [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}] $run]
      set run {}
      set sum_x 0
      set sum_y 0
    }
  }
  if {[llength $run]} { lappend units [list [expr {$sum_x / [llength $run]}] [expr {$sum_y / [llength $run]}] $run] }
}
puts "scan stitch: [llength $clusters] clusters of pixel flops"
set stripes [split_by $units 1 $chain_count]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lindex $stripes $chain]
  set pad_box [[port_pad "VOUT_D\[$chain\]"] getBBox]
  set turn_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set west {}
  set east {}
  set y_values {}
  foreach unit $stripe {
    if {[lindex $unit 0] < $turn_x} { lappend west $unit } else { lappend east $unit }
    lappend y_values [lindex $unit 1]
  }
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set rows [expr {max(1, int(round($height / $row_height)))}]
  set west_rows [expr {$rows % 2 ? $rows : $rows + 1}]
  set east_rows [expr {$rows % 2 ? $rows + 1 : $rows}]
  set order [concat [serpentine $west $west_rows 1] [lreverse [serpentine $east $east_rows 1]]]
  set members [list [lindex $heads $chain]]
  foreach unit $order { lappend members {*}[lindex $unit 2] }
  lappend chains $members
  puts [format "scan stitch: chain %d has %d flops in a stripe %.0f um high, %d rows west and %d east of x = %.0f um" \
    $chain [llength $members] [expr {$height / $dbu}] $west_rows $east_rows [expr {$turn_x / double($dbu)}]]
}

# Find the output muxes
# Synthesis folded the core's scan output mux into an AND with inverted TEST_MODE, because scan_out is tied low. A mux takes its place and selects the chain end in test mode.
set test_mode [pad_net TEST_MODE p2c]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set mux_master [$db findMaster sg13g2_mux2_2]
proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
}

# Stitch the chains
set listing [open $::env(RESULTS)/scan_chains.txt w]
puts $listing "# chain position instance cell clock"
puts $listing "# Position 1 takes the scan input; a lockup latch has no position and adds no shift."
puts $listing "# Names are the netlist's escaped identifiers without their backslash."
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net "VIN_D\[$chain\]" p2c]
  set previous NULL
  set position 0
  foreach flop [lindex $chains $chain] {
    set tree [clock_tree [[$flop findITerm CLK] getNet]]
    if {$previous ne "NULL" && $tree ne $previous_tree} {
      # Hold the bit for half a cycle where the chain changes clock tree
      incr lockups
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
      set location [$flop getLocation]
      $latch setLocation {*}$location
      $tie setLocation {*}$location
      $latch setPlacementStatus PLACED
      $tie setPlacementStatus PLACED
      set high [odb::dbNet_create $block "${name}_high"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "${name}_out"]
      [$latch findITerm Q] connect $net
      puts $listing "$chain - $name [$lockup_master getName] $previous_tree"
    }
    rewire [$flop findITerm SCD] $net
    incr position
    puts $listing "$chain $position [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] $tree"
    set net [[$flop findITerm Q] getNet]
    set previous $flop
    set previous_tree $tree
  }
  lappend lengths $position

  set and_term [driver [pad_net "VOUT_D\[$chain\]" c2p]]
  set gate [$and_term getInst]
  set data NULL
  set selects 0
  # Find the input that carries the inverted TEST_MODE
  # Repair can put buffers or further inverters between TEST_MODE and the gate, so the input is traced back through them.
  foreach pin {A B} {
    set input [[$gate findITerm $pin] getNet]
    set traced $input
    set inversions 0
    set select 0
    for {set depth 0} {$depth < 8} {incr depth} {
      if {$traced eq $test_mode} { set select [expr {$inversions % 2}]; break }
      set source [driver $traced]
      if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName] -> kind]} break
      if {$kind eq "inv"} { incr inversions }
      set traced [[[$source getInst] findITerm A] getNet]
    }
    if {$select} { incr selects } else { set data $input }
  }
  if {$selects != 1} { error "output gate [$gate getName] has $selects inputs from TEST_MODE" }
  if {$data eq "NULL"} { error "output gate [$gate getName] has no data input" }
  set output [$and_term getNet]
  set name [$gate getName]
  set location [$gate getLocation]
  odb::dbInst_destroy $gate
  set mux [odb::dbInst_create $block $mux_master $name]
  $mux setLocation {*}$location
  $mux setPlacementStatus PLACED
  [$mux findITerm A0] connect $data
  [$mux findITerm A1] connect $net
  [$mux findITerm S] connect $test_mode
  [$mux findITerm X] connect $output
}
close $listing
global_connect
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts [format "scan stitch: chain lengths %s, spread %.2f%%, %d lockup latches" $lengths [expr {100.0 * ($longest - $shortest) / $shortest}] $lockups]

# Buffer the new long nets and legalize
foreach net $kept_nets { $net setDoNotTouch 1 }
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Report the stitched timing
estimate_parasitics -placement
puts [format "scan stitch: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Save the stitched netlist
write_db $::env(RESULTS)/stitch.odb
write_verilog $::env(RESULTS)/stitch.v
puts "scan stitch: wrote $::env(RESULTS)/stitch.odb, stitch.v and scan_chains.txt"
