source [file join [file dirname [info script]] .. common.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# measured cell area
# every flop is counted as the scan flop that replaces it after the floorplan
set cell_area 0.0
set flop_count 0
set flop_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $kit_scan_twins [lindex [split [$master getName] _] 0]]} {
    incr flop_count
    set flop_area [expr {$flop_area + $area}]
  }
}
set scan_master [[ord::get_db] findMaster $kit_scan_cell]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
set scan_cell_area [expr {$cell_area + $flop_count * $scan_area - $flop_area}]

# outline
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} {
    set site [$lib findSite $kit_site]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set macro_row [expr {[llength $macros] / 2 * (2 * $macro_width + $macro_channel)}]
set core_area [expr {(1.0 + $core_growth) * $scan_cell_area / $core_utilization + $macro_area}]
set width [expr {max(sqrt($core_aspect * $core_area), $macro_row + 2 * $macro_row_margin)}]
set height [expr {$core_area / $width}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline: cells %.1f um2 (%d flops, %.1f um2 as scan), macros %.1f um2, derived die %.3f x %.3f um" \
  $cell_area $flop_count $scan_cell_area $macro_area $width $height]

# the outline of RTL freeze stands once it is set, so a later RTL change fills it instead of moving it
if {[info exists frozen_outline]} {
  lassign $frozen_outline width height
  puts [format "outline: frozen die %.3f x %.3f um, %.1f%% of the derived area" \
    $width $height [expr {100.0 * $width * $height / ($core_area)}]]
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]

# macros flush with the north edge in facing pairs
# the west macro of each pair is mirrored, so both pin edges face the pair's channel
set macro_names {}
foreach inst $macros {
  lappend macro_names [$inst getName]
}
set macros {}
foreach name [lsort -dictionary $macro_names] {
  lappend macros [$block findInst $name]
}
set x [expr {round(($width - $macro_row) / 2.0 / $site_width) * $site_width}]
set y [expr {$height - $macro_height}]
foreach {west east} $macros {
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $macro_width + $macro_channel}] $y] -orientation R0
  set x [expr {$x + 2 * $macro_width + $macro_channel}]
}
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# pins
# each group is spread evenly over its stretch of edge, bus bits in order
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_name $port]
  }
  return [lsort -dictionary $names]
}

proc spread_pins {names edge from to} {
  global width height pin_layer_horizontal pin_layer_vertical
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      west {set layer $pin_layer_horizontal; set location [list 0 $position]}
      east {set layer $pin_layer_horizontal; set location [list $width $position]}
      south {set layer $pin_layer_vertical; set location [list $position 0]}
      north {set layer $pin_layer_vertical; set location [list $position $height]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set centre [expr {$width / 2.0}]
spread_pins [port_names $pins_west] west 1.0 [expr {$height - 1.0}]
spread_pins [port_names $pins_east] east 1.0 [expr {$height - 1.0}]
spread_pins [port_names $pins_south_west] south [expr {0.2 * $width}] [expr {$centre - 4.0}]
spread_pins [port_names $pins_south_centre] south [expr {$centre - 3.0}] [expr {$centre + 3.0}]
spread_pins [port_names $pins_south_east] south [expr {$centre + 4.0}] [expr {0.8 * $width}]

# power grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' supply pins are M4 bars, reached by the M5 straps that cross them
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo [lrepeat 4 $macro_row_halo]
# the banks draw their current through the M4 bars alone, and with the core's straps only the drop at them was 1.7%,
# so each bank gets M5 straps of its own at a fifth of the core's pitch
add_pdn_stripe -grid banks -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $bank_m5_pitch -offset $bank_m5_offset
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
pdngen

save_stage floorplan
