source [file join [file dirname [info script]] .. flow common.tcl]

# the base's routed database, with its extracted parasitics
set base_dir $::env(ECO_BASE_DIR)
read_db [file join $base_dir final.odb]
set ::clock_tree_built 1
read_constraints
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $base_dir final.spef]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports [file join $build_dir reports]
file mkdir $reports

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
report_worst_slack -max > [file join $reports eco_base_slack.rpt]
report_worst_slack -min >> [file join $reports eco_base_slack.rpt]

# the patch
set patch [open [file join $build_dir patch patch.txt]]
set lines [split [string trimright [read $patch] \n] \n]
close $patch

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

proc inst_named {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

# nets whose pins change, whose wires are taken off before the router's next pass
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc attach {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

remove_fillers
global_route -start_incremental

# places of the base's cells, for the list of what the ECO moved or removed
set base_places {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
}

set new_cells {}
set new_flops {}
set removed 0
foreach line $lines {
  set fields [split $line \t]
  set kind [lindex $fields 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    cell -
    flop {
      lassign $fields kind name master x y
      # a new register is the scan twin of its synthesized flop
      set flop [lindex [split $master _] 0]
      if {$kind eq "flop" && [dict exists $kit_scan_twins $flop]} {
        set master [string map [list $flop [dict get $kit_scan_twins $flop]] $master]
      }
      set found [$db findMaster $master]
      if {$found eq "NULL"} {
        error "eco: no master $master"
      }
      set inst [odb::dbInst_create $block $found $name]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend new_cells $inst
      if {$kind eq "flop"} {
        lappend new_flops $inst
      }
    }
    connect {
      lassign $fields kind name pin net
      attach [[inst_named $name] findITerm $pin] [net_named $net]
    }
    reconnect {
      lassign $fields kind name pin net
      attach [[inst_named $name] findITerm $pin] [net_named $net]
    }
    port {
      lassign $fields kind name net
      set bterm [$block findBTerm $name]
      touch [$bterm getNet]
      $bterm disconnect
      $bterm connect [net_named $net]
      touch [net_named $net]
    }
    move {
      # every load of a base net goes over to the net that the patch drives
      lassign $fields kind from to
      set from_net [net_named $from]
      set to_net [net_named $to]
      foreach iterm [$from_net getITerms] {
        if {[$iterm isInputSignal]} {
          attach $iterm $to_net
        }
      }
      foreach bterm [$from_net getBTerms] {
        $bterm disconnect
        $bterm connect $to_net
      }
      touch $from_net
      touch $to_net
    }
    clock {
      lassign $fields kind name root
      dict set clock_roots $name $root
    }
    remove {
      set inst [inst_named [lindex $fields 1]]
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: unreadable patch line '$line'"
    }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them registers, $removed removed"

# placement of the new cells on free sites near their loads, every other cell held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# clock: the leaf net nearest to each new register among the registers of the same clock, with no new buffer
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL" || [$inst findITerm A] eq "NULL"} {
      return [$net getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no clock root behind [$net getName]"
}

proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "eco: no clock port behind [$net getName]"
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set registers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}

foreach inst $new_flops {
  set root [dict get $clock_roots [$inst getName]]
  set nearest {}
  foreach other $registers {
    if {[clock_root [[$other findITerm CLK] getNet]] ne $root} {
      continue
    }
    set gap [distance $inst $other]
    if {$nearest eq {} || $gap < [lindex $nearest 0]} {
      set nearest [list $gap $other]
    }
  }
  if {$nearest eq {}} {
    error "eco: no register on clock $root near [$inst getName]"
  }
  set leaf [[[lindex $nearest 1] findITerm CLK] getNet]
  attach [$inst findITerm CLK] $leaf
  puts "eco: [$inst getName] on clock leaf [$leaf getName], beside [[lindex $nearest 1] getName]"
}

# scan: each new register goes into the chain of its clock just ahead of a register of that chain on the same clock
# leaf if there is one, else the nearest under the same clock gate, since a register on a gated branch takes its
# clock later than one on an ungated leaf and a scan path into it then fails hold by the difference (72 ps at FF
# into the packer's rows)
set order {}
set order_file [open [file join $base_dir scan_order.txt]]
foreach line [split [string trimright [read $order_file] \n] \n] {
  lassign $line chain position name
  dict lappend order $chain $name
}
close $order_file
set chain_clock {}
set chains_file [open [file join $base_dir scan_chains.txt]]
foreach line [split [string trimright [read $chains_file] \n] \n] {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
    error "eco: unreadable line in the base's scan_chains.txt: $line"
  }
  dict set chain_clock $chain $clock
}
close $chains_file

set member_roots {}
proc member_root {inst} {
  global member_roots
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $member_roots $name]} {
    dict set member_roots $name [clock_root $net]
  }
  return [dict get $member_roots $name]
}

foreach inst $new_flops {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  set root [dict get $clock_roots [$inst getName]]
  set nearest {}
  dict for {chain members} $order {
    if {[dict get $chain_clock $chain] ne $port} {
      continue
    }
    set position 0
    foreach name $members {
      set other [$block findInst $name]
      if {$other ne "NULL" && [member_root $other] eq $root} {
        set apart [expr {[[$other findITerm CLK] getNet] ne $leaf}]
        set gap [distance $inst $other]
        if {$nearest eq {} || $apart < [lindex $nearest 4]
            || ($apart == [lindex $nearest 4] && $gap < [lindex $nearest 0])} {
          set nearest [list $gap $other $chain $position $apart]
        }
      }
      incr position
    }
  }
  if {$nearest eq {}} {
    error "eco: no scan register under clock $root for [$inst getName]"
  }
  lassign $nearest gap next chain position apart
  set previous [[$next findITerm SI] getNet]
  attach [$inst findITerm SI] $previous
  attach [$next findITerm SI] [[$inst findITerm QN] getNet]
  attach [$inst findITerm SE] [[$next findITerm SE] getNet]
  dict set order $chain [linsert [dict get $order $chain] $position [$inst getName]]
  puts "eco: [$inst getName] into scan chain $chain ahead of [$next getName]\
    ([expr {$apart ? {another clock leaf} : {the same clock leaf}}])"
}

# chain lengths: this level's registers and the chains of the blocks that each chain passes through
set block_lengths {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  set listing [open $::env(BLOCK_CHAINS)]
  foreach line [split [string trimright [read $listing] \n] \n] {
    if {![regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> chain clock length]} {
      error "eco: unreadable line in $::env(BLOCK_CHAINS): $line"
    }
    dict set block_lengths $chain $length
  }
  close $listing
}
set block_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    incr block_copies
  }
}
set order_file [open [file join $build_dir scan_order.txt] w]
set chains_file [open [file join $build_dir scan_chains.txt] w]
dict for {chain members} $order {
  set position 0
  foreach name $members {
    if {[$block findInst $name] eq "NULL"} {
      error "eco: scan register $name was removed"
    }
    puts $order_file "$chain $position $name"
    incr position
  }
  set length [expr {[llength $members] + ([dict exists $block_lengths $chain] ? $block_copies * [dict get $block_lengths $chain] : 0)}]
  puts $chains_file "chain $chain clock [dict get $chain_clock $chain] length $length"
}
close $order_file
close $chains_file

# timing of the changed paths, repaired by sizes and buffers on the base's parasitics, with estimates on the changed
# nets; what the repair adds or resizes is legalized with every other cell held
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max > [file join $reports eco_placed_slack.rpt]
report_worst_slack -min >> [file join $reports eco_placed_slack.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > [file join $reports eco_placed_setup.rpt]
# sizes, threshold and pin swaps first, since every cell that the repair adds counts against the ECO, and buffers
# only where setup still fails. Both aim at zero, because on run 17's slice the last 2.2 ps of a 5 ps margin cost
# 137 buffers.
repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0 -sequence {size buffer vt_swap} -skip_gate_cloning
}

# hold at the failing endpoints alone, by a delay buffer ahead of each failing pin, one at a time until it meets the
# margin, because a general hold repair pads every endpoint that meets hold narrowly as well
set hold_buffer BUFx2_ASAP7_75t_R
set hold_inserted 0
for {set pass 0} {$pass < 6} {incr pass} {
  set failing [find_timing_paths -path_delay min -slack_max $repair_hold_margin -group_path_count 200 \
    -endpoint_path_count 1]
  set inserted 0
  foreach path $failing {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      puts "eco: hold at port [get_full_name $pin] [format %.1f [get_property $path slack]] ps, not repaired"
      continue
    }
    puts "eco: hold at [get_full_name $pin] [format %.1f [get_property $path slack]] ps, one delay buffer"
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold_net
    incr inserted
  }
  incr hold_inserted $inserted
  if {$inserted == 0} {
    break
  }
}
puts "eco: $hold_inserted delay buffers for hold"
set repair_added 0
set resized 0
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr repair_added
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    continue
  }
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    # a new master has pins of other shapes, so its nets are routed again; one of the old width keeps its site
    incr resized
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
    set old_width [[[ord::get_db] findMaster [dict get $masters $name]] getWidth]
    if {$old_width == [[$inst getMaster] getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: timing repair added $repair_added cells and resized $resized"
report_worst_slack -max >> [file join $reports eco_placed_slack.rpt]
report_worst_slack -min >> [file join $reports eco_placed_slack.rpt]

# nets left with no pin
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
  }
}

# the wires of every net whose pins changed are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets to route again"
set figures [open [file join $reports eco_figures.txt] w]
puts $figures "cells_added [llength $new_cells]"
puts $figures "cells_added_by_repair $repair_added"
puts $figures "cells_resized $resized"
puts $figures "registers_added [llength $new_flops]"
puts $figures "cells_removed $removed"
puts $figures "nets_rerouted [dict size $touched]"
close $figures

# slack with the base's parasitics and estimates on the changed nets alone, since estimates on every net read
# tens of picoseconds worse than the extraction
# base cells removed or moved, as the frozen check will name them
set changes [open [file join $reports eco_changes.txt] w]
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts $changes "removed $name"
  } elseif {[$inst getLocation] ne $place} {
    puts $changes "moved $name"
  }
}
close $changes

global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]
report_worst_slack -max > [file join $reports eco_global_slack.rpt]
report_worst_slack -min >> [file join $reports eco_global_slack.rpt]
if {[info exists ::env(ECO_STOP_AT_GLOBAL_ROUTE)]} {
  save_stage eco_global
  exit
}

# fill, then detailed routes
filler_placement $kit_fill_cells
global_connect
detailed_route -output_drc [file join $reports eco_drc.rpt] \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
check_placement

# antennas the new routes may break, repaired once with another detailed route
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc [file join $reports eco_drc_antenna.rpt] \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
  check_antennas
}

foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

save_stage eco
write_verilog -remove_cells [concat [list $kit_tap_cell] $kit_fill_cells] [file join $build_dir eco.v]

# extracted timing at both corners
extract_parasitics -ext_model_file $kit_rcx_rules
write_spef [file join $build_dir eco.spef]
# the timer keeps the base's SPEF and the estimates of the changed nets until the new SPEF is read back
foreach each $::env(CORNERS) {
  read_spef -corner $each [file join $build_dir eco.spef]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $reports eco_setup.rpt]
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > [file join $reports eco_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports eco_electrical.rpt]
set figures [open [file join $reports eco_figures.txt] a]
puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $figures
