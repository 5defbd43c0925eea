# Supply wires, vias and pins of a routed DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $::env(BOND_PAD_LEF)
read_lef $sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format %.4f [expr {double($value) / $::dbu}]]
}

# Count the cuts of a via and find their extent
# The via's metal on either side is kept too, because the drop analysis places nodes on it.
proc via_cuts {boxes x y} {
  set cuts 0
  set metals {}
  set extent {}
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "CUT"} {
      lappend metals [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    } else {
      incr cuts
      set cut [$layer getName]
      lassign [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]] x0 y0 x1 y1
      if {![llength $extent]} { set extent [list $x0 $y0 $x1 $y1] }
      set extent [list [expr {min([lindex $extent 0], $x0)}] [expr {min([lindex $extent 1], $y0)}] \
        [expr {max([lindex $extent 2], $x1)}] [expr {max([lindex $extent 3], $y1)}]]
    }
  }
  return [list $cut $cuts $extent $metals]
}

# Write the table
set output [open $::env(OUTPUT) w]
puts $output "kind\tnet\tlayer\tcuts\tx0\ty0\tx1\ty1\towner"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "supply shapes: no net $name" }
  set wires 0
  set vias 0
  set pins 0

  # Special wires and their vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        lassign [$box getViaXY] x y
        lassign [via_cuts [$via getBoxes] $x $y] cut cuts extent metals
        if {!$cuts} { error "supply shapes: a via without cuts on $name" }
        lassign $extent x0 y0 x1 y1
        puts $output [join [list via $name $cut $cuts [um $x0] [um $y0] [um $x1] [um $y1] [$via getName]] \t]
        foreach metal $metals {
          lassign $metal layer x0 y0 x1 y1
          puts $output [join [list viametal $name $layer 0 [um $x0] [um $y0] [um $x1] [um $y1] [$via getName]] \t]
        }
        incr vias
      } else {
        puts $output [join [list wire $name [[$box getTechLayer] getName] 0 [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$box getWireShapeType]] \t]
        incr wires
      }
    }
  }

  # Supply pins of the cells, blocks, pads and pad ring cells
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect]
        $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $rect
        set layer [$box getTechLayer]
        set kind [expr {[$layer getType] eq "CUT" ? "pincut" : "pin"}]
        puts $output [join [list $kind $name [$layer getName] [expr {$kind eq "pincut" ? 1 : 0}] [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]] "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName]"] \t]
        incr pins
      }
    }
  }
  puts "supply shapes: $name has $wires wires, $vias vias and $pins pin shapes"
}
close $output
