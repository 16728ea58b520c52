name,figure,value
resharder,bench_port_payload_bytes_per_cycle,116.29
resharder,bench_slice_bytes_per_cycle,32
resharder,bench_slice_latency_cycles,2
resharder,bench_slice_output_bytes_per_cycle,32
resharder,cell_area_um2,4068.33
resharder,core_area_um2,91468.7
resharder,die_area_um2,91468.7
resharder,excepted_endpoints,384
resharder,exceptions,16
resharder,hold_slack_ns,0.011421
resharder,max_delays_ns,4.952
resharder,period_ns,0.952
resharder,power_mw,324.243
resharder,setup_slack_ns,0.042056
resharder,synth_cells,18071
resharder,timed_endpoints,21650
resharder,wire_length_um,263414
resharder_eco,bench_port_payload_bytes_per_cycle,116.29
resharder_eco,bench_slice_bytes_per_cycle,32
resharder_eco,bench_slice_latency_cycles,2
resharder_eco,bench_slice_output_bytes_per_cycle,32
resharder_eco,cell_area_um2,4070.15
resharder_eco,core_area_um2,91468.7
resharder_eco,die_area_um2,91468.7
resharder_eco,eco_cells_added_moved,47
resharder_eco,eco_cells_removed,31
resharder_eco,eco_cells_resized,5
resharder_eco,excepted_endpoints,384
resharder_eco,exceptions,16
resharder_eco,hold_slack_ns,0.011421
resharder_eco,max_delays_ns,4.952
resharder_eco,period_ns,0.952
resharder_eco,power_mw,324.497
resharder_eco,setup_slack_ns,0.031986
resharder_eco,synth_cells,18004
resharder_eco,timed_endpoints,21654
resharder_eco,wire_length_um,264260
resharder_slice,bench_port_payload_bytes_per_cycle,116.29
resharder_slice,bench_slice_bytes_per_cycle,32
resharder_slice,bench_slice_latency_cycles,2
resharder_slice,bench_slice_output_bytes_per_cycle,32
resharder_slice,cell_area_um2,7236.05
resharder_slice,core_area_um2,17860.5
resharder_slice,die_area_um2,17860.5
resharder_slice,excepted_endpoints,264
resharder_slice,exceptions,16
resharder_slice,hold_slack_ns,0.012425
resharder_slice,max_delays_ns,0.952
resharder_slice,period_ns,0.952
resharder_slice,power_mw,70.0127
resharder_slice,setup_slack_ns,0.062179
resharder_slice,synth_cells,35595
resharder_slice,timed_endpoints,42736
resharder_slice,wire_length_um,409089
resharder_slice_eco,bench_port_payload_bytes_per_cycle,116.29
resharder_slice_eco,bench_slice_bytes_per_cycle,32
resharder_slice_eco,bench_slice_latency_cycles,2
resharder_slice_eco,bench_slice_output_bytes_per_cycle,32
resharder_slice_eco,cell_area_um2,7270.43
resharder_slice_eco,core_area_um2,17860.5
resharder_slice_eco,die_area_um2,17860.5
resharder_slice_eco,eco_cells_added_moved,270
resharder_slice_eco,eco_cells_removed,18
resharder_slice_eco,eco_cells_resized,8
resharder_slice_eco,excepted_endpoints,264
resharder_slice_eco,exceptions,16
resharder_slice_eco,hold_slack_ns,0.012425
resharder_slice_eco,max_delays_ns,0.952
resharder_slice_eco,period_ns,0.952
resharder_slice_eco,power_mw,70.0754
resharder_slice_eco,setup_slack_ns,0.062179
resharder_slice_eco,synth_cells,35767
resharder_slice_eco,timed_endpoints,42868
resharder_slice_eco,wire_length_um,412071
