set flow_dir [file normalize [file dirname [info script]]]
source [file join $flow_dir kit.tcl]
source [file join $flow_dir $::env(FLOW_LEVEL) settings.tcl]
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# kit views
# a stage that repairs hold loads the slow and the fast corner together, while a timing view is written with
# one corner loaded, since with several the fast view takes the slow clock to output
set corner $::env(CORNER)
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}

# block views are named by corner, like BLOCK_SS.lib
proc block_liberty {corner} {
  set files {}
  if {[info exists ::env(BLOCK_LIBS)]} {
    foreach lib $::env(BLOCK_LIBS) {
      lappend files [regsub {_[A-Z]+\.lib$} $lib "_$corner.lib"]
    }
  }
  return $files
}

if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  define_corners {*}$::env(CORNERS)
  foreach each $::env(CORNERS) {
    foreach lib [concat [kit_liberty $each] [block_liberty $each]] {
      read_liberty -corner $each $lib
    }
  }
} else {
  foreach lib [concat [kit_liberty $corner] [block_liberty $corner]] {
    read_liberty $lib
  }
}

# constraints of the functional mode
# scan_en is left free in layout, so the shift paths through the scan inputs get their hold repair in the same
# runs as the functional paths; sign-off holds it in each mode
proc read_constraints {} {
  global kit_rc_script kit_dont_use scan_port_clocks block_clock_hold_uncertainty scan_head_hold_uncertainty
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  # the chains shift at the shift mode's 10 ns, so their setup is not timed here, only their hold
  set scan_inputs [get_pins -quiet -hierarchical */SI]
  if {[info exists ::env(BLOCK_LEFS)]} {
    set scan_inputs [concat $scan_inputs [get_pins -quiet */scan_in*]]
  }
  if {[llength $scan_inputs] > 0} {
    set_false_path -setup -to $scan_inputs
  }
  # the scan ports' hold is the shift mode's, with the same minimum delays at the clocks' mean arrival
  unset_path_exceptions -hold -from [get_ports scan_in*]
  unset_path_exceptions -hold -to [get_ports scan_out*]
  foreach {clock ports} $scan_port_clocks {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -min 0 [get_ports [lmap bit $ports {string cat scan_in\[$bit\]}]]
    set_output_delay {*}$outside -min 0 [get_ports [lmap bit $ports {string cat scan_out\[$bit\]}]]
  }
  # hold into the blocks' pins is repaired with more margin than elsewhere, since sign-off reads those paths
  # later than the flow does (the flow settings give the figures)
  foreach {pattern uncertainty} $block_clock_hold_uncertainty {
    set_clock_uncertainty -hold $uncertainty [get_pins $pattern]
  }
  # the chains' first flops are port registers as well, wherever the stitch put them
  if {[info exists scan_head_hold_uncertainty]} {
    set heads [get_fanout -from [get_ports scan_in*] -endpoints_only -flat]
    if {[llength $heads] > 0} {
      set_clock_uncertainty -hold $scan_head_hold_uncertainty [get_pins -of_objects [get_cells -of_objects $heads] -filter "name == CLK"]
    }
  }
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $kit_rc_script
  set_dont_use $kit_dont_use
}

# stages behind the clock tree read the constraints with the tree's arrivals for the port delays
proc open_stage {stage} {
  global build_dir
  read_db [file join $build_dir $stage.odb]
  if {$stage in {cts route repair}} {
    set ::clock_tree_built 1
  }
  read_constraints
}

proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
}
