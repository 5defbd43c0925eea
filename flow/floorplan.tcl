# Decoupage floorplan

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the synthesized area
# Count each flop at the size of its scan twin, because the swap follows at once and the utilization counts the cells that get placed.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
    if {[string match sg13g2_df* [$master getName]] && $twin ne "NULL"} {
      set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
  }
}
puts [format "floorplan: cells %.0f um2, scan flops add %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]

# Find pads by their ports
proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [[$iterm getInst] getName] }
  }
  error "no pad on port $port"
}

proc bus_pads {bus width} {
  set pads {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend pads [port_pad "$bus\[$bit\]"] }
  return $pads
}

# List the flex edge in the inherited order
set south_pads [concat \
  u_pad_iovdd_flex_west u_pad_iovss_flex_west \
  [bus_pads VIN_D 24] [port_pad VIN_CLK] [port_pad VIN_DE] [port_pad VIN_HS] [port_pad VIN_VS] \
  u_pad_iovdd_flex_middle u_pad_iovss_flex_middle \
  [bus_pads VOUT_D 24] [port_pad VOUT_CLK] [port_pad VOUT_DE] [port_pad VOUT_LS] [port_pad VOUT_FS] \
  u_pad_iovdd_flex_east u_pad_iovss_flex_east]

# Size the die from the flex edge
# An IOVDD pad breaks the contact and TopVia2 spacing rules where another pad abuts its east side, so each one gets a 1 um filler there. Each pad gets a bond pad between it and the seal ring, because the pad cells have no opening of their own; BOND_PADS=0 leaves them out.
set seal_ring_space 50.0
set bond_pad_band [expr {[info exists ::env(BOND_PADS)] && !$::env(BOND_PADS) ? 0.0 : 70.0}]
set pad_depth 180.0
set pad_width 80.0
set filler_width 1.0
set io_vdd_count [llength [lsearch -all -glob $south_pads u_pad_iovdd_*]]
set ring_offset [expr {$seal_ring_space + $bond_pad_band}]
set die_width [expr {2 * ($ring_offset + $pad_depth) + [llength $south_pads] * $pad_width + $io_vdd_count * $filler_width}]
puts [format "floorplan: die length %.1f um = 2 x (%.0f seal ring + %.0f bond pad + %.0f corner) + %d pads x %.0f + %d fillers x %.0f" \
  $die_width $seal_ring_space $bond_pad_band $pad_depth [llength $south_pads] $pad_width $io_vdd_count $filler_width]

# Fix the core box
# The core keeps release 1.0's 4,892.64 x 601.02 um, 10,193 sites by 159 rows, because a 160th row would take the die over its frozen area. The space between pads and core holds the core ring and the pad connections.
set site_width 0.48
set row_height 3.78
set core_sites 10193
set core_rows 159
set ring_space 35.0
set core_x0 [expr {ceil(($ring_offset + $pad_depth + $ring_space) / $site_width) * $site_width}]
set core_y0 [expr {ceil(($ring_offset + $pad_depth + $ring_space) / $row_height) * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {2 * $core_y0 + $core_height}]
if {abs($die_width - 2 * $core_x0 - $core_width) > 2 * $site_width} {
  error [format "floorplan: a core of %.2f um does not fit the flex edge's die of %.1f um" $core_width $die_width]
}

# Report the utilization against the planned 52%
set utilization [expr {($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.2f x %.2f um, %d rows; die %.2f x %.2f um" $core_width $core_height $core_rows $die_width $die_height]
puts [format "floorplan: utilization %.3f%% = (%.0f + %.0f + %.0f um2) / %.0f um2, against 52%% planned" \
  [expr {100 * $utilization}] $cell_area $scan_area $macro_area [expr {$core_width * $core_height}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]

# Make tracks on the cell grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
align_routing_tracks
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Join the pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
make_fake_io_site -name pad_site -width 1 -height $pad_depth
make_fake_io_site -name corner_site -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset $ring_offset

# Place the flex edge
puts "floorplan: placing [llength $south_pads] pads on the flex edge"
set x [expr {$ring_offset + $pad_depth}]
foreach pad $south_pads {
  place_pad -row IO_SOUTH -location $x $pad
  set x [expr {$x + $pad_width}]
  if {[string match u_pad_iovdd_* $pad]} { set x [expr {$x + $filler_width}] }
}

# Place the macro strip
# Macros stand in data-flow order along the north edge of the core, pins down, with wider space where CLK_CORE enters.
proc find_macro {wrapper} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} { return $inst }
  }
  error "no macro in wrapper $wrapper"
}

set strip {u_lut_r 20 u_lut_g 20 u_lut_b 20 u_win0 20 u_win1 40 u_tot0 20 u_tot1 20 u_ofs 0}
set strip_width 0.0
foreach {wrapper channel} $strip {
  set strip_width [expr {$strip_width + [[[find_macro $wrapper] getMaster] getWidth] / double($dbu) + $channel}]
}
set core_top [expr {$core_y0 + $core_height}]
set x [expr {$core_x0 + ($core_width - $strip_width) / 2}]
puts [format "floorplan: macro strip %.1f um in a core of %.1f um" $strip_width $core_width]
foreach {wrapper channel} $strip {
  set macro [find_macro $wrapper]
  set width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$macro getMaster] getHeight] / double($dbu)}]
  place_macro -macro_name [$macro getName] -location [list $x [expr {$core_top - $height}]] -orientation R0
  $macro setPlacementStatus FIRM
  set x [expr {$x + $width + $channel}]
}

# Keep cells off the macro edges
# Cutting the rows 10 um around each macro closes the 20 um channels to cells and leaves room for the pin access below each macro.
cut_rows -halo_width_x 10.0 -halo_width_y 10.0

# Place the north edge
# The signal group sits with CLK_CORE over the wide channel between u_win1 and u_tot0, so the clock runs straight down to the middle of the logic band.
set channel_west [[[find_macro u_win1] getBBox] xMax]
set channel_east [[[find_macro u_tot0] getBBox] xMin]
set channel_middle [expr {($channel_west + $channel_east) / 2.0 / $dbu}]
set north_group [list u_pad_iovdd_north u_pad_iovss_north [port_pad CLK_CORE] [port_pad RESET_N] [port_pad TEST_MODE] \
  [port_pad SCAN_EN] [port_pad BIST_DONE] [port_pad BIST_FAIL] [port_pad IRQ] u_pad_vdd_north_middle u_pad_vss_north_middle]
set x [expr {round($channel_middle - 2 * $pad_width - $pad_width / 2 - $filler_width)}]
foreach pad $north_group {
  place_pad -row IO_NORTH -location $x $pad
  set x [expr {$x + $pad_width}]
  if {[string match u_pad_iovdd_* $pad]} { set x [expr {$x + $filler_width}] }
}
foreach {vdd vss share} {u_pad_vdd_north_west u_pad_vss_north_west 1 u_pad_vdd_north_east u_pad_vss_north_east 5} {
  set x [expr {round($share * $die_width / 6.0) - $pad_width}]
  place_pad -row IO_NORTH -location $x $vdd
  place_pad -row IO_NORTH -location [expr {$x + $pad_width}] $vss
}

# Place the short edges
set y [expr {round($die_height / 2.0) - $pad_width}]
place_pad -row IO_WEST -location $y u_pad_vdd_west
place_pad -row IO_WEST -location [expr {$y + $pad_width}] u_pad_vss_west
place_pad -row IO_EAST -location $y u_pad_vdd_east
place_pad -row IO_EAST -location [expr {$y + $pad_width}] u_pad_vss_east

# Close the ring
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# Put a bond pad outside each pad, or the terminals on the pads
# Each bond pad abuts its pad's outer pin and takes the pad's net, and the port terminals are then made on the bond pads. The bond pad is shallower than its band, so the rest of the band lies between it and the seal ring.
if {$bond_pad_band > 0} {
  set bond_pad [[ord::get_db] findMaster [file rootname [file tail $::env(BOND_PAD_LEF)]]]
  if {$bond_pad eq "NULL"} { error "floorplan: no bond pad cell in $::env(BOND_PAD_LEF)" }
  set bond_pad_depth [expr {[$bond_pad getHeight] / double($dbu)}]
  set bond_pad_margin [expr {($pad_width - [$bond_pad getWidth] / double($dbu)) / 2}]
  puts [format "floorplan: placing %s bond pads, %.1f um deep in the %.0f um band" [$bond_pad getName] $bond_pad_depth $bond_pad_band]
  place_bondpad -bond [$bond_pad getName] -offset [list $bond_pad_margin -$bond_pad_depth] [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
} else {
  place_io_terminals */pad
}
remove_io_rows

# Put the port terminals on Metal5
# Each pad's or bond pad's outer pin runs from Metal2 up to TopMetal2, and its terminal goes on Metal5, the top signal layer, so that no signal shape lies above it.
set top_signal_layer [[[ord::get_db] getTech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $top_signal_layer {*}$box }
    $bpin setPlacementStatus $status
  }
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Save the floorplan
write_db $::env(RESULTS)/floorplan.odb
puts "floorplan: wrote $::env(RESULTS)/floorplan.odb"
