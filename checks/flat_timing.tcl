set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root flow kit.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
set stage $::env(STAGE)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# libraries and netlists
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier resharder

# parasitics, each slice copy from the slice's own extraction
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
if {$stage eq "final"} {
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
}

# constraints
# the crossing bounds of the shared constraints name cells by pattern, which in a linked hierarchy
# matches the top's own cells only, so the patterns are matched at every level while the top's
# constraints are read and each slice copy gets the bounds that its own constraints give it
rename get_cells get_cells_one_level
proc get_cells {args} {
  if {[lsearch -regexp $args {^-(hier|hierarchical|of_objects)$}] < 0} {
    set args [linsert $args 0 -hierarchical]
  }
  return [get_cells_one_level {*}$args]
}
read_sdc [file join $root constraints resharder.$mode.sdc]
rename get_cells {}
rename get_cells_one_level get_cells

# the slice's bank macros have a typical view only, so they take the same wider derate as in the
# slice's own constraints, which are not read here
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}

# slack
set report [open [file join $out_dir slack.txt] w]
foreach clock [all_clocks] {
  puts $report "clock [get_name $clock] period [get_property $clock period]"
}
foreach {side delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack eq "" || $slack eq "INF"} {
      continue
    }
    lappend rows [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set rows [lsort -real -index 0 $rows]
  if {[llength $rows] == 0} {
    puts $report "worst $side none"
  } else {
    puts $report "worst $side [lindex $rows 0 0]"
  }
  set failing [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [get_property $end slack]}]
  }
  puts $report "failing $side [llength $failing] total $total"
  foreach row [lrange $rows 0 9] {
    puts $report "path $side [join $row { }]"
  }
  report_checks -path_delay $delay -group_path_count 3 -format full_clock_expanded -digits 1 \
    > [file join $out_dir paths_$side.txt]
}
close $report

# register clock pins
# macros and clock gates are left out, as they are no sinks of the leaves that set the skew
set clock_pin_of {}
proc clock_pin {inst} {
  global clock_pin_of
  set name [get_full_name $inst]
  if {[dict exists $clock_pin_of $name]} {
    return [dict get $clock_pin_of $name]
  }
  set found ""
  if {![get_property $inst is_macro]} {
    set pins [get_pins -of_objects $inst]
    set gate 0
    foreach pin $pins {
      if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      foreach pin $pins {
        if {[get_property $pin is_register_clock]} {
          set found $pin
          break
        }
      }
    }
  }
  dict set clock_pin_of $name $found
  return $found
}

# ports whose registers count for skew
proc data_ports {objects} {
  global mode
  set kept {}
  foreach object $objects {
    set name [get_full_name $object]
    regsub {^u_slice[0-9]+/} $name {} base
    if {[regexp {^(core_clk|ring_clk|core_rst_n|ring_rst_n|scan_en)$} $base]} {
      continue
    }
    if {$mode ne "shift" && [regexp {^scan_(in|out)} $base]} {
      continue
    }
    lappend kept $object
  }
  return $kept
}

# hierarchical pins of a slice on the nets of the given pins
proc slice_pins {pins direction} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other is_hierarchical] && [get_property $other direction] eq $direction} {
          lappend found $other
        }
      }
    }
  }
  return $found
}

proc capture_pins {sources} {
  set found {}
  foreach source $sources {
    foreach pin [get_fanout -from $source -endpoints_only] {
      set clock [clock_pin [get_cells -of_objects $pin]]
      if {$clock ne ""} {
        dict set found [get_full_name $clock] $clock
      }
    }
  }
  return $found
}

proc launch_pins {sinks} {
  set found {}
  foreach sink $sinks {
    foreach pin [get_fanin -to $sink -startpoints_only] {
      if {![get_property $pin is_port] && [get_property $pin is_register_clock]} {
        set clock [clock_pin [get_cells -of_objects $pin]]
        if {$clock ne ""} {
          dict set found [get_full_name $clock] $clock
        }
      }
    }
  }
  return $found
}

# port registers of the top, through the port buffers into the slices where a port passes on
set port_pins {}
set inputs [data_ports [all_inputs]]
set outputs [data_ports [all_outputs]]
set top_found [capture_pins $inputs]
foreach port $inputs {
  set walked [get_fanout -from $port]
  set top_found [dict merge $top_found [capture_pins [slice_pins $walked input]]]
}
set top_found [dict merge $top_found [launch_pins $outputs]]
foreach port $outputs {
  set walked [get_fanin -to $port]
  set top_found [dict merge $top_found [launch_pins [slice_pins $walked output]]]
}
dict for {name pin} $top_found {
  dict lappend port_pins $name top
}

# port registers of each slice copy at its own pins
foreach slice $slices {
  set pins [get_pins -of_objects [get_cells $slice]]
  set slice_inputs {}
  set slice_outputs {}
  foreach pin [data_ports $pins] {
    if {[get_property $pin direction] eq "input"} {
      lappend slice_inputs $pin
    } else {
      lappend slice_outputs $pin
    }
  }
  set found [dict merge [capture_pins $slice_inputs] [launch_pins $slice_outputs]]
  dict for {name pin} $found {
    dict lappend port_pins $name $slice
  }
}

# clock arrival of every register, early and late, at its rising edge
set report [open [file join $out_dir clock_pins.txt] w]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_cells -of_objects $pin]
  if {[clock_pin $inst] eq ""} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts $report "unclocked [get_full_name $pin] [llength $clocks]"
    continue
  }
  set name [get_full_name $pin]
  set ports -
  if {[dict exists $port_pins $name]} {
    set ports [join [dict get $port_pins $name] ,]
  }
  puts $report "pin [get_name [lindex $clocks 0]] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] $ports $name"
}
close $report
puts "flat timing $mode $corner done"
