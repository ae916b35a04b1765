// Depth unit top: four depth slices around translation, residency, bounds and the L2 channels.
module dtu_top
  import dtu_pkg::*;
(
  // SLICE 0 PACKETS
  input  logic         frag0_valid,
  output logic         frag0_ready,
  input  logic [255:0] frag0_depth,
  input  logic [7:0]   frag0_cover,
  input  logic [2:0]   frag0_func,
  input  logic [21:0]  frag0_tile,
  input  logic [2:0]   frag0_row,
  output logic         pass0_valid,
  output logic [7:0]   pass0_mask,

  // SLICE 1 PACKETS
  input  logic         frag1_valid,
  output logic         frag1_ready,
  input  logic [255:0] frag1_depth,
  input  logic [7:0]   frag1_cover,
  input  logic [2:0]   frag1_func,
  input  logic [21:0]  frag1_tile,
  input  logic [2:0]   frag1_row,
  output logic         pass1_valid,
  output logic [7:0]   pass1_mask,

  // SLICE 2 PACKETS
  input  logic         frag2_valid,
  output logic         frag2_ready,
  input  logic [255:0] frag2_depth,
  input  logic [7:0]   frag2_cover,
  input  logic [2:0]   frag2_func,
  input  logic [21:0]  frag2_tile,
  input  logic [2:0]   frag2_row,
  output logic         pass2_valid,
  output logic [7:0]   pass2_mask,

  // SLICE 3 PACKETS
  input  logic         frag3_valid,
  output logic         frag3_ready,
  input  logic [255:0] frag3_depth,
  input  logic [7:0]   frag3_cover,
  input  logic [2:0]   frag3_func,
  input  logic [21:0]  frag3_tile,
  input  logic [2:0]   frag3_row,
  output logic         pass3_valid,
  output logic [7:0]   pass3_mask,

  // L2 READ
  output logic         l2_rd_req_valid,
  input  logic         l2_rd_req_ready,
  output logic [PADDR_BITS-1:0] l2_rd_req_addr,
  output logic [2:0]   l2_rd_req_len,
  output logic [2:0]   l2_rd_req_id,
  input  logic         l2_rd_rsp_valid,
  output logic         l2_rd_rsp_ready,
  input  logic [255:0] l2_rd_rsp_data,
  input  logic [2:0]   l2_rd_rsp_id,
  input  logic         l2_rd_rsp_last,

  // L2 WRITE
  output logic         l2_wr_valid,
  input  logic         l2_wr_ready,
  output logic [PADDR_BITS-1:0] l2_wr_addr,
  output logic [255:0] l2_wr_data,
  output logic [31:0]  l2_wr_strb,
  output logic         l2_wr_last,

  // CLOCKS AND RESETS
  // Each reset feeds a synchroniser of the reset tree and one that closes the ports without a clock edge.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // REGISTER PORT
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  // Chains 16 to 18 belong to the top and are not stitched yet.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int BRANCH_XLAT = 0;
  localparam int BRANCH_L2_RD = 1;
  localparam int BRANCH_L2_WR = 2;
  localparam int BRANCH_RESIDENCY = 3;
  localparam int BRANCH_BOUNDS = 4;
  localparam int BRANCH_REGS = 5;
  localparam int BRANCH_SLICE = 6;
  localparam int BRANCHES = 10;

  // PACKET GROUPS
  logic [3:0]                      frag_valid;
  logic [3:0]                      frag_ready;
  logic [3:0][FRAG_GROUP_BITS-1:0] frag_group;
  logic [3:0][FRAG_GROUP_BITS-1:0] pin_group;
  logic [3:0]                      pass_valid;
  logic [3:0][7:0]                 pin_mask;
  logic [3:0][7:0]                 pass_mask;

  // SLICE TRANSLATION
  logic [3:0]       xlat_req_valid;
  logic [3:0]       xlat_req_ready;
  logic [3:0][13:0] xlat_req_vpage;
  logic [3:0]       xlat_rsp_valid;
  logic [3:0]       xlat_rsp_mapped;
  logic [3:0][23:0] xlat_rsp_ppn;

  // SLICE MEMORY
  logic [3:0]        mem_rd_req_valid;
  logic [3:0]        mem_rd_req_ready;
  logic [3:0][31:0]  mem_rd_req_addr;
  logic [3:0]        mem_rd_valid;
  logic [255:0]      mem_rd_data;
  logic [3:0]        mem_wr_valid;
  logic [3:0]        mem_wr_ready;
  logic [3:0][31:0]  mem_wr_addr;
  logic [3:0][127:0] mem_wr_data;
  logic [3:0]        mem_wr_last;

  // SLICE REDUCTIONS
  logic [3:0]       zr_valid;
  logic [3:0]       zr_ready;
  logic [3:0][13:0] zr_vpage;
  logic [3:0][31:0] zr_min;
  logic [3:0][31:0] zr_max;

  // SLICE COMMANDS
  logic [3:0]  cmd_valid;
  logic [3:0]  cmd_ready;
  logic [1:0]  cmd_op;
  logic [13:0] cmd_vpage;
  logic [3:0]  cmd_done;
  logic        cmd_hold;

  // RESETS
  logic                drain;
  logic                reg_rst_sync_n;
  logic                core_rst_reg_n;
  logic                core_port_en;
  logic                reg_port_en;
  logic [BRANCHES-1:0] branch_rst_n;

  // TRANSLATION AND WALK
  logic             res_push;
  logic [13:0]      res_vpage;
  logic             res_full;
  logic             lookup_valid;
  logic             miss_valid;
  logic [1:0]       miss_slice;
  logic [13:0]      miss_vpage;
  logic [3:0]       answer_valid;
  logic             answer_mapped;
  logic [23:0]      answer_ppn;
  logic             fill_valid;
  logic             fill_ready;
  logic [13:0]      fill_vpage;
  logic             fill_mapped;
  logic [23:0]      fill_ppn;
  logic             stale_valid;
  logic             stale_all;
  logic [13:0]      stale_vpage;
  logic             walk_req_valid;
  logic             walk_req_ready;
  logic [39:0]      walk_req_addr;
  logic             walk_rsp_valid;
  logic             walk_start;
  logic             xlat_sweep_done;

  // L2 CHANNELS
  logic [3:0][31:0] probe_tile;
  logic [3:0]       probe_hit;
  logic [3:0]       tile_due;
  logic [3:0]       tile_written;

  // REGISTERS AND COMMANDS
  logic [31:0] pt_base;
  logic [31:0] clear_depth;
  logic        inval_start;
  logic        inval_all;
  logic [13:0] inval_vpage;
  logic        inval_done;
  logic        res_clear_start;
  logic        res_clear_done;
  logic        res_read_start;
  logic [8:0]  res_index;
  logic        res_read_done;
  logic [31:0] res_read_data;
  logic        res_sweep_done;
  logic        bnd_clear_start;
  logic        bnd_clear_done;
  logic        bnd_read_start;
  logic [13:0] bnd_index;
  logic        bnd_read_done;
  logic [15:0] bnd_read_data;
  logic [3:0]  zr_held;
  logic [3:0]  zr_taken;
  logic        bnd_pipe_idle;
  logic        bnd_sweep_done;
  logic        reg_ack_level;

  // ------------------------------------------------------------------
  // PACKET PORTS
  // Closed while the core is in reset, from the first edge of a power-on.

  assign frag_valid[0] = frag0_valid && core_port_en;
  assign frag0_ready = frag_ready[0] && core_port_en;
  assign frag_group[0] = {frag0_row, frag0_tile, frag0_func, frag0_cover, frag0_depth};
  assign pass0_valid = pass_valid[0] && core_port_en;
  assign pass0_mask = pass_mask[0];

  assign frag_valid[1] = frag1_valid && core_port_en;
  assign frag1_ready = frag_ready[1] && core_port_en;
  assign frag_group[1] = {frag1_row, frag1_tile, frag1_func, frag1_cover, frag1_depth};
  assign pass1_valid = pass_valid[1] && core_port_en;
  assign pass1_mask = pass_mask[1];

  assign frag_valid[2] = frag2_valid && core_port_en;
  assign frag2_ready = frag_ready[2] && core_port_en;
  assign frag_group[2] = {frag2_row, frag2_tile, frag2_func, frag2_cover, frag2_depth};
  assign pass2_valid = pass_valid[2] && core_port_en;
  assign pass2_mask = pass_mask[2];

  assign frag_valid[3] = frag3_valid && core_port_en;
  assign frag3_ready = frag_ready[3] && core_port_en;
  assign frag_group[3] = {frag3_row, frag3_tile, frag3_func, frag3_cover, frag3_depth};
  assign pass3_valid = pass_valid[3] && core_port_en;
  assign pass3_mask = pass_mask[3];

  // Slices 1 and 3 are placed mirrored and take both groups in reverse bit order.
  for (genvar slice = 0; slice < 4; slice++) begin : g_pin_order
    for (genvar index = 0; index < FRAG_GROUP_BITS; index++) begin : g_group
      assign pin_group[slice][index] = (slice % 2 == 1) ? frag_group[slice][FRAG_GROUP_BITS-1-index]
                                                        : frag_group[slice][index];
    end
    for (genvar index = 0; index < 8; index++) begin : g_mask
      assign pass_mask[slice][index] = (slice % 2 == 1) ? pin_mask[slice][7-index] : pin_mask[slice][index];
    end
  end

  // ------------------------------------------------------------------
  // SLICES

  dtu_slice u_slice0 (
    .core_clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_SLICE + 0]),
    .frag_valid(frag_valid[0]),
    .frag_ready(frag_ready[0]),
    .frag_depth(pin_group[0][255:0]),
    .frag_cover(pin_group[0][263:256]),
    .frag_func(pin_group[0][266:264]),
    .frag_tile(pin_group[0][288:267]),
    .frag_row(pin_group[0][291:289]),
    .pass_valid(pass_valid[0]),
    .pass_mask(pin_mask[0]),
    .xlat_req_valid(xlat_req_valid[0]),
    .xlat_req_ready(xlat_req_ready[0]),
    .xlat_req_vpage(xlat_req_vpage[0]),
    .xlat_rsp_valid(xlat_rsp_valid[0]),
    .xlat_rsp_mapped(xlat_rsp_mapped[0]),
    .xlat_rsp_ppn(xlat_rsp_ppn[0]),
    .mem_rd_req_valid(mem_rd_req_valid[0]),
    .mem_rd_req_ready(mem_rd_req_ready[0]),
    .mem_rd_req_addr(mem_rd_req_addr[0]),
    .mem_rd_valid(mem_rd_valid[0]),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid[0]),
    .mem_wr_ready(mem_wr_ready[0]),
    .mem_wr_addr(mem_wr_addr[0]),
    .mem_wr_data(mem_wr_data[0]),
    .mem_wr_last(mem_wr_last[0]),
    .zr_valid(zr_valid[0]),
    .zr_ready(zr_ready[0]),
    .zr_vpage(zr_vpage[0]),
    .zr_min(zr_min[0]),
    .zr_max(zr_max[0]),
    .cmd_valid(cmd_valid[0]),
    .cmd_ready(cmd_ready[0]),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done[0]),
    .cmd_hold(cmd_hold),
    .cfg_reverse(1'b0),
    .cfg_clear_depth(clear_depth),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  dtu_slice u_slice1 (
    .core_clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_SLICE + 1]),
    .frag_valid(frag_valid[1]),
    .frag_ready(frag_ready[1]),
    .frag_depth(pin_group[1][255:0]),
    .frag_cover(pin_group[1][263:256]),
    .frag_func(pin_group[1][266:264]),
    .frag_tile(pin_group[1][288:267]),
    .frag_row(pin_group[1][291:289]),
    .pass_valid(pass_valid[1]),
    .pass_mask(pin_mask[1]),
    .xlat_req_valid(xlat_req_valid[1]),
    .xlat_req_ready(xlat_req_ready[1]),
    .xlat_req_vpage(xlat_req_vpage[1]),
    .xlat_rsp_valid(xlat_rsp_valid[1]),
    .xlat_rsp_mapped(xlat_rsp_mapped[1]),
    .xlat_rsp_ppn(xlat_rsp_ppn[1]),
    .mem_rd_req_valid(mem_rd_req_valid[1]),
    .mem_rd_req_ready(mem_rd_req_ready[1]),
    .mem_rd_req_addr(mem_rd_req_addr[1]),
    .mem_rd_valid(mem_rd_valid[1]),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid[1]),
    .mem_wr_ready(mem_wr_ready[1]),
    .mem_wr_addr(mem_wr_addr[1]),
    .mem_wr_data(mem_wr_data[1]),
    .mem_wr_last(mem_wr_last[1]),
    .zr_valid(zr_valid[1]),
    .zr_ready(zr_ready[1]),
    .zr_vpage(zr_vpage[1]),
    .zr_min(zr_min[1]),
    .zr_max(zr_max[1]),
    .cmd_valid(cmd_valid[1]),
    .cmd_ready(cmd_ready[1]),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done[1]),
    .cmd_hold(cmd_hold),
    .cfg_reverse(1'b1),
    .cfg_clear_depth(clear_depth),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  dtu_slice u_slice2 (
    .core_clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_SLICE + 2]),
    .frag_valid(frag_valid[2]),
    .frag_ready(frag_ready[2]),
    .frag_depth(pin_group[2][255:0]),
    .frag_cover(pin_group[2][263:256]),
    .frag_func(pin_group[2][266:264]),
    .frag_tile(pin_group[2][288:267]),
    .frag_row(pin_group[2][291:289]),
    .pass_valid(pass_valid[2]),
    .pass_mask(pin_mask[2]),
    .xlat_req_valid(xlat_req_valid[2]),
    .xlat_req_ready(xlat_req_ready[2]),
    .xlat_req_vpage(xlat_req_vpage[2]),
    .xlat_rsp_valid(xlat_rsp_valid[2]),
    .xlat_rsp_mapped(xlat_rsp_mapped[2]),
    .xlat_rsp_ppn(xlat_rsp_ppn[2]),
    .mem_rd_req_valid(mem_rd_req_valid[2]),
    .mem_rd_req_ready(mem_rd_req_ready[2]),
    .mem_rd_req_addr(mem_rd_req_addr[2]),
    .mem_rd_valid(mem_rd_valid[2]),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid[2]),
    .mem_wr_ready(mem_wr_ready[2]),
    .mem_wr_addr(mem_wr_addr[2]),
    .mem_wr_data(mem_wr_data[2]),
    .mem_wr_last(mem_wr_last[2]),
    .zr_valid(zr_valid[2]),
    .zr_ready(zr_ready[2]),
    .zr_vpage(zr_vpage[2]),
    .zr_min(zr_min[2]),
    .zr_max(zr_max[2]),
    .cmd_valid(cmd_valid[2]),
    .cmd_ready(cmd_ready[2]),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done[2]),
    .cmd_hold(cmd_hold),
    .cfg_reverse(1'b0),
    .cfg_clear_depth(clear_depth),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  dtu_slice u_slice3 (
    .core_clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_SLICE + 3]),
    .frag_valid(frag_valid[3]),
    .frag_ready(frag_ready[3]),
    .frag_depth(pin_group[3][255:0]),
    .frag_cover(pin_group[3][263:256]),
    .frag_func(pin_group[3][266:264]),
    .frag_tile(pin_group[3][288:267]),
    .frag_row(pin_group[3][291:289]),
    .pass_valid(pass_valid[3]),
    .pass_mask(pin_mask[3]),
    .xlat_req_valid(xlat_req_valid[3]),
    .xlat_req_ready(xlat_req_ready[3]),
    .xlat_req_vpage(xlat_req_vpage[3]),
    .xlat_rsp_valid(xlat_rsp_valid[3]),
    .xlat_rsp_mapped(xlat_rsp_mapped[3]),
    .xlat_rsp_ppn(xlat_rsp_ppn[3]),
    .mem_rd_req_valid(mem_rd_req_valid[3]),
    .mem_rd_req_ready(mem_rd_req_ready[3]),
    .mem_rd_req_addr(mem_rd_req_addr[3]),
    .mem_rd_valid(mem_rd_valid[3]),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid[3]),
    .mem_wr_ready(mem_wr_ready[3]),
    .mem_wr_addr(mem_wr_addr[3]),
    .mem_wr_data(mem_wr_data[3]),
    .mem_wr_last(mem_wr_last[3]),
    .zr_valid(zr_valid[3]),
    .zr_ready(zr_ready[3]),
    .zr_vpage(zr_vpage[3]),
    .zr_min(zr_min[3]),
    .zr_max(zr_max[3]),
    .cmd_valid(cmd_valid[3]),
    .cmd_ready(cmd_ready[3]),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done[3]),
    .cmd_hold(cmd_hold),
    .cfg_reverse(1'b1),
    .cfg_clear_depth(clear_depth),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  assign scan_out[TOP_SCAN_CHAINS-1:16] = '0;

  // ------------------------------------------------------------------
  // RESET

  top_reset #(
    .BRANCHES(BRANCHES)
  ) u_reset (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .drain(drain),
    .reg_rst_sync_n(reg_rst_sync_n),
    .core_rst_reg_n(core_rst_reg_n),
    .core_port_en(core_port_en),
    .reg_port_en(reg_port_en),
    .branch_rst_n(branch_rst_n)
  );

  // ------------------------------------------------------------------
  // TRANSLATION

  top_xlat u_xlat (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_XLAT]),
    .req_valid(xlat_req_valid),
    .req_ready(xlat_req_ready),
    .req_vpage(xlat_req_vpage),
    .rsp_valid(xlat_rsp_valid),
    .rsp_mapped(xlat_rsp_mapped),
    .rsp_ppn(xlat_rsp_ppn),
    .res_push(res_push),
    .res_vpage(res_vpage),
    .res_full(res_full),
    .lookup_valid(lookup_valid),
    .miss_valid(miss_valid),
    .miss_slice(miss_slice),
    .miss_vpage(miss_vpage),
    .answer_valid(answer_valid),
    .answer_mapped(answer_mapped),
    .answer_ppn(answer_ppn),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_vpage(fill_vpage),
    .fill_mapped(fill_mapped),
    .fill_ppn(fill_ppn),
    .stale_valid(stale_valid),
    .stale_all(stale_all),
    .stale_vpage(stale_vpage),
    .inval_start(inval_start),
    .inval_all(inval_all),
    .inval_vpage(inval_vpage),
    .inval_done(inval_done),
    .sweep_done(xlat_sweep_done)
  );

  top_walker u_walker (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_XLAT]),
    .pt_base(pt_base),
    .lookup_valid(lookup_valid),
    .miss_valid(miss_valid),
    .miss_slice(miss_slice),
    .miss_vpage(miss_vpage),
    .answer_valid(answer_valid),
    .answer_mapped(answer_mapped),
    .answer_ppn(answer_ppn),
    .fill_valid(fill_valid),
    .fill_ready(fill_ready),
    .fill_vpage(fill_vpage),
    .fill_mapped(fill_mapped),
    .fill_ppn(fill_ppn),
    .stale_valid(stale_valid),
    .stale_all(stale_all),
    .stale_vpage(stale_vpage),
    .rd_req_valid(walk_req_valid),
    .rd_req_ready(walk_req_ready),
    .rd_req_addr(walk_req_addr),
    .rd_rsp_valid(walk_rsp_valid),
    .rd_rsp_data(mem_rd_data),
    .walk_start(walk_start)
  );

  top_residency u_residency (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_RESIDENCY]),
    .push(res_push),
    .push_vpage(res_vpage),
    .full(res_full),
    .clear_start(res_clear_start),
    .clear_done(res_clear_done),
    .read_start(res_read_start),
    .read_index(res_index),
    .read_done(res_read_done),
    .read_data(res_read_data),
    .sweep_done(res_sweep_done)
  );

  top_bounds u_bounds (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_BOUNDS]),
    .zr_valid(zr_valid),
    .zr_ready(zr_ready),
    .zr_vpage(zr_vpage),
    .zr_min(zr_min),
    .zr_max(zr_max),
    .clear_start(bnd_clear_start),
    .clear_done(bnd_clear_done),
    .read_start(bnd_read_start),
    .read_vpage(bnd_index),
    .read_done(bnd_read_done),
    .read_data(bnd_read_data),
    .zr_held(zr_held),
    .zr_taken(zr_taken),
    .pipe_idle(bnd_pipe_idle),
    .sweep_done(bnd_sweep_done)
  );

  // ------------------------------------------------------------------
  // L2 CHANNELS

  top_l2_rd u_l2_rd (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_L2_RD]),
    .drain(drain),
    .port_en(core_port_en),
    .scan_en(scan_en),
    .fill_req_valid(mem_rd_req_valid),
    .fill_req_ready(mem_rd_req_ready),
    .fill_req_tile(mem_rd_req_addr),
    .probe_tile(probe_tile),
    .probe_hit(probe_hit),
    .fill_valid(mem_rd_valid),
    .fill_data(mem_rd_data),
    .walk_req_valid(walk_req_valid),
    .walk_req_ready(walk_req_ready),
    .walk_req_addr(walk_req_addr),
    .walk_rsp_valid(walk_rsp_valid),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(l2_rd_req_ready),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_len(l2_rd_req_len),
    .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_ready(l2_rd_rsp_ready),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_rd_rsp_id(l2_rd_rsp_id),
    .l2_rd_rsp_last(l2_rd_rsp_last)
  );

  top_l2_wr u_l2_wr (
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_L2_WR]),
    .port_en(core_port_en),
    .scan_en(scan_en),
    .wb_valid(mem_wr_valid),
    .wb_ready(mem_wr_ready),
    .wb_tile(mem_wr_addr),
    .wb_data(mem_wr_data),
    .wb_last(mem_wr_last),
    .probe_tile(probe_tile),
    .probe_hit(probe_hit),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb),
    .l2_wr_last(l2_wr_last),
    .tile_due(tile_due),
    .tile_written(tile_written)
  );

  // ------------------------------------------------------------------
  // REGISTERS

  top_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_sync_n),
    .core_up(core_rst_reg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack_level),
    .reg_rdata(reg_rdata),
    .clk(core_clk),
    .rst_n(branch_rst_n[BRANCH_REGS]),
    .drain(drain),
    .pt_base(pt_base),
    .clear_depth(clear_depth),
    .sweep_done(xlat_sweep_done && res_sweep_done && bnd_sweep_done),
    .walk_start(walk_start),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done),
    .cmd_hold(cmd_hold),
    .inval_start(inval_start),
    .inval_all(inval_all),
    .inval_vpage(inval_vpage),
    .inval_done(inval_done),
    .res_clear_start(res_clear_start),
    .res_clear_done(res_clear_done),
    .res_read_start(res_read_start),
    .res_index(res_index),
    .res_read_done(res_read_done),
    .res_read_data(res_read_data),
    .bnd_clear_start(bnd_clear_start),
    .bnd_clear_done(bnd_clear_done),
    .bnd_read_start(bnd_read_start),
    .bnd_index(bnd_index),
    .bnd_read_done(bnd_read_done),
    .bnd_read_data(bnd_read_data),
    .tile_due(tile_due),
    .tile_written(tile_written),
    .zr_held(zr_held),
    .zr_taken(zr_taken),
    .bnd_pipe_idle(bnd_pipe_idle)
  );

  assign reg_ack = reg_ack_level && reg_port_en;

  // ------------------------------------------------------------------
  // ASSERTIONS

`ifndef SYNTHESIS
  // A hit is uncontended when no other request, walk fill, invalidate,
  // sweep or full residency queue shares the lookup port during its wait.
  logic [3:0]      xlat_waiting;
  logic [3:0]      xlat_contended;
  logic [3:0]      xlat_from_lookup;
  logic [3:0][3:0] xlat_cycles;
  logic            xlat_port_busy;

  assign xlat_port_busy = u_xlat.sweep_active || (u_xlat.op_stage != 2'd0) || u_xlat.inval_pending
                          || u_xlat.fill_valid || u_xlat.res_full;

  // Hits are judged while the core ports are open, once the translation branch has been held in reset for 16
  // edges. A low core_rst_n closes the ports without a clock edge, and at power-on the reset tree starts random
  // and can give the branch a few low edges some 250 cycles before the real reset.
  int   xlat_reset_low_edges = 0;
  logic xlat_reset_seen = 1'b0;
  logic xlat_checks_on;

  always @(posedge core_clk) begin
    xlat_reset_low_edges <= branch_rst_n[BRANCH_XLAT] ? 0 : xlat_reset_low_edges + 1;
    if (!branch_rst_n[BRANCH_XLAT] && xlat_reset_low_edges >= 15) begin
      xlat_reset_seen <= 1'b1;
    end
  end

  assign xlat_checks_on = xlat_reset_seen && core_port_en;

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      xlat_from_lookup[slice] <= u_xlat.look_valid && u_xlat.hit && (u_xlat.look_slice == 2'(slice));
      if (!branch_rst_n[BRANCH_XLAT]) begin
        xlat_waiting[slice] <= 1'b0;
      end else if (xlat_waiting[slice]) begin
        if (xlat_rsp_valid[slice]) begin
          xlat_waiting[slice] <= 1'b0;
        end
        if (xlat_cycles[slice] != 4'hF) begin
          xlat_cycles[slice] <= xlat_cycles[slice] + 4'd1;
        end
        if (xlat_port_busy || ((u_xlat.held & ~(4'd1 << slice)) != '0)) begin
          xlat_contended[slice] <= 1'b1;
        end
      end else if (xlat_req_valid[slice]) begin
        xlat_waiting[slice] <= 1'b1;
        xlat_cycles[slice] <= 4'd1;
        xlat_contended[slice] <= !xlat_req_ready[slice];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (xlat_checks_on && xlat_waiting[slice] && xlat_rsp_valid[slice] && xlat_from_lookup[slice]
          && !xlat_contended[slice]) begin
        assert (xlat_cycles[slice] <= 4'd6)
          else $error("slice %0d: translation hit answered %0d cycles after the request", slice,
                      xlat_cycles[slice]);
      end
    end
  end
`endif

endmodule
