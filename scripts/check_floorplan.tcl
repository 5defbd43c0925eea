# Floorplan and scan check

set_thread_count $::env(THREADS)
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "check: pass $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc port_pad {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { return [$iterm getInst] }
  }
  return NULL
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Name the pads of each edge in the inherited order
proc edge_pads {names} {
  set pads {}
  foreach name $names {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [port_pad $name] }
    if {$inst eq "NULL"} { error "no pad for $name" }
    lappend pads [$inst getName]
  }
  return $pads
}
set south [edge_pads [concat u_pad_iovdd_flex_west u_pad_iovss_flex_west [bus VIN_D 24] VIN_CLK VIN_DE VIN_HS VIN_VS \
  u_pad_iovdd_flex_middle u_pad_iovss_flex_middle [bus VOUT_D 24] VOUT_CLK VOUT_DE VOUT_LS VOUT_FS u_pad_iovdd_flex_east u_pad_iovss_flex_east]]
set north [edge_pads {u_pad_vdd_north_west u_pad_vss_north_west u_pad_iovdd_north u_pad_iovss_north CLK_CORE RESET_N TEST_MODE
  SCAN_EN BIST_DONE BIST_FAIL IRQ u_pad_vdd_north_middle u_pad_vss_north_middle u_pad_vdd_north_east u_pad_vss_north_east}]
set west [edge_pads {u_pad_vdd_west u_pad_vss_west}]
set east [edge_pads {u_pad_vdd_east u_pad_vss_east}]

# Check pad order and sides
set die [$block getDieArea]
set core [$block getCoreArea]
proc placed_order {edge} {
  set found {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [string match *Filler* [$master getName]] || [string match *Corner* [$master getName]]} continue
    set box [$inst getBBox]
    set side [expr {[$box yMax] <= [$::core yMin] ? "south" : [$box yMin] >= [$::core yMax] ? "north" :
      [$box xMax] <= [$::core xMin] ? "west" : "east"}]
    if {$side eq $edge} { lappend found [list [$box xMin] [$box yMin] [$inst getName]] }
  }
  set key [expr {$edge in {south north} ? 0 : 1}]
  return [lmap item [lsort -integer -index $key $found] { lindex $item 2 }]
}
foreach edge {south north west east} {
  set placed [placed_order $edge]
  verdict "pad order $edge" [expr {$placed eq [set $edge]}] "[llength $placed] pads, [llength [set $edge]] expected in the inherited order"
}

# Check the bond pads
# Every pad cell needs a bond pad that abuts its outer pin, unless the layout is built without them (BOND_PADS=0). A bond pad must lie over no part of its pad cell, or its metal shorts to the cell's IOVSS rails. Its outer edge must stay 59.3 um from the die edge, because the seal ring's Activ reaches 36.4 um in and Pad.dR asks 25 um from there to an opening that Pas.c puts at least 2.1 um inside the metal.
set pads 0
set bonded 0
set overlapping {}
set shallow {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
  incr pads
  set bond [$block findInst "IO_BOND_[$inst getName]"]
  if {$bond eq "NULL"} continue
  set bond_box [$bond getBBox]
  set pad_box [$inst getBBox]
  if {[[$bond_box getBox] intersects [$pad_box getBox]]} { incr bonded }
  if {[[$bond_box getBox] overlaps [$pad_box getBox]]} { lappend overlapping [$inst getName] }
  set outer [expr {min([$bond_box xMin] - [$die xMin], [$bond_box yMin] - [$die yMin],
    [$die xMax] - [$bond_box xMax], [$die yMax] - [$bond_box yMax])}]
  if {$outer < round(59.3 * $dbu)} { lappend shallow [format "%s %.2f um" [$inst getName] [microns $outer]] }
}
set want_bond_pads [expr {![info exists ::env(BOND_PADS)] || $::env(BOND_PADS)}]
verdict "bond pads" [expr {$want_bond_pads ? $bonded == $pads : $bonded == 0}] \
  "$bonded of $pads pads have a bond pad against their outer edge, [expr {$want_bond_pads ? "all" : "none"}] expected"
verdict "bond pads off the pad cells" [expr {![llength $overlapping]}] "[llength $overlapping] overlap their pad cell [lrange $overlapping 0 4]"
verdict "bond pads from the seal ring" [expr {![llength $shallow]}] "[llength $shallow] closer than 59.3 um to the die edge [lrange $shallow 0 2]"

# Check the die length
# The flex edge sets the die: seal ring space, bond pads, two corners, the pads and a 1 um filler east of each IOVDD pad.
set seal_ring_space 50.0
set bond_pad [expr {$want_bond_pads ? 70.0 : 0.0}]
set corner 180.0
set pad_width 0.0
foreach name $south { set pad_width [expr {$pad_width + [microns [[[$block findInst $name] getMaster] getWidth]]}] }
set fillers [llength [lsearch -all -glob $south u_pad_iovdd_*]]
set length [expr {2 * ($seal_ring_space + $bond_pad + $corner) + $pad_width + $fillers * 1.0}]
verdict "die length" [expr {abs([microns [$die dx]] - $length) < 0.01}] \
  [format "%.1f um, flex edge needs %.1f um" [microns [$die dx]] $length]

# Check the die and core boxes
# The core box is fixed at 10,193 sites by 159 rows, and the die around it keeps the released outline.
set rows [lsort -unique -integer [lmap row [$block getRows] { [$row getBBox] yMin }]]
lassign [expr {$want_bond_pads ? {5563.0 1273.86 335.04 336.42} : {5423.0 1137.78 264.96 268.38}}] die_x die_y core_x core_y
verdict "die box" [expr {[$die xMin] == 0 && [$die yMin] == 0 && abs([microns [$die dx]] - $die_x) < 0.001 && abs([microns [$die dy]] - $die_y) < 0.001}] \
  [format "%.2f x %.2f um at (%.2f, %.2f), %.2f x %.2f um expected" [microns [$die dx]] [microns [$die dy]] [microns [$die xMin]] [microns [$die yMin]] $die_x $die_y]
verdict "core box" [expr {abs([microns [$core xMin]] - $core_x) < 0.001 && abs([microns [$core yMin]] - $core_y) < 0.001 &&
  abs([microns [$core dx]] - 4892.64) < 0.001 && abs([microns [$core dy]] - 601.02) < 0.001 && [llength $rows] == 159}] \
  [format "%.2f x %.2f um at (%.2f, %.2f) in %d rows, 4892.64 x 601.02 um at (%.2f, %.2f) in 159 expected" \
    [microns [$core dx]] [microns [$core dy]] [microns [$core xMin]] [microns [$core yMin]] [llength $rows] $core_x $core_y]

# Check that each port reaches its pad
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [port_pad [$bterm getName]] eq "NULL"} { lappend unplaced [$bterm getName] }
}
verdict "port terminals" [expr {![llength $unplaced]}] "unplaced or without pad: [llength $unplaced] $unplaced"

# Check the macro strip
proc find_macro {wrapper} {
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${wrapper}\[./\]u_macro\$" [$inst getName]]} { return $inst }
  }
  return NULL
}
set strip {u_lut_r u_lut_g u_lut_b u_win0 u_win1 u_tot0 u_tot1 u_ofs}
set macros [lmap wrapper $strip { find_macro $wrapper }]
verdict "macros found" [expr {"NULL" ni $macros}] "[llength $macros] SRAMs by master and wrapper"
set previous NULL
foreach wrapper $strip macro $macros {
  if {$macro eq "NULL"} continue
  set box [$macro getBBox]
  verdict "macro $wrapper orientation" [expr {[$macro getOrient] eq "R0"}] "[$macro getOrient], R0 turns the pins toward the logic below"
  verdict "macro $wrapper inside core" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] == [$core yMax]}] \
    [format "x %.2f to %.2f, top %.2f against core top %.2f" [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMax]] [microns [$core yMax]]]
  verdict "macro $wrapper grid" [expr {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0 && [$macro isFixed]}] "on the 5 nm grid and fixed"
  if {$previous ne "NULL"} {
    set channel [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
    set needed [expr {$wrapper eq "u_tot0" ? 40.0 : 20.0}]
    verdict "channel before $wrapper" [expr {$channel >= $needed - 0.5}] [format "%.2f um, %.0f um planned" $channel $needed]
  }
  set previous $macro
}

# Check the keep-outs
set halo [expr {int(10.0 * $dbu) - 1}]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax]} { lappend intruders [$inst getName] }
  }
}
verdict "keep-outs" [expr {![llength $intruders]}] "[llength $intruders] cells within 10 um of a macro [lrange $intruders 0 4]"

# Check the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} continue
  if {[$master isBlock]} { set macro_area [expr {$macro_area + $area}] } elseif {[$master isCore]} { set cell_area [expr {$cell_area + $area}] }
}
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]
verdict "utilization" [expr {$utilization >= 0.50 && $utilization <= 0.58}] \
  [format "%.1f%% of the fixed core (52%% planned, plus placement repair)" [expr {100 * $utilization}]]

# Check the routing layers
set tech [[ord::get_db] getTech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict "routing layers" [expr {$highest eq "Metal5"}] "signals on $lowest to $highest"

# Check the supply pins
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend floating "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict "supply pins" [expr {![llength $floating]}] "[llength $floating] unconnected [lrange $floating 0 4]"
foreach macro $macros {
  if {$macro eq "NULL"} continue
  set reached {}
  foreach pin {VDD! VDDARRAY! VSS!} {
    set iterm [$macro findITerm $pin]
    set box [$iterm getBBox]
    set crossing 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal5"} continue
        if {[$shape xMin] < [$box xMax] && [$shape xMax] > [$box xMin] && [$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} { incr crossing }
      }
    }
    if {$crossing} { lappend reached $pin }
  }
  verdict "macro grid [[$macro getMaster] getName] [$macro getName]" [expr {[llength $reached] == 3}] "Metal5 straps cross [join $reached {, }]"
}

# Check the scan flops and chains
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} { lappend plain [$inst getName] }
  if {[string match sg13g2_sdf* $name]} { lappend scan_flops $inst }
}
verdict "scan flops" [expr {![llength $plain] && [llength $scan_flops]}] "[llength $scan_flops] scan flops, [llength $plain] plain flops left"
set enables [lsort -unique [lmap flop $scan_flops { [[$flop findITerm SCE] getNet] getName }]]
verdict "scan enable" [expr {[llength $enables] >= 1 && "NULL" ni $enables}] "scan enable nets: [lrange $enables 0 3]"
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { return [driver [[$inst findITerm A] getNet]] }
      return $inst
    }
  }
  return NULL
}
set looped 0
foreach flop $scan_flops {
  if {[driver [[$flop findITerm SCD] getNet]] eq $flop} { incr looped }
}
if {$looped == [llength $scan_flops]} {
  puts "check: note scan chains: not stitched yet, every scan input takes its own flop's output"
} else {
  # Follow each chain from its input pad through buffers and lockup latches to its output pad
  # Repair may have buffered or delayed a chain net together with functional loads, so each step searches the buffer tree for the one scan load.
  proc scan_loads {net} {
    set found {}
    set pending [list $net 0]
    while {[llength $pending]} {
      set pending [lassign $pending net inverted]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master -> kind]} {
          set output [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
          if {$output ne "NULL"} { lappend pending $output [expr {$kind eq "inv" ? !$inverted : $inverted}] }
        } elseif {!$inverted && ($pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master]))} {
          lappend found $inst $pin
        } elseif {!$inverted && $pin eq "A1" && [string match sg13g2_mux2* $master]} {
          foreach load [[[$inst findITerm X] getNet] getITerms] {
            if {[$load getInst] eq $::output_pad} { lappend found $inst $pin }
          }
        }
      }
    }
    return $found
  }
  set lengths {}
  set ends {}
  set lockups 0
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[[port_pad "VIN_D\[$chain\]"] findITerm p2c] getNet]
    set ::output_pad [port_pad "VOUT_D\[$chain\]"]
    set length 0
    set reached 0
    for {set steps 0} {$steps < 100000} {incr steps} {
      set stage [scan_loads $net]
      if {[llength $stage] != 2} {
        puts "check: note chain $chain stops after $length flops at net [$net getName] with [expr {[llength $stage] / 2}] scan loads"
        break
      }
      lassign $stage inst pin
      if {$pin eq "A1"} {
        set reached 1
        break
      }
      if {$pin eq "SCD"} { incr length } else { incr lockups }
      set net [[$inst findITerm Q] getNet]
    }
    lappend lengths $length
    lappend ends $reached
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict "scan chains" [expr {$shortest > 0 && $longest <= 1.05 * $shortest && [tcl::mathop::+ {*}$lengths] == [llength $scan_flops]}] \
    "lengths $lengths of [llength $scan_flops] scan flops, within 5% of each other, $lockups lockup latches"
  verdict "scan outputs" [expr {0 ni $ends}] "chain ends reach the VOUT_D\[3:0\] pads through the test mode muxes: $ends"
}

puts "check: $failures failures"
if {$failures} { error "the floorplan misses $failures targets" }
