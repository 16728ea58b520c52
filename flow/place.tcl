source [file join [file dirname [info script]] common.tcl]

open_stage scan
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
# the clock gates are already in the netlist and are placed with the rest, so the timer sees gated
# and free registers alike
global_placement -timing_driven -density $place_density

# scan chains by location, ahead of the port buffers so that each chain takes its port's net
source [file join $flow_dir scan_stitch.tcl]

# port buffers
buffer_ports -inputs -outputs -buffer_cell $kit_port_buffer

# the repairs after the clock tree rebuild logic cones and once moved a gate onto an input port beside its
# buffer, so each port net keeps its one buffer untouched from here on
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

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
write_verilog -remove_cells [list $kit_tap_cell] [file join $build_dir place.v]

# every supply shape joined and every endpoint timed
check_power_grid -net VDD
check_power_grid -net VSS
set reports [file join $build_dir reports]
file mkdir $reports
set report [file join $reports place_unconstrained.rpt]
check_setup -verbose -unconstrained_endpoints > $report
set listing [open $report]
set untimed {}
foreach line [split [read $listing] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set allowed 0
  foreach pattern $untimed_allowed {
    if {[string match $pattern $name]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend untimed $name
  }
}
close $listing
if {[llength $untimed] > 0} {
  error "[llength $untimed] unconstrained endpoints, such as [lrange $untimed 0 4]"
}
