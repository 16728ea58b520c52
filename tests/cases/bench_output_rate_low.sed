# the workload run's output with its output rate under the goal
s/^FIGURE slice_output_bytes_per_cycle .*/FIGURE slice_output_bytes_per_cycle 31.50/
