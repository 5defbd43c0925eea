# Decoupage release 1.2: slotted supply joins

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set top_metal [$tech findLayer TopMetal2]
set vdd [$block findNet VDD]

# Pick the strip sizes
# A strip stays 5 um under the widest TopMetal2 that needs no slit (Slt.c.TM2, 30 um). Strips that run side by side for over 50 um keep the wide-metal spacing of 5 um (TM2.bR), and every edge stays on the 5 nm grid.
set max_strip [expr {25 * $dbu}]
set gap [expr {5 * $dbu}]
set grid [expr {5 * $dbu / 1000}]

# Find pin shapes on a layer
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

# Find the outer VDD ring's north side
set ring {}
foreach swire [$vdd getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getTechLayer] ne $top_metal} continue
    if {![llength $ring] || [$box yMin] > [lindex $ring 1]} { set ring [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
}
if {![llength $ring]} { error "slotted joins: no TopMetal2 ring on VDD" }
lassign $ring ring_x0 ring_y0 ring_x1 ring_y1

# Write sizes in microns
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Slot each north VDD pad's join
# The join is the TopMetal2 box that covers the pad's lowest TopMetal2 plate from the ring's south edge to the plate's north edge. Its strips run north to south over the same width, so the slits run its whole length.
set table [open $::env(RESULTS)/joins.tsv w]
puts $table "pad\tshape\tx0\ty0\tx1\ty1\tfeed_x\tfeed_y"
set pads 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match u_pad_vdd_north* [$inst getName]]} continue
  set plate [lindex [lsort -integer -index 1 [pin_boxes $inst vdd TopMetal2]] 0]
  lassign $plate plate_x0 plate_y0 plate_x1 plate_y1

  # Find the join
  set joins {}
  foreach swire [$vdd getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal} continue
      if {[$box xMin] == $plate_x0 && [$box xMax] == $plate_x1 && [$box yMin] == $ring_y0 && [$box yMax] == $plate_y1} {
        lappend joins [list $swire $box]
      }
    }
  }
  if {[llength $joins] != 1} { error "slotted joins: [llength $joins] joins found at [$inst getName]" }
  lassign [lindex $joins 0] swire join
  puts $table [join [list [$inst getName] join [um $plate_x0] [um $ring_y0] [um $plate_x1] [um $plate_y1] - -] \t]
  odb::dbSBox_destroy $join

  # Draw the strips
  # Each strip is fed inside its overlap with the pad's plate, halfway up the overlap.
  set width [expr {$plate_x1 - $plate_x0}]
  set count [expr {int(ceil(double($width + $gap) / ($max_strip + $gap)))}]
  set strip [expr {($width - ($count - 1) * $gap) / $count / $grid * $grid}]
  set feed_y [expr {(max($plate_y0, $ring_y0) + $plate_y1) / 2 / $grid * $grid}]
  for {set index 0} {$index < $count} {incr index} {
    set left [expr {$plate_x0 + $index * ($strip + $gap)}]
    set right [expr {$index == $count - 1 ? $plate_x1 : $left + $strip}]
    if {$right - $left > 30 * $dbu} { error "slotted joins: a strip of [um [expr {$right - $left}]] um at [$inst getName]" }
    odb::dbSBox_create $swire $top_metal $left $ring_y0 $right $plate_y1 STRIPE
    set feed_x [expr {($left + $right) / 2 / $grid * $grid}]
    puts $table [join [list [$inst getName] strip [um $left] [um $ring_y0] [um $right] [um $plate_y1] [um $feed_x] [um $feed_y]] \t]
  }
  puts "slotted joins: [$inst getName] joined by $count strips of [um $strip] um, [um $gap] um apart, [um [expr {$plate_y1 - $ring_y0}]] um long"
  incr pads
}
close $table
if {$pads != 3} { error "slotted joins: $pads north VDD pads, not 3" }

# Write the database
write_db $::env(RESULTS)/route.odb
puts "slotted joins: wrote $::env(RESULTS)/route.odb"
