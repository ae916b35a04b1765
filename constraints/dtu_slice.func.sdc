# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan shift is timed in the shift mode only.
set_case_analysis 0 [get_ports scan_en]

source constraints/dtu_slice.common.sdc

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# FRAGMENT AND PASS
set fragment_in [get_ports {frag_valid frag_depth* frag_cover* frag_func* frag_tile* frag_row*}]
set_input_delay {*}$core -max 600 $fragment_in
set_input_delay {*}$core -min 0 $fragment_in
set_output_delay {*}$core -max 550 [get_ports frag_ready]
set_output_delay {*}$core -min 0 [get_ports frag_ready]
set_output_delay {*}$core -max 600 [get_ports {pass_valid pass_mask*}]
set_output_delay {*}$core -min 0 [get_ports {pass_valid pass_mask*}]

# HUB
set hub_in [get_ports {rst_n xlat_req_ready xlat_rsp_* mem_rd_req_ready mem_rd_valid mem_rd_data* mem_wr_ready
  zr_ready cmd_valid cmd_op* cmd_vpage* cmd_hold cfg_*}]
set hub_out [get_ports {xlat_req_valid xlat_req_vpage* mem_rd_req_valid mem_rd_req_addr* mem_wr_valid mem_wr_addr*
  mem_wr_data* mem_wr_last zr_valid zr_vpage* zr_min* zr_max* cmd_ready cmd_done}]
set_input_delay {*}$core -max 500 $hub_in
set_input_delay {*}$core -min 0 $hub_in
set_output_delay {*}$core -max 500 $hub_out
set_output_delay {*}$core -min 0 $hub_out

# SCAN
set_input_delay {*}$core -max 500 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
