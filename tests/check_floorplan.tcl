set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $flow_dir kit.tcl]
set level $::env(FLOW_LEVEL)
source [file join $flow_dir $level settings.tcl]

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
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "pass  $name: $detail"
  } else {
    incr failed
    puts "FAIL  $name: $detail"
  }
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}
proc near {a b} {
  return [expr {abs($a - $b) < 0.1}]
}

set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]

# cells and blocks
set blocks {}
set cells {}
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend blocks $inst
    set block_area [expr {$block_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# utilization: standard cells with taps and buffers, without fill, over the core less the blocks
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {$cell_area / ($core_area - $block_area)}]
check utilization [expr {$utilization <= $utilization_limit}] \
  [format "%.1f%% of %.0f um2, limit %.0f%%" [expr {100 * $utilization}] [expr {$core_area - $block_area}] [expr {100 * $utilization_limit}]]

# every cell placed, none over a block or its halo
set unplaced 0
set overlaps 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced cells unplaced"
foreach macro $blocks {
  set box [$macro getBBox]
  set halo [expr {round(($level eq "slice" ? $macro_row_halo : $block_halo) * $dbu) - 1}]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr overlaps
    }
  }
}
check keep_out [expr {$overlaps == 0}] "$overlaps cells over a block or its halo"

# scan flops
# the flops that the settings keep out of the chains (the first stage of each synchronizer) stay plain
set scan 0
set plain 0
set kept 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan
  } elseif {[dict exists $kit_scan_twins [lindex [split $name _] 0]]} {
    set excluded 0
    foreach pattern $scan_excluded {
      if {[string match $pattern [$inst getName]]} {
        set excluded 1
      }
    }
    if {$excluded} {
      incr kept
    } else {
      incr plain
    }
  }
}
check scan_flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain flops without scan, $kept kept out of the chains by the settings"

# pins by edge
proc pin_edge {bterm} {
  global width height dbu
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box xMin] == 0} {
    return west
  } elseif {[$box xMax] == round($width * $dbu)} {
    return east
  } elseif {[$box yMin] == 0} {
    return south
  } elseif {[$box yMax] == round($height * $dbu)} {
    return north
  }
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc check_edge {patterns edge {from 0} {to 1e9}} {
  global block dbu
  set wrong {}
  set count 0
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} {
        continue
      }
      incr count
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      if {$edge eq "west" || $edge eq "east"} {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {[pin_edge $bterm] ne $edge || $along < $from || $along > $to} {
        lappend wrong [$bterm getName]
      }
    }
  }
  check "pins_$edge [lindex $patterns 0]" [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count pins, [llength $wrong] off their edge [lrange $wrong 0 3]"
}

# routing layers
set top_layer [lindex [split $signal_layers -] 1]
set top_level [[[ord::get_db] getTech] findLayer $top_layer]
set high {}
foreach bterm [$block getBTerms] {
  set layer [[[ord::get_db] getTech] findLayer [pin_layer $bterm]]
  if {[$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
    lappend high [$bterm getName]
  }
}
check pin_layers [expr {[llength $high] == 0}] "[llength $high] pins above $top_layer [lrange $high 0 3]"
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend supply_layers [pin_layer $bterm]
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq [list $top_layer]}] "supply pins on $supply_layers"

proc macro_pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX {return west}
    MY - R180 {return east}
  }
  return other
}

if {$level eq "slice"} {
  check routing_layers [expr {$top_layer eq "M6"}] "signal layers $signal_layers"

  # macros flush with the north edge, in facing pairs around their channels
  set flush 0
  foreach macro $blocks {
    if {[near [um [[$macro getBBox] yMax]] $height]} {
      incr flush
    }
  }
  check macros_north [expr {$flush == [llength $blocks]}] "$flush of [llength $blocks] macros flush with the north edge"
  set by_x {}
  foreach macro $blocks {
    lappend by_x [list [[$macro getBBox] xMin] $macro]
  }
  set pairs 0
  set channels {}
  foreach {west east} [lsort -integer -index 0 $by_x] {
    set west [lindex $west 1]
    set east [lindex $east 1]
    set channel [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
    lappend channels [format %.2f $channel]
    if {[macro_pin_side $west] eq "east" && [macro_pin_side $east] eq "west" && [near $channel $macro_channel]} {
      incr pairs
    }
  }
  check macro_pairs [expr {$pairs * 2 == [llength $blocks] && $pairs > 0}] \
    "$pairs facing pairs, channels $channels um"

  check_edge $pins_west west
  check_edge $pins_east east
  check_edge $pins_south_west south
  check_edge $pins_south_centre south
  check_edge $pins_south_east south
} else {
  check routing_layers [expr {$top_layer eq "M7"}] "signal layers $signal_layers"

  # slices abut the port strips, and the lower two are mirrored
  set slice_boxes {}
  foreach {name orientation} $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    check "slice_$name" [expr {[$inst getOrient] eq $orientation && [near [um [$box xMin]] $port_strip] \
      && [near [um [$box xMax]] [expr {$width - $port_strip}]]}] \
      [format "%s at x %.2f to %.2f" [$inst getOrient] [um [$box xMin]] [um [$box xMax]]]
    lappend slice_boxes $box
  }

  # channels between slices 0 and 1 and between 2 and 3 hold no cells; the port strips beside them do
  # the floorplan rounds the planned channel up to whole rows
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set channel_planned [expr {ceil($slice_channel / $row_height - 1e-6) * $row_height}]
  foreach {upper lower} [list [lindex $slice_boxes 0] [lindex $slice_boxes 1] [lindex $slice_boxes 2] [lindex $slice_boxes 3]] {
    set bottom [$lower yMax]
    set top [$upper yMin]
    set left [$lower xMin]
    set right [$lower xMax]
    set inside 0
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell yMax] > $bottom && [$cell yMin] < $top && [$cell xMax] > $left && [$cell xMin] < $right} {
        incr inside
      }
    }
    check channel [expr {[near [um [expr {$top - $bottom}]] $channel_planned] && $inside == 0}] \
      [format "%.2f um at y %.2f, %d cells" [um [expr {$top - $bottom}]] [um $bottom] $inside]
  }

  # queue macros on the centre line of the middle band, all unmirrored with their pins on the west edge, since
  # the router left violations at the pin edges of mirrored ones
  set band_bottom [um [[lindex $slice_boxes 2] yMax]]
  set band_top [um [[lindex $slice_boxes 1] yMin]]
  set centre_line [expr {($band_bottom + $band_top) / 2.0}]
  set facing 0
  set queues 0
  foreach macro $blocks {
    if {[[$macro getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    incr queues
    set box [$macro getBBox]
    set side [macro_pin_side $macro]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {abs($y - $centre_line) < 0.5 && [$macro getOrient] eq "R0" && $side eq "west"} {
      incr facing
    }
  }
  check queue_macros [expr {$queues > 0 && $facing == $queues}] "$facing of $queues on the band's centre line, unmirrored"
  check middle_band [expr {abs(($band_top - $band_bottom) - $middle_band) < 0.5}] [format "%.2f um tall" [expr {$band_top - $band_bottom}]]

  check_edge {act_in*} west
  check_edge {flit*} east

  # activation and flit pins level with the slice pins that they feed
  set aligned 0
  set apart {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(act_in|flit)([0-3])_(.*)$} [$bterm getName] -> interface index rest]} {
      continue
    }
    set iterm [[$block findInst u_slice$index] findITerm ${interface}_$rest]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set inner [$iterm getBBox]
    set offset [um [expr {([$pin yMin] + [$pin yMax] - [$inner yMin] - [$inner yMax]) / 2.0}]]
    if {abs($offset) < 0.5} {
      incr aligned
    } else {
      lappend apart [$bterm getName]
    }
  }
  check pins_level [expr {$aligned > 0 && [llength $apart] == 0}] "$aligned level with their slice pin, [llength $apart] apart [lrange $apart 0 3]"
  foreach {patterns from to} $pins_north {
    check_edge $patterns north [expr {$from * $width - 0.5}] [expr {$to * $width + 0.5}]
  }
  check_edge $pins_west_band west $band_bottom $band_top
  check_edge $pins_east_band east $band_bottom $band_top
}

puts "floorplan check: $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
