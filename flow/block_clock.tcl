# delay cells ahead of a hardened block's clock pin, so that the mean arrival of the block's registers meets the
# mean arrival of the top's own registers, from which the port budgets of both levels count. The block's own mean
# insertion comes from its views (clock_means_CORNER.txt), written for a range of slews at its clock pin, since a
# slow edge at the pin delays the block's first clock buffer; the top reads it at the pin's own slew.

# {clock {{slew mean} ...}}, slews ascending, in ps
proc block_clock_means {file} {
  set means {}
  set listing [open $file]
  foreach line [split [read $listing] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) ([0-9.]+) (-?[0-9.]+)$} $line -> clock slew mean]} { error "cts: unreadable line in $file: $line" }
    dict lappend means $clock [list $slew $mean]
  }
  close $listing
  dict for {clock points} $means {
    if {[llength $points] < 2} { error "cts: $file gives $clock at one slew only" }
    dict set means $clock [lsort -real -index 0 $points]
  }
  return $means
}

# the block's mean insertion at a slew, interpolated between the view's points; beyond the last point the last
# step is carried on
proc block_clock_inner {points slew} {
  set below [lindex $points 0]
  foreach point [lrange $points 1 end] {
    lassign $below s0 m0
    lassign $point s1 m1
    if {$slew <= $s1 || $point eq [lindex $points end]} {
      return [expr {$m0 + ($m1 - $m0) * ($slew - $s0) / ($s1 - $s0)}]
    }
    set below $point
  }
}

proc pin_clock_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "cts: no $clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# the rising slew at the pin, midway between early and late, at the corner
proc pin_clock_slew {pin corner} {
  with_output_to_variable text [list report_slews -scene $corner -digits 6 $pin]
  if {![regexp {\^ *(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no slew at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# the gap between the top's mean and the mean of the block's registers behind the pin
proc block_clock_gap {target pin clock corner points} {
  expr {$target - [pin_clock_arrival $pin $clock $corner] - [block_clock_inner $points [pin_clock_slew $pin $corner]]}
}

proc remove_clock_delay {inst} {
  # the upstream net takes the delay cell's loads, and its wire is routed again
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  set wire [$input getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

proc balance_block_clocks {pattern clock inner corner cells stages} {
  set target [mean_clock_arrival $clock $corner]
  set block [ord::get_db_block]
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set gap [block_clock_gap $target $pin $clock $corner $inner]
    set chosen {}
    for {set stage 0} {$stage < $stages && $gap > 0} {incr stage} {
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $pin -buffer_name clock_delay -net_name clock_delay
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      set inst {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
      }
      set best {}
      set best_error [expr {abs($gap)}]
      foreach cell $cells {
        replace_cell [$inst getName] $cell
        estimate_parasitics -placement
        set error [expr {abs([block_clock_gap $target $pin $clock $corner $inner])}]
        if {$error < $best_error} { set best $cell; set best_error $error }
      }
      if {$best eq ""} {
        remove_clock_delay $inst
        estimate_parasitics -placement
        break
      }
      replace_cell [$inst getName] $best
      estimate_parasitics -placement
      lappend chosen $best
      set gap [block_clock_gap $target $pin $clock $corner $inner]
    }
    puts [format "cts: %s gets %s, its registers %+.1f ps from the top's mean of %.1f ps at %s" \
      $name [expr {[llength $chosen] ? [join $chosen ", "] : "no delay"}] [expr {-$gap}] $target $corner]
  }
}

# the delay cells that drive the pin, nearest first
proc clock_delay_chain {pin} {
  set block [ord::get_db_block]
  set chain {}
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clock_delay* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# on the routed database with its extracted parasitics: each delay cell next to the pin is resized, which keeps
# its nets and their parasitics, or taken out, when that brings the registers nearer the top's mean; a cell taken
# out counts its measured delay, and the pin's slew as it is with the cell, since the cell's driver then drives
# the pin's wire itself and gives no faster edge
proc rebalance_block_clocks {pattern clock inner corner cells} {
  set target [mean_clock_arrival $clock $corner]
  foreach pin [get_pins $pattern] {
    set name [get_full_name $pin]
    set removed 0
    while 1 {
      set chain [clock_delay_chain $pin]
      set gap [block_clock_gap $target $pin $clock $corner $inner]
      if {![llength $chain]} break
      set inst [lindex $chain 0]
      set original [[$inst getMaster] getName]
      set best $original
      set best_error [expr {abs($gap)}]
      foreach cell $cells {
        replace_cell [$inst getName] $cell
        set error [expr {abs([block_clock_gap $target $pin $clock $corner $inner])}]
        if {$error < $best_error} { set best $cell; set best_error $error }
      }
      replace_cell [$inst getName] $best
      set input [pin_clock_arrival [get_pins [$inst getName]/A] $clock $corner]
      set without [expr {abs($target - $input - [block_clock_inner $inner [pin_clock_slew $pin $corner]])}]
      if {$without < $best_error} {
        remove_clock_delay $inst
        incr removed
        continue
      }
      break
    }
    set gap [block_clock_gap $target $pin $clock $corner $inner]
    puts [format "repair: %s keeps %s after %d removed, its registers %+.1f ps from the top's mean of %.1f ps at %s" \
      $name [expr {[llength [clock_delay_chain $pin]] ? [join [lmap each [clock_delay_chain $pin] {[$each getMaster] getName}] ", "] : "no delay"}] \
      $removed [expr {-$gap}] $target $corner]
  }
}
