source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] block_clock.tcl]

# the last violations are repaired on the routed database, with its extracted parasitics
open_stage route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $build_dir route.spef]
}
set reports [file join $build_dir reports]

remove_fillers
global_route -start_incremental

# the blocks' clock pins balanced again on the extracted parasitics
if {[llength $cts_block_clock_balance]} {
  set means [block_clock_means $::env(BLOCK_CLOCK_MEANS)]
  foreach {pattern clock} $cts_block_clock_balance {
    rebalance_block_clocks $pattern $clock [dict get $means $clock] [lindex $::env(CORNERS) 0] $cts_block_clock_cells
  }
}
repair_timing -setup -setup_margin $repair_setup_margin
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $repair_hold_margin
set_dont_use $::kit_hold_cells
detailed_placement
check_placement
global_route -end_incremental
filler_placement $kit_fill_cells
global_connect
detailed_route -output_drc [file join $reports repair_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_placement

# placement regions have served once the cells are placed and are left out of the final database, because
# OpenROAD's placement check counts a region's rows as if no row were missing and stops on the removed rows of
# the top's channels
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

save_stage repair
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] [file join $build_dir repair.v]

# extracted timing at both corners
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef [file join $build_dir repair.spef]
# the timer keeps the routed SPEF and the repair's estimates until the new SPEF is read back
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $build_dir repair.spef]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports repair_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > [file join $reports repair_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports repair_electrical.rpt]
set figures [open [file join $reports repair_figures.txt] w]
puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $figures
