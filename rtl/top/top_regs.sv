// Register port: reg_clk handshake, core registers and command sequencing.
module top_regs
  import dtu_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_up,
  input  logic        reg_req,
  input  logic        reg_write,
  // Bits 1:0 of the byte address are ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain,
  output logic [31:0] pt_base,
  output logic [31:0] clear_depth,
  input  logic        sweep_done,
  input  logic        walk_start,

  output logic [3:0]  cmd_valid,
  input  logic [3:0]  cmd_ready,
  output logic [1:0]  cmd_op,
  output logic [13:0] cmd_vpage,
  input  logic [3:0]  cmd_done,
  output logic        cmd_hold,

  output logic        inval_start,
  output logic        inval_all,
  output logic [13:0] inval_vpage,
  input  logic        inval_done,

  output logic        res_clear_start,
  input  logic        res_clear_done,
  output logic        res_read_start,
  output logic [8:0]  res_index,
  input  logic        res_read_done,
  input  logic [31:0] res_read_data,

  output logic        bnd_clear_start,
  input  logic        bnd_clear_done,
  output logic        bnd_read_start,
  output logic [13:0] bnd_index,
  input  logic        bnd_read_done,
  input  logic [15:0] bnd_read_data,

  input  logic [3:0]  tile_due,
  input  logic [3:0]  tile_written,
  input  logic [3:0]  zr_held,
  input  logic [3:0]  zr_taken,
  input  logic        bnd_pipe_idle
);

  typedef enum logic [1:0] {
    HOST_IDLE,
    HOST_WAIT,
    HOST_DONE
  } host_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_ACCESS,
    CORE_ACK
  } core_state_t;

  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_XLAT,
    SEQ_SLICES,
    SEQ_SETTLE,
    SEQ_RESIDENCY,
    SEQ_BOUNDS
  } seq_state_t;

  // HANDSHAKE LEVELS
  logic request_level;
  logic request_seen;
  logic busy_level;
  logic busy_seen;
  logic ack_level;
  logic ack_seen;

  // HOST SIDE
  host_state_t host_state;
  logic        host_write;
  logic [9:0]  host_word;
  logic [31:0] host_wdata;
  logic        host_take;

  // CORE SIDE
  core_state_t core_state;
  logic        access_start;
  logic        access_end;
  logic [31:0] core_rdata;
  logic [31:0] read_value;
  logic [31:0] walk_count;
  logic        is_command;

  // COMMAND SEQUENCER
  seq_state_t  seq_state;
  logic [2:0]  seq_code;
  logic [3:0]  slices_done;
  logic [3:0]  slices_done_next;
  logic        command_end;

  // WRITE-BACKS AND REDUCTIONS DUE
  logic [3:0]  tile_wait;
  logic [3:0]  zr_wait;
  logic        settled;

  // ------------------------------------------------------------------
  // REG_CLK DOMAIN

  dtu_sync #(.WIDTH(2)) u_sync_core (
    .clk(reg_clk),
    .async_in({busy_level, ack_level}),
    .sync_out({busy_seen, ack_seen})
  );

  assign host_take = (host_state == HOST_IDLE) && reg_req && !busy_seen && !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      host_state <= HOST_IDLE;
      request_level <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (host_state)
        HOST_IDLE: begin
          if (host_take) begin
            request_level <= 1'b1;
            host_state <= HOST_WAIT;
          end
        end
        // The core reset, seen directly in reg_clk, closes the window in which
        // an acknowledge raised just before the reset is still in the synchroniser.
        HOST_WAIT: begin
          if (ack_seen && core_up) begin
            request_level <= 1'b0;
            reg_ack <= 1'b1;
            host_state <= HOST_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack <= 1'b0;
            host_state <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  // The access fields stay unchanged until the core has dropped its busy
  // level, so the core reads them directly once it has seen the request.
  always_ff @(posedge reg_clk) begin
    if (host_take) begin
      host_write <= reg_write;
      host_word <= reg_addr[11:2];
      host_wdata <= reg_wdata;
    end

    if ((host_state == HOST_WAIT) && ack_seen && core_up) begin
      reg_rdata <= (host_word == REG_ID[11:2]) ? ID_VALUE : core_rdata;
    end
  end

  // ------------------------------------------------------------------
  // CORE_CLK DOMAIN

  dtu_sync u_sync_request (
    .clk(clk),
    .async_in(request_level),
    .sync_out(request_seen)
  );

  assign is_command = host_write && (host_word == REG_COMMAND[11:2]);

  always_comb begin
    access_end = 1'b0;
    if (core_state == CORE_ACCESS) begin
      if (host_write) begin
        access_end = is_command ? command_end : access_start;
      end else if (host_word == REG_RES_DATA[11:2]) begin
        access_end = res_read_done;
      end else if (host_word == REG_BND_DATA[11:2]) begin
        access_end = bnd_read_done;
      end else begin
        access_end = access_start;
      end
    end
  end

  // No access is taken or acknowledged during the drain, so a register
  // access completes only while the core is out of reset.
  always_ff @(posedge clk) begin
    if (!rst_n || drain) begin
      core_state <= CORE_IDLE;
      busy_level <= 1'b0;
      ack_level <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (request_seen) begin
            busy_level <= 1'b1;
            access_start <= 1'b1;
            core_state <= CORE_ACCESS;
          end
        end
        CORE_ACCESS: begin
          if (access_end) begin
            if (request_seen) begin
              ack_level <= 1'b1;
              core_state <= CORE_ACK;
            end else begin
              busy_level <= 1'b0;
              core_state <= CORE_IDLE;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            ack_level <= 1'b0;
            busy_level <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // READ DATA
  always_comb begin
    case (host_word)
      REG_STATUS[11:2]: read_value = {31'd0, sweep_done};
      REG_PT_BASE[11:2]: read_value = pt_base;
      REG_CLEAR_DEPTH[11:2]: read_value = clear_depth;
      REG_RES_INDEX[11:2]: read_value = {23'd0, res_index};
      REG_RES_DATA[11:2]: read_value = res_read_data;
      REG_BND_INDEX[11:2]: read_value = {18'd0, bnd_index};
      REG_BND_DATA[11:2]: read_value = {16'd0, bnd_read_data};
      REG_WALK_COUNT[11:2]: read_value = walk_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_end && !host_write) begin
      core_rdata <= read_value;
    end
  end

  assign res_read_start = access_start && !host_write && (host_word == REG_RES_DATA[11:2]);
  assign bnd_read_start = access_start && !host_write && (host_word == REG_BND_DATA[11:2]);

  // CORE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pt_base <= '0;
      clear_depth <= CLEAR_DEPTH_RESET;
      res_index <= '0;
      bnd_index <= '0;
      walk_count <= '0;
    end else begin
      if (access_start && host_write) begin
        case (host_word)
          REG_PT_BASE[11:2]: pt_base <= host_wdata;
          REG_CLEAR_DEPTH[11:2]: clear_depth <= host_wdata;
          REG_RES_INDEX[11:2]: res_index <= host_wdata[8:0];
          REG_BND_INDEX[11:2]: bnd_index <= host_wdata[13:0];
          default: ;
        endcase
      end
      if (walk_start) begin
        walk_count <= walk_count + 32'd1;
      end
    end
  end

  // ------------------------------------------------------------------
  // COMMAND SEQUENCER

  assign slices_done_next = slices_done | cmd_done;

  // A slice answers once the top has taken its last write-back and reduction, which the L2 and the bounds may
  // take much later. Its answer marks those two, and the command waits for them alone: the slice takes packets
  // again at once, and the write-backs of those packets would keep the write channel busy under a slow L2.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wait <= '0;
      zr_wait <= '0;
    end else begin
      tile_wait <= (tile_wait | (cmd_done & tile_due)) & ~tile_written;
      zr_wait <= (zr_wait | (cmd_done & zr_held)) & ~zr_taken;
    end
  end

  // A reduction granted before the mark has been written once the bounds pipeline is idle again.
  assign settled = (tile_wait == '0) && (zr_wait == '0) && bnd_pipe_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_code <= '0;
      cmd_valid <= '0;
      cmd_op <= '0;
      cmd_vpage <= '0;
      cmd_hold <= 1'b0;
      slices_done <= '0;
      command_end <= 1'b0;
      inval_start <= 1'b0;
      inval_all <= 1'b0;
      inval_vpage <= '0;
      res_clear_start <= 1'b0;
      bnd_clear_start <= 1'b0;
    end else begin
      command_end <= 1'b0;
      inval_start <= 1'b0;
      res_clear_start <= 1'b0;
      bnd_clear_start <= 1'b0;
      cmd_valid <= cmd_valid & ~cmd_ready;
      slices_done <= slices_done_next;

      case (seq_state)
        SEQ_IDLE: begin
          if (access_start && is_command) begin
            seq_code <= host_wdata[2:0];
            slices_done <= '0;
            case (host_wdata[2:0])
              OP_FLUSH: begin
                cmd_op <= CMD_FLUSH;
                cmd_valid <= '1;
                seq_state <= SEQ_SLICES;
              end
              OP_INVAL_PAGE: begin
                inval_start <= 1'b1;
                inval_all <= 1'b0;
                inval_vpage <= host_wdata[29:16];
                seq_state <= SEQ_XLAT;
              end
              OP_INVAL_ALL: begin
                inval_start <= 1'b1;
                inval_all <= 1'b1;
                seq_state <= SEQ_XLAT;
              end
              OP_CLEAR_RES: begin
                cmd_hold <= 1'b1;
                cmd_op <= CMD_FLUSH_INVAL;
                cmd_valid <= '1;
                seq_state <= SEQ_SLICES;
              end
              OP_CLEAR_BND: begin
                bnd_clear_start <= 1'b1;
                seq_state <= SEQ_BOUNDS;
              end
              default: begin
                command_end <= 1'b1;
              end
            endcase
          end
        end
        SEQ_XLAT: begin
          if (inval_done) begin
            slices_done <= '0;
            cmd_op <= inval_all ? CMD_INVAL_ALL : CMD_INVAL_PAGE;
            cmd_vpage <= inval_vpage;
            cmd_valid <= '1;
            seq_state <= SEQ_SLICES;
          end
        end
        SEQ_SLICES: begin
          if (slices_done_next == '1) begin
            seq_state <= SEQ_SETTLE;
          end
        end
        SEQ_SETTLE: begin
          if (settled) begin
            if (seq_code == OP_CLEAR_RES) begin
              res_clear_start <= 1'b1;
              seq_state <= SEQ_RESIDENCY;
            end else begin
              command_end <= 1'b1;
              seq_state <= SEQ_IDLE;
            end
          end
        end
        SEQ_RESIDENCY: begin
          if (res_clear_done) begin
            cmd_hold <= 1'b0;
            command_end <= 1'b1;
            seq_state <= SEQ_IDLE;
          end
        end
        default: begin
          if (bnd_clear_done) begin
            command_end <= 1'b1;
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

endmodule
