source [file join [file dirname [info script]] common.tcl]

open_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $build_dir reports]
file mkdir $reports

# global routes and repair on their parasitics
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# strips along the pin edges of macros, kept partly free of global routes that only pass by
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {master width adjustment layers} $route_pin_edge_adjustments {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set xmin [expr {[$box xMin] / double($dbu)}]
    set xmax [expr {[$box xMax] / double($dbu)}]
    set ymin [expr {[$box yMin] / double($dbu)}]
    set ymax [expr {[$box yMax] / double($dbu)}]
    # the pins lie on the west edge of an unmirrored macro
    set edge [expr {[$inst getOrient] in {MY R180} ? $xmax : $xmin}]
    foreach layer $layers {
      set_global_routing_region_adjustment [list [expr {$edge - $width}] $ymin [expr {$edge + $width}] $ymax] \
        -layer $layer -adjustment $adjustment
    }
  }
}
global_route -congestion_report_file [file join $reports route_congestion.rpt] -verbose
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $::kit_hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $::kit_hold_cells
detailed_placement
check_placement
global_route -congestion_report_file [file join $reports route_congestion_repaired.rpt] -verbose
estimate_parasitics -global_routing
report_worst_slack -max > [file join $reports route_global_slack.rpt]
report_worst_slack -min >> [file join $reports route_global_slack.rpt]

# fill, then detailed routes
# the rows are filled before detailed routing, so the router sees the fillers' rails
filler_placement $kit_fill_cells
global_connect
detailed_route -output_drc [file join $reports route_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_placement

# the database and DEF are written ahead of extraction, which drops the router's patches
save_stage route
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] [file join $build_dir route.v]

# extracted timing at both corners
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef [file join $build_dir route.spef]
# the timer keeps the global routes' estimates until the written SPEF is read back
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $build_dir route.spef]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports route_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > [file join $reports route_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports route_electrical.rpt]
foreach each $::env(CORNERS) {
  report_clock_skew -corner $each > [file join $reports route_skew_$each.rpt]
  report_clock_latency -corner $each > [file join $reports route_latency_$each.rpt]
}
set figures [open [file join $reports route_figures.txt] w]
puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $figures
