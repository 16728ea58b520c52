source [file join [file dirname [info script]] .. flow common.tcl]

# a routed database, or a synthesized netlist linked against the same views
if {[info exists ::env(ECO_NETLIST)]} {
  read_verilog $::env(ECO_NETLIST)
  link_design $::env(ECO_TOP)
} else {
  read_db $::env(ECO_DATABASE)
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set out [open $::env(ECO_DUMP) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [string tolower [$bterm getIoType]] [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set placed [expr {[$inst getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}}]
  puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [expr {$x / $dbu}] [expr {$y / $dbu}] $placed] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set direction [string tolower [[$iterm getMTerm] getIoType]]
    puts $out [join [list pin [$inst getName] [[$iterm getMTerm] getName] $direction [expr {$net eq "NULL" ? "-" : [$net getName]}]] \t]
  }
}
close $out
