source [file join [file dirname [info script]] kit.tcl]

# layout
read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
  foreach lef $::env(BLOCK_LEFS) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# via resistance
# the kit states its via resistances only as set_layer_rc figures in kohm for the estimates, and the
# extractor reads each cut layer's own resistance in ohms, which the technology LEF leaves at 0, so each
# cut layer takes the kit's figure and a cut above the last figure takes that one
set rc_script [open $kit_rc_script]
set ohms {}
foreach line [split [read $rc_script] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
    dict set ohms $layer [expr {$kohms * 1000.0}]
  }
}
close $rc_script
if {![dict size $ohms]} {
  error "extract: no via resistance in $kit_rc_script"
}
set last 0.0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "CUT"} continue
  set name [$layer getName]
  if {[dict exists $ohms $name]} {
    set last [dict get $ohms $name]
  } elseif {$name eq "V0"} {
    continue
  }
  $layer setResistance $last
  puts [format "extract: %s %.1f ohm" $name $last]
}

# one extraction for every corner, since the kit has one rules file
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef $::env(SPEF)

# netlist without the cells that carry no signal
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} { incr signals }
  }
  if {!$signals} { lappend physical $master }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "extract: done, [llength $physical] physical cell types left out of the netlist"
