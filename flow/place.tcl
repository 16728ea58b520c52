source [file join [file dirname [info script]] common.tcl]

open_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer

# global placement
# the clock gates are already in the netlist and are placed with the rest, so the timer sees gated
# and free registers alike
global_placement -timing_driven -density $place_density

# electrical repair
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair on global routes
# the placement estimate takes every wire at the mean resistance of all layers, which makes the long
# wires over the slices look slow enough to be buffered round them through the port strips
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
check_placement

save_stage place
