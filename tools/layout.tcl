# Layout tool settings

# Bound the skew of the clock trees and aim their leaves at a slower edge
# The bound keeps the registers at the ports near each tree's mean, and a slew aim of 0.25 ns at the slow corner saves a level of the tree. With clock gates, a bound of 0.3 ns let the builder skew gated branches apart, which cost about 900 hold cells between registers and 950 between scan neighbours, so the bound is 0.15 ns.
set tree_options {-max_skew 0.15 -max_slew 0.25}

# Read the late arrival at a pin
proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Extract routed parasitics for the timing report
# The engine of commit e6c046fa is taken, because on this chip its wire capacitance lies within 2% of sign-off's extraction with the same rules, where the default engine reads 4% high and put the signed-off layout's slack up to 72 ps below sign-off's. The timer gets the result through write_spef and read_spef.
proc extract_routed {rules} {
  set_extraction_version e6c046fa
  extract_parasitics -ext_model_file $rules
  set_extraction_version main
}

# Repair timing on the extracted routes and route the changes
# Its pass over slew and load is left out, because it stops with an internal error on this design and sign-off finds those limits met.
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] -skip_design
}

# Snap the routing tracks to the cells' pin grid
proc align_routing_tracks {} {
  align_tracks
}

# Extract the routed wires for the hand-off parasitics
# The port nets join their pads by the terminal shapes alone, with no wire, which the extraction takes for opens, so those faults only warn.
proc extract_handoff {rules} {
  extract_parasitics -ext_model_file $rules -allow_connection_faults
}
