// Depth slice: tile cache, depth-test pipeline and miss handling for one quarter of the tiles.
module dtu_slice
  import dtu_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst_n,

  // FRAGMENTS
  input  logic                      frag_valid,
  output logic                      frag_ready,
  input  logic [ROW_BITS-1:0]       frag_depth,
  input  logic [SAMPLES-1:0]        frag_cover,
  input  logic [2:0]                frag_func,
  input  logic [TILE_ADDR_BITS-1:0] frag_tile,
  input  logic [2:0]                frag_row,
  output logic                      pass_valid,
  output logic [SAMPLES-1:0]        pass_mask,

  // TRANSLATION
  output logic                      xlat_req_valid,
  input  logic                      xlat_req_ready,
  output logic [VPAGE_BITS-1:0]     xlat_req_vpage,
  input  logic                      xlat_rsp_valid,
  input  logic                      xlat_rsp_mapped,
  input  logic [PPN_BITS-1:0]       xlat_rsp_ppn,

  // FILL
  output logic                      mem_rd_req_valid,
  input  logic                      mem_rd_req_ready,
  output logic [PTILE_BITS-1:0]     mem_rd_req_addr,
  input  logic                      mem_rd_valid,
  input  logic [ROW_BITS-1:0]       mem_rd_data,

  // WRITE-BACK
  output logic                      mem_wr_valid,
  input  logic                      mem_wr_ready,
  output logic [PTILE_BITS-1:0]     mem_wr_addr,
  output logic [127:0]              mem_wr_data,
  output logic                      mem_wr_last,

  // REDUCTION
  output logic                      zr_valid,
  input  logic                      zr_ready,
  output logic [VPAGE_BITS-1:0]     zr_vpage,
  output logic [DEPTH_BITS-1:0]     zr_min,
  output logic [DEPTH_BITS-1:0]     zr_max,

  // COMMANDS
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [1:0]                cmd_op,
  input  logic [VPAGE_BITS-1:0]     cmd_vpage,
  output logic                      cmd_done,
  input  logic                      cmd_hold,

  // CONFIGURATION
  input  logic                      cfg_reverse,
  input  logic [DEPTH_BITS-1:0]     cfg_clear_depth,

  // SCAN
  input  logic                      scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PHASES = SAMPLES / LANES;

  assign scan_out = '0;

  // GATE ENABLES
  // The clock-gate model latches its enable, which Verilator reports as an asynchronous
  // use of every net that also feeds a flop.
  // verilator lint_off SYNCASYNCNET
  logic tag_issue;
  logic rd_valid;
  logic data_valid;
  logic test_valid;
  logic reduce_start;
  logic write_back_take;
  // verilator lint_on SYNCASYNCNET

  // INTAKE
  logic                       in_valid;
  logic [FRAG_GROUP_BITS-1:0] in_packet;
  logic                       in_take;
  logic                       in_empty;
  logic                       intake_block;

  slice_frag_in u_frag_in (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_reverse(cfg_reverse),
    .frag_valid(frag_valid),
    .frag_ready(frag_ready),
    .frag_group({frag_row, frag_tile, frag_func, frag_cover, frag_depth}),
    .intake_stop(cmd_valid | cmd_hold),
    .intake_block(intake_block),
    .out_valid(in_valid),
    .out_packet(in_packet),
    .out_take(in_take),
    .empty(in_empty)
  );

  logic [2:0]                in_row;
  logic [TILE_ADDR_BITS-1:0] in_tile;
  logic [2:0]                in_func;
  logic [SAMPLES-1:0]        in_cover;
  logic [ROW_BITS-1:0]       in_depth;

  assign {in_row, in_tile, in_func, in_cover, in_depth} = in_packet;

  // TAGS
  logic                      lookup_hit;
  logic [3:0]                lookup_slot;
  logic [SLOTS-1:0]          slot_valid;
  logic [SLOTS-1:0]          slot_dirty;
  logic [SLOTS-1:0]          slot_unmapped;
  logic [3:0]                select_slot;
  logic [TILE_ADDR_BITS-1:0] select_tile;
  logic [PPN_BITS-1:0]       select_ppn;
  logic                      fill_en;
  logic [3:0]                fill_slot;
  logic [TILE_ADDR_BITS-1:0] fill_tile;
  logic [PPN_BITS-1:0]       fill_ppn;
  logic                      fill_unmapped;
  logic                      clean_en;
  logic [3:0]                clean_slot;
  logic                      drop_page_en;
  logic [VPAGE_BITS-1:0]     drop_page;
  logic                      drop_all_en;

  logic [6:0]                test_addr;
  logic                      test_unmapped;
  logic [ROW_BITS-1:0]       test_row;
  logic [SAMPLES-1:0]        test_pass;
  logic                      pipe_write;

  // Writes of an unmapped tile are dropped, so its rows keep the clear depth.
  assign pipe_write = test_valid & ~test_unmapped & (|test_pass);

  slice_tile_tags u_tags (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lookup_tile(in_tile),
    .lookup_hit(lookup_hit),
    .lookup_slot(lookup_slot),
    .slot_valid(slot_valid),
    .slot_dirty(slot_dirty),
    .slot_unmapped(slot_unmapped),
    .select_slot(select_slot),
    .select_tile(select_tile),
    .select_ppn(select_ppn),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_tile(fill_tile),
    .fill_ppn(fill_ppn),
    .fill_unmapped(fill_unmapped),
    .mark_dirty_en(pipe_write),
    .mark_dirty_slot(test_addr[6:3]),
    .clean_en(clean_en),
    .clean_slot(clean_slot),
    .drop_page_en(drop_page_en),
    .drop_page(drop_page),
    .drop_all_en(drop_all_en)
  );

  // TAG STAGE
  logic                      tag_valid;
  logic                      tag_hit;
  logic [3:0]                tag_slot;
  logic [2:0]                tag_row;
  logic [TILE_ADDR_BITS-1:0] tag_tile;
  logic [2:0]                tag_func;
  logic [SAMPLES-1:0]        tag_cover;
  logic [ROW_BITS-1:0]       tag_depth;
  logic                      tag_load;
  logic                      tag_clk;
  logic                      miss_resolve;
  logic [3:0]                miss_slot;

  // With two phases a packet is issued only into an empty read stage, which spaces
  // packets two cycles apart in the test stage.
  assign tag_issue = tag_valid & tag_hit & ((PHASES == 1) | ~rd_valid);
  assign in_take = ~tag_valid | tag_issue;
  assign tag_load = in_take & in_valid;

  dtu_clock_gate u_tag_gate (
    .clk(core_clk),
    .enable(tag_load),
    .scan_en(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_row <= in_row;
    tag_tile <= in_tile;
    tag_func <= in_func;
    tag_cover <= in_cover;
    tag_depth <= in_depth;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_hit <= 1'b0;
      tag_slot <= 4'd0;
    end else if (in_take) begin
      tag_valid <= in_valid;
      tag_hit <= lookup_hit;
      tag_slot <= lookup_slot;
    end else if (miss_resolve) begin
      tag_hit <= 1'b1;
      tag_slot <= miss_slot;
    end
  end

  // TILE STORE
  logic                miss_rd_en;
  logic [6:0]          miss_rd_addr;
  logic                miss_wr_en;
  logic [6:0]          miss_wr_addr;
  logic [ROW_BITS-1:0] miss_wr_data;
  logic                store_rd_en;
  logic [6:0]          store_rd_addr;
  logic [ROW_BITS-1:0] store_rd_data;
  logic                store_wr_en;
  logic [6:0]          store_wr_addr;
  logic [ROW_BITS-1:0] store_wr_data;
  logic [SAMPLES-1:0]  store_wr_mask;

  assign store_rd_en = tag_issue | miss_rd_en;
  assign store_rd_addr = miss_rd_en ? miss_rd_addr : {tag_slot, tag_row};

  assign store_wr_en = miss_wr_en | pipe_write;
  assign store_wr_addr = miss_wr_en ? miss_wr_addr : test_addr;
  assign store_wr_data = miss_wr_en ? miss_wr_data : test_row;
  assign store_wr_mask = miss_wr_en ? {SAMPLES{1'b1}} : test_pass;

  slice_tile_store u_store (
    .clk(core_clk),
    .rd_en(store_rd_en),
    .rd_addr(store_rd_addr),
    .rd_data(store_rd_data),
    .wr_en(store_wr_en),
    .wr_addr(store_wr_addr),
    .wr_data(store_wr_data),
    .wr_mask(store_wr_mask)
  );

  // READ STAGE
  logic [6:0]          rd_addr;
  logic                rd_unmapped;
  logic [2:0]          rd_func;
  logic [SAMPLES-1:0]  rd_cover;
  logic [ROW_BITS-1:0] rd_depth;
  logic                rd_clk;

  dtu_clock_gate u_rd_gate (
    .clk(core_clk),
    .enable(tag_issue),
    .scan_en(scan_en),
    .gated_clk(rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_addr <= {tag_slot, tag_row};
    rd_unmapped <= slot_unmapped[tag_slot];
    rd_func <= tag_func;
    rd_cover <= tag_cover;
    rd_depth <= tag_depth;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= tag_issue;
    end
  end

  // DATA STAGE
  logic                data_phase;
  logic [6:0]          data_addr;
  logic                data_unmapped;
  logic                data_forward;
  logic [2:0]          data_func;
  logic [SAMPLES-1:0]  data_cover;
  logic [ROW_BITS-1:0] data_depth;
  logic [ROW_BITS-1:0] data_old;
  logic                data_clk;
  logic                wr_valid;
  logic [6:0]          wr_addr;
  logic [ROW_BITS-1:0] wr_row;
  logic                from_test;
  logic                from_write;

  // A read misses every write that lands on or after its own edge. The write register
  // holds the row written on that edge and the test register the row written on this one.
  // A packet still in the data stage is covered later through data_forward.
  assign from_test = test_valid & (test_addr == rd_addr);
  assign from_write = wr_valid & (wr_addr == rd_addr);

  dtu_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_addr <= rd_addr;
    data_unmapped <= rd_unmapped;
    data_func <= rd_func;
    data_cover <= rd_cover;
    data_depth <= rd_depth;
    if (from_test) begin
      data_old <= test_row;
    end else if (from_write) begin
      data_old <= wr_row;
    end else begin
      data_old <= store_rd_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_phase <= 1'b0;
      data_forward <= 1'b0;
    end else begin
      data_valid <= rd_valid | (data_valid & (PHASES > 1) & ~data_phase);
      data_phase <= (PHASES > 1) & ~rd_valid & data_valid & ~data_phase;
      if (rd_valid) begin
        data_forward <= data_valid & (data_addr == rd_addr);
      end
    end
  end

  // TEST STAGE
  logic               result_valid;
  logic [SAMPLES-1:0] result_pass;

  slice_depth_pipe u_depth (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .data_valid(data_valid),
    .data_phase(data_phase),
    .data_addr(data_addr),
    .data_unmapped(data_unmapped),
    .data_forward(data_forward),
    .data_func(data_func),
    .data_cover(data_cover),
    .data_depth(data_depth),
    .data_old(data_old),
    .test_valid(test_valid),
    .test_addr(test_addr),
    .test_unmapped(test_unmapped),
    .test_row(test_row),
    .test_pass(test_pass),
    .result_valid(result_valid),
    .result_pass(result_pass)
  );

  // WRITE STAGE
  logic wr_clk;

  dtu_clock_gate u_wr_gate (
    .clk(core_clk),
    .enable(test_valid),
    .scan_en(scan_en),
    .gated_clk(wr_clk)
  );

  always_ff @(posedge wr_clk) begin
    wr_addr <= test_addr;
    wr_row <= test_row;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      pass_valid <= 1'b0;
    end else begin
      wr_valid <= test_valid;
      pass_valid <= result_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < SAMPLES; i++) begin
      pass_mask[i] <= cfg_reverse ? result_pass[SAMPLES-1-i] : result_pass[i];
    end
  end

  // MISS AND COMMANDS
  logic               pipe_idle;
  logic               slice_empty;
  logic               reduce_done;

  assign pipe_idle = ~rd_valid & ~data_valid & ~test_valid;
  // A packet taken on this edge is still inside, since ready stops one edge after a command.
  assign slice_empty = in_empty & ~tag_valid & pipe_idle & ~(frag_valid & frag_ready);

  slice_miss_ctrl u_miss (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_clear_depth(cfg_clear_depth),
    .miss_request(tag_valid & ~tag_hit),
    .pipe_idle(pipe_idle),
    .slice_empty(slice_empty),
    .miss_tile(tag_tile),
    .miss_resolve(miss_resolve),
    .miss_slot(miss_slot),
    .intake_block(intake_block),
    .slot_valid(slot_valid),
    .slot_dirty(slot_dirty),
    .slot_unmapped(slot_unmapped),
    .select_slot(select_slot),
    .select_tile(select_tile),
    .select_ppn(select_ppn),
    .fill_en(fill_en),
    .fill_slot(fill_slot),
    .fill_tile(fill_tile),
    .fill_ppn(fill_ppn),
    .fill_unmapped(fill_unmapped),
    .clean_en(clean_en),
    .clean_slot(clean_slot),
    .drop_page_en(drop_page_en),
    .drop_page(drop_page),
    .drop_all_en(drop_all_en),
    .store_rd_en(miss_rd_en),
    .store_rd_addr(miss_rd_addr),
    .store_rd_data(store_rd_data),
    .store_wr_en(miss_wr_en),
    .store_wr_addr(miss_wr_addr),
    .store_wr_data(miss_wr_data),
    .reduce_start(reduce_start),
    .reduce_done(reduce_done),
    .xlat_req_valid(xlat_req_valid),
    .xlat_req_ready(xlat_req_ready),
    .xlat_req_vpage(xlat_req_vpage),
    .xlat_rsp_valid(xlat_rsp_valid),
    .xlat_rsp_mapped(xlat_rsp_mapped),
    .xlat_rsp_ppn(xlat_rsp_ppn),
    .mem_rd_req_valid(mem_rd_req_valid),
    .mem_rd_req_ready(mem_rd_req_ready),
    .mem_rd_req_addr(mem_rd_req_addr),
    .mem_rd_valid(mem_rd_valid),
    .mem_rd_data(mem_rd_data),
    .mem_wr_valid(mem_wr_valid),
    .mem_wr_ready(mem_wr_ready),
    .mem_wr_addr(mem_wr_addr),
    .mem_wr_data(mem_wr_data),
    .mem_wr_last(mem_wr_last),
    .zr_valid(zr_valid),
    .zr_ready(zr_ready),
    .zr_vpage(zr_vpage),
    .cmd_valid(cmd_valid),
    .cmd_ready(cmd_ready),
    .cmd_op(cmd_op),
    .cmd_vpage(cmd_vpage),
    .cmd_done(cmd_done)
  );

  assign write_back_take = mem_wr_valid & mem_wr_ready;

  slice_tile_reduce u_reduce (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start(reduce_start),
    .beat_data(mem_wr_data),
    .beat_take(write_back_take),
    .beat_last(mem_wr_last),
    .done(reduce_done),
    .tile_min(zr_min),
    .tile_max(zr_max)
  );

`ifndef SYNTHESIS
  // PORT SHARING
  // Armed once rst_n has been low for 16 edges, as in the fragment input.
  int   reset_low_edges = 0;
  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_low_edges <= rst_n ? 0 : reset_low_edges + 1;
    if (!rst_n && reset_low_edges >= 15) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && reset_seen) begin
      assert (!(tag_issue && miss_rd_en));
      assert (!(pipe_write && miss_wr_en));
    end
  end
`endif

endmodule
