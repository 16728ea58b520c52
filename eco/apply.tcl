source [file join [file dirname [info script]] .. flow common.tcl]
source [file join $flow_dir block_clock.tcl]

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
set base_orients {}
foreach inst [$block getInsts] {
  dict set base_places [$inst getName] [$inst getLocation]
  dict set base_orients [$inst getName] [$inst getOrient]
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

# clock: each new register joins the leaf net of the nearest register under the same clock gate, or on the
# ungated clock, with no new buffer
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

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# a clock gate is sequential too, but its clock pin sits ahead of the gated branch and takes the clock about
# 120 ps before the registers do, so gates and macros are no candidates
set registers {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set master [$inst getMaster]
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [$master isSequential] && ![$master isBlock]
      && [$inst findITerm GCLK] eq "NULL"} {
    lappend registers $inst
  }
}

foreach inst $new_flops {
  set root [dict get $clock_roots [$inst getName]]
  set nearest {}
  foreach other $registers {
    if {[member_root $other] ne $root} {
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
# nets; what the repair adds is legalized with every base cell held
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max > [file join $reports eco_placed_slack.rpt]
report_worst_slack -min >> [file join $reports eco_placed_slack.rpt]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 \
  > [file join $reports eco_placed_setup.rpt]

# base cells by row, to see whether a resized base cell still fits its own place
set added_names {}
foreach inst $new_cells {
  dict set added_names [$inst getName] 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $added_names [$inst getName]] || [$inst getPlacementStatus] eq "NONE"} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend row_cells $y $inst
  }
}

proc fits_in_place {inst} {
  global row_height row_spans row_cells
  set box [$inst getBBox]
  set left [$box xMin]
  set right [$box xMax]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    set inside 0
    if {[dict exists $row_spans $y]} {
      foreach span [dict get $row_spans $y] {
        if {$left >= [lindex $span 0] && $right <= [lindex $span 1]} {
          set inside 1
        }
      }
    }
    if {!$inside} {
      return 0
    }
    if {![dict exists $row_cells $y]} {
      continue
    }
    foreach other [dict get $row_cells $y] {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box xMin] < $right && [$other_box xMax] > $left} {
        return 0
      }
    }
  }
  return 1
}

# sizes, threshold and pin swaps first, since every cell that the repair adds counts against the ECO, and buffers
# only where setup still fails. Both aim at zero, because on run 17's slice the last 2.2 ps of a 5 ps margin cost
# 137 buffers.
proc repair_setup {} {
  repair_timing -setup -setup_margin 0 -skip_buffering -skip_gate_cloning
  if {[sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin 0 -sequence {size buffer vt_swap} -skip_gate_cloning
  }
}

# The repair places a widened cell itself and shifts its neighbours to make room, and a moved base cell counts
# against the ECO as an added one does (45 in run 18). After each round every base cell goes back to its own
# place, and a resized one that no longer fits there gets its own master back and is left alone by the next round.
proc restore_base_places {} {
  global block masters added_names base_places base_orients
  set restored 0
  dict for {name master} $masters {
    if {[dict exists $added_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {[$inst getLocation] ne [dict get $base_places $name]} {
      $inst setOrient [dict get $base_orients $name]
      $inst setLocation {*}[dict get $base_places $name]
      incr restored
    }
  }
  set unfit {}
  dict for {name master} $masters {
    if {[dict exists $added_names $name]} {
      continue
    }
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master && ![fits_in_place $inst]} {
      lappend unfit $inst
    }
  }
  foreach inst $unfit {
    replace_cell [$inst getName] [dict get $masters [$inst getName]]
    set_dont_touch [$inst getName]
  }
  return [list $restored [llength $unfit]]
}

# slew and load of the changed nets first: a new register joins a clock leaf of its own gating and may stand far
# from the logic that drives it (saved_credits read 0.36 ns of slew at its D pin against 0.32 on run 20's base).
# The base's nets met their limits at sign-off and are held for this call, since on estimates the repair buffered
# 16 of them at the top.
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
repair_design
foreach net $held_nets {
  $net setDoNotTouch 0
}
lassign [restore_base_places] restored unfit
puts "eco: electrical repair, $restored base cells put back in place, $unfit resizes given back"

set given_back 0
for {set round 1} {$round <= 6} {incr round} {
  repair_setup
  lassign [restore_base_places] restored unfit
  incr given_back $unfit
  puts "eco: setup repair round $round, $restored base cells put back in place, $unfit resizes given back,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
  if {$unfit == 0} {
    break
  }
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

# the repair's cells legalized with every base cell held; resized base cells are counted apart from resized new
# cells, since the frozen check counts only the first (a new cell counts as added whatever its size)
set repair_added 0
set resized 0
set new_resized 0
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
    # a new master has pins of other shapes, so its nets are routed again
    if {[dict exists $added_names $name]} {
      incr new_resized
    } else {
      incr resized
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $added_names $name]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
puts "eco: timing repair added $repair_added cells, resized $resized base cells and $new_resized new cells"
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
puts $figures "new_cells_resized $new_resized"
puts $figures "resizes_given_back $given_back"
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

# clock arrival of each new register against the base registers on its leaf and in its clock group (those behind
# the same clock gate, or all on the ungated clock), mean of early and late
set group_members {}
foreach inst $registers {
  dict lappend group_members [member_root $inst] $inst
}
set leaves [open [file join $reports eco_clock_leaves.txt] w]
puts $leaves [join {corner register leaf arrival_ps leaf_registers leaf_mean_ps group group_registers group_min_ps
  group_mean_ps group_max_ps from_group_mean_ps} \t]
foreach each $::env(CORNERS) {
  set group_arrivals {}
  foreach inst $new_flops {
    set pin [get_pins "[$inst getName]/CLK"]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set leaf [[$inst findITerm CLK] getNet]
    set root [member_root $inst]
    if {![dict exists $group_arrivals $root]} {
      set found {}
      foreach other [dict get $group_members $root] {
        lappend found [pin_clock_arrival [get_pins "[$other getName]/CLK"] $clock $each]
      }
      dict set group_arrivals $root $found
    }
    set group [dict get $group_arrivals $root]
    set group_mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    set on_leaf {}
    foreach iterm [$leaf getITerms] {
      set other [$iterm getInst]
      if {[lsearch -exact $registers $other] >= 0} {
        lappend on_leaf [pin_clock_arrival [get_pins "[$other getName]/CLK"] $clock $each]
      }
    }
    if {![llength $on_leaf]} {
      error "eco: clock leaf [$leaf getName] of [$inst getName] drives no base register"
    }
    set arrival [pin_clock_arrival $pin $clock $each]
    set driver [[$block findNet $root] getFirstOutput]
    set group_name [expr {$driver eq "NULL" ? $root : [[$driver getInst] getName]}]
    puts $leaves [join [list $each [$inst getName] [$leaf getName] [format %.1f $arrival] [llength $on_leaf] \
      [format %.1f [expr {[tcl::mathop::+ {*}$on_leaf] / [llength $on_leaf]}]] $group_name [llength $group] \
      [format %.1f [tcl::mathfunc::min {*}$group]] [format %.1f $group_mean] [format %.1f [tcl::mathfunc::max {*}$group]] \
      [format %+.1f [expr {$arrival - $group_mean}]]] \t]
  }
}
close $leaves

set figures [open [file join $reports eco_figures.txt] a]
puts $figures "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $figures "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
puts $figures "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $figures "hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
close $figures
