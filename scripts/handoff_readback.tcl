# Hand-off view read-back

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set views $::env(HANDOFF_DIR)
set corner $::env(READBACK_CORNER)
set work $::env(READBACK_WORK)
set mode $::env(READBACK_MODE)
file mkdir $work

# Read the die's abstract and timing model beside the board's cells
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $views/decoupage.lef] {
  if {![file exists $lef]} { error "read-back: missing $lef" }
  read_lef $lef
}
foreach lib [list $platform/lib/sg13g2_stdcell_$corner.lib $views/decoupage_$corner.lib] {
  if {![file exists $lib]} { error "read-back: missing $lib" }
  read_liberty $lib
}
puts "read-back: $corner, views from $views"

# Take the constraints as they are
# The board's drivers stay as the constraints' driving cell, as sign-off times them. An instance of the driver in the top gave every input and clock about 0.1 ns more delay at the slow corner than the driving cell does, which made the status outputs fail the comparison.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

# List the die's signal pins from the LEF
set chip [[ord::get_db] findMaster decoupage]
if {$chip eq "NULL"} { error "read-back: the LEF has no macro decoupage" }
set inputs {}
set outputs {}
foreach mterm [$chip getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  switch [$mterm getIoType] {
    INPUT { lappend inputs [$mterm getName] }
    OUTPUT { lappend outputs [$mterm getName] }
    default { error "read-back: pin [$mterm getName] is [$mterm getIoType]" }
  }
}

# Match the LEF pins with the model's
set model [get_lib_cells decoupage_$corner/decoupage]
if {[llength $model] != 1} { error "read-back: decoupage_$corner.lib has no cell decoupage" }
set model_pins {}
foreach lib_pin [get_lib_pins -of_objects $model] {
  set name [get_property $lib_pin name]
  if {[get_property $lib_pin direction] in {power ground internal}} continue
  lappend model_pins $name
}
set lef_pins [lsort [concat $inputs $outputs]]
foreach name $lef_pins {
  regsub {\[\d+\]$} $name {} bus
  if {$name ni $model_pins && $bus ni $model_pins} { error "read-back: LEF pin $name is not in the model" }
}
puts "read-back: [llength $inputs] inputs and [llength $outputs] outputs in the LEF"

# Write the board top
# Each pin of the die is a board port of the same name, so the constraints apply unchanged.
proc buses {pins} {
  set widths [dict create]
  foreach name $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict set widths $bus [expr {max($bit + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    } else {
      dict set widths $name 0
    }
  }
  return $widths
}
set board [open $work/board.v w]
set ports [concat [dict keys [buses $inputs]] [dict keys [buses $outputs]]]
puts $board "module board ([join $ports {, }]);"
set connections {}
foreach {direction pins} [list input $inputs output $outputs] {
  dict for {name width} [buses $pins] {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $board "  $direction $range$name;"
    lappend connections ".$name\($name\)"
  }
}
puts $board "  decoupage chip ([join $connections {, }]);"
puts $board "endmodule"
close $board
read_verilog $work/board.v
link_design board

# Read the mode's constraints at the board ports
read_sdc $constraints/decoupage_$mode.sdc
set_propagated_clock [all_clocks]

# Time every port
# A bound that ends on a pin of the die without a check of the model times only the board's wire, so it is left out.
proc worst {side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint {*}$args]
  set best ""
  foreach end $ends {
    if {[$end is_path_delay] && ![$end is_check]} continue
    set slack [get_property $end slack]
    if {$best eq "" || $slack < [lindex $best 0]} { set best [list $slack $end] }
  }
  return $best
}
proc ns {value} { format %.4f $value }
set table [open $work/ports_$corner.tsv w]
puts $table "port\tdirection\tsetup_slack_ns\thold_slack_ns\tsetup_arrival_ns\thold_arrival_ns\tclock\tcapture_pin"
foreach name $inputs {
  set port [get_ports $name]
  set row [list $name input]
  set clock -
  foreach side {max min} {
    set found [worst $side -from $port]
    if {$found eq ""} {
      lappend row -
      continue
    }
    lappend row [ns [lindex $found 0]]
    set clock [get_property [get_property [lindex $found 1] endpoint_clock] name]
  }
  lappend row - - $clock -
  puts $table [join $row \t]
}
foreach name $outputs {
  set port [get_ports $name]
  set row [list $name output]
  set arrivals {}
  set clock -
  set capture -
  foreach side {max min} {
    set found [worst $side -to $port]
    if {$found eq ""} {
      lappend row -
      lappend arrivals -
      continue
    }
    set end [lindex $found 1]
    lappend row [ns [lindex $found 0]]
    set points [get_property $end points]
    lappend arrivals [ns [get_property [lindex $points end] arrival]]
    set clock [get_property [get_property $end startpoint_clock] name]
    set capture [get_full_name [lindex [get_property [get_property $end endpoint_clock] sources] 0]]
  }
  lappend row {*}$arrivals $clock $capture
  puts $table [join $row \t]
}
close $table
puts "read-back: timed [llength $inputs] inputs and [llength $outputs] outputs, wrote $work/ports_$corner.tsv"
