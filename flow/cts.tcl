source [file join [file dirname [info script]] common.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
# clock wires are estimated on M5, where the tree is routed, in place of the mean of all layers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew

# delay cells ahead of the blocks' clock pins
# the tree brings each block's clock pin in time for the block's latest register, while the block's port budgets
# count from the mean arrival of its registers, which then lay about 40 ps ahead of the top's own. One buffer
# brings the two together, at the top's own timing and flat alike.
foreach {pattern cell count} $cts_block_clock_delays {
  foreach pin [get_pins $pattern] {
    for {set stage 0} {$stage < $count} {incr stage} {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clock_delay -net_name clock_delay
    }
  }
}

# port delays now follow the tree's arrivals, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair against the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
save_stage cts

set reports [file join $build_dir reports]
file mkdir $reports
foreach each $::env(CORNERS) {
  report_clock_skew -corner $each > [file join $reports cts_skew_$each.rpt]
  report_clock_latency -corner $each > [file join $reports cts_latency_$each.rpt]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > [file join $reports cts_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > [file join $reports cts_hold.rpt]
report_worst_slack -max > [file join $reports cts_slack.rpt]
report_worst_slack -min >> [file join $reports cts_slack.rpt]
report_tns >> [file join $reports cts_slack.rpt]
