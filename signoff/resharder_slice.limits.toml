kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[goal]]
figure = "bench_slice_output_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_slice_latency_cycles"
max = 8

[[goal]]
figure = "bench_min_slice_output_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_min_port_payload_bytes_per_cycle"
min = 95.24

[[goal]]
figure = "bench_max_slice_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 17861
