# the workload run's output without its latency figure
/^FIGURE slice_latency_cycles/d
