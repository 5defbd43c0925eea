# Decoupage ECO paths

source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set reports $::env(REPORTS)

# Time on the built trees
set ::clock_tree_built 1
read_constraints

# Read the views and the routed parasitics of the report stage
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {slow_1p08V_125C fast_1p32V_m40C}
foreach {corner setup_scene pad sram} {
  slow_1p08V_125C slow slow_1p08V_3p0V_125C slow_1p08V_125C
  fast_1p32V_m40C fast fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set views($corner) [list $platform/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$pad.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
  foreach view $views($corner) { read_liberty -scene [lindex $modes 0]_$setup_scene $view }
  read_spef -name $corner $::env(RESULTS)/route_$corner.spef
}
foreach mode $modes {
  foreach corner $corners { define_scene ${mode}_$corner -mode $mode -liberty $views($corner) -spef $corner }
}

# Report the worst paths through the new cells
# The new cells are read from the ECO's list, and a path counts if it passes a pin of one of them.
set pins {}
set listing [open $::env(RESULTS)/eco_cells.txt]
while {[gets $listing line] >= 0} {
  if {[string match #* $line]} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} { error "eco paths: no cell [lindex $line 0]" }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] }
  }
}
close $listing
set table [open $reports/eco_paths.tsv w]
puts $table "mode\tcorner\tsetup_ns\thold_ns"
foreach mode $modes {
  foreach corner $corners {
    foreach side {max min} {
      set paths [find_timing_paths -through $pins -path_delay $side -scenes ${mode}_$corner -group_path_count 1 -sort_by_slack]
      if {![llength $paths]} { error "eco paths: no $side path through the new cells in mode $mode at $corner" }
      set worst($side) [get_property [lindex $paths 0] slack]
    }
    puts [format "eco paths: mode %s corner %s through new cells setup %.3f ns hold %.3f ns" $mode $corner $worst(max) $worst(min)]
    puts $table [format "%s\t%s\t%.4f\t%.4f" $mode $corner $worst(max) $worst(min)]
  }
}
close $table
report_checks -through $pins -scenes {func_slow_1p08V_125C} -path_delay max -fields {slew cap fanout} > $reports/eco_paths_setup.rpt
report_checks -through $pins -scenes {func_fast_1p32V_m40C shift_fast_1p32V_m40C} -path_delay min > $reports/eco_paths_hold.rpt
puts "eco paths: [llength $pins] output pins of new cells, reports in $reports"
