source [file join [file dirname [info script]] handoff_load.tcl]

# every corner loaded, so that each clock's reference pin is the register nearest the mean at all of them
set corners $::env(CORNERS)
load_level $corners $::env(DEF) $::env(SPEF)

# the mode's constraints as the sign-off reads them, behind the built tree
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

set picks [open $::env(PICKS) w]
foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
  set words [at_mean_arrival $clock]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "constraints: no reference pin for $clock, so the tree is not seen"
  }
  set pin [lindex $words $at+1]
  puts $picks "$clock [get_full_name $pin]"
}
close $picks

write_sdc -no_timestamp -digits 6 $::env(EFFECTIVE)
puts "constraints: done"
