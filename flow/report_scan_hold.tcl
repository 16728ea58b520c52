source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
open_stage $stage
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef [file join $build_dir $stage.spef]
}
set block [ord::get_db_block]
set out $::env(OUT)

proc signal_net {inst output} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] == $output && [$term isInputSignal] != $output} {
      return [$term getNet]
    }
  }
  return NULL
}

proc hold_cell {inst} {
  return [string match hold* [$inst getName]]
}

# hold cells, each with the driver ahead of its run of hold cells and the pins behind it
set hold_cells {}
foreach inst [$block getInsts] {
  if {[hold_cell $inst]} {
    lappend hold_cells $inst
  }
}
set listing [open $out.cells w]
foreach inst $hold_cells {
  set sinks {}
  set frontier [list [signal_net $inst 1]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set load [$term getInst]
        if {[hold_cell $load]} {
          lappend next [signal_net $load 1]
        } else {
          lappend sinks "[$load getName]/[[$term getMTerm] getName]:[[$load getMaster] getName]"
        }
      }
      foreach bterm [$net getBTerms] {
        lappend sinks "port:[$bterm getName]"
      }
    }
    set frontier $next
  }
  set net [signal_net $inst 0]
  set source "none"
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} {
        set source "port:[[lindex $bterms 0] getName]"
      }
      break
    }
    set up [$driver getInst]
    if {![hold_cell $up]} {
      set source "[$up getName]/[[$driver getMTerm] getName]:[[$up getMaster] getName]"
      break
    }
    set net [signal_net $up 0]
  }
  puts $listing "[$inst getName] [[$inst getMaster] getName] $source [join $sinks ,]"
}
close $listing

# clock leaf of every flop
set listing [open $out.leaves w]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
  set driver [[$clock getNet] getFirstOutput]
  puts $listing "[$inst getName] [expr {$driver eq "NULL" ? "none" : [[$driver getInst] getName]}]"
}
close $listing

# slack before the repair, with every hold cell taken out and its two nets joined
if {$::env(BEFORE_REPAIR)} {
  foreach inst $hold_cells {
    set input [signal_net $inst 0]
    set output [signal_net $inst 1]
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
    }
    if {[llength [$output getBTerms]]} {
      set kept $output
      set dropped $input
    } else {
      set kept $input
      set dropped $output
    }
    foreach term [$dropped getITerms] {
      $term disconnect
      $term connect $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $dropped
  }
  estimate_parasitics -placement
  report_checks -path_delay min -to [get_pins -hierarchical */SI] -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format json > $out.json
}
