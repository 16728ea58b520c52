set design resharder_slice

# floorplan
set core_utilization 0.46
set utilization_limit 0.46
set core_growth 0.20
set core_aspect 2.0
set macro_channel 12.0
set macro_row_halo 1.0
set macro_row_margin 14.0
set pin_layer_horizontal M4
set pin_layer_vertical M5

# pins by edge
set pins_west {act_in_*}
set pins_east {flit_*}
set pins_south_west {desc_*}
set pins_south_centre {core_clk ring_clk core_rst_n ring_rst_n}
set pins_south_east {tile_* ring_in_* ring_out_* scan_*}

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

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
set untimed_allowed {}
