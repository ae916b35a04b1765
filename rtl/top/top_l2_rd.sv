// L2 read channel: fill and walk requests, response routing.
module top_l2_rd
  import dtu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             drain,
  input  logic             port_en,
  input  logic             scan_en,

  input  logic [3:0]       fill_req_valid,
  output logic [3:0]       fill_req_ready,
  input  logic [3:0][31:0] fill_req_tile,
  output logic [3:0][31:0] probe_tile,
  input  logic [3:0]       probe_hit,
  output logic [3:0]       fill_valid,
  output logic [255:0]     fill_data,

  input  logic             walk_req_valid,
  output logic             walk_req_ready,
  input  logic [39:0]      walk_req_addr,
  output logic             walk_rsp_valid,

  output logic             l2_rd_req_valid,
  input  logic             l2_rd_req_ready,
  output logic [39:0]      l2_rd_req_addr,
  output logic [2:0]       l2_rd_req_len,
  output logic [2:0]       l2_rd_req_id,
  input  logic             l2_rd_rsp_valid,
  output logic             l2_rd_rsp_ready,
  input  logic [255:0]     l2_rd_rsp_data,
  input  logic [2:0]       l2_rd_rsp_id,
  input  logic             l2_rd_rsp_last
);

  localparam int SOURCES = 5;

  // FILL REQUEST REGISTERS
  logic [3:0]       held;
  logic [3:0][31:0] held_tile;
  logic [3:0]       held_next;
  logic [3:0]       blocked;

  // REQUEST REGISTER
  logic               request_valid;

  // ARBITRATION
  logic [SOURCES-1:0] candidates;
  logic [2:0]         grant_index;
  logic               issue;

  // HANDSHAKES
  logic               accepted;
  logic               response;

  // BROADCAST CLOCK
  logic fill_clk;

  assign probe_tile = held_tile;

  // The write-back probe is registered to keep it off the arbitration path. A new
  // request is blocked in its first cycle, until its own probe result is known.
  assign candidates = {walk_req_valid, held & ~blocked};
  assign issue = !request_valid && !drain && (candidates != '0);
  assign walk_req_ready = issue && (grant_index == L2_ID_WALK);

  top_rr_arbiter #(.N(SOURCES)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(candidates),
    .advance(issue),
    .grant_index(grant_index)
  );

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      held_next[slice] = (held[slice] && !(issue && (grant_index == 3'(slice))))
                         || (fill_req_valid[slice] && fill_req_ready[slice]);
    end
  end

  // The request is withdrawn while the port is closed, and only what the L2 can see counts as accepted.
  assign l2_rd_req_valid = request_valid && port_en;
  assign accepted = l2_rd_req_valid && l2_rd_req_ready;
  assign response = l2_rd_rsp_valid && l2_rd_rsp_ready;

  // REQUEST SIDE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
      blocked <= '1;
      fill_req_ready <= '0;
      request_valid <= 1'b0;
    end else begin
      held <= held_next;
      blocked <= ~held | probe_hit;
      fill_req_ready <= ~held_next;

      if (issue) begin
        request_valid <= 1'b1;
      end else if (accepted) begin
        request_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (fill_req_valid[slice] && fill_req_ready[slice]) begin
        held_tile[slice] <= fill_req_tile[slice];
      end
    end

    if (issue) begin
      l2_rd_req_id <= grant_index;
      if (grant_index == L2_ID_WALK) begin
        l2_rd_req_addr <= walk_req_addr;
        l2_rd_req_len <= 3'd0;
      end else begin
        l2_rd_req_addr <= {held_tile[grant_index[1:0]], 8'd0};
        l2_rd_req_len <= 3'd7;
      end
    end
  end

  // RESPONSE SIDE
  // Beats that arrive during the drain are taken and dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rd_rsp_ready <= 1'b0;
      fill_valid <= '0;
      walk_rsp_valid <= 1'b0;
    end else begin
      l2_rd_rsp_ready <= 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        fill_valid[slice] <= response && !drain && (l2_rd_rsp_id == 3'(slice));
      end
      walk_rsp_valid <= response && !drain && (l2_rd_rsp_id == L2_ID_WALK);
    end
  end

  dtu_clock_gate u_fill_gate (
    .clk(clk),
    .enable(l2_rd_rsp_valid),
    .scan_en(scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_data <= l2_rd_rsp_data;
  end

endmodule
