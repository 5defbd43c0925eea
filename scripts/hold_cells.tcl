# Hold and delay cells by path

foreach name {DESIGN_DB SPEF CORNER HOLD_TABLE} {
  if {![info exists ::env($name)]} { error "hold cells: $name is not set" }
}
foreach file [list $::env(DESIGN_DB) $::env(SPEF)] {
  if {![file readable $file]} { error "hold cells: cannot read $file" }
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set modes [expr {[info exists ::env(MODES)] ? $::env(MODES) : "func shift mbist"}]

# Read one corner's views
# Only one corner is loaded, as in sign-off, because with both in one session a forwarded clock takes the slow corner's latency at the fast corner too. The views are those of the flow's routed report.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch -- $::env(CORNER) {
  slow { lassign {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} corner pad sram }
  fast { lassign {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C} corner pad sram }
  default { error "hold cells: CORNER must be slow or fast, not $::env(CORNER)" }
}
set views [list $platform/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$pad.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x16_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram.lib]
foreach view $views { read_liberty $view }

# Read the routed design and each mode on the built trees
puts "hold cells: reading $::env(DESIGN_DB)"
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
foreach mode $modes {
  read_sdc -mode $mode $constraints/decoupage_$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Time each mode on the routed parasitics
puts "hold cells: reading $::env(SPEF) for $corner"
read_spef -name $corner $::env(SPEF)
foreach mode $modes {
  define_scene ${mode}_$corner -mode $mode -liberty $views -spef $corner
}
set worst [find_timing_paths -path_delay min -scenes [lmap mode $modes { string cat ${mode}_$corner }] -group_path_count 1 -sort_by_slack]
if {![llength $worst]} { error "hold cells: no hold path at $corner" }
puts [format "hold cells: worst hold slack at %s %.3f ns" $corner [get_property [lindex $worst 0] slack]]

# Find the hold and delay cells
# Hold repair names its buffers hold*, and some of them are delay cells. Other delay cells are setup repair's buffers that hold repair sized up.
set padding [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* $master]} {
    dict set padding [$inst getName] $master
  }
}
if {![dict size $padding]} { error "hold cells: no hold or delay cell in $::env(DESIGN_DB)" }
puts "hold cells: [dict size $padding] hold and delay cells"

# Walk through buffers, inverters and delay cells
proc passes {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

proc pin_of {inst names} {
  foreach name $names {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return $iterm }
  }
  error "hold cells: [$inst getName] has none of the pins $names"
}

proc port_of_pad {pad} {
  set net [[pin_of $pad pad] getNet]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} { return "" }
  return [[lindex [$net getBTerms] 0] getName]
}

# Drop the escapes that the database keeps in names
proc plain {name} { string map {\\ {}} $name }

# List what a net feeds past buffers: instance pins with their master, and ports
proc loads {net seen} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port:[$bterm getName]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[passes $inst]} {
      set output [[pin_of $inst {X Y}] getNet]
      if {$output eq "NULL" || [dict exists $seen [$output getName]]} continue
      dict set seen [$output getName] 1
      lappend found {*}[loads $output $seen]
    } elseif {[[$inst getMaster] isPad]} {
      lappend found "port:[port_of_pad $inst]"
    } else {
      set label "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[regexp {^(sg13g2_(sdf|dll|df)|RM_)} $master]} { dict set ::endpoint_pins $label [sta::db_to_sta_pin $iterm] }
      lappend found $label:$master
    }
  }
  return $found
}

# Name what drives a net past buffers: an instance pin with its master, or a port
proc driver_of {net} {
  for {set step 0} {$step < 200} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]" }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad]} { return "port:[port_of_pad $inst]" }
    if {![passes $inst]} { return "[plain [$inst getName]]/[[$driver getMTerm] getName]:[[$inst getMaster] getName]" }
    set net [[pin_of $inst A] getNet]
    if {$net eq "NULL"} { return "undriven" }
  }
  error "hold cells: no driver found within 200 buffers"
}

# Read a clock pin's early arrival as latency
# A lockup latch opens on the falling edge, so its latency counts from the middle of the period.
proc clock_latency {pin} {
  if {[get_property $pin direction] ne "output"} { return 0.0 }
  foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
    if {![get_property $clock_pin is_register_clock]} continue
    if {[get_property $clock_pin lib_pin_name] eq "GATE_N"} {
      set period [get_property [lindex [get_property $clock_pin clocks] 0] period]
      return [expr {[get_property $clock_pin arrival_min_fall] - $period / 2.0}]
    }
    return [get_property $clock_pin arrival_min_rise]
  }
  return 0.0
}

# Describe the worst hold path through or to a pin in one scene
# Times are in ns. The skew is the capture clock's arrival, less reconvergence, less the launch clock's, so a positive skew costs hold. The padding is the delay of hold and delay cells on the path, with the wires into them.
proc describe {option pin scene} {
  set ends [find_timing_paths $option $pin -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return [list none] }
  set end [lindex $ends 0]
  set start [get_property $end startpoint]
  set launch [clock_latency $start]
  set capture [expr {([$end target_clk_delay] + [$end crpr]) * 1e9}]
  set delay 0.0
  set count 0
  set before ""
  foreach point [get_property $end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set inst [file dirname $name]
    if {[dict exists $::padding $inst] && [get_property [get_property $point pin] direction] eq "output" && $before ne ""} {
      set delay [expr {$delay + $arrival - $before}]
      incr count
    }
    set before $arrival
  }
  set start_clock [get_property $end startpoint_clock]
  set end_clock [get_property $end endpoint_clock]
  return [list path [format %.4f [get_property $end slack]] [$end check_role] [get_full_name $start] \
    [expr {$start_clock eq "NULL" ? "-" : [get_name $start_clock]}] [format %.4f $launch] \
    [get_full_name [get_property $end endpoint]] [expr {$end_clock eq "NULL" ? "-" : [get_name $end_clock]}] \
    [format %.4f $capture] [format %.4f [expr {$capture - $launch}]] [format %.4f [expr {[$end margin] * 1e9}]] \
    [format %.4f $delay] $count]
}

# Trace and time each cell
set table [open $::env(HOLD_TABLE) w]
puts $table [join {kind name scene status slack role start start_clock launch_ns end end_clock capture_ns skew_ns margin_ns padding_ns padding_cells} \t]
set endpoint_pins [dict create]
set ports [dict create]
set traced 0
dict for {name master} $padding {
  set inst [$block findInst $name]
  set output [pin_of $inst {X Y}]
  set served [lsort -unique [loads [$output getNet] [dict create [[$output getNet] getName] 1]]]
  set from [driver_of [[pin_of $inst A] getNet]]
  if {![llength $served]} { error "hold cells: $name drives nothing" }
  puts $table [join [list cell $name $master $from [join $served " "]] \t]
  foreach load $served {
    if {[regexp {^port:(.+)$} $load -> port]} { dict set ports $port 1 }
  }
  set pin [sta::db_to_sta_pin $output]
  foreach mode $modes {
    puts $table [join [concat [list through $name ${mode}_$corner] [describe -through $pin ${mode}_$corner]] \t]
  }
  if {[incr traced] % 200 == 0} { puts "hold cells: traced $traced cells" }
}
puts "hold cells: traced $traced cells, [dict size $endpoint_pins] register and SRAM pins and [dict size $ports] ports served"

# Time each endpoint that the cells serve
foreach port [dict keys $ports] {
  set pin [get_ports -quiet [string map {[ \\[ ] \\]} $port]]
  if {[llength $pin] != 1} { error "hold cells: cannot find port $port" }
  dict set endpoint_pins $port $pin
}
dict for {name pin} $endpoint_pins {
  foreach mode $modes {
    puts $table [join [concat [list to $name ${mode}_$corner] [describe -to $pin ${mode}_$corner]] \t]
  }
}
close $table
puts "hold cells: wrote $::env(HOLD_TABLE)"
