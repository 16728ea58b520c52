source [file join [file dirname [info script]] handoff_load.tcl]

# the final layout timed as sign-off times it: the open tool's extraction with the kit's via figures, one corner
# a session, and the parasitics read before the constraints, so that the port budgets take their reference
# register from the extracted clock arrivals
set corner $::env(CORNER)
load_level $corner $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# read again, because the timer keeps the reduced nets that the constraints' arrival queries made
read_spef $::env(SPEF)

set reports $::env(REPORTS)
set name [file join $reports final_$corner]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $name.hold.rpt
set figures [open $name.txt w]
# the path's properties are read before the next search, which frees it
foreach {side label} {max setup min hold} {
  set worst [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $figures "${label}_wns_ps $worst $start $end"
}
close $figures
