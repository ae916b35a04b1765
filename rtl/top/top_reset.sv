// Reset synchronisers, port enables, L2 drain and the registered core reset tree.
module top_reset
  import dtu_pkg::*;
#(
  parameter int BRANCHES = 10,
  parameter int DEPTH = 2
) (
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                reg_clk,
  input  logic                reg_rst_n,
  output logic                drain,
  output logic                reg_rst_sync_n,
  output logic                core_rst_reg_n,
  output logic                core_port_en,
  output logic                reg_port_en,
  output logic [BRANCHES-1:0] branch_rst_n
);

  logic       core_seen_n;

  logic [DRAIN_LIMIT-1:0] drain_timer;
  logic                   drain_cut;
  logic       applied;
  logic       apply;
  logic       root_n;

  logic [BRANCHES-1:0][DEPTH-1:0] stages;

  // SYNCHRONISERS
  dtu_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_seen_n)
  );

  dtu_reset_sync u_reg_sync (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .rst_sync_n(reg_rst_sync_n)
  );

  dtu_reset_sync u_core_to_reg_sync (
    .clk(reg_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_rst_reg_n)
  );

  // PORT ENABLES
  // A low reset closes the handshake ports at once, before any clock edge, so that the random state of a power-on
  // presents no transfer. They open two edges after the reset rises, while the reset tree still holds the core.
  dtu_reset_sync_async u_core_port_sync (
    .clk(core_clk),
    .rst_async_n(core_rst_n),
    .rst_sync_n(core_port_en)
  );

  dtu_reset_sync_async u_reg_port_sync (
    .clk(reg_clk),
    .rst_async_n(reg_rst_n),
    .rst_sync_n(reg_port_en)
  );

  // DRAIN
  // The drain lasts the whole 256 cycles, with every read response taken and dropped. A read that the L2 took on
  // the edge of an asynchronous fall may not have been counted here, so no count of outstanding reads can end it.
  // The timer is cleared only while the reset is high, so it cannot hold the core out of reset from a random
  // power-on state. It is a shift register filled with ones rather than a counter: every start state, an unknown
  // one included, reaches the cap within 256 cycles of the reset being seen low.
  assign drain = !core_seen_n;
  assign drain_cut = drain_timer[DRAIN_LIMIT-1];
  assign apply = !core_seen_n && (applied || drain_cut);

  always_ff @(posedge core_clk) begin
    if (core_seen_n) begin
      drain_timer <= '0;
    end else begin
      drain_timer <= {drain_timer[DRAIN_LIMIT-2:0], 1'b1};
    end
    applied <= apply;
    root_n <= !apply;
  end

  // DISTRIBUTION TREE
  always_ff @(posedge core_clk) begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      stages[branch] <= {stages[branch][DEPTH-2:0], root_n};
    end
  end

  always_comb begin
    for (int branch = 0; branch < BRANCHES; branch++) begin
      branch_rst_n[branch] = stages[branch][DEPTH-1];
    end
  end

endmodule
