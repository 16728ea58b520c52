source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] block_clock.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock tree
# clock wires are estimated on M5, where the tree is routed, in place of the mean of all layers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew -max_slew $cts_max_slew

# leaf buffers near their registers
# the tree builder can leave a leaf buffer far from its registers (130 um at the top's north strip in run 16, with
# 65 ps of slew at TT), so such a leaf goes to the middle of its registers, where the final legalization finds a
# site. A leaf that drives a block's clock pin stays.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq "OUTPUT"} { set net [$term getNet] }
  }
  set xs {}
  set ys {}
  set registers 1
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} continue
    if {[[[$term getInst] getMaster] isBlock]} { set registers 0 }
    lassign [$term getAvgXY] found sink_x sink_y
    lappend xs $sink_x
    lappend ys $sink_y
  }
  set box [$inst getBBox]
  set centre_x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set centre_y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  if {$registers && abs($centre_x - [$box xMin]) + abs($centre_y - [$box yMin]) > $cts_leaf_distance * $dbu} {
    $inst setLocation [expr {$centre_x - [$box getDX] / 2}] [expr {$centre_y - [$box getDY] / 2}]
    incr moved
  }
}
puts "leaf buffers moved to their registers: $moved"

# delay cells ahead of the blocks' clock pins
# the tree brings a block's clock pin in time for the block's latest register, by the view's longest clock tree
# path, while the port budgets of both levels count from the mean arrival of their registers. Each block's clock pin
# gets the delay, none or up to two buffers, that brings the mean arrival of the block's registers (the pin's
# arrival plus the block's own mean insertion, which its views give for the pin's slew) nearest the mean arrival
# of the top's own registers at the slow corner, which flat timing and the top alone then share. The estimates are
# not near enough for that, so the routed repair balances the pins again on the extracted parasitics.
if {[llength $cts_block_clock_balance]} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [block_clock_means $::env(BLOCK_CLOCK_MEANS)]
  foreach {pattern clock} $cts_block_clock_balance {
    balance_block_clocks $pattern $clock [dict get $means $clock] [lindex $::env(CORNERS) 0] \
      $cts_block_clock_cells $cts_block_clock_stages
  }
}

# scan chains by clock leaf, ahead of the hold repair
if {[info exists scan_restitch_column_width]} {
  source [file join $flow_dir scan_restitch.tcl]
}

# port delays now follow the tree's arrivals, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# repair against the tree
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $::kit_hold_cells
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
