// Four-way mapping cache for page translation.
module top_xlat
  import dtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       req_valid,
  output logic [3:0]       req_ready,
  input  logic [3:0][13:0] req_vpage,
  output logic [3:0]       rsp_valid,
  output logic [3:0]       rsp_mapped,
  output logic [3:0][23:0] rsp_ppn,

  output logic             res_push,
  output logic [13:0]      res_vpage,
  input  logic             res_full,

  output logic             lookup_valid,
  output logic             miss_valid,
  output logic [1:0]       miss_slice,
  output logic [13:0]      miss_vpage,
  input  logic [3:0]       answer_valid,
  input  logic             answer_mapped,
  input  logic [23:0]      answer_ppn,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  logic [13:0]      fill_vpage,
  input  logic             fill_mapped,
  input  logic [23:0]      fill_ppn,

  output logic             stale_valid,
  output logic             stale_all,
  output logic [13:0]      stale_vpage,

  input  logic             inval_start,
  input  logic             inval_all,
  input  logic [13:0]      inval_vpage,
  output logic             inval_done,

  output logic             sweep_done
);

  localparam int WAYS = 4;

  typedef enum logic [1:0] {
    OP_IDLE,
    OP_COMPARE,
    OP_WRITE
  } op_stage_t;

  // MACRO PORTS
  logic [WAYS-1:0]       way_en;
  logic                  way_write;
  logic [7:0]            way_addr;
  logic [63:0]           way_wdata;
  logic [WAYS-1:0][63:0] way_rdata;

  // REQUEST REGISTERS
  logic [3:0]       held;
  logic [3:0][13:0] held_vpage;
  logic [3:0]       held_next;
  logic [1:0]       grant_index;

  // LOOKUP STAGE
  logic        lookup_go;
  logic        look_valid;
  logic [1:0]  look_slice;
  logic [13:0] look_vpage;

  // SWEEP
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       sweep_for_inval;
  logic       sweep_start;

  // FILL AND INVALIDATE
  logic            inval_pending;
  logic            inval_whole;
  logic [13:0]     inval_page;
  op_stage_t       op_stage;
  logic            op_fill;
  logic [13:0]     op_vpage;
  logic            op_mapped;
  logic [23:0]     op_ppn;
  logic [WAYS-1:0] op_mask;
  logic [31:0]     op_entry;
  logic            op_start_inval;
  logic            op_start_fill;
  logic [1:0]      victim;

  // COMPARE
  logic [5:0]      compare_tag;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_free;
  logic            hit;
  logic            hit_mapped;
  logic [23:0]     hit_ppn;
  logic [WAYS-1:0] victim_mask;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    dtu_sram_256x64 u_ram (
      .clk(clk),
      .en(way_en[way]),
      .wr_en(way_write),
      .addr(way_addr),
      .wr_data(way_wdata),
      .rd_data(way_rdata[way])
    );
  end

  // ISSUE
  assign sweep_start = inval_pending && inval_whole && !sweep_active && (op_stage == OP_IDLE);
  assign op_start_inval = inval_pending && !inval_whole && !sweep_active && (op_stage == OP_IDLE);
  assign op_start_fill = fill_valid && !inval_pending && !sweep_active && (op_stage == OP_IDLE);
  assign lookup_go = (held != '0) && !res_full && !fill_valid && !inval_pending && !sweep_active
                     && (op_stage == OP_IDLE);
  assign fill_ready = op_start_fill;

  top_rr_arbiter #(.N(4)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(held),
    .advance(lookup_go),
    .grant_index(grant_index)
  );

  // The residency bit is queued from the lookup stage, off the arbitration path.
  assign res_push = look_valid;
  assign res_vpage = look_vpage;

  assign stale_valid = sweep_start || op_start_inval;
  assign stale_all = inval_whole;
  assign stale_vpage = inval_page;

  // MACRO PORT MUX
  always_comb begin
    way_en = '0;
    way_write = 1'b0;
    way_addr = held_vpage[grant_index][7:0];
    way_wdata = '0;
    if (sweep_active) begin
      way_en = '1;
      way_write = 1'b1;
      way_addr = sweep_addr;
    end else if (op_stage == OP_WRITE) begin
      way_en = op_mask;
      way_write = 1'b1;
      way_addr = op_vpage[7:0];
      way_wdata = {32'd0, op_entry};
    end else if (op_start_inval) begin
      way_en = '1;
      way_addr = inval_page[7:0];
    end else if (op_start_fill) begin
      way_en = '1;
      way_addr = fill_vpage[7:0];
    end else if (lookup_go) begin
      way_en = '1;
    end
  end

  // TAG COMPARE
  assign compare_tag = (op_stage == OP_COMPARE) ? op_vpage[13:8] : look_vpage[13:8];

  always_comb begin
    hit_mapped = 1'b0;
    hit_ppn = '0;
    for (int way = 0; way < WAYS; way++) begin
      way_free[way] = !way_rdata[way][0];
      way_match[way] = way_rdata[way][0] && (way_rdata[way][7:2] == compare_tag);
      hit_mapped = hit_mapped | (way_match[way] & way_rdata[way][1]);
      hit_ppn = hit_ppn | ({24{way_match[way]}} & way_rdata[way][31:8]);
    end
    hit = (way_match != '0);
  end

  // VICTIM CHOICE
  always_comb begin
    victim_mask = '0;
    victim_mask[victim] = 1'b1;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_free[way]) begin
        victim_mask = '0;
        victim_mask[way] = 1'b1;
      end
    end
  end

  // WALKER INTERFACE
  assign lookup_valid = look_valid;
  assign miss_valid = look_valid && !hit;
  assign miss_slice = look_slice;
  assign miss_vpage = look_vpage;

  // CONTROL
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      held_next[slice] = (held[slice] && !(lookup_go && (grant_index == 2'(slice))))
                         || (req_valid[slice] && req_ready[slice]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      req_ready <= '0;
      look_valid <= 1'b0;
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      sweep_for_inval <= 1'b0;
      sweep_done <= 1'b0;
      inval_pending <= 1'b0;
      inval_done <= 1'b0;
      op_stage <= OP_IDLE;
      victim <= '0;
    end else begin
      held <= held_next;
      req_ready <= ~held_next & {4{sweep_done}};
      look_valid <= lookup_go;
      inval_done <= 1'b0;

      if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'(SWEEP_WORDS - 1)) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
          if (sweep_for_inval) begin
            inval_done <= 1'b1;
            inval_pending <= 1'b0;
          end
        end
      end else if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_for_inval <= 1'b1;
      end

      if (inval_start) begin
        inval_pending <= 1'b1;
      end

      case (op_stage)
        OP_IDLE: begin
          if (op_start_inval || op_start_fill) begin
            op_stage <= OP_COMPARE;
          end
        end
        OP_COMPARE: begin
          op_stage <= OP_WRITE;
          if (op_fill && !hit && (way_free == '0)) begin
            victim <= victim + 2'd1;
          end
        end
        default: begin
          op_stage <= OP_IDLE;
          if (!op_fill) begin
            inval_done <= 1'b1;
            inval_pending <= 1'b0;
          end
        end
      endcase
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (req_valid[slice] && req_ready[slice]) begin
        held_vpage[slice] <= req_vpage[slice];
      end
    end

    if (lookup_go) begin
      look_slice <= grant_index;
      look_vpage <= held_vpage[grant_index];
    end

    if (inval_start) begin
      inval_whole <= inval_all;
      inval_page <= inval_vpage;
    end

    if (op_start_inval) begin
      op_fill <= 1'b0;
      op_vpage <= inval_page;
    end else if (op_start_fill) begin
      op_fill <= 1'b1;
      op_vpage <= fill_vpage;
      op_mapped <= fill_mapped;
      op_ppn <= fill_ppn;
    end

    if (op_stage == OP_COMPARE) begin
      if (op_fill) begin
        op_mask <= hit ? '0 : victim_mask;
        op_entry <= {op_ppn, op_vpage[13:8], op_mapped, 1'b1};
      end else begin
        op_mask <= way_match;
        op_entry <= '0;
      end
    end
  end

  // RESPONSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        rsp_valid[slice] <= answer_valid[slice] || (look_valid && hit && (look_slice == 2'(slice)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (answer_valid[slice]) begin
        rsp_mapped[slice] <= answer_mapped;
        rsp_ppn[slice] <= answer_ppn;
      end else if (look_valid && (look_slice == 2'(slice))) begin
        rsp_mapped[slice] <= hit_mapped;
        rsp_ppn[slice] <= hit_ppn;
      end
    end
  end

endmodule
