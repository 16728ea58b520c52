# clocks
# both clocks shift at the ring rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# shift mode
# scan_en is held high, so every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# bank macros
# the macros have a typical view only, so they take a wider derate than the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set outside [at_mean_arrival core_clk]

# activations
set activation_inputs [get_ports -filter "direction == input" act_in_*]
set_input_delay {*}$outside -max 4000 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 4000 [get_ports act_in_tready]
set_output_delay {*}$outside -min 0 [get_ports act_in_tready]

# flits
set flit_outputs [get_ports -filter "direction == output" flit_*]
set_output_delay {*}$outside -max 4000 $flit_outputs
set_output_delay {*}$outside -min 0 $flit_outputs
set_input_delay {*}$outside -max 4000 [get_ports flit_ready]
set_input_delay {*}$outside -min 0 [get_ports flit_ready]

# descriptors
set descriptor_inputs [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$outside -max 4000 $descriptor_inputs
set_input_delay {*}$outside -min 0 $descriptor_inputs
set_output_delay {*}$outside -max 4000 [get_ports desc_ready]
set_output_delay {*}$outside -min 0 [get_ports desc_ready]

# tile geometry
set tile_inputs [get_ports -filter "direction == input" tile_*]
set_input_delay {*}$outside -max 4000 $tile_inputs
set_input_delay {*}$outside -min 0 $tile_inputs
set_output_delay {*}$outside -max 4000 [get_ports tile_ready]
set_output_delay {*}$outside -min 0 [get_ports tile_ready]

# core_clk scan chains
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

# ring_clk interfaces
set outside [at_mean_arrival ring_clk]

# ring
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# ring_clk scan chain
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[4]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[4]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[4]}]
