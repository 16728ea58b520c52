# uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port drivers
# a timing view is written with no driver on the ports, or the clock port's buffer would count in every arc of the view
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# port loads
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" flit*]

# ring node request into core_clk
# the request is a level held until acknowledged and its first flop is a synchronizer stage, so one core_clk period
# bounds the wire and no hold check applies
set_max_delay 952 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells *u_request_sync?stage*]
# no hold check on the request synchronizer, see above
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells *u_request_sync?stage*]

# ring node acknowledge into ring_clk
# the acknowledge is a level like the request and enters a synchronizer stage, so it gets the same bound
set_max_delay 952 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells *u_acknowledge_sync?stage*]
# no hold check on the acknowledge synchronizer, see above
set_false_path -hold -from [get_clocks core_clk] -to [get_cells *u_acknowledge_sync?stage*]

# held packet words into core_clk
# the words settle at the ring edge that sets the request and are sampled after the request has passed its
# synchronizer, at least one core_clk period later, so one period bounds them
set_max_delay 952 -ignore_clock_latency -from [get_cells {*held_write_q* *held_address_q* *held_data_q*}] -to [get_clocks core_clk]
# the held words do not change while the core side samples them, so no hold check applies
set_false_path -hold -from [get_cells {*held_write_q* *held_address_q* *held_data_q*}] -to [get_clocks core_clk]

# read word into ring_clk
# the word is loaded before the acknowledge rises and copied after the acknowledge has passed its synchronizer
set_max_delay 952 -ignore_clock_latency -from [get_cells *core_read_word_q*] -to [get_clocks ring_clk]
# the read word does not change while the ring side copies it, so no hold check applies
set_false_path -hold -from [get_cells *core_read_word_q*] -to [get_clocks ring_clk]

# reset inputs
# both resets are asynchronous and reach only the reset synchronizers, so their wires get the same one-period bound
set_max_delay 952 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# the synchronizers release the resets, so the raw inputs need no removal check
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
