// Residency bits, one per page, set by translation requests.
module top_residency
  import dtu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [13:0] push_vpage,
  output logic        full,

  input  logic        clear_start,
  output logic        clear_done,

  input  logic        read_start,
  input  logic [8:0]  read_index,
  output logic        read_done,
  output logic [31:0] read_data,

  output logic        sweep_done
);

  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_WRITE,
    STAGE_READ
  } stage_t;

  // QUEUE
  logic [DEPTH-1:0][13:0] queue;
  logic [1:0]             head;
  logic [1:0]             tail;
  logic [2:0]             count;
  logic                   pop;

  // MACRO PORT
  logic        ram_en;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  // SEQUENCING
  stage_t     stage;
  logic [7:0] op_word;
  logic [5:0] op_bit;
  logic       read_pending;
  logic [7:0] read_word;
  logic       read_half;
  logic       clear_pending;
  logic       sweep_active;
  logic       sweep_for_clear;
  logic [7:0] sweep_addr;
  logic       sweep_start;
  logic       read_go;

  dtu_sram_256x64 u_ram (
    .clk(clk),
    .en(ram_en),
    .wr_en(ram_write),
    .addr(ram_addr),
    .wr_data(ram_wdata),
    .rd_data(ram_rdata)
  );

  // A push arrives one cycle after the lookup that was allowed by full, so full
  // counts that push too. A pending register read stops new pushes, so that it
  // sees every bit queued before it.
  assign full = (count == 3'(DEPTH)) || ((count == 3'(DEPTH - 1)) && push) || read_pending
                || clear_pending || sweep_active;

  assign sweep_start = clear_pending && (count == '0) && !push && (stage == STAGE_IDLE) && !sweep_active;
  assign read_go = read_pending && (count == '0) && !push && (stage == STAGE_IDLE) && !sweep_active;
  assign pop = (count != '0) && (stage == STAGE_IDLE) && !sweep_active;

  // MACRO PORT MUX
  always_comb begin
    ram_en = 1'b0;
    ram_write = 1'b0;
    ram_addr = queue[head][13:6];
    ram_wdata = '0;
    if (sweep_active) begin
      ram_en = 1'b1;
      ram_write = 1'b1;
      ram_addr = sweep_addr;
    end else if (stage == STAGE_WRITE) begin
      ram_en = 1'b1;
      ram_write = 1'b1;
      ram_addr = op_word;
      ram_wdata = ram_rdata | (64'd1 << op_bit);
    end else if (read_go) begin
      ram_en = 1'b1;
      ram_addr = read_word;
    end else if (pop) begin
      ram_en = 1'b1;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      stage <= STAGE_IDLE;
      read_pending <= 1'b0;
      read_done <= 1'b0;
      clear_pending <= 1'b0;
      clear_done <= 1'b0;
      sweep_active <= 1'b1;
      sweep_for_clear <= 1'b0;
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else begin
      read_done <= 1'b0;
      clear_done <= 1'b0;

      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);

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
          if (read_go) begin
            stage <= STAGE_READ;
          end else if (pop) begin
            stage <= STAGE_WRITE;
          end
        end
        STAGE_READ: begin
          stage <= STAGE_IDLE;
          read_done <= 1'b1;
        end
        default: begin
          stage <= STAGE_IDLE;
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
    if (push) begin
      queue[tail] <= push_vpage;
    end

    if (read_start) begin
      read_word <= read_index[8:1];
      read_half <= read_index[0];
    end

    if (pop) begin
      op_word <= queue[head][13:6];
      op_bit <= queue[head][5:0];
    end

    if (stage == STAGE_READ) begin
      read_data <= read_half ? ram_rdata[63:32] : ram_rdata[31:0];
    end
  end

endmodule
