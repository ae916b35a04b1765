# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

source constraints/dtu_slice.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# PORTS
set data_in [all_inputs -no_clocks]
set_input_delay {*}$core -max 4500 $data_in
set_input_delay {*}$core -min 0 $data_in
set_output_delay {*}$core -max 4500 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
