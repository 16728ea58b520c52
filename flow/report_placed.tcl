source [file join [file dirname [info script]] common.tcl]

open_stage place
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports

# timing at the slow corner
# derates and uncertainty come from the constraints, and the clocks are ideal until the tree is built
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > [file join $reports place_hold.rpt]
report_design_area > [file join $reports place_area.rpt]

# congestion, and timing again with the layers of the global routes
# long wires over the slices are routed on M7, whose resistance is far below the average that the
# placement estimate takes
global_route -allow_congestion -congestion_report_file [file join $reports place_congestion.rpt] -verbose
set wns_placement [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns_placement [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports place_setup_routes.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]

# figures for the run table
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
set scan_count 0
set slvt_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[string match SDFH* [$master getName]]} {
    incr scan_count
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_count
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set figures [open [file join $reports place_figures.txt] w]
puts $figures "wns_ps [format %.1f $wns_placement]"
puts $figures "tns_ps [format %.1f $tns_placement]"
puts $figures "wns_routes_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "tns_routes_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "cells $cell_count"
puts $figures "scan_flops $scan_count"
puts $figures "slvt_pct [format %.1f [expr {100.0 * $slvt_count / $cell_count}]]"
puts $figures "cell_area_um2 [format %.1f $cell_area]"
puts $figures "core_area_um2 [format %.1f $core_area]"
puts $figures "utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]"
close $figures
