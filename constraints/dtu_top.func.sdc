# CLOCKS
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk reg_clk}]

# Scan shift is timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

source constraints/dtu_top.common.sdc

# CROSSINGS
# reg_clk and core_clk are asynchronous. Every path between them ends on a dtu_sync stage or on a word that is held
# stable under a synchronised request, so it is bounded to one core cycle and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Same crossing as above, from reg_clk into core_clk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Acknowledge, busy level and read data back into reg_clk: bounded to one core cycle like the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same crossing as above, from core_clk into reg_clk: no hold relation between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg [at_mean_arrival reg_clk]

# FRAGMENT AND PASS
set_input_delay {*}$core -max 400 $fragment_in
set_input_delay {*}$core -min 0 $fragment_in
set_output_delay {*}$core -max 400 $fragment_out
set_output_delay {*}$core -min 0 $fragment_out
set_output_delay {*}$core -max 450 $pass_out
set_output_delay {*}$core -min 0 $pass_out

# L2 CHANNELS
set_input_delay {*}$core -max 550 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 550 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# REGISTER PORT
set_input_delay {*}$reg -max 4000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# RESETS
# The bound of each reset is the set_max_delay of the common constraints. This delay only gives the input a clock
# to count from.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$reg 0 [get_ports reg_rst_n]

# SCAN
set_input_delay {*}$core -max 500 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$reg -max 500 $scan_reg_in
set_input_delay {*}$reg -min 0 $scan_reg_in
set_output_delay {*}$reg -max 500 $scan_reg_out
set_output_delay {*}$reg -min 0 $scan_reg_out
