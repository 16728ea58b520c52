name,figure,value
resharder,bench_slice_bytes_per_cycle,32
resharder,bench_slice_latency_cycles,2
resharder,cell_area_um2,4263.12
resharder,core_area_um2,91468.7
resharder,die_area_um2,91468.7
resharder,excepted_endpoints,384
resharder,exceptions,16
resharder,hold_slack_ns,0.011485
resharder,max_delays_ns,4.952
resharder,period_ns,0.952
resharder,power_mw,319.004
resharder,setup_slack_ns,0.032934
resharder,synth_cells,18071
resharder,timed_endpoints,21650
resharder,wire_length_um,267334
resharder_eco,bench_slice_bytes_per_cycle,32
resharder_eco,bench_slice_latency_cycles,2
resharder_eco,cell_area_um2,4264.75
resharder_eco,core_area_um2,91468.7
resharder_eco,die_area_um2,91468.7
resharder_eco,eco_cells_added_moved,44
resharder_eco,eco_cells_removed,28
resharder_eco,eco_cells_resized,20
resharder_eco,excepted_endpoints,384
resharder_eco,exceptions,16
resharder_eco,hold_slack_ns,0.011485
resharder_eco,max_delays_ns,4.952
resharder_eco,period_ns,0.952
resharder_eco,power_mw,319.322
resharder_eco,setup_slack_ns,0.03252
resharder_eco,synth_cells,18004
resharder_eco,timed_endpoints,21654
resharder_eco,wire_length_um,268157
resharder_slice,bench_slice_bytes_per_cycle,32
resharder_slice,bench_slice_latency_cycles,2
resharder_slice,cell_area_um2,7136.01
resharder_slice,core_area_um2,17860.5
resharder_slice,die_area_um2,17860.5
resharder_slice,excepted_endpoints,264
resharder_slice,exceptions,16
resharder_slice,hold_slack_ns,0.009832
resharder_slice,max_delays_ns,0.952
resharder_slice,period_ns,0.952
resharder_slice,power_mw,68.4915
resharder_slice,setup_slack_ns,0.043494
resharder_slice,synth_cells,32665
resharder_slice,timed_endpoints,40416
resharder_slice,wire_length_um,349080
resharder_slice_eco,bench_slice_bytes_per_cycle,32
resharder_slice_eco,bench_slice_latency_cycles,2
resharder_slice_eco,cell_area_um2,7177.18
resharder_slice_eco,core_area_um2,17860.5
resharder_slice_eco,die_area_um2,17860.5
resharder_slice_eco,eco_cells_added_moved,313
resharder_slice_eco,eco_cells_removed,25
resharder_slice_eco,eco_cells_resized,350
resharder_slice_eco,excepted_endpoints,264
resharder_slice_eco,exceptions,16
resharder_slice_eco,hold_slack_ns,0.002117
resharder_slice_eco,max_delays_ns,0.952
resharder_slice_eco,period_ns,0.952
resharder_slice_eco,power_mw,68.5702
resharder_slice_eco,setup_slack_ns,0.018697
resharder_slice_eco,synth_cells,32995
resharder_slice_eco,timed_endpoints,40572
resharder_slice_eco,wire_length_um,352248
