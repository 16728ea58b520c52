source [file join [file dirname [info script]] common.tcl]

# the view is written without port drivers, since the clock port's driver would count in every arc
set ::timing_view 1
open_stage place
estimate_parasitics -placement

set views [file join $build_dir views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
