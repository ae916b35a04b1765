// Page depth bounds, updated from the slices' tile reductions.
module top_bounds
  import dtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       zr_valid,
  output logic [3:0]       zr_ready,
  input  logic [3:0][13:0] zr_vpage,
  // Only the sign, the exponent and the top seven mantissa bits set a code.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][31:0] zr_min,
  input  logic [3:0][31:0] zr_max,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             clear_start,
  output logic             clear_done,

  input  logic             read_start,
  input  logic [13:0]      read_vpage,
  output logic             read_done,
  output logic [15:0]      read_data,

  output logic [3:0]       zr_held,
  output logic [3:0]       zr_taken,
  output logic             pipe_idle,
  output logic             sweep_done
);

  localparam int MACROS = 4;
  localparam logic [15:0] EMPTY_SLOT = 16'h00FF;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_SELECT,
    STAGE_MERGE,
    STAGE_WRITE,
    STAGE_READ
  } stage_t;

  // MACRO PORTS
  logic [MACROS-1:0]        ram_en;
  logic                     ram_write;
  logic [7:0]               ram_addr;
  logic [MACROS-1:0][255:0] ram_wdata;
  logic [MACROS-1:0][255:0] ram_rdata;

  // REDUCTION REGISTERS
  logic [3:0]       held;
  logic [3:0][13:0] held_vpage;
  logic [3:0][15:0] held_min;
  logic [3:0][15:0] held_max;
  logic [3:0]       held_next;
  logic [1:0]       grant_index;

  // SEQUENCING
  stage_t      stage;
  logic        update_go;
  logic        read_go;
  logic        read_pending;
  logic [13:0] read_page;
  logic [13:4] op_vpage;
  logic [13:0] next_vpage;
  logic [MACROS-1:0][15:0] op_select;   // one-hot macro and slot of op_vpage
  logic        op_read;
  logic [MACROS-1:0][15:0] selected_word;
  logic [MACROS-1:0][15:0] slot_word;
  logic [7:0]  op_min_code;
  logic [7:0]  op_max_code;
  logic [15:0] merged_slot;
  logic [15:0] old_slot;
  logic        clear_pending;
  logic        sweep_active;
  logic        sweep_for_clear;
  logic [7:0]  sweep_addr;
  logic        sweep_start;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    dtu_sram_256x256 u_ram (
      .clk(clk),
      .en(ram_en[macro]),
      .wr_en(ram_write),
      .addr(ram_addr),
      .wr_data(ram_wdata[macro]),
      .rd_data(ram_rdata[macro])
    );
  end

  // DEPTH CODE
  // floor(256 * d) keeps the leading one and the top mantissa bits, shifted by
  // the exponent. Negative values and anything below 1/256 give 0.
  function automatic logic [7:0] depth_code(input logic [15:0] depth_high);
    logic [7:0] exponent;
    logic [2:0] shift;
    exponent = depth_high[14:7];
    shift = 3'(exponent - 8'd119);
    if (depth_high[15] || (exponent < 8'd119)) begin
      return 8'd0;
    end else if (exponent >= 8'd127) begin
      return 8'd255;
    end else begin
      return {1'b1, depth_high[6:0]} >> (3'd7 - shift);
    end
  endfunction

  // ISSUE
  assign sweep_start = clear_pending && (stage == STAGE_IDLE) && !sweep_active;
  assign read_go = read_pending && !clear_pending && (stage == STAGE_IDLE) && !sweep_active;
  assign update_go = (held != '0) && !read_pending && !clear_pending && (stage == STAGE_IDLE)
                     && !sweep_active;

  top_rr_arbiter #(.N(4)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(held),
    .advance(update_go),
    .grant_index(grant_index)
  );

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      held_next[slice] = (held[slice] && !(update_go && (grant_index == 2'(slice))))
                         || (zr_valid[slice] && zr_ready[slice]);
    end
  end

  // MERGE
  // Each macro's slot is selected into a register by that macro in the select
  // cycle, and only the four 16-bit words meet in the merge cycle. Selecting
  // across all four macros in one cycle missed setup after global routing.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      selected_word[macro] = '0;
      for (int slot = 0; slot < 16; slot++) begin
        if (op_select[macro][slot]) begin
          selected_word[macro] = selected_word[macro] | ram_rdata[macro][16 * slot +: 16];
        end
      end
    end
  end

  always_comb begin
    old_slot = '0;
    for (int macro = 0; macro < MACROS; macro++) begin
      old_slot = old_slot | slot_word[macro];
    end
  end

  // The macro holds its read data until the next read, so the write cycle
  // rebuilds each word from its own macro output and the merged slot. Only the
  // selected macro is enabled. The slot is chosen by a select bit rather than by
  // a variable part-select, since a shifted insert simulates as zeros in some
  // netlist readers.
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      for (int slot = 0; slot < 16; slot++) begin
        if (sweep_active) begin
          ram_wdata[macro][16 * slot +: 16] = EMPTY_SLOT;
        end else if (op_select[macro][slot]) begin
          ram_wdata[macro][16 * slot +: 16] = merged_slot;
        end else begin
          ram_wdata[macro][16 * slot +: 16] = ram_rdata[macro][16 * slot +: 16];
        end
      end
    end
  end

  // MACRO PORT MUX
  always_comb begin
    ram_en = '0;
    ram_write = 1'b0;
    ram_addr = held_vpage[grant_index][11:4];
    if (sweep_active) begin
      ram_en = '1;
      ram_write = 1'b1;
      ram_addr = sweep_addr;
    end else if (stage == STAGE_WRITE) begin
      ram_en[op_vpage[13:12]] = 1'b1;
      ram_write = 1'b1;
      ram_addr = op_vpage[11:4];
    end else if (read_go) begin
      ram_en[read_page[13:12]] = 1'b1;
      ram_addr = read_page[11:4];
    end else if (update_go) begin
      ram_en[held_vpage[grant_index][13:12]] = 1'b1;
    end
  end

  assign next_vpage = read_go ? read_page : held_vpage[grant_index];

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      zr_ready <= '0;
      stage <= STAGE_IDLE;
      op_read <= 1'b0;
      read_pending <= 1'b0;
      read_done <= 1'b0;
      clear_pending <= 1'b0;
      clear_done <= 1'b0;
      sweep_active <= 1'b1;
      sweep_for_clear <= 1'b0;
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else begin
      held <= held_next;
      zr_ready <= ~held_next & {4{!(sweep_active || clear_pending || clear_start)}};
      read_done <= 1'b0;
      clear_done <= 1'b0;

      if (read_start) begin
        read_pending <= 1'b1;
      end else if (read_go) begin
        read_pending <= 1'b0;
      end

      if (clear_start) begin
        clear_pending <= 1'b1;
      end else if (sweep_start) begin
        clear_pending <= 1'b0;
      end

      case (stage)
        STAGE_IDLE: begin
          if (read_go || update_go) begin
            stage <= STAGE_SELECT;
            op_read <= read_go;
          end
        end
        STAGE_SELECT: begin
          stage <= op_read ? STAGE_READ : STAGE_MERGE;
        end
        STAGE_MERGE: begin
          stage <= STAGE_WRITE;
        end
        STAGE_WRITE: begin
          stage <= STAGE_IDLE;
        end
        default: begin
          stage <= STAGE_IDLE;
          read_done <= 1'b1;
        end
      endcase

      if (sweep_active) begin
        sweep_addr <= sweep_addr + 8'd1;
        if (sweep_addr == 8'(SWEEP_WORDS - 1)) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
          clear_done <= sweep_for_clear;
        end
      end else if (sweep_start) begin
        sweep_active <= 1'b1;
        sweep_for_clear <= 1'b1;
      end
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (zr_valid[slice] && zr_ready[slice]) begin
        held_vpage[slice] <= zr_vpage[slice];
        held_min[slice] <= zr_min[slice][31:16];
        held_max[slice] <= zr_max[slice][31:16];
      end
    end

    if (read_start) begin
      read_page <= read_vpage;
    end

    if (read_go || update_go) begin
      op_vpage <= next_vpage[13:4];
      for (int macro = 0; macro < MACROS; macro++) begin
        for (int slot = 0; slot < 16; slot++) begin
          op_select[macro][slot] <= (next_vpage[13:12] == 2'(macro)) && (next_vpage[3:0] == 4'(slot));
        end
      end
    end

    if (update_go) begin
      op_min_code <= depth_code(held_min[grant_index]);
      op_max_code <= depth_code(held_max[grant_index]);
    end

    if (stage == STAGE_SELECT) begin
      slot_word <= selected_word;
    end

    if (stage == STAGE_MERGE) begin
      merged_slot[7:0] <= (op_min_code < old_slot[7:0]) ? op_min_code : old_slot[7:0];
      merged_slot[15:8] <= (op_max_code > old_slot[15:8]) ? op_max_code : old_slot[15:8];
    end

    if (stage == STAGE_READ) begin
      read_data <= old_slot;
    end
  end

  // REDUCTIONS IN THE TOP
  // A reduction waits in its slice's register until it is granted, and is written three cycles later. The write
  // has ended whenever the stage is idle again.
  assign zr_held = held;
  assign pipe_idle = (stage == STAGE_IDLE);

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      zr_taken[slice] = update_go && (grant_index == 2'(slice));
    end
  end

endmodule
