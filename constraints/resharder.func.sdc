# clocks
create_clock -name core_clk -period 952 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# functional mode
# scan_en is held low, so every scan flop takes its functional input and every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# queue macros
# the macros have a typical view only, so they take a wider derate than the cells
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# core_clk interfaces
set outside [at_mean_arrival core_clk]

# commands
set command_inputs [get_ports -filter "direction == input" cmd_*]
set_input_delay {*}$outside -max 430 $command_inputs
set_input_delay {*}$outside -min 0 $command_inputs
set_output_delay {*}$outside -max 430 [get_ports cmd_tready]
set_output_delay {*}$outside -min 0 [get_ports cmd_tready]

# activations
set activation_inputs [get_ports -filter "direction == input" act_in*]
set activation_outputs [get_ports -filter "direction == output" act_in*]
set_input_delay {*}$outside -max 380 $activation_inputs
set_input_delay {*}$outside -min 0 $activation_inputs
set_output_delay {*}$outside -max 380 $activation_outputs
set_output_delay {*}$outside -min 0 $activation_outputs

# flits
set flit_inputs [get_ports -filter "direction == input" flit*]
set flit_outputs [get_ports -filter "direction == output" flit*]
set_output_delay {*}$outside -max 480 $flit_outputs
set_output_delay {*}$outside -min 0 $flit_outputs
set_input_delay {*}$outside -max 480 $flit_inputs
set_input_delay {*}$outside -min 0 $flit_inputs

# credit return
set_input_delay {*}$outside -max 500 [get_ports credit_*]
set_input_delay {*}$outside -min 0 [get_ports credit_*]

# ring_clk interfaces
set outside [at_mean_arrival ring_clk]

# ring
set_input_delay {*}$outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$outside -min 0 [get_ports ring_out_*]

# scan ports
# with scan_en low no scan flop captures scan_in and scan_out only repeats a functional flop, so neither carries
# functional data. Both are bounded by their 4000 ps budget of the shift mode, because the chains leave the top
# from the last slice, across the die from the scan pins, with that slice's clock tree in the path.
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
# no hold check on scan_in while scan_en is low, see above
set_false_path -hold -from [get_ports scan_in*]
# scan_out is bounded like scan_in in this mode
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
# no hold check on scan_out while scan_en is low
set_false_path -hold -to [get_ports scan_out*]
