# CLOCKS
# The tester drives both clock pins from one source while shifting, so one clock stands on both and the
# register handshake is not a crossing in this mode.
create_clock -name shift_clk -period 10000 [get_ports {core_clk reg_clk}]
set_clock_uncertainty -setup 30 [get_clocks shift_clk]
set_clock_uncertainty -hold 8 [get_clocks shift_clk]

source constraints/dtu_top.common.sdc

source /opt/signoff/sdc.tcl
set shift [at_mean_arrival shift_clk]

# PORTS
foreach ports [list $fragment_in $l2_in $reg_in $scan_core_in $scan_reg_in] {
  set_input_delay {*}$shift -max 4000 $ports
  set_input_delay {*}$shift -min 0 $ports
}
foreach ports [list $fragment_out $pass_out $l2_out $reg_out $scan_core_out $scan_reg_out] {
  set_output_delay {*}$shift -max 4000 $ports
  set_output_delay {*}$shift -min 0 $ports
}

# RESETS
# The bound of each reset is the set_max_delay of the common constraints. This delay only gives the input a clock
# to count from.
set_input_delay {*}$shift 0 [get_ports {core_rst_n reg_rst_n}]
