# Port register clock check

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set work $::env(PORT_CLOCKS_WORK)
file mkdir $work
set started [clock seconds]

proc macro_view {folder file} {
  set view $::platform/$folder/$file
  if {![file exists $view]} { set view $::sram/$folder/$file }
  return $view
}

# Read the views at the slow corner
foreach lef [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $::env(BOND_PAD_LEF) \
  [macro_view lef RM_IHPSG13_1P_256x16_c2_bm_bist.lef] [macro_view lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef]] {
  read_lef $lef
}
foreach lib [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  [macro_view lib RM_IHPSG13_1P_256x16_c2_bm_bist_slow_1p08V_125C.lib] \
  [macro_view lib RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]] {
  read_liberty $lib
}

# Read the layout
puts "port clocks: reading $::env(PORT_CLOCKS_DEF)"
read_def $::env(PORT_CLOCKS_DEF)
read_sdc $::env(PORT_CLOCKS_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Extract the routed wires, or estimate them from placement before routing
set routed_wires 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed_wires }
}
if {$routed_wires > 0} {
  # Rename each instance that shares its name with a net
  # The parasitics file then names both alike, and the timer drops that net's parasitics with a warning.
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      puts "port clocks: renamed instance [$inst getName], which shares its name with a net"
      $inst rename "[$inst getName]_cell"
    }
  }
  puts "port clocks: extracting $routed_wires routed nets"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $work/layout.spef
  read_spef $work/layout.spef
  set wires "extracted routes"
} else {
  estimate_parasitics -placement
  set wires "placement estimates"
}

# Collect the registers on port paths
# Paths go through the timer, so that the case analysis of the mode leaves out the scan ends behind the test mode muxes. The timer still times a scan input against its clock, so a path into a chain head's scan pin is left out.
proc port_registers {direction ports} {
  set registers {}
  foreach port [get_ports $ports] {
    set name [get_full_name $port]
    if {$direction eq "in"} {
      set ends [find_timing_paths -from $port -path_delay max -group_path_count 200 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay max -group_path_count 200 -endpoint_path_count 200]
    }
    foreach end $ends {
      foreach pin [[$end path] pins] {
        set instance [$pin instance]
        if {$instance eq "NULL" || ![dict exists $::clock_pins [get_full_name $instance]]} continue
        if {[lindex [split [get_full_name $pin] /] end] ni {SCD SCE}} { dict lappend registers [get_full_name $instance] $name }
        break
      }
    }
  }
  return $registers
}
set macros [llength [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]]
set clock_pins {}
set groups {
  "video input"  in  {VIN_D[*] VIN_DE VIN_HS VIN_VS}
  "panel output" out {VOUT_D[*] VOUT_DE VOUT_LS VOUT_FS}
  "status"       out {BIST_DONE BIST_FAIL IRQ}
}

# Find the registers of each group
foreach pin [all_registers -clock_pins -edge_triggered] {
  set instance [$pin instance]
  if {[get_property $instance is_macro] || [string match RM_* [get_property $instance ref_name]]} continue
  dict set clock_pins [get_full_name $instance] $pin
}
set found {}
foreach {group direction ports} $groups { dict set found $group [port_registers $direction $ports] }

# Doctor one register's clock arrival on request
# PORT_CLOCKS_DOCTOR names a port and a factor, by which the clock buffer that drives that port's register is slowed.
if {[info exists ::env(PORT_CLOCKS_DOCTOR)] && $::env(PORT_CLOCKS_DOCTOR) ne ""} {
  lassign $::env(PORT_CLOCKS_DOCTOR) port factor
  dict for {group registers} $found {
    dict for {register names} $registers {
      if {$port ni $names} continue
      set pin [dict get $clock_pins $register]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set buffer [$driver instance]
        puts "port clocks: doctored clock buffer [get_full_name $buffer] ahead of $register, $factor times slower"
        set_timing_derate -cell_delay -early $factor $buffer
        set_timing_derate -cell_delay -late $factor $buffer
      }
    }
  }
}

# Measure each clock's mean arrival at its registers
# An arrival is taken midway between the early and the late one, and macros count as no sinks of the tree.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} { return "" }
  expr {($early + $late) / 2}
}
set arrivals {}
dict for {register pin} $clock_pins {
  set time [arrival $pin]
  if {$time eq ""} continue
  foreach clock [get_property $pin clocks] { dict lappend arrivals [get_full_name $clock] $time }
}
set means {}
dict for {clock times} $arrivals {
  set count [llength $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
  set period [get_property [get_clocks $clock] period]
  set bound [expr {$macros ? max(0.03 * $period, 0.5) : max(0.02 * $period, 0.3)}]
  if {[info exists ::env(PORT_CLOCKS_BOUND_NS)] && $::env(PORT_CLOCKS_BOUND_NS) ne ""} { set bound $::env(PORT_CLOCKS_BOUND_NS) }
  dict set means $clock [list $mean $count $period $bound]
  puts [format "port clocks: clock %-9s %5d registers, mean insertion delay %.3f ns, spread %.3f to %.3f ns, bound %.3f ns (%d%% of the period is %.3f ns)" \
    $clock $count $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $bound [expr {$macros ? 3 : 2}] \
    [expr {($macros ? 0.03 : 0.02) * $period}]]
}

# Judge each port register against its clock's mean
# The status registers take their clock early by STATUS_CLOCK_EARLY, the clock tree script's aim, and stay within the bound of that aim.
set status_early [expr {[info exists ::env(STATUS_CLOCK_EARLY)] && $::env(STATUS_CLOCK_EARLY) ne "" ? $::env(STATUS_CLOCK_EARLY) : 1.5}]
set report [open $work/port_clocks.rpt w]
puts $report [format "%-14s %-60s %-12s %-9s %9s %9s" group register ports clock "insertion" "from mean"]
set failures 0
set checked 0
set worst 0.0
foreach {group direction ports} $groups {
  set registers [dict get $found $group]
  set group_worst 0.0
  dict for {register names} $registers {
    set pin [dict get $clock_pins $register]
    set clocks [get_property $pin clocks]
    set clock [get_full_name [lindex $clocks 0]]
    lassign [dict get $means $clock] mean count period bound
    set time [arrival $pin]
    set offset [expr {$time - $mean}]
    # The status registers are clocked early on purpose, for their pads, so they are judged against the flow's aim rather than the mean
    set aim [expr {$group eq "status" ? -$status_early : 0.0}]
    set verdict [expr {abs($offset - $aim) > $bound ? "FAIL" : "ok"}]
    if {$verdict ne "ok"} { incr failures }
    incr checked
    if {abs($offset) > abs($group_worst)} { set group_worst $offset }
    if {abs($offset) > abs($worst)} { set worst $offset }
    set names [lsort -unique $names]
    set shown [expr {[llength $names] > 2 ? "[lindex $names 0] +[expr {[llength $names] - 1}]" : [join $names ,]}]
    puts $report [format "%-14s %-60s %-12s %-9s %9.3f %+9.3f %s" $group $register $shown $clock $time $offset $verdict]
    if {$verdict ne "ok"} {
      puts [format "port clocks: %s %s on %s arrives %.3f ns, %+.3f ns from the mean, over %.3f ns from its aim of %+.3f ns" \
        $group $register $clock $time $offset $bound $aim]
    }
  }
  puts [format "port clocks: %-12s %3d registers, worst %+.3f ns from the mean" $group [dict size $registers] $group_worst]
}
close $report

puts "port clocks: slow corner, propagated clocks, $wires; table in $work/port_clocks.rpt"
puts [format "port clocks: %d registers checked, worst %+.3f ns from the mean, %d over the bound, %d s" \
  $checked $worst $failures [expr {[clock seconds] - $started}]]
if {$failures || !$checked} {
  puts "port clocks: FAIL"
  exit 1
}
puts "port clocks: PASS"
