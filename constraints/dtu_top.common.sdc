# PORT GROUPS
set fragment_in [get_ports {frag*_valid frag*_depth* frag*_cover* frag*_func* frag*_tile* frag*_row*}]
set fragment_out [get_ports frag*_ready]
set pass_out [get_ports pass*]
set l2_in [get_ports {l2_rd_req_ready l2_rd_rsp_valid l2_rd_rsp_data* l2_rd_rsp_id* l2_rd_rsp_last l2_wr_ready}]
set l2_out [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_req_len* l2_rd_req_id* l2_rd_rsp_ready l2_wr_valid
  l2_wr_addr* l2_wr_data* l2_wr_strb* l2_wr_last}]
set reg_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]

# Chain 18 holds the reg_clk registers, the other chains core_clk ones.
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17]}]
set scan_reg_in [get_ports {scan_in[18]}]
set scan_reg_out [get_ports {scan_out[18]}]

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# SLEW
# The slice's views give its input pins no slew limit and take their setup and hold as fixed values, so a slow edge
# at a slice pin goes unseen at the top. The cells' own limit is set on the whole design to hold the slice pins to it.
set_max_transition 320 [current_design]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# The mapping, residency and bounds macros have only a typical view.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x256}]

# ASYNCHRONOUS RESETS
# Both resets are asynchronous inputs that dtu_reset_sync takes into each domain, and that clear the port
# synchronisers and so close the handshake ports without a clock edge. They are bounded to one core cycle rather than
# timed against a clock edge, so a reset launched from core_clk reaches every port before the next edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
# An asynchronous reset has no hold relation to the clock of its first synchroniser stage.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
