name,figure,value
resharder,bench_port_payload_bytes_per_cycle,106.69
resharder,bench_slice_bytes_per_cycle,32
resharder,bench_slice_latency_cycles,2
resharder,bench_slice_output_bytes_per_cycle,32
resharder,cell_area_um2,4094.24
resharder,core_area_um2,91468.7
resharder,die_area_um2,91468.7
resharder,excepted_endpoints,384
resharder,exceptions,16
resharder,hold_slack_ns,0.011677
resharder,max_delays_ns,4.952
resharder,period_ns,0.952
resharder,power_mw,323.412
resharder,setup_slack_ns,0.020538
resharder,synth_cells,18071
resharder,timed_endpoints,21650
resharder,wire_length_um,263244
resharder_eco,bench_port_payload_bytes_per_cycle,106.69
resharder_eco,bench_slice_bytes_per_cycle,32
resharder_eco,bench_slice_latency_cycles,2
resharder_eco,bench_slice_output_bytes_per_cycle,32
resharder_eco,cell_area_um2,4096.46
resharder_eco,core_area_um2,91468.7
resharder_eco,die_area_um2,91468.7
resharder_eco,eco_cells_added_moved,50
resharder_eco,eco_cells_removed,28
resharder_eco,eco_cells_resized,7
resharder_eco,excepted_endpoints,384
resharder_eco,exceptions,16
resharder_eco,hold_slack_ns,0.011676
resharder_eco,max_delays_ns,4.952
resharder_eco,period_ns,0.952
resharder_eco,power_mw,323.653
resharder_eco,setup_slack_ns,0.02059
resharder_eco,synth_cells,18004
resharder_eco,timed_endpoints,21654
resharder_eco,wire_length_um,264147
resharder_slice,bench_port_payload_bytes_per_cycle,106.69
resharder_slice,bench_slice_bytes_per_cycle,32
resharder_slice,bench_slice_latency_cycles,2
resharder_slice,bench_slice_output_bytes_per_cycle,32
resharder_slice,cell_area_um2,7115.7
resharder_slice,core_area_um2,17860.5
resharder_slice,die_area_um2,17860.5
resharder_slice,excepted_endpoints,264
resharder_slice,exceptions,16
resharder_slice,hold_slack_ns,0.013651
resharder_slice,max_delays_ns,0.952
resharder_slice,period_ns,0.952
resharder_slice,power_mw,69.7719
resharder_slice,setup_slack_ns,0.045028
resharder_slice,synth_cells,35030
resharder_slice,timed_endpoints,42388
resharder_slice,wire_length_um,391701
resharder_slice_eco,bench_port_payload_bytes_per_cycle,106.69
resharder_slice_eco,bench_slice_bytes_per_cycle,32
resharder_slice_eco,bench_slice_latency_cycles,2
resharder_slice_eco,bench_slice_output_bytes_per_cycle,32
resharder_slice_eco,cell_area_um2,7148.89
resharder_slice_eco,core_area_um2,17860.5
resharder_slice_eco,die_area_um2,17860.5
resharder_slice_eco,eco_cells_added_moved,258
resharder_slice_eco,eco_cells_removed,16
resharder_slice_eco,eco_cells_resized,1
resharder_slice_eco,excepted_endpoints,264
resharder_slice_eco,exceptions,16
resharder_slice_eco,hold_slack_ns,0.013628
resharder_slice_eco,max_delays_ns,0.952
resharder_slice_eco,period_ns,0.952
resharder_slice_eco,power_mw,69.8314
resharder_slice_eco,setup_slack_ns,0.043342
resharder_slice_eco,synth_cells,35232
resharder_slice_eco,timed_endpoints,42520
resharder_slice_eco,wire_length_um,393845
