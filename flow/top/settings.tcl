set design resharder

# floorplan
set port_strip 3.5
set north_strip 5.0
set slice_channel 8.0
set middle_band 45.0
set utilization_limit 0.50
set block_halo 0.5
set pin_layer_horizontal M4
set pin_layer_vertical M5

# slices from north to south
# the lower two are mirrored, so every slice has its south edge towards the middle band
set slices {
  u_slice0 R0
  u_slice1 R0
  u_slice2 MX
  u_slice3 MX
}

# port registers of the north edge, kept in the north strip
# the command skid register is left free, because its ready input and its first reader lie in the
# middle band, two slices away
set north_strip_registers {ring_out_valid_q* ring_out_data_q*}

# pins by edge
# the command pins take the east end of the north edge, above the east port strip, which is the
# only row space on their way down to the command skid register in the middle band
set pins_north {
  {ring_in_* ring_out_*} 0.05 0.25
  {scan_*} 0.30 0.45
  {cmd_*} 0.55 0.97
}
set pins_west_band {core_clk ring_clk core_rst_n ring_rst_n}
set pins_east_band {credit_*}

# power grid
set grid_rail_pitch 0.54
set grid_m5_width 0.12
set grid_m5_spacing 0.072
set grid_m5_pitch 5.4
set grid_m5_offset 0.300
set grid_m6_width 0.288
set grid_m6_spacing 0.096
set grid_m6_pitch 5.4
set grid_m6_offset 0.513
set grid_m7_width 0.544
set grid_m7_spacing 0.096
set grid_m7_pitch 10.8
set grid_m7_offset 2.0

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
# the slice's scan outputs have no arc until its chains are stitched, and its view carries no check
# on the reset pins, which reach only its reset synchronizers
set untimed_allowed {scan_out* u_slice*/core_rst_n u_slice*/ring_rst_n}
