# Decoupage power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 runs north to south at a tight pitch, because the flex edge has no core supply pads and its current comes from the north and the short edges.
puts "power grid: core grid"
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 50.4 -offset 12.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 75.6 -offset 18.9 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# Macro grid
# Metal5 straps cross the Metal4 supply pins of each SRAM over the full height, so the short VDD! pins at the bottom and VDDARRAY! above them all reach TopMetal1.
puts "power grid: macro grid"
define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE
add_pdn_stripe -grid macro_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}

pdngen

# Join the north supply pads to the core ring
# The ring reaches the pad ring's supply rails only on the short edges, so each north supply pad gets its own connection. The pads' rails nearest the core are used, never their bond-side pins. VDD runs on TopMetal2 from the outer ring to the pad's TopMetal2 plate, in strips. VSS runs on TopMetal1 from the inner ring, under the outer ring, to the pad's TopMetal1 rail, in a gap between the core's TopMetal1 straps.
proc pin_boxes {inst pin layer} {
  set boxes {}
  set transform [$inst getTransform]
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne $layer} continue
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $boxes
}

proc north_ring {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      if {![llength $found] || [$box yMin] > [lindex $found 1]} { set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  return $found
}

proc core_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE" || [[$box getTechLayer] getName] ne $layer} continue
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $straps
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set vdd_ring [north_ring $vdd]
set vss_ring [north_ring $vss]
# Take the ring's own corner via, whose size is the ring's width, so that it stays inside the VSS ring
set ring_width [expr {[lindex $vss_ring 3] - [lindex $vss_ring 1]}]
set ring_via NULL
foreach via [$block getVias] {
  if {[[$via getBottomLayer] getName] ne "TopMetal1" || [[$via getTopLayer] getName] ne "TopMetal2" || [$via getBBox] eq "NULL"} continue
  if {[[$via getBBox] getDX] == $ring_width && [[$via getBBox] getDY] == $ring_width} { set ring_via $via }
}
if {$ring_via eq "NULL"} { error "no TopMetal1 to TopMetal2 via as wide as the ring" }
set core_straps [concat [core_straps $vdd TopMetal1] [core_straps $vss TopMetal1]]

# Size the VDD strips
# A 65 um join needs a slit (Slt.c.TM2, 30 um), so it is drawn as strips of at most 25 um that run north to south over the plate's width. Strips that run side by side for over 50 um keep 5 um apart (TM2.bR), and every edge stays on the 5 nm grid.
set strip_limit [expr {25 * $dbu}]
set strip_gap [expr {5 * $dbu}]
set grid [expr {5 * $dbu / 1000}]
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }

# List the joins and strips
# The sign-off drop analysis feeds VDD at one point on each strip, halfway up its overlap with the pad's plate.
set table [open $::env(RESULTS)/joins.tsv w]
puts $table "pad\tshape\tx0\ty0\tx1\ty1\tfeed_x\tfeed_y"
set joins 0
set vdd_pads 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_(vdd|vss)_north} [$inst getName] -> kind]} continue
  if {$kind eq "vdd"} {
    lassign [lindex [lsort -integer -index 1 [pin_boxes $inst vdd TopMetal2]] 0] x0 y0 x1 y1
    set ring_y0 [lindex $vdd_ring 1]
    set count [expr {int(ceil(double($x1 - $x0 + $strip_gap) / ($strip_limit + $strip_gap)))}]
    set strip [expr {($x1 - $x0 - ($count - 1) * $strip_gap) / $count / $grid * $grid}]
    set feed_y [expr {(max($y0, $ring_y0) + $y1) / 2 / $grid * $grid}]
    puts $table [join [list [$inst getName] join [um $x0] [um $ring_y0] [um $x1] [um $y1] - -] \t]
    set swire [odb::dbSWire_create $vdd ROUTED]
    for {set index 0} {$index < $count} {incr index} {
      set left [expr {$x0 + $index * ($strip + $strip_gap)}]
      set right [expr {$index == $count - 1 ? $x1 : $left + $strip}]
      if {$right - $left > 30 * $dbu} { error "power grid: a strip of [um [expr {$right - $left}]] um at [$inst getName]" }
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $left $ring_y0 $right $y1 STRIPE
      puts $table [join [list [$inst getName] strip [um $left] [um $ring_y0] [um $right] [um $y1] [um [expr {($left + $right) / 2 / $grid * $grid}]] [um $feed_y]] \t]
    }
    puts "power grid: [$inst getName] joined by $count TopMetal2 strips of [um $strip] um, [um $strip_gap] um apart, [um [expr {$y1 - $ring_y0}]] um long"
    incr joins
    incr vdd_pads
  } else {
    # Find the widest gap between the core straps over the pad, 3 um clear of each
    # A VSS strap is avoided too, because its own via into the ring would overlap the new one.
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] + 5 * $dbu}]]
    foreach strap [lsort -integer -index 0 $core_straps] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sx1 < [$box xMin] || $sx0 > [$box xMax] || $sy1 < [lindex $vss_ring 1]} continue
      lappend edges [expr {$sx0 - 3 * $dbu}] [expr {$sx1 + 3 * $dbu}]
    }
    lappend edges [expr {[$box xMax] - 5 * $dbu}]
    set best {}
    foreach {left right} $edges {
      if {![llength $best] || $right - $left > [lindex $best 1] - [lindex $best 0]} { set best [list $left $right] }
    }
    lassign $best left right
    # Keep the strap and its via on a 10 nm grid
    set width [expr {min($right - $left, 20 * $dbu) / 20 * 20}]
    if {$width < 10 * $dbu} { error "no room for a VSS connection at [$inst getName]" }
    set middle [expr {($left + $right) / 20 * 10}]
    set x0 [expr {$middle - $width / 2}]
    set x1 [expr {$x0 + $width}]
    set rail_top [lindex [lindex [lsort -integer -index 1 [pin_boxes $inst vss TopMetal1]] 0] 3]
    set swire [odb::dbSWire_create $vss ROUTED]
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 [lindex $vss_ring 1] $x1 $rail_top STRIPE
    odb::dbSBox_create $swire $ring_via $middle [expr {([lindex $vss_ring 1] + [lindex $vss_ring 3]) / 2}] STRIPE
    incr joins
  }
}
close $table
if {$vdd_pads != 3} { error "power grid: $vdd_pads north VDD pads joined, not 3" }
puts "power grid: $joins north supply pads joined to the core ring"
