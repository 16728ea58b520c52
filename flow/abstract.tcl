source [file join [file dirname [info script]] common.tcl]

# the view is written without port drivers, since the clock port's driver would count in every arc
set ::timing_view 1
set stage $::env(VIEW_STAGE)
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

# the mean arrival of the block's registers on each clock, midway between early and late, from its clock pin; the
# top balances the block's clock pin with it
set means [open [file join $views clock_means_$corner.txt] w]
foreach clock [lsort [lmap each [all_clocks] {get_name $each}]] {
  puts $means "$clock [format %.1f [mean_clock_arrival $clock]]"
}
close $means
