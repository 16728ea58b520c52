set flow_dir [file normalize [file dirname [info script]]]
source [file join $flow_dir kit.tcl]
source [file join $flow_dir $::env(FLOW_LEVEL) settings.tcl]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# kit views, one corner a session
set corner $::env(CORNER)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}

# views of hardened blocks
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(BLOCK_LIBS) {
    read_liberty $lib
  }
}

proc read_constraints {} {
  global kit_rc_script kit_dont_use
  read_sdc $::env(SDC)
  source $kit_rc_script
  set_dont_use $kit_dont_use
}

proc open_stage {stage} {
  global build_dir
  read_db [file join $build_dir $stage.odb]
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
}
