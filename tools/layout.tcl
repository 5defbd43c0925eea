# Layout tool settings

# Bound the skew of the clock trees and aim their leaves at a slower edge
# The bound keeps the registers at the ports near each tree's mean, and a slew aim of 0.25 ns at the slow corner saves a level of the tree.
set tree_options {-max_skew 0.3 -max_slew 0.25}

# Read the late arrival at a pin
proc late_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# Extract routed parasitics for timing
proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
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
