# Decoupage release 1.1 ECO: black level hold

source [file join [file dirname [info script]] setup.tcl]
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Time on the built trees
set ::clock_tree_built 1
read_constraints

# Note the release 1.0 cells
# Every cell of release 1.0 but the fill stays where it is. Fill gives way only where a new cell needs the room.
set old_cells {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} { lappend old_cells $inst }
}
puts "eco: [llength $old_cells] cells of release 1.0 besides fill"


# Find cells, pins and nets
proc cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

# Index the registers by their RTL names
# The database escapes the brackets of a name with a backslash, which the index leaves out.
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_DFF} [string map {\\ {}} [$inst getName]] -> rtl_name]} { lappend registers($rtl_name) $inst }
}
proc register {name} {
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} { error "eco: no single register named $name" }
  return [lindex $::registers($name) 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
  return $net
}

proc q {name} { pin_net [register $name] Q }

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "eco: net [$net getName] has no driver"
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Add cells and nets
set new_cells {}
set new_nets {}
proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} { error "eco: net $name exists" }
  lappend ::new_nets $net
  return $net
}

proc add_cell {master name pins} {
  set lib_cell [$::db findMaster $master]
  if {$lib_cell eq "NULL"} { error "eco: no cell $master" }
  set inst [odb::dbInst_create $::block $lib_cell $name]
  if {$inst eq "NULL"} { error "eco: cell $name exists" }
  dict for {pin net} $pins { [$inst findITerm $pin] connect $net }
  lappend ::new_cells $inst
  return $inst
}

# Add a gate and return its output net, which takes the gate's name with _out
proc gate {master name pins {output Y}} {
  set net [add_net ${name}_out]
  add_cell $master $name [dict replace $pins $output $net]
  return $net
}

# Put a new gate between a register and the net on its D pin
proc gate_d {flop master name pins {output Y}} {
  set d [$flop findITerm D]
  set old [$d getNet]
  $d disconnect
  set net [gate $master $name [string map [list @D $old] $pins] $output]
  $d connect $net
  set ::beside_register([lindex $::new_cells end]) $flop
  return $net
}

# AND a list of literals: each is a net and the value it must have
# Zeros go into NOR gates and ones into AND gates of up to four inputs, and the results into a tree of AND gates.
proc literals_and {name literals} {
  set zeros {}
  set ones {}
  foreach {net value} $literals {
    if {$value} { lappend ones $net } else { lappend zeros $net }
  }
  set terms {}
  set index 0
  foreach {size master} {4 sg13g2_nor4_1 3 sg13g2_nor3_1 2 sg13g2_nor2_1 1 sg13g2_inv_1} {
    while {[llength $zeros] >= $size} {
      set pins {}
      foreach pin [lrange {A B C D} 0 [expr {$size - 1}]] net [lrange $zeros 0 [expr {$size - 1}]] { dict set pins $pin $net }
      lappend terms [gate $master ${name}_[incr index] $pins]
      set zeros [lrange $zeros $size end]
    }
  }
  lappend terms {*}$ones
  while {[llength $terms] > 1} {
    set next {}
    foreach {a b c d} $terms {
      set group [lsearch -all -inline -not -exact [list $a $b $c $d] {}]
      if {[llength $group] == 1} { lappend next [lindex $group 0]; continue }
      set master [dict get {2 sg13g2_and2_1 3 sg13g2_and3_1 4 sg13g2_and4_1} [llength $group]]
      set pins {}
      foreach pin [lrange {A B C D} 0 [expr {[llength $group] - 1}]] net $group { dict set pins $pin $net }
      lappend next [gate $master ${name}_[incr index] $pins X]
    }
    set terms $next
  }
  return [lindex $terms 0]
}

# Copy a signal into buffers of at most eight loads each
proc copies {net name count {master sg13g2_buf_2}} {
  set outputs {}
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend outputs [gate $master ${name}_$copy [dict create A $net] X]
  }
  return $outputs
}

# Bits of a constant
proc bit {value index} { expr {($value >> $index) & 1} }

# Name the registers whose D pins the ECO gates
proc gated_registers {} {
  set names {u_core.u_config.write_active u_core.u_config.status[2]}
  foreach {field width} {write_target 2 write_table 2 write_slot 4 write_index 10 write_remaining 5} {
    for {set index 0} {$index < $width} {incr index} { lappend names "u_core.u_config.$field\[$index\]" }
  }
  for {set lane 0} {$lane < 2} {incr lane} {
    for {set color 0} {$color < 3} {incr color} {
      foreach {field width} {gain_c 12 code_c 10} {
        for {set index 0} {$index < $width} {incr index} {
          lappend names "u_core.u_lanes.gen_lane\[$lane\].u_lane.gen_color\[$color\].$field\[$index\]"
        }
      }
    }
  }
  return $names
}

# Time those registers on sign-off's parasitics of release 1.0
# Each mode gets a scene at each corner with the kit's pad and SRAM views, as sign-off times it.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set signoff_corners {slow_1p08V_125C fast_1p32V_m40C}
foreach {corner setup_scene pad sram} {
  slow_1p08V_125C slow slow_1p08V_3p0V_125C slow_1p08V_125C
  fast_1p32V_m40C fast fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set views($corner) [list $platform/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$pad.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
  foreach view $views($corner) { read_liberty -scene [lindex $modes 0]_$setup_scene $view }
  read_spef -name $corner $::env(ECO_PARASITICS)/$corner.spef
}
foreach mode $modes {
  foreach corner $signoff_corners { define_scene signoff_${mode}_$corner -mode $mode -liberty $views($corner) -spef $corner }
}
set endpoints {}
foreach name [gated_registers] {
  lappend endpoints [get_pins "[[register $name] getName]/D"]
}
set table [open $reports/eco_before.tsv w]
puts $table "mode\tcorner\tsetup_ns\thold_ns"
foreach mode $modes {
  foreach corner $signoff_corners {
    foreach side {max min} {
      set worst($side) [get_property [lindex [find_timing_paths -to $endpoints -path_delay $side -scenes signoff_${mode}_$corner \
        -sort_by_slack -group_path_count 1] 0] slack]
    }
    puts [format "eco: before, gated registers in mode %s at %s: setup %.3f ns, hold %.3f ns" $mode $corner $worst(max) $worst(min)]
    puts $table [format "%s\t%s\t%.4f\t%.4f" $mode $corner $worst(max) $worst(min)]
  }
}
close $table
puts "eco: [llength $endpoints] registers to gate"

# Open the edit session
global_route -start_incremental

# Configuration unit: accept a packet that writes BLACK_LEVEL alone
# Release 1.0 rejects a packet whose target is 0x00 and whose first and last index are 0x06. Such a packet now goes to the
# payload writes as a register packet, and ADDRESS_ERROR stays as it was. The gates below act only for that packet.
set config u_core.u_config
set literals [list [q $config.decide_packet] 1 [q $config.decide_crc_match] 1]
for {set index 0} {$index < 24} {incr index} {
  lappend literals [q $config.gen_buffer\[0\].slot_word\[$index\]] [bit 6 $index]
}
for {set index 0} {$index < 17} {incr index} {
  lappend literals [q $config.decide_last_index\[$index\]] [bit 6 $index]
}
set black_packet [literals_and eco_black_packet $literals]
set black_copies [copies $black_packet eco_black_packet_copy 4]
puts "eco: black level packet decoded from [expr {[llength $literals] / 2}] register bits"

# Start the payload writes of that packet
# Each write register takes what an accepted register packet gives it: one word from slot 0, written to index 0x06.
set gated 0
proc black_copy {} { lindex $::black_copies [expr {$::gated / 7}] }
gate_d [register $config.write_active] sg13g2_or2_1 eco_write_active [dict create A @D B [black_copy]] X
incr gated
foreach {field width value} {write_target 2 0 write_table 2 0 write_slot 4 0 write_index 10 6} {
  for {set index 0} {$index < $width} {incr index} {
    set flop [register $config.$field\[$index\]]
    if {[bit $value $index]} {
      gate_d $flop sg13g2_or2_1 eco_${field}_$index [dict create A @D B [black_copy]] X
    } else {
      gate_d $flop sg13g2_nor2b_1 eco_${field}_$index [dict create A [black_copy] B_N @D]
    }
    incr gated
  }
}
for {set index 0} {$index < 5} {incr index} {
  gate_d [register $config.write_remaining\[$index\]] sg13g2_mux2_1 eco_write_remaining_$index \
    [dict create A0 @D A1 [q $config.decide_count\[$index\]] S [black_copy]] X
  incr gated
}

# Keep ADDRESS_ERROR as it was for that packet
# The flag's register then takes its own value, cleared by a STATUS_CLEAR in the same cycle.
set clear [literals_and eco_status_clear [list [q $config.register_strobe] 1 [q $config.payload_data\[2\]] 1 \
  [q $config.payload_index\[0\]] 1 [q $config.payload_index\[1\]] 0 [q $config.payload_index\[2\]] 0 \
  [q $config.payload_index\[3\]] 0 [q $config.payload_index\[4\]] 0 [q $config.payload_index\[5\]] 0]]
set kept [gate sg13g2_nor2b_1 eco_address_error_kept [dict create A $clear B_N [q $config.status\[2\]]]]
gate_d [register $config.status\[2\]] sg13g2_mux2_1 eco_address_error [dict create A0 @D A1 $kept S [black_copy]] X
incr gated
puts "eco: $gated registers of the payload writes and status gated by the black level packet"

# Add BLACK_LEVEL's shadow and active copies
# The shadow copy loads through an enable, and the active copy sits on the active registers' gated clock beside CORRECT_EN.
set shadow_name $config.shadow_black_hold
set active_name $config.black_hold
set shadow_q [add_net $shadow_name]
set active_q [add_net $active_name]
set write_black [literals_and eco_black_write [list [q $config.register_strobe] 1 \
  [q $config.payload_index\[0\]] 0 [q $config.payload_index\[1\]] 1 [q $config.payload_index\[2\]] 1 \
  [q $config.payload_index\[3\]] 0 [q $config.payload_index\[4\]] 0 [q $config.payload_index\[5\]] 0]]
set shadow_d [gate sg13g2_mux2_1 eco_shadow_black_hold [dict create A0 $shadow_q A1 [q $config.payload_data\[0\]] S $write_black] X]
set shadow [add_cell sg13g2_sdfrbpq_1 "$shadow_name\$_DFFE_PN0P_" [dict create D $shadow_d Q $shadow_q]]
set active [add_cell sg13g2_sdfrbpq_1 "$active_name\$_DFF_PN0_" [dict create D $shadow_q Q $active_q]]

# Lanes: latch the hold at each row's start
# The row constants load through a mux on row_start, which the row_correct register's D logic shows: an AND-OR of
# CORRECT_EN with the select, behind which row_start stands.
set lanes u_core.u_lanes
set row_correct [register $lanes.row_correct]
set row_logic [[driver [pin_net $row_correct D]] getInst]
if {[[$row_logic getMaster] getName] ne "sg13g2_a21o_1" || [pin_net $row_logic A1] ne [q $config.correct_enable]} {
  error "eco: row_correct's D logic is not the AND-OR of CORRECT_EN that release 1.0 has"
}
set row_start [pin_net $row_logic A2]
set row_name $lanes.row_hold_black
set row_q [add_net $row_name]
set row_d [gate sg13g2_mux2_1 eco_row_hold_black_load [dict create A0 $row_q A1 $active_q S $row_start] X]
set row_flop [add_cell sg13g2_sdfrbpq_1 "$row_name\$_DFFE_PN0P_" [dict create D $row_d Q $row_q]]
set row_copies [copies $row_q eco_row_hold_black_copy 4 sg13g2_buf_4]

# Lanes: zero gain and code of a held subpixel in stage c
# A subpixel is held when its code in stage b is 0 under the row's hold. Its stage c registers spread over up to 1 mm
# of the lane, so three copies of the hold, each driving the gates of eight neighbouring registers, sit among them.
set lane_gates 0
for {set lane 0} {$lane < 2} {incr lane} {
  for {set color 0} {$color < 3} {incr color} {
    set path $lanes.gen_lane\[$lane\].u_lane
    set name eco_lane${lane}_color$color
    set code {}
    for {set index 0} {$index < 8} {incr index} {
      lappend code [q $path.pixel_b\[[expr {8 * $color + $index}]\]]
    }
    set low [gate sg13g2_nor4_2 ${name}_zero_low [dict create A [lindex $code 0] B [lindex $code 1] C [lindex $code 2] D [lindex $code 3]]]
    set high [gate sg13g2_nor4_2 ${name}_zero_high [dict create A [lindex $code 4] B [lindex $code 5] C [lindex $code 6] D [lindex $code 7]]]
    set held {}
    for {set copy 0} {$copy < 3} {incr copy} {
      set row_copy [lindex $row_copies [expr {2 * $lane + (3 * $color + $copy >= 5)}]]
      lappend held [gate sg13g2_and3_2 ${name}_held_$copy [dict create A $low B $high C $row_copy] X]
    }

    # Order the registers along x, so that each copy of the hold takes a group of neighbours
    set flops {}
    foreach {field width} {gain_c 12 code_c 10} {
      for {set index 0} {$index < $width} {incr index} {
        set flop [register $path.gen_color\[$color\].$field\[$index\]]
        lappend flops [list [lindex [$flop getLocation] 0] $flop $field $index]
      }
    }
    set count 0
    foreach entry [lsort -integer -index 0 $flops] {
      lassign $entry x flop field index
      gate_d $flop sg13g2_nor2b_1 ${name}_${field}_$index [dict create A [lindex $held [expr {$count / 8}]] B_N @D]
      incr count
    }
    incr lane_gates $count
  }
}
puts "eco: $lane_gates stage c registers gated by the hold"

# Place the new cells beside their fan-in
# A gate in front of a D pin starts at its register. Every other new cell starts at the mean of the other pins on its
# signal nets, found over a few rounds because new cells feed one another. All are then legalized with every release
# 1.0 cell locked.
proc pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_near_fanin {cells} {
  foreach inst $cells { set placed($inst) 0 }
  for {set round 0} {$round < 4} {incr round} {
    foreach inst $cells {
      if {[info exists ::beside_register($inst)]} {
        # Put a gate in front of a D pin at its register, so that the register's old wire keeps its driver, and a new
        # register at its neighbour
        $inst setLocation {*}[$::beside_register($inst) getLocation]
        $inst setPlacementStatus PLACED
        set placed($inst) 1
        continue
      }
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ([info exists placed($neighbour)] && !$placed($neighbour))} continue
          lassign [pin_point $other] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
      if {$count == 0} continue
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      set placed($inst) 1
    }
  }
  foreach inst $cells {
    if {!$placed($inst)} { error "eco: [$inst getName] has no placed neighbour" }
  }
}

# Join the new registers to a clock leaf, a reset and the scan chains
# Each register takes the leaf with fewer than eight sinks, of the tree that clocks its neighbour in the RTL and among
# the leaves clocked as that neighbour is, that lies nearest to that neighbour. It takes the nearest reset and scan
# enable nets of that neighbour's source with room for one more load.
proc distance {inst net} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach iterm [$net getITerms] {
    lassign [pin_point $iterm] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} { set best $d }
  }
  return $best
}

# Trace a net back through buffers and inverters to its source
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set iterm ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set iterm $candidate }
    }
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName] -> kind]} break
    if {$kind eq "inv"} { incr inversions }
    set net [[$inst findITerm A] getNet]
  }
  list [$net getName] [expr {$inversions % 2}]
}

proc nearest_net {inst candidates} {
  set best ""
  foreach net $candidates {
    set planned [expr {[info exists ::planned_loads($net)] ? $::planned_loads($net) : 0}]
    if {[sinks $net] + $planned >= 8} continue
    set d [distance $inst $net]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} { error "eco: no net with room for [$inst getName]" }
  return $best
}

# Group the nets on clock, reset and scan enable pins of the registers
foreach inst $old_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {CLK RESET_B SCE} {
    set net [[$inst findITerm $pin] getNet]
    if {$pin eq "CLK"} {
      if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} continue
      set key "CLK $root"
    } else {
      set key "$pin [source_of $net]"
    }
    if {![info exists pin_nets($key)] || $net ni $pin_nets($key)} { lappend pin_nets($key) $net }
  }
}

# Keep the leaves whose registers are clocked as the neighbour is
# The tree clocks the SRAMs and the status registers early on purpose, and a new register on one of their leaves
# would share that skew, so a leaf with a macro pin or a sink more than 0.15 ns from the neighbour's arrival is left out.
proc on_time_leaves {nets neighbour} {
  set reference [late_arrival "[$neighbour getName]/CLK"]
  set kept {}
  foreach net $nets {
    set arrivals {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[$inst isBlock]} { set arrivals {}; break }
      lappend arrivals [late_arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
    if {![llength $arrivals]} continue
    if {abs([tcl::mathfunc::max {*}$arrivals] - $reference) <= 0.15 && abs([tcl::mathfunc::min {*}$arrivals] - $reference) <= 0.15} {
      lappend kept $net
    }
  }
  return $kept
}

proc net_group {pin neighbour} {
  set net [[$neighbour findITerm $pin] getNet]
  if {$pin eq "CLK"} {
    if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} { error "eco: [$net getName] is no clock leaf" }
    return $::pin_nets(CLK $root)
  }
  return $::pin_nets($pin [source_of $net])
}

# Choose each new register's clock leaf and place the register at the leaf's buffer
# The nearest leaf with room to the RTL neighbour can lie far from it, because the tree fills most leaves with eight
# sinks. The register then goes to the leaf, where the clock wire stays short and a data wire makes the distance.
set new_registers [list $shadow [register $config.register_strobe] $active [register $config.correct_enable] $row_flop $row_correct]
foreach {flop neighbour} $new_registers {
  set leaf [nearest_net $neighbour [on_time_leaves [net_group CLK $neighbour] $neighbour]]
  incr planned_loads($leaf)
  set chosen_leaf($flop) $leaf
  set beside_register($flop) [[driver $leaf] getInst]
}
place_near_fanin $new_cells

# Read the release 1.0 chains
set listing [open $::env(ECO_START_CHAINS)]
set chain_lines {}
while {[gets $listing line] >= 0} {
  if {[string match #* $line]} continue
  lappend chain_lines $line
}
close $listing

set chain_inserts {}
set scan_delays 0
foreach {flop neighbour} $new_registers {
  foreach pin {CLK RESET_B SCE} {
    if {$pin eq "CLK"} {
      set net $chosen_leaf($flop)
    } else {
      set net [nearest_net $flop [net_group $pin $neighbour]]
    }
    set before_count [sinks $net]
    [$flop findITerm $pin] connect $net
    lassign [pin_point [driver $net]] x y
    lassign [pin_point [$flop findITerm $pin]] flop_x flop_y
    puts [format "eco: %s/%s on %s, which had %d sinks, %.0f um from its driver" [$flop getName] $pin [$net getName] \
      $before_count [expr {(abs($x - $flop_x) + abs($y - $flop_y)) / double($dbu)}]]
  }

  # Insert the register behind the nearest core-tree flop whose successor is a core-tree flop, one register a link
  set best ""
  set previous ""
  foreach line $chain_lines {
    lassign $line chain position name master tree
    if {$previous ne "" && [lindex $previous 0] == $chain && $position ne "-" && [lindex $previous 1] ne "-" &&
        [lindex $previous 4] eq "core" && $tree eq "core" && ![dict exists $chain_inserts [lindex $previous 2]]} {
      set before [cell [lindex $previous 2]]
      set after [cell $name]
      set d [distance $flop [[$before findITerm Q] getNet]]
      if {$best eq "" || $d < $best_distance} {
        set best [list $before $after]
        set best_distance $d
      }
    }
    set previous $line
  }
  lassign $best before after
  # Delay both new links, because the new register hangs on another clock leaf than its neighbours in the chain
  set scan_in [[$after findITerm SCD] getNet]
  [$after findITerm SCD] disconnect
  set delayed [gate sg13g2_dlygate4sd3_1 eco_scan_delay_[incr scan_delays] [dict create A $scan_in] X]
  [$flop findITerm SCD] connect $delayed
  set delayed [gate sg13g2_dlygate4sd3_1 eco_scan_delay_[incr scan_delays] [dict create A [[$flop findITerm Q] getNet]] X]
  [$after findITerm SCD] connect $delayed
  dict set chain_inserts [string map {\\ {}} [$before getName]] $flop
  puts [format "eco: %s in the scan chain between %s and %s" [$flop getName] [$before getName] [$after getName]]
}

# Write the chains with the new registers
set listing [open $::env(RESULTS)/scan_chains.txt w]
puts $listing "# chain position instance cell clock"
puts $listing "# Position 1 takes the scan input; a lockup latch has no position and adds no shift."
puts $listing "# Names are the netlist's escaped identifiers without their backslash."
set shift 0
set last_chain ""
set lengths {}
foreach line $chain_lines {
  lassign $line chain position name master tree
  if {$chain ne $last_chain} {
    if {$last_chain ne ""} { lappend lengths $count }
    set shift 0
    set count 0
    set last_chain $chain
  }
  if {$position eq "-"} { puts $listing $line; continue }
  incr count
  puts $listing "$chain [expr {$position + $shift}] $name $master $tree"
  if {[dict exists $chain_inserts $name]} {
    set flop [dict get $chain_inserts $name]
    incr shift
    incr count
    puts $listing "$chain [expr {$position + $shift}] [string map {\\ {}} [$flop getName]] [[$flop getMaster] getName] core"
  }
}
lappend lengths $count
close $listing
puts "eco: chain lengths $lengths"

# Place the scan delay cells between their ends
place_near_fanin [lrange $new_cells end-[expr {$scan_delays - 1}] end]

# Take out the fill around each new cell
# The rows of release 1.0 are filled, so each new cell gets the fill cells within two rows and 10 um of its start
# as room, and the gaps that stay are filled again at the end.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_origin [lindex [[lindex [$block getRows] 0] getOrigin] 1]
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { lappend fill_rows([lindex [$inst getLocation] 1]) $inst }
}
set removed_fill 0
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  set row_y [expr {$y - ($y - $row_origin) % $row_height}]
  foreach row_shift {-2 -1 0 1 2} {
    set key [expr {$row_y + $row_shift * $row_height}]
    if {![info exists fill_rows($key)]} continue
    set kept {}
    foreach fill $fill_rows($key) {
      if {abs([lindex [$fill getLocation] 0] - $x) < 10 * $dbu} {
        odb::dbInst_destroy $fill
        incr removed_fill
      } else {
        lappend kept $fill
      }
    }
    set fill_rows($key) $kept
  }
}
puts "eco: $removed_fill fill cells make room"

proc legalize {} {
  foreach inst $::old_cells {
    set status($inst) [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $::old_cells { $inst setPlacementStatus $status($inst) }
}
legalize

# Connect the supplies of the new cells
global_connect

# Check the loads of every net that the ECO touched
set touched {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $touched} { lappend touched $net }
  }
}
foreach net $touched {
  if {[sinks $net] > 8} { error "eco: [$net getName] drives [sinks $net] pins" }
}
puts "eco: [llength $new_cells] cells added, [llength $touched] nets touched"

# Route the changed nets globally and time them
global_route -end_incremental
estimate_parasitics -global_routing
report_checks -through [get_nets eco_*] -path_delay max -group_path_count 5 -scenes {func_slow} > $reports/eco_groute_setup.rpt
report_checks -through [get_nets eco_*] -path_delay min -group_path_count 5 -scenes {func_fast shift_fast mbist_fast} > $reports/eco_groute_hold.rpt
puts [format "eco: global route setup WNS %.3f ns, hold WNS %.3f ns" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# Print the hold slack at the new registers and their scan successors
foreach inst $new_cells {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  foreach pin {D SCD} {
    set paths [find_timing_paths -to [get_pins "[$inst getName]/$pin"] -path_delay min -sort_by_slack -group_path_count 1 \
      -scenes {func_fast shift_fast mbist_fast func_slow shift_slow mbist_slow}]
    puts [format "eco: global route hold at %s/%s %.3f ns" [$inst getName] $pin [get_property [lindex $paths 0] slack]]
  }
}

# Save the edited design before detailed routing
write_db $::env(RESULTS)/eco_groute.odb

# Route the changed nets in detail
puts "eco: detailed route"
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1

# Repair the antennas of the rerouted nets
set violations [check_antennas -report_file $reports/eco_antennas.rpt]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  puts "eco: $violations antenna violations, repair round $round"
  repair_antennas sg13g2_antennanp
  detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 -verbose 1
  set violations [check_antennas -report_file $reports/eco_antennas.rpt]
}
if {$violations} { error "eco: $violations antenna violations left" }

# Fill the rows again
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# List the new cells
set listing [open $::env(RESULTS)/eco_cells.txt w]
puts $listing "# instance cell x_um y_um"
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts $listing [format "%s %s %.2f %.2f" [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing

# Save the routed ECO
write_db $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
puts "eco: wrote $::env(RESULTS)/route.odb"
