# scan chains again, by clock leaf, once the clock tree is built
# a link between two leaves has the skew of the tree between them and little of its path in common, so at the fast
# corner it needs hold cells, while a link under one leaf does not. Each clock's flops are cut into the same number of
# chains of equal length as before, and every chain walks its share leaf by leaf, in a serpentine over leaf columns, so
# that it still starts and ends on the south edge.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# placement's repair can drive a link through a pair of inverters, the first of them shared with logic
proc is_inverter {inst} {
  return [regexp {^INV} [[$inst getMaster] getName]]
}

proc buffer_output {inst} {
  return [[$inst findITerm Y] getNet]
}

# the net that feeds a chain's first scan input, past the port's buffers
proc chain_head {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      if {[is_buffer [$iterm getInst]]} {
        set next [buffer_output [$iterm getInst]]
      }
    }
    if {$next eq "NULL"} break
    set net $next
  }
  error "scan: no scan input behind port [$bterm getName]"
}

# the load on the last flop's output that leads to scan_out, and that flop
proc chain_tail {bterm} {
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list $load $inst]
    }
    if {![is_buffer $inst]} break
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  error "scan: no scan flop ahead of port [$bterm getName]"
}

# the flops of a chain, from its head, through buffers on each link
proc chain_walk {head last} {
  set members {}
  set net $head
  while {1} {
    set found NULL
    set frontier [list [list $net 0]]
    for {set depth 0} {$depth < 16 && $found eq "NULL" && [llength $frontier]} {incr depth} {
      set next {}
      foreach entry $frontier {
        lassign $entry each inverted
        foreach iterm [$each getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SI"} {
            if {!$inverted} {
              set found $inst
            }
          } elseif {[is_buffer $inst]} {
            lappend next [list [buffer_output $inst] $inverted]
          } elseif {[is_inverter $inst]} {
            lappend next [list [buffer_output $inst] [expr {!$inverted}]]
          }
        }
      }
      set frontier $next
    }
    if {$found eq "NULL"} {
      error "scan: chain broken after [llength $members] flops"
    }
    lappend members $found
    if {$found eq $last} {
      return $members
    }
    set net [[$found findITerm QN] getNet]
  }
}

# present chains, from the ports
set chain 0
set restitch_chains {}
foreach {clock count} $scan_chain_clocks {
  set members($clock) {}
  for {set part 0} {$part < $count} {incr part} {
    set head [chain_head [$block findBTerm "scan_in\[$chain\]"]]
    lassign [chain_tail [$block findBTerm "scan_out\[$chain\]"]] tail last
    lappend restitch_chains [list $chain $clock $head $tail]
    set members($clock) [concat $members($clock) [chain_walk $head $last]]
    incr chain
  }
}

# leaf of each flop, with the leaf's centre
proc clock_leaf {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: flop [$inst getName] has an undriven clock"
  }
  return [[$driver getInst] getName]
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# pieces of leaves, ordered for one chain
proc leaf_walk {flops column_width} {
  set pieces {}
  foreach inst $flops {
    dict lappend pieces [clock_leaf $inst] $inst
  }
  set keyed {}
  dict for {leaf insts} $pieces {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [flop_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend keyed [list $leaf [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  set xs [lmap entry $keyed {lindex $entry 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $column_width)))}]
  set width [expr {max(1.0, ($right - $left + 1) / double($columns))}]
  set ordered {}
  foreach entry $keyed {
    lassign $entry leaf x y insts
    set index [expr {min($columns - 1, int(($x - $left) / $width))}]
    set up [expr {$index % 2 == 0}]
    lappend ordered [list [expr {$index * 100000000 + ($up ? $y : -$y) + 50000000}] $up $insts]
  }
  set order {}
  foreach entry [lsort -integer -index 0 $ordered] {
    lassign $entry key up insts
    set by_y [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [flop_centre $inst] 1]}]]
    if {!$up} {
      set by_y [lreverse $by_y]
    }
    foreach item $by_y {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# each clock's flops cut by x into equal shares, a leaf split only where a share ends
proc leaf_shares {flops count} {
  set by_leaf {}
  foreach inst $flops {
    dict lappend by_leaf [clock_leaf $inst] [list $inst {*}[flop_centre $inst]]
  }
  set leaves {}
  dict for {leaf entries} $by_leaf {
    set sum 0
    foreach entry $entries {
      incr sum [lindex $entry 1]
    }
    lappend leaves [list [expr {$sum / [llength $entries]}] [lsort -integer -index 1 $entries]]
  }
  set flat {}
  foreach leaf [lsort -integer -index 0 $leaves] {
    foreach entry [lindex $leaf 1] {
      lappend flat [lindex $entry 0]
    }
  }
  set total [llength $flat]
  set shares {}
  for {set part 0} {$part < $count} {incr part} {
    lappend shares [lrange $flat [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $shares
}

# new order, then the links rewired
set column_width [expr {round($scan_restitch_column_width * $dbu)}]
set new_chains {}
foreach {clock count} $scan_chain_clocks {
  foreach share [leaf_shares $members($clock) $count] {
    lappend new_chains [leaf_walk $share $column_width]
  }
}

set loose {}
foreach {clock count} $scan_chain_clocks {
  foreach inst $members($clock) {
    set si [$inst findITerm SI]
    set net [$si getNet]
    $si disconnect
    lappend loose $net
  }
}
foreach entry $restitch_chains order $new_chains {
  lassign $entry chain clock head tail
  set previous $head
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail disconnect
  $tail connect $previous
}

# buffers that served a link alone
set removed 0
while {[llength $loose]} {
  set next {}
  foreach net [lsort -unique $loose] {
    if {[llength [$net getBTerms]] > 0} continue
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || !([is_buffer [$driver getInst]] || [is_inverter [$driver getInst]])} continue
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set loose $next
}

# the order files, as the first stitch wrote them
set chains [open [file join $build_dir scan_chains.txt] w]
set order_file [open [file join $build_dir scan_order.txt] w]
set crossings 0
foreach entry $restitch_chains order $new_chains {
  lassign $entry chain clock
  puts $chains "chain $chain clock $clock length [llength $order]"
  set position 0
  set previous ""
  foreach inst $order {
    puts $order_file "$chain $position [$inst getName]"
    set leaf [clock_leaf $inst]
    if {$previous ne "" && $leaf ne $previous} {
      incr crossings
    }
    set previous $leaf
    incr position
  }
  lassign [flop_centre [lindex $order 0]] first_x first_y
  lassign [flop_centre [lindex $order end]] last_x last_y
  puts [format "scan: chain %d on %s, %d flops, first at y %.1f um, last at y %.1f um" $chain $clock [llength $order] \
    [expr {$first_y / double($dbu)}] [expr {$last_y / double($dbu)}]]
}
close $chains
close $order_file
puts "scan: $crossings links between clock leaves, $removed link buffers and inverters removed"
