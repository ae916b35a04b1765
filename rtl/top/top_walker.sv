// Page-table walker, one walk at a time, shared by every slice that waits on its page.
module top_walker (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      pt_base,

  input  logic             lookup_valid,
  input  logic             miss_valid,
  input  logic [1:0]       miss_slice,
  input  logic [13:0]      miss_vpage,
  output logic [3:0]       answer_valid,
  output logic             answer_mapped,
  output logic [23:0]      answer_ppn,

  output logic             fill_valid,
  input  logic             fill_ready,
  output logic [13:0]      fill_vpage,
  output logic             fill_mapped,
  output logic [23:0]      fill_ppn,

  input  logic             stale_valid,
  input  logic             stale_all,
  input  logic [13:0]      stale_vpage,

  output logic             rd_req_valid,
  input  logic             rd_req_ready,
  output logic [39:0]      rd_req_addr,
  input  logic             rd_rsp_valid,
  input  logic [255:0]     rd_rsp_data,

  output logic             walk_start
);

  typedef enum logic [1:0] {
    WALK_IDLE,
    WALK_REQUEST,
    WALK_RESPONSE,
    WALK_FILL
  } walk_state_t;

  // WAITING SLICES
  logic [3:0]       pending;
  logic [3:0][13:0] pending_vpage;
  logic [3:0]       known_match;
  logic [3:0]       candidates;
  logic [1:0]       pick_index;

  // LAST INSTALLED RESULT
  logic        known_valid;
  logic [13:0] known_vpage;
  logic        known_mapped;
  logic [23:0] known_ppn;

  // WALK
  walk_state_t walk_state;
  logic [13:0] walk_vpage;
  logic [34:0] walk_line;
  logic        walk_stale;
  logic        stale_hit;
  logic        restart;
  logic        begin_walk;
  logic        walk_begin;
  logic        line_ready;
  logic [13:0] next_vpage;
  logic        entry_valid;
  logic [23:0] entry_ppn;

  // Misses on the page of the last installed walk are answered from this copy,
  // because a lookup can read the set just before the walk fill writes it.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      known_match[slice] = pending[slice] && known_valid && (pending_vpage[slice] == known_vpage);
    end
  end

  assign candidates = pending & ~known_match;

  top_rr_arbiter #(.N(4)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidates),
    .advance(walk_state == WALK_IDLE),
    .grant_index(pick_index)
  );

  // STALE AND RESTART
  assign stale_hit = stale_valid && (walk_state != WALK_IDLE)
                     && (stale_all || (stale_vpage == walk_vpage));
  assign restart = ((walk_state == WALK_RESPONSE) && rd_rsp_valid && (walk_stale || stale_hit))
                   || ((walk_state == WALK_FILL) && walk_stale);
  assign begin_walk = (walk_state == WALK_IDLE) && (candidates != '0);
  assign walk_begin = begin_walk || restart;
  assign next_vpage = begin_walk ? pending_vpage[pick_index] : walk_vpage;

  assign entry_valid = rd_rsp_data[32 * walk_vpage[2:0]];
  assign entry_ppn = rd_rsp_data[32 * walk_vpage[2:0] + 8 +: 24];

  assign rd_req_valid = (walk_state == WALK_REQUEST) && line_ready;
  assign rd_req_addr = {walk_line, 5'd0};

  assign fill_valid = (walk_state == WALK_FILL) && !walk_stale;
  assign fill_vpage = walk_vpage;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      walk_stale <= 1'b0;
      pending <= '0;
      known_valid <= 1'b0;
      answer_valid <= '0;
      walk_start <= 1'b0;
      line_ready <= 1'b0;
    end else begin
      pending <= (pending & ~known_match)
                 | (miss_valid ? (4'd1 << miss_slice) : 4'd0);
      answer_valid <= known_match;
      walk_start <= walk_begin;
      line_ready <= !walk_begin;

      if (walk_begin) begin
        walk_stale <= 1'b0;
      end else if (stale_hit) begin
        walk_stale <= 1'b1;
      end

      case (walk_state)
        WALK_IDLE: begin
          if (begin_walk) begin
            walk_state <= WALK_REQUEST;
          end
        end
        WALK_REQUEST: begin
          if (rd_req_ready) begin
            walk_state <= WALK_RESPONSE;
          end
        end
        WALK_RESPONSE: begin
          if (restart) begin
            walk_state <= WALK_REQUEST;
          end else if (rd_rsp_valid) begin
            walk_state <= WALK_FILL;
          end
        end
        default: begin
          if (restart) begin
            walk_state <= WALK_REQUEST;
          end else if (fill_ready) begin
            walk_state <= WALK_IDLE;
          end
        end
      endcase

      if (stale_valid) begin
        known_valid <= 1'b0;
      end else if (fill_ready) begin
        known_valid <= 1'b1;
      end
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    // A slice whose lookup hit has nothing pending, so its page is copied on
    // every lookup. This keeps the tag compare off the load enables.
    if (lookup_valid) begin
      pending_vpage[miss_slice] <= miss_vpage;
    end

    if (known_match != '0) begin
      answer_mapped <= known_mapped;
      answer_ppn <= known_ppn;
    end

    // The line address is formed in the cycle after the walk begins, off the
    // arbitration path. PT_BASE is taken at that point.
    if (walk_begin) begin
      walk_vpage <= next_vpage;
    end
    if (!line_ready) begin
      walk_line <= 35'({pt_base, 3'd0} + {26'd0, walk_vpage[13:3]});
    end

    if ((walk_state == WALK_RESPONSE) && rd_rsp_valid) begin
      fill_mapped <= entry_valid;
      fill_ppn <= entry_valid ? entry_ppn : 24'd0;
    end

    if (fill_ready) begin
      known_vpage <= walk_vpage;
      known_mapped <= fill_mapped;
      known_ppn <= fill_ppn;
    end
  end

endmodule
