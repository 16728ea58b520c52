source [file join [file dirname [info script]] common.tcl]

# one corner a session, since a view written with several loaded can take the slow clock to output at the fast corner
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  error "views: a timing view is written with one corner loaded, not $::env(CORNERS)"
}

# a level's timing view and abstract from its final database, as the slice's own views are written:
# one corner a session, and no port drivers
set ::timing_view 1
read_db [file join $build_dir final.odb]
set ::clock_tree_built 1
read_constraints
read_spef [file join $build_dir final.spef]

set views $::env(VIEW_DIR)
file mkdir $views
if {[info exists ::env(ABSTRACT)]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}
write_timing_model -library_name ${design}_$corner [file join $views ${design}_$corner.lib]
