set design resharder

# floorplan
# the east strip carries the command bus down to the band beside the ports of the slices
set port_strip 5.0
set north_strip 5.0
set slice_channel 8.0
# the band holds the top's logic and its five queue macros at about 40% utilization
set middle_band 60.0
set utilization_limit 0.50
set block_halo 0.5
set queue_halo 2.16
set queue_track_period 0.144
set queue_track_phase 0.083
set queue_pin_pitch 0.048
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
# a fifth of each layer is kept from the global routes, since the pin edges of the queue macros were
# filled to 135% with none kept
set route_layer_adjustments {M2-M7 0.2}
# the pin edges of the two middle queue macros were left with 380 violations on M4 where global routes passed
# through them
set route_pin_edge_adjustments {fakeregfile_128x64 2.5 0.5 {M2 M3 M4 M5}}
set signal_layers M2-M7
set clock_layers M4-M7

# placement
set place_density 0.62
# the slice's scan outputs have no arc until its chains are stitched, and its view carries no check
# on the reset pins, which reach only its reset synchronizers
# scan_en is free in layout, so its loads and each chain's first scan input, fed from its port, are endpoints without a
# functional constraint
set untimed_allowed {scan_out* u_slice*/core_rst_n u_slice*/ring_rst_n */SI */SE u_slice*/scan_in* u_slice*/scan_en}

# scan
# the first stage of each synchronizer stays out of the chains, so that it feeds its second stage alone
set scan_excluded {*u_request_sync.stage* *u_acknowledge_sync.stage*}
set scan_chain_clocks {core_clk 4 ring_clk 1}
set scan_port_clocks {core_clk {0 1 2 3} ring_clk {4}}
set scan_column_width 4.32

# clock tree
# RVT buffers, like the flops; skew is held to the limit at the port registers, with a reserve for routing
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 25
set cts_max_slew 50
set cts_leaf_distance 20
# the delay cells at the slices' clock pins: the balance reads each slice's mean insertion at the pin's own slew,
# so weaker cells serve as well as strong ones and give finer steps
set cts_block_clock_balance {u_slice*/core_clk core_clk}
set cts_block_clock_stages 2
set cts_block_clock_cells {BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# the hold uncertainty at the slices' clock pins, 6 ps over the constraints' 10 ps. With none, the routed repair
# left +9.9 ps at FF on flit0_ready into u_slice0 where sign-off read -4.0 ps (run 13): its extraction brings the
# clock to that slice pin 11.8 ps later. With 6 ps sign-off reads +8.0 ps of hold and +9.6 ps of setup; 10 ps gave
# +10.1 ps of hold and +2.1 ps of setup. Each ps of hold on the flit_ready inputs costs about two of setup at SS.
set block_clock_hold_uncertainty {u_slice*/core_clk 16}

# repair
# hold is repaired with buffers only: the kit's delay cells on the credit return inputs cost their setup
# 15 ps (credit_peer[6] at +16.3 ps against the 20 ps port aim)
set kit_hold_cells {}
# hold is repaired with margin, because flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 10
# setup is repaired with margin on the estimates, since extraction after detailed routing read up to 14 ps worse
set setup_margin 15
# the repair on the routed database aims above the 20 ps that every port path is given at sign-off, since at
# 5 ps the credit return input into the tracker was left at +12.9 ps. At 40 ps the repair moved a gate onto the
# credit_peer[6] port net, which left that port without a buffer
set repair_setup_margin 25
set repair_hold_margin 5
