source [file join [file dirname [info script]] common.tcl]

# one corner a session, since a view written with several loaded can take the slow clock to output at the fast corner
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  error "abstract: a timing view is written with one corner loaded, not $::env(CORNERS)"
}

# the view is written without port drivers, since the clock port's driver would count in every arc
set ::timing_view 1
set stage $::env(VIEW_STAGE)

# every stage but placement holds the clock tree, the ECO's too, which open_stage does not know; with ideal
# clocks the views would leave out the insertion delay (270 ps at SS in the ECO slice's first views)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
open_stage $stage
if {$stage eq "place"} {
  estimate_parasitics -placement
} else {
  read_spef [file join $build_dir $stage.spef]
}

set views [file join $build_dir views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views $design.raw.lef]
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
file copy -force [file join $build_dir scan_chains.txt] [file join $views scan_chains.txt]

# the mean arrival of the block's registers on each clock, midway between early and late, from its clock pin, for
# a range of slews at the pin, since the pin's slew in the top slows the block's first clock buffer (16 ps at SS
# for a 46 ps slew); the top balances the block's clock pin with it. A line holds the clock, the slew and the mean
# arrival, in ps.
set means [open [file join $views clock_means_$corner.txt] w]
foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
  foreach slew {0 10 20 30 40 50 60 80} {
    set_input_transition $slew [get_property [get_clocks $clock] sources]
    puts $means "$clock $slew [format %.1f [mean_clock_arrival $clock]]"
  }
  set_input_transition 0 [get_property [get_clocks $clock] sources]
}
close $means
