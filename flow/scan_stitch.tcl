# scan chains by location, after global placement
# each clock gets its own chains, so no chain crosses between clocks and no lockup latch is needed. The flops of
# a clock are ordered in a serpentine over bands of rows and the order is cut into chains of equal length. At
# the top a chain runs from its scan_in port through the top's own flops into the first slice, and the slices
# pass it on in order to scan_out.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port that a register's clock pin comes from, through buffers and clock gates
proc clock_source {net} {
  global clock_source_cache
  set start $net
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists clock_source_cache($net)]} {
      set clock_source_cache($start) $clock_source_cache($net)
      return $clock_source_cache($net)
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_source_cache($start) [[lindex $bterms 0] getName]
      return $clock_source_cache($start)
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
  error "scan: no clock port found behind net [$start getName]"
}

# scan flops by clock
foreach {clock count} $scan_chain_clocks {
  set flops($clock) {}
}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![info exists flops($clock)]} {
    error "scan: flop [$inst getName] is clocked from $clock, which has no chains"
  }
  lassign [$inst getLocation] x y
  lappend flops($clock) [list $inst $x $y]
}

# chains in columns
# each clock's flops are cut by x into equal shares, one a chain, and each share is walked up and down in an
# even number of columns, so that every chain starts and ends on the south edge, where the slice's scan pins lie
proc chain_members {entries count column} {
  set by_x [lsort -integer -index 1 $entries]
  set total [llength $by_x]
  set chains {}
  for {set part 0} {$part < $count} {incr part} {
    set share [lrange $by_x [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set left [lindex $share 0 1]
    set right [lindex $share end 1]
    set columns [expr {max(2, 2 * round(($right - $left) / (2.0 * $column)))}]
    set width [expr {max(1.0, ($right - $left + 1) / double($columns))}]
    set keyed {}
    foreach entry $share {
      lassign $entry inst x y
      set index [expr {min($columns - 1, int(($x - $left) / $width))}]
      set along [expr {$index % 2 ? -$y : $y}]
      lappend keyed [list [expr {$index * 100000000 + $along + 50000000}] $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $keyed] {
      lappend order [lindex $entry 1]
    }
    lappend chains $order
  }
  return $chains
}

# lengths of the chains below this level, by chain
set block_lengths {}
if {[info exists ::env(BLOCK_CHAINS)]} {
  set listing [open $::env(BLOCK_CHAINS)]
  foreach line [split [read $listing] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^chain (\d+) clock (\S+) length (\d+)$} $line -> index clock length]} {
      error "scan: unreadable line in $::env(BLOCK_CHAINS): $line"
    }
    dict set block_lengths $index $length
  }
  close $listing
}

# copies of the blocks that the chains pass through
set block_copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    incr block_copies
  }
}

# stitching
# a chain enters on the net of its scan_in port and leaves on the net that fed whatever the port drove before,
# which at the slice is the scan_out port's driver and at the top the first slice's scan_in pin
set scan_enable_net [[$block findBTerm scan_en] getNet]
set chains [open [file join $build_dir scan_chains.txt] w]
set order_file [open [file join $build_dir scan_order.txt] w]
set chain 0
foreach {clock count} $scan_chain_clocks {
  if {[llength $flops($clock)] < $count} {
    error "scan: [llength $flops($clock)] flops on $clock for $count chains"
  }
  foreach members [chain_members $flops($clock) $count [expr {round($scan_column_width * $dbu)}]] {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set loads {}
    foreach iterm [$in_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }

    set previous $in_net
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    if {[llength $loads] > 0} {
      # the chain is put in front of what scan_in drove, a slice's scan_in pin at the top
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $previous
      }
    } else {
      # the chain drives scan_out, in place of its tie
      set out_net [$out_bterm getNet]
      set driver [$out_net getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set tie_input [[$driver getInst] findITerm A]
        $tie_input disconnect
        $tie_input connect $previous
      } else {
        $out_bterm disconnect
        $out_bterm connect $previous
      }
    }

    set length [expr {[llength $members] + ([dict exists $block_lengths $chain] ? $block_copies * [dict get $block_lengths $chain] : 0)}]
    puts $chains "chain $chain clock $clock length $length"
    set position 0
    foreach inst $members {
      puts $order_file "$chain $position [$inst getName]"
      incr position
    }
    puts "scan: chain $chain on $clock, [llength $members] flops here, $length in all"
    incr chain
  }
}
close $chains
close $order_file

# ties left without a load
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set used 1
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] > 0} {
      set used 1
    }
  }
  if {!$used} {
    puts "scan: removing unloaded tie [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
