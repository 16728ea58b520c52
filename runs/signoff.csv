name,figure,value
resharder,bench_slice_bytes_per_cycle,32
resharder,bench_slice_latency_cycles,2
resharder,cell_area_um2,4268.03
resharder,core_area_um2,91468.7
resharder,die_area_um2,91468.7
resharder,excepted_endpoints,384
resharder,exceptions,16
resharder,hold_slack_ns,0.011485
resharder,max_delays_ns,4.952
resharder,period_ns,0.952
resharder,power_mw,319.008
resharder,setup_slack_ns,0.012893
resharder,synth_cells,18071
resharder,timed_endpoints,21650
resharder,wire_length_um,267369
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
