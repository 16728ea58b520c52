set design resharder_slice

# floorplan
set core_utilization 0.46
set utilization_limit 0.46
set core_growth 0.20
set core_aspect 2.0
set macro_channel 12.0
set macro_row_halo 1.0
set macro_row_margin 14.0
# the outline of RTL freeze (run 12), derived then from 46% utilization
set frozen_outline {189.000 94.500}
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
# the banks' halos cut the core's straps at the channel edges, which left a channel's rows up to 5 um from their
# one VDD strap (1.35% of drop at two leaf clock buffers in run 16), so the straps stand twice as dense as the top's
set grid_m5_pitch 2.7
set grid_m5_offset 0.300
set bank_m5_pitch 1.08
set bank_m5_offset 1.08
set grid_m6_width 0.288
set grid_m6_spacing 0.096
set grid_m6_pitch 5.4
set grid_m6_offset 0.513

# routing
# the slice routes clean with the full tracks
set route_layer_adjustments {}
set route_pin_edge_adjustments {}
set signal_layers M2-M6
set clock_layers M4-M6

# placement
set place_density 0.62
# scan_en is free in layout, so its loads and each chain's first scan input, fed from its port, are endpoints without a
# functional constraint
set untimed_allowed {*/SI */SE}

# scan
# the first stage of each synchronizer stays out of the chains, so that it feeds its second stage alone
set scan_excluded {*u_request_sync.stage* *u_acknowledge_sync.stage*}
set scan_chain_clocks {core_clk 4 ring_clk 1}
set scan_port_clocks {core_clk {0 1 2 3} ring_clk {4}}
set scan_column_width 4.32
# after the clock tree the chains are stitched again leaf by leaf, in columns about as wide as a leaf's registers
set scan_restitch_column_width 10.8

# clock tree
# RVT buffers, like the flops; skew is held to the limit at the port registers, with a reserve for routing
set cts_root_buffer BUFx16f_ASAP7_75t_R
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_max_skew 25
set cts_max_slew 50
set cts_leaf_distance 20
set cts_block_clock_balance {}
set cts_block_clock_stages 0
set cts_block_clock_cells {}
# the input ports' first registers, and the ring node's, get 20 ps more hold margin. With both corners loaded the flow takes the
# ports' reference arrival (the register nearest the mean arrival) from either corner, while sign-off takes
# it at the fast corner alone: desc_data[38] read +5.0 ps there where the flow repaired to 10, and with 6 ps
# more margin desc_data[31] read -0.2 ps on another tree
set block_clock_hold_uncertainty {
  u_descriptor_intake.u_port.entry_data_q*/CLK 20
  u_tile_intake.u_port.entry_data_q*/CLK 20
  u_input_stage.u_skid.entry_data_q*/CLK 20
  u_ring_node.*/CLK 20
}
# so do the flops that the scan_in ports feed, since the stitch by clock leaf left scan_in[2] at +6.8 ps in
# sign-off's shift mode where the flow read +20.7
set scan_head_hold_uncertainty 20

# repair
# hold is repaired with margin, because flat timing reads hold inside a block a few ps worse than the block alone
set hold_margin 10
# setup is repaired with margin on the estimates, since extraction after detailed routing read up to 14 ps worse
set setup_margin 15
# the repair on the routed database aims at a little margin, for the difference between the router's extraction
# and sign-off's
set repair_setup_margin 5
set repair_hold_margin 5
