# Decoupage core clock trunk and spine

# Collect the core clock's sinks
set spine_root [[[port_pad CLK_CORE] findITerm p2c] getNet]
set spine_sinks {}
foreach iterm [$spine_root getITerms] {
  if {[$iterm isOutputSignal]} continue
  lappend spine_sinks $iterm
}
set sink_x {}
set sink_y {}
foreach iterm $spine_sinks {
  set box [[$iterm getInst] getBBox]
  lappend sink_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend sink_y [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Span the logic band
# The spine covers the registers' extent along x and runs at their middle along y, leaving out the one in a thousand at each end.
set ordered_x [lsort -integer $sink_x]
set ordered_y [lsort -integer $sink_y]
set count [llength $ordered_x]
set spine_west [lindex $ordered_x [expr {$count / 1000}]]
set spine_east [lindex $ordered_x [expr {$count - 1 - $count / 1000}]]
set spine_y [lindex $ordered_y [expr {$count / 2}]]
set spine_y [expr {$spine_y - $spine_y % $row_height}]
set spine_width [expr {$spine_east - $spine_west}]
set spine_centre [expr {($spine_west + $spine_east) / 2}]
puts [format "clock spine: %d sinks from x = %.1f to %.1f um, spine at y = %.1f um" $count \
  [expr {$spine_west / double($dbu)}] [expr {$spine_east / double($dbu)}] [expr {$spine_y / double($dbu)}]]

# Place a clock cell
proc spine_cell {name master x y input output} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set width [[$cell getMaster] getWidth]
  $cell setLocation [expr {$x - $width / 2}] $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $input
  [$cell findITerm X] connect $output
  return $cell
}
proc spine_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Run the trunk down the north channel
# The pad drives one strong buffer at the channel's mouth, which drives the spine's root in the middle of the band.
set pad_output [spine_net clock_trunk_pad]
foreach iterm $spine_sinks { $iterm disconnect }
[[port_pad CLK_CORE] findITerm p2c] disconnect
[[port_pad CLK_CORE] findITerm p2c] connect $pad_output
set trunk_top [expr {$core_top - 12 * $row_height}]
set trunk_net [spine_net clock_trunk]
set spine_cells [list [spine_cell clock_trunk_buffer sg13g2_buf_16 $channel_x $trunk_top $pad_output $trunk_net]]

# Branch the spine in halves
# Each level doubles the branches, and every branch of a level has the same cell and the same wire length, so that the taps' arrivals match.
set spine_levels [expr {[info exists ::env(CLOCK_SPINE_LEVELS)] ? $::env(CLOCK_SPINE_LEVELS) : 4}]
set branches [list [list $spine_centre $trunk_net]]
for {set level 0} {$level <= $spine_levels} {incr level} {
  set next {}
  set span [expr {$spine_width / (1 << $level)}]
  foreach branch $branches {
    lassign $branch x input
    if {$level == 0} {
      set output [spine_net clock_spine_root]
      lappend spine_cells [spine_cell clock_spine_root_buffer sg13g2_buf_16 $x $spine_y $input $output]
      lappend next [list $x $output]
      continue
    }
    set index [expr {int(($x - $spine_west) / $span)}]
    set name [expr {$level == $spine_levels ? "clock_tap_$index" : "clock_spine_${level}_$index"}]
    set output [spine_net $name]
    lappend spine_cells [spine_cell ${name}_buffer sg13g2_buf_16 $x $spine_y $input $output]
    lappend next [list $x $output]
  }
  if {$level < $spine_levels} {
    set branches {}
    set offset [expr {$spine_width / (1 << ($level + 2))}]
    foreach branch $next {
      lassign $branch x output
      lappend branches [list [expr {$x - $offset}] $output] [list [expr {$x + $offset}] $output]
    }
  } else {
    set taps $next
  }
}

# Hang each sink on the tap of its column
set tap_count [llength $taps]
set tap_width [expr {$spine_width / double($tap_count)}]
set tap_nets {}
foreach tap $taps { lappend tap_nets [lindex $tap 1] }
foreach iterm $spine_sinks x $sink_x {
  set index [expr {int(($x - $spine_west) / $tap_width)}]
  set index [expr {max(0, min($tap_count - 1, $index))}]
  $iterm connect [lindex $tap_nets $index]
}
foreach net $tap_nets {
  puts "clock spine: [$net getName] with [llength [$net getITerms]] pins"
}
global_connect
detailed_placement
foreach cell $spine_cells { $cell setPlacementStatus FIRM }

# List the nets that get a tree
# Below the taps the tree builder clusters the registers. The clock gates and the pixel clock multiplexer hang on the taps, and their outputs get trees of their own.
set tree_nets $tap_nets
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(slgcp|mux2)_} [[$cell getMaster] getName]]} continue
    foreach output [$cell getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend tree_nets [$output getNet] }
    }
  }
}
set tree_nets [lsort -unique $tree_nets]
puts "clock spine: [llength $tap_nets] taps, [llength $tree_nets] nets for the tree builder"
