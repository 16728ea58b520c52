set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow handoff_load.tcl]

set corners $::env(CORNERS)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# the hand-off SDC alone, and the parasitics after it, so that its loads reach every net's model
load_level $corners $::env(DEF)
read_sdc $::env(HANDOFF_SDC)

# with all corners loaded, the constraints as the timer holds them, to set beside those that the
# level's own constraints give
if {[llength $corners] > 1} {
  write_sdc -no_timestamp -digits 6 [file join $out_dir effective.sdc]
  puts "handoff sdc: effective constraints written"
  exit
}
load_parasitics $corners $::env(SPEF)

# checks as the sign-off times them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set report [open [file join $out_dir slack.txt] w]

# worst slack of each kind of check, an output port's apart
foreach delay {max min} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} continue
    set pin [get_property $end endpoint]
    set role [string map {" " _} [$end check_role]]
    if {$role in {setup hold} && [get_property $pin is_port]} {
      set role output_$role
    }
    if {![dict exists $worst $role] || $slack < [lindex [dict get $worst $role] 0]} {
      dict set worst $role [list $slack [get_full_name [get_property $end startpoint]] [get_full_name $pin]]
    }
  }
  dict for {role row} $worst {
    puts $report "worst $role [join $row { }]"
  }
}

# clock arrival at the reference pins, this file's and those that the sign-off took at this corner
foreach {kind pins} [list reference $::env(REFERENCE_PINS) signoff_reference $::env(SIGNOFF_PINS)] {
  foreach {clock name} $pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "handoff sdc: no pin $name"
    }
    puts $report "$kind $clock [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $name"
  }
}
close $report
puts "handoff sdc: [lindex $corners 0] done"
