source [file join [file dirname [info script]] .. common.tcl]

read_verilog $::env(NETLIST)
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from the slice view
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $kit_site] ne "NULL"} {
    set site [$lib findSite $kit_site]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
proc on_sites {length} {
  global site_width
  return [expr {ceil($length / $site_width - 1e-6) * $site_width}]
}
proc on_rows {length} {
  global row_height
  return [expr {ceil($length / $row_height - 1e-6) * $row_height}]
}
set slice_master [[$block findInst [lindex $slices 0]] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]
set port_strip [on_sites $port_strip]
set north_strip [on_rows $north_strip]
set slice_channel [on_rows $slice_channel]
set middle_band [on_rows $middle_band]
set width [expr {$slice_width + 2 * $port_strip}]
set height [expr {$north_strip + 4 * $slice_height + 2 * $slice_channel + $middle_band}]
puts [format "outline: slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $kit_site
source [file join $kit_dir openRoad make_tracks.tcl]

# slices
set slice_bottoms [list \
  [expr {$height - $north_strip - $slice_height}] \
  [expr {$height - $north_strip - 2 * $slice_height - $slice_channel}] \
  [expr {$slice_height + $slice_channel}] \
  0.0]
foreach {name orientation} $slices bottom $slice_bottoms {
  place_macro -macro_name $name -location [list $port_strip $bottom] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# channels between the slices of each pair carry wires only, so their rows are removed
set band_bottom [expr {2 * $slice_height + $slice_channel}]
set band_top [expr {$band_bottom + $middle_band}]
foreach bottom [list $slice_height [expr {$band_top + $slice_height}]] {
  set channel_bottom [expr {round($bottom * $dbu)}]
  set channel_top [expr {round(($bottom + $slice_channel) * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
      odb::dbRow_destroy $row
    }
  }
}

# north strip
# the ring output registers are held next to their pins, because the placer would otherwise pull
# them towards the ring's last node in u_slice3
set strip [odb::dbRegion_create $block north_strip]
odb::dbBox_create $strip 0 [expr {round(($height - $north_strip) * $dbu)}] [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]
$strip setRegionType INCLUSIVE
set group [odb::dbGroup_create $strip north_strip]
set held 0
foreach inst [$block getInsts] {
  foreach pattern $north_strip_registers {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr held
      break
    }
  }
}
puts "north strip: $held registers"

# queue macros in a row on the centre line of the middle band
set queues {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend queues [$inst getName]
  }
}
set queues [lsort -dictionary $queues]
set queue_master [[$block findInst [lindex $queues 0]] getMaster]
set queue_width [expr {[$queue_master getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master getHeight] / double($dbu)}]
set gap [expr {($width - [llength $queues] * $queue_width) / ([llength $queues] + 1)}]
set y [expr {($band_bottom + $band_top - $queue_height) / 2.0}]
# every macro is unmirrored, with its pin edge at one offset from the vertical tracks of M3 and M5, whose common
# period is 0.144 um. At other offsets a track crossed the pins and the router's vias onto them broke the spacing
# to the macro's own supply bars.
# the pins stay on the M4 tracks, whose pitch of 0.048 um the pins' own spacing follows
set y [expr {floor($y / $queue_pin_pitch) * $queue_pin_pitch}]
set x $gap
foreach name $queues {
  set snapped [expr {floor($x / $queue_track_period) * $queue_track_period + $queue_track_phase}]
  place_macro -macro_name $name -location [list $snapped $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  set x [expr {$x + $queue_width + $gap}]
}

# placement blockages round the queue macros
# each macro has about 150 pins on one edge, and cells placed against it left the router no room to reach them.
# The blockages are soft, so that the row end caps beside the macros may stay.
foreach name $queues {
  set box [[$block findInst $name] getBBox]
  set margin [expr {round($queue_halo * $dbu)}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  $blockage setSoft
}

# taps
tapcell -distance $kit_tap_distance -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# pins
# activation and flit ports lie level with the slice pin that they feed, across the port strip
foreach {name orientation} $slices {
  set slice [$block findInst $name]
  set slice_box [$slice getBBox]
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box xMax] <= [$slice_box xMin] + $dbu} {
      set x 0
    } elseif {[$box xMin] >= [$slice_box xMax] - $dbu} {
      set x $width
    } else {
      continue
    }
    foreach bterm [$net getBTerms] {
      place_pin -pin_name [$bterm getName] -layer $pin_layer_horizontal -location [list $x $y] -force_to_die_boundary
    }
  }
}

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

foreach {patterns from to} $pins_north {
  spread_pins [port_names $patterns] north [expr {$from * $width}] [expr {$to * $width}]
}
spread_pins [port_names $pins_west_band] west [expr {$band_bottom + 2.0}] [expr {$band_top - 2.0}]
spread_pins [port_names $pins_east_band] east [expr {$band_bottom + 2.0}] [expr {$band_top - 2.0}]

# power grid
# the top's own rows get the slice grid, and M7 straps over the whole die reach the slices' M6 pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $grid_rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $grid_m5_width -spacing $grid_m5_spacing -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_stripe -grid core -layer M6 -width $grid_m6_width -spacing $grid_m6_spacing -pitch $grid_m6_pitch -offset $grid_m6_offset
add_pdn_stripe -grid core -layer M7 -width $grid_m7_width -spacing $grid_m7_spacing -pitch $grid_m7_pitch -offset $grid_m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# vias between M6 and M7 are spaced apart, because the default cut array breaks the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name slices -voltage_domains CORE -macro -cells resharder_slice -halo [lrepeat 4 $block_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo [lrepeat 4 $block_halo]
add_pdn_connect -grid queues -layers {M4 M5}
pdngen

save_stage floorplan
