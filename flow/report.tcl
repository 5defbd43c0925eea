# Decoupage routed timing

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)
file mkdir $reports

# Time on the built trees
set ::clock_tree_built 1
read_constraints

# Check as sign-off does
# Recovery, removal and clock gating checks count in the worst slack, and every pin, clock pins too, is held to a fanout of 8 as sign-off holds it on this kit.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach mode $modes {
  set_mode $mode
  set_max_fanout 8 [current_design]
}
set_mode [lindex $modes 0]

# Read the views that sign-off reads
# The report's scenes take the kit's own pad and SRAM views by name, as sign-off does, where the setup takes the flow platform's pad views.
# A library read once scenes exist must name one of them. The report's scenes below take these files by name.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow_1p08V_125C fast_1p32V_m40C}
foreach {corner setup_scene pad sram} {
  slow_1p08V_125C slow slow_1p08V_3p0V_125C slow_1p08V_125C
  fast_1p32V_m40C fast fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set views($corner) [list $platform/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$pad.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
  foreach view $views($corner) { read_liberty -scene [lindex $modes 0]_$setup_scene $view }
}

# Extract the routed wires
# Only nets with a wire are written, as in sign-off's extraction. A port net joins its pad and bond pad by shapes alone, so the bond pad's metal stays off it, and the constraints count the bond pad in the board load instead.
extract_routed $platform/rcx_patterns.rules
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { lappend wired [$net getName] }
}
set spef $::env(RESULTS)/route.spef
write_spef -nets $wired $spef
puts "report: extracted [llength $wired] wired nets of [llength [$block getNets]]"

# Scale the wire capacitance to each corner
# Sign-off times the slow corner with 12% more wire capacitance than nominal and the fast corner with 12% less, at nominal resistance.
foreach {corner factor} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
  set source [open $spef]
  set target [open $::env(RESULTS)/route_$corner.spef w]
  while {[gets $source line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> scale unit]} {
      puts $target "*C_UNIT [expr {$scale * $factor}] $unit"
      break
    }
    puts $target $line
  }
  if {[eof $source]} { error "report: $spef has no C_UNIT line" }
  fcopy $source $target
  close $source
  close $target
  read_spef -name $corner $::env(RESULTS)/route_$corner.spef
}

# Define a scene for each mode and corner
set scenes {}
foreach mode $modes {
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $views($corner) -spef $corner
    lappend scenes ${mode}_$corner
  }
}

# Report the worst paths and the limits
report_checks -scenes [lsearch -all -inline $scenes *_slow_*] -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/route_setup.rpt
report_checks -scenes $scenes -path_delay min -group_path_count 5 > $reports/route_hold.rpt
report_check_types -scenes $scenes -max_slew -max_capacitance -max_fanout -violators -digits 4 -no_line_splits > $reports/route_limits.rpt

# Print the worst slack of each mode and corner
set table [open $reports/route_timing.tsv w]
puts $table "mode\tcorner\tsetup_ns\thold_ns"
foreach mode $modes {
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} { error "report: no $side path in mode $mode at $corner" }
      set worst($side) [get_property [lindex $paths 0] slack]
    }
    puts [format "report: mode %s corner %s setup %.3f ns hold %.3f ns" $mode $corner $worst(max) $worst(min)]
    puts $table [format "%s\t%s\t%.4f\t%.4f" $mode $corner $worst(max) $worst(min)]
  }
}
close $table

# Count the pins past their limits
# Each output pad's outside pin drives the board load, above the pad's Liberty limits of 2.1 to 6.5 pF and 1.2 ns but inside its delay tables, which reach 15 pF. Those pins are counted apart, with the worst load on them.
set board_pins {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPadOut* [[$inst getMaster] getName]]} { lappend board_pins [string map {\\ {}} [$inst getName]]/pad }
}
set others {}
set pads {}
set pad_load 0.0
set kind ""
set limits [open $reports/route_limits.rpt]
while {[gets $limits line] >= 0} {
  if {[regexp {^max (slew|capacitance|fanout)$} $line -> kind]} continue
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)$} $line -> pin limit value slack]} {
    set pin [string map {\\ {}} $pin]
    if {$pin in $board_pins} {
      if {$pin ni $pads} { lappend pads $pin }
      if {$kind eq "capacitance" && $value > $pad_load} { set pad_load $value }
    } elseif {$pin ni $others} {
      lappend others $pin
    }
    continue
  }
  if {$line ne "" && ![regexp {^(Pin\s|-+$)} $line]} { error "report: unread line in route_limits.rpt: $line" }
}
close $limits
puts [format "report: limits: %d pins past their limits, %d output pad pins past theirs at the board load, worst %.2f pF" \
  [llength $others] [llength $pads] $pad_load]
foreach pin [lrange $others 0 9] { puts "report: past its limit: $pin" }
