source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage final
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $build_dir final.spef]
}

# worst path of each group, or none where the level has no such start
proc worst_path {stream label delay from} {
  if {[llength $from] == 0} {
    puts $stream "$label none"
    return
  }
  set paths [find_timing_paths -path_delay $delay -from $from -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path for $label"
  }
  # one path a group: the worst of them
  set path [lindex $paths 0]
  foreach each $paths {
    if {[get_property $each slack] < [get_property $path slack]} {
      set path $each
    }
  }
  puts $stream "$label [format %+.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
}

# the credit tracker's compare, where the credit threshold ECO lands
set report [open [file join $build_dir reports tracker_slack.rpt] w]
worst_path $report head_credits_setup max [get_cells -quiet u_tracker.head_credits*]
worst_path $report head_credits_hold min [get_cells -quiet u_tracker.head_credits*]
worst_path $report credit_reserve_setup max [get_cells -quiet u_registers.credit_reserve*]
puts $report "level_setup [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "level_hold [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
