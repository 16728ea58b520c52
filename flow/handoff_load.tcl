source [file join [file dirname [info script]] kit.tcl]

# the kit's sequential Liberty in the copies whose clock gates keep their clock arcs in every mode
proc handoff_liberty {lib} {
  if {![string match *_SEQ_* [file tail $lib]]} {
    return $lib
  }
  set copy [file join $::env(HANDOFF_LIBERTY) [regsub {\.gz$} [file tail $lib] ""]]
  if {![file exists $copy]} {
    error "load: no copy of $lib in $::env(HANDOFF_LIBERTY)"
  }
  return $copy
}

# a level's final layout in the open tool, at one corner or several, with the same SPEF at each
# corner since the kit has one set of extraction rules; the block views are named by corner
proc load_level {corners def {spef ""}} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set libs {}
    foreach lib [kit_liberty $corner] {
      lappend libs [handoff_liberty $lib]
    }
    if {[info exists ::env(BLOCK_LIBS)]} {
      foreach lib $::env(BLOCK_LIBS) {
        lappend libs [regsub {_[A-Z]+\.lib$} $lib "_$corner.lib"]
      }
    }
    foreach lib $libs {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }

  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
  if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
      read_lef $lef
    }
  }
  read_def $def

  if {$spef ne ""} {
    load_parasitics $corners $spef
  }
}

# SPEF files are named by corner, like LEVEL_SS.spef
proc load_parasitics {corners spef} {
  foreach corner $corners {
    set file [regsub {_[A-Z]+\.spef$} $spef "_$corner.spef"]
    if {[llength $corners] > 1} {
      read_spef -corner $corner $file
    } else {
      read_spef $file
    }
  }
}
