// Miss handling, write-back and cache commands of the slice.
module slice_miss_ctrl
  import dtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [DEPTH_BITS-1:0]     cfg_clear_depth,

  // PIPELINE
  input  logic                      miss_request,   // tag stage holds a packet without a slot
  input  logic                      pipe_idle,      // no packet past the tag stage
  input  logic                      slice_empty,    // no packet anywhere in the slice
  input  logic [TILE_ADDR_BITS-1:0] miss_tile,
  output logic                      miss_resolve,
  output logic [3:0]                miss_slot,
  output logic                      intake_block,

  // TAGS
  input  logic [SLOTS-1:0]          slot_valid,
  input  logic [SLOTS-1:0]          slot_dirty,
  input  logic [SLOTS-1:0]          slot_unmapped,
  output logic [3:0]                select_slot,
  input  logic [TILE_ADDR_BITS-1:0] select_tile,
  input  logic [PPN_BITS-1:0]       select_ppn,
  output logic                      fill_en,
  output logic [3:0]                fill_slot,
  output logic [TILE_ADDR_BITS-1:0] fill_tile,
  output logic [PPN_BITS-1:0]       fill_ppn,
  output logic                      fill_unmapped,
  output logic                      clean_en,
  output logic [3:0]                clean_slot,
  output logic                      drop_page_en,
  output logic [VPAGE_BITS-1:0]     drop_page,
  output logic                      drop_all_en,

  // TILE STORE
  output logic                      store_rd_en,
  output logic [6:0]                store_rd_addr,
  input  logic [ROW_BITS-1:0]       store_rd_data,
  output logic                      store_wr_en,
  output logic [6:0]                store_wr_addr,
  output logic [ROW_BITS-1:0]       store_wr_data,

  // REDUCTION
  output logic                      reduce_start,
  input  logic                      reduce_done,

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
  output logic                      zr_valid,
  input  logic                      zr_ready,
  output logic [VPAGE_BITS-1:0]     zr_vpage,

  // COMMANDS
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic [1:0]                cmd_op,
  input  logic [VPAGE_BITS-1:0]     cmd_vpage,
  output logic                      cmd_done
);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_WAIT,
    MISS_FILL,
    MISS_CLEAR,
    MISS_DONE
  } miss_state_t;

  typedef enum logic [1:0] {
    COMMAND_IDLE,
    COMMAND_SCAN,
    COMMAND_WRITE_BACK,
    COMMAND_END
  } command_state_t;

  localparam logic [2:0] LAST_ROW = 3'(ROWS - 1);

  miss_state_t    miss_state;
  command_state_t command_state;

  logic [3:0]  victim_slot;
  logic [3:0]  victim_pointer;
  logic [3:0]  free_slot;
  logic        miss_start;
  logic        select_needs_write_back;

  logic        wb_start;
  logic        wb_active;

  logic [3:0]  scan_slot;
  logic [1:0]  command_op;
  logic [VPAGE_BITS-1:0] command_page;
  logic        command_accept;

  // VICTIM CHOICE
  always_comb begin
    free_slot = victim_pointer;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!slot_valid[s]) begin
        free_slot = 4'(s);
      end
    end
  end

  assign select_slot = (command_state != COMMAND_IDLE) ? scan_slot : free_slot;
  assign select_needs_write_back = slot_valid[select_slot] & ~slot_unmapped[select_slot]
                                 & slot_dirty[select_slot];
  assign miss_start = (miss_state == MISS_IDLE) & (command_state == COMMAND_IDLE)
                    & miss_request & pipe_idle;

  // MISS SEQUENCE
  logic                  xlat_done;
  logic                  xlat_mapped;
  logic [PPN_BITS-1:0]   xlat_ppn;
  logic [2:0]            fill_row;
  logic                  fill_beat;
  logic                  clear_load;
  logic [ROW_BITS-1:0]   fill_data;

  assign clear_load = (miss_state == MISS_WAIT) & xlat_done & ~wb_active & ~xlat_mapped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_state <= MISS_IDLE;
      victim_slot <= 4'd0;
      victim_pointer <= 4'd0;
      xlat_req_valid <= 1'b0;
      xlat_done <= 1'b0;
      mem_rd_req_valid <= 1'b0;
      fill_row <= 3'd0;
    end else begin
      if (xlat_req_valid && xlat_req_ready) begin
        xlat_req_valid <= 1'b0;
      end
      if (xlat_rsp_valid) begin
        xlat_done <= 1'b1;
      end
      if (mem_rd_req_valid && mem_rd_req_ready) begin
        mem_rd_req_valid <= 1'b0;
      end

      case (miss_state)
        MISS_IDLE: begin
          if (miss_start) begin
            victim_slot <= free_slot;
            if (&slot_valid) begin
              victim_pointer <= victim_pointer + 4'd1;
            end
            xlat_req_valid <= 1'b1;
            miss_state <= MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (xlat_done && !wb_active) begin
            fill_row <= 3'd0;
            if (xlat_mapped) begin
              mem_rd_req_valid <= 1'b1;
              miss_state <= MISS_FILL;
            end else begin
              miss_state <= MISS_CLEAR;
            end
          end
        end
        MISS_FILL: begin
          if (fill_beat) begin
            fill_row <= fill_row + 3'd1;
            if (fill_row == LAST_ROW) begin
              miss_state <= MISS_DONE;
            end
          end
        end
        MISS_CLEAR: begin
          fill_row <= fill_row + 3'd1;
          if (fill_row == LAST_ROW) begin
            miss_state <= MISS_DONE;
          end
        end
        default: begin
          xlat_done <= 1'b0;
          miss_state <= MISS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (xlat_rsp_valid) begin
      xlat_mapped <= xlat_rsp_mapped;
      xlat_ppn <= xlat_rsp_ppn;
    end
  end

  assign xlat_req_vpage = miss_tile[TILE_ADDR_BITS-1:TILE_BITS];
  assign mem_rd_req_addr = {xlat_ppn, miss_tile[TILE_BITS-1:0]};

  // FILL DATA
  logic fill_clk;

  dtu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(mem_rd_valid | clear_load),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= mem_rd_valid ? mem_rd_data : {SAMPLES{cfg_clear_depth}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= 1'b0;
    end else begin
      fill_beat <= mem_rd_valid;
    end
  end

  assign store_wr_en = ((miss_state == MISS_FILL) & fill_beat) | (miss_state == MISS_CLEAR);
  assign store_wr_addr = {victim_slot, fill_row};
  assign store_wr_data = fill_data;

  // TAG UPDATE
  assign miss_resolve = miss_state == MISS_DONE;
  assign miss_slot = victim_slot;
  assign fill_en = miss_resolve;
  assign fill_slot = victim_slot;
  assign fill_tile = miss_tile;
  assign fill_ppn = xlat_ppn;
  assign fill_unmapped = ~xlat_mapped;

  // WRITE-BACK
  logic [3:0]            wb_slot;
  logic [2:0]            wb_row;
  logic                  wb_half;
  logic                  wb_source_ok;    // macro output holds row wb_row of wb_slot
  // verilator lint_off SYNCASYNCNET
  logic                  wb_load;         // also the beat gate enable
  // verilator lint_on SYNCASYNCNET
  logic                  wb_next_read;
  logic [127:0]          beat_data;
  logic                  beat_valid;
  logic                  beat_last;
  logic [PTILE_BITS-1:0] wb_addr;
  logic [VPAGE_BITS-1:0] wb_vpage;

  assign wb_start = (miss_start & select_needs_write_back)
                  | ((command_state == COMMAND_SCAN) & select_needs_write_back);
  assign wb_load = wb_source_ok & (~beat_valid | mem_wr_ready);
  assign wb_next_read = wb_load & wb_half & (wb_row != LAST_ROW);

  // Rows are read one at a time and the macro output is held between reads, so each row
  // is sent as two beats straight from it.
  assign store_rd_en = wb_start | wb_next_read;
  assign store_rd_addr = wb_start ? {select_slot, 3'd0} : {wb_slot, wb_row + 3'd1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_active <= 1'b0;
      wb_source_ok <= 1'b0;
      wb_half <= 1'b0;
      wb_row <= 3'd0;
      wb_slot <= 4'd0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      zr_valid <= 1'b0;
    end else begin
      if (wb_start) begin
        wb_active <= 1'b1;
        wb_source_ok <= 1'b1;
        wb_half <= 1'b0;
        wb_row <= 3'd0;
        wb_slot <= select_slot;
      end else if (wb_load) begin
        wb_half <= ~wb_half;
        if (wb_half) begin
          if (wb_row == LAST_ROW) begin
            wb_source_ok <= 1'b0;
          end else begin
            wb_row <= wb_row + 3'd1;
          end
        end
      end

      if (wb_load) begin
        beat_valid <= 1'b1;
        beat_last <= wb_half & (wb_row == LAST_ROW);
      end else if (mem_wr_ready) begin
        beat_valid <= 1'b0;
      end

      if (reduce_done) begin
        zr_valid <= 1'b1;
      end else if (zr_valid && zr_ready) begin
        zr_valid <= 1'b0;
        wb_active <= 1'b0;
      end
    end
  end

  logic beat_clk;
  logic tile_clk;

  dtu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(wb_load),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= wb_half ? store_rd_data[255:128] : store_rd_data[127:0];
  end

  dtu_clock_gate u_tile_gate (
    .clk(clk),
    .enable(wb_start),
    .scan_en(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    wb_addr <= {select_ppn, select_tile[TILE_BITS-1:0]};
    wb_vpage <= select_tile[TILE_ADDR_BITS-1:TILE_BITS];
  end

  assign reduce_start = wb_start;
  assign mem_wr_valid = beat_valid;
  assign mem_wr_addr = wb_addr;
  assign mem_wr_data = beat_data;
  assign mem_wr_last = beat_last;
  assign zr_vpage = wb_vpage;

  // COMMANDS
  logic cmd_ready_q;
  logic cmd_done_q;

  assign command_accept = cmd_valid & cmd_ready_q;
  assign intake_block = (command_state != COMMAND_IDLE) | command_accept;
  assign cmd_ready = cmd_ready_q;
  assign cmd_done = cmd_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_state <= COMMAND_IDLE;
      cmd_ready_q <= 1'b0;
      cmd_done_q <= 1'b0;
      scan_slot <= 4'd0;
      command_op <= CMD_FLUSH;
      command_page <= '0;
    end else begin
      cmd_ready_q <= cmd_valid & ~command_accept & (command_state == COMMAND_IDLE)
                   & (miss_state == MISS_IDLE) & slice_empty;
      cmd_done_q <= 1'b0;

      case (command_state)
        COMMAND_IDLE: begin
          if (command_accept) begin
            command_op <= cmd_op;
            command_page <= cmd_vpage;
            scan_slot <= 4'd0;
            if (cmd_op == CMD_FLUSH || cmd_op == CMD_FLUSH_INVAL) begin
              command_state <= COMMAND_SCAN;
            end else begin
              command_state <= COMMAND_END;
            end
          end
        end
        COMMAND_SCAN: begin
          if (select_needs_write_back) begin
            command_state <= COMMAND_WRITE_BACK;
          end else if (scan_slot == 4'd15) begin
            command_state <= COMMAND_END;
          end else begin
            scan_slot <= scan_slot + 4'd1;
          end
        end
        COMMAND_WRITE_BACK: begin
          if (!wb_active) begin
            if (scan_slot == 4'd15) begin
              command_state <= COMMAND_END;
            end else begin
              scan_slot <= scan_slot + 4'd1;
              command_state <= COMMAND_SCAN;
            end
          end
        end
        default: begin
          cmd_done_q <= 1'b1;
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  assign clean_en = (command_state == COMMAND_SCAN) & select_needs_write_back;
  assign clean_slot = scan_slot;
  assign drop_page_en = (command_state == COMMAND_END) & (command_op == CMD_INVAL_PAGE);
  assign drop_page = command_page;
  assign drop_all_en = (command_state == COMMAND_END)
                     & ((command_op == CMD_INVAL_ALL) | (command_op == CMD_FLUSH_INVAL));

endmodule
