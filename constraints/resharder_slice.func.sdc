# clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode
# scan_en is held low, so every scan flop takes its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# bank macros
# the macros have a typical view only, so they take a wider derate than the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set outside [at_mean_arrival core_clk]

# activations, the top's 380 ps and 25 ps across the top
set activation_inputs [get_ports -filter "direction == input" act_in_*]
set_input_delay {*}$outside -max 405 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 405 [get_ports act_in_tready]
set_output_delay {*}$outside -min 0 [get_ports act_in_tready]

# flits, the top's 480 ps and 25 ps across the top
set flit_outputs [get_ports -filter "direction == output" flit_*]
set_output_delay {*}$outside -max 505 $flit_outputs
set_output_delay {*}$outside -min 0 $flit_outputs
set_input_delay {*}$outside -max 505 [get_ports flit_ready]
set_input_delay {*}$outside -min 0 [get_ports flit_ready]

# descriptors from the top
set descriptor_inputs [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$outside -max 500 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 500 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# tile geometry from the top
set tile_inputs [get_ports -filter "direction == input" tile_*]
set_input_delay {*}$outside -max 500 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 500 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# ring_clk interfaces
set outside [at_mean_arrival ring_clk]

# ring
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# scan ports
# with scan_en low no scan flop captures scan_in and scan_out only repeats a functional flop, so both get the
# one-period bound of the asynchronous pins here and their budget in the shift mode
set_max_delay 952 -ignore_clock_latency -from [get_ports scan_in*]
# no hold check on scan_in while scan_en is low, see above
set_false_path -hold -from [get_ports scan_in*]
# scan_out is bounded like scan_in in this mode
set_max_delay 952 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check on scan_out while scan_en is low
set_false_path -hold -to [get_ports scan_out*]
