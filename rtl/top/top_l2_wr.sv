// L2 write channel: joins write-back beats and sends them as whole bursts.
module top_l2_wr
  import dtu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_en,
  input  logic              scan_en,

  input  logic [3:0]        wb_valid,
  output logic [3:0]        wb_ready,
  input  logic [3:0][31:0]  wb_tile,
  input  logic [3:0][127:0] wb_data,
  input  logic [3:0]        wb_last,

  input  logic [3:0][31:0]  probe_tile,
  output logic [3:0]        probe_hit,

  output logic              l2_wr_valid,
  input  logic              l2_wr_ready,
  output logic [39:0]       l2_wr_addr,
  output logic [255:0]      l2_wr_data,
  output logic [31:0]       l2_wr_strb,
  output logic              l2_wr_last,

  output logic [3:0]        tile_due,
  output logic [3:0]        tile_written
);

  // JOIN BUFFERS
  logic [3:0]        row_full;
  logic [3:0][255:0] row_data;
  logic [3:0][31:0]  row_tile;
  logic [3:0][2:0]   row_index;
  logic [3:0]        row_take;
  logic [3:0]        join_hit;

  // BURST
  logic        burst_open;
  logic [1:0]  burst_slice;
  logic [2:0]  burst_row;
  logic [31:0] burst_tile;
  logic        burst_start;
  logic [1:0]  grant_index;
  logic [1:0]  source;
  logic        beat_valid;
  // The clock-gate model latches its enable, which lint reads as an asynchronous use.
  /* verilator lint_off SYNCASYNCNET */
  logic        load_row;
  /* verilator lint_on SYNCASYNCNET */
  logic        data_clk;

  // WRITE-BACKS IN THE TOP
  logic [3:0]  tile_handed;

  // WRITE-DATA SELECT
  localparam int DATA_GROUPS = 16;
  localparam int GROUP_BITS = 256 / DATA_GROUPS;
  // One copy of the burst's slice for each group of 16 data bits, so that each copy is placed with the
  // multiplexers that it steers. A single select register drove all 256 of them across the channel's pins and
  // missed setup after every reroute.
  logic [DATA_GROUPS-1:0][1:0] data_select;

  for (genvar slice = 0; slice < 4; slice++) begin : g_join
    top_wb_join u_join (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .wb_valid(wb_valid[slice]),
      .wb_ready(wb_ready[slice]),
      .wb_tile(wb_tile[slice]),
      .wb_data(wb_data[slice]),
      .wb_last(wb_last[slice]),
      .row_full(row_full[slice]),
      .row_data(row_data[slice]),
      .row_tile(row_tile[slice]),
      .row_index(row_index[slice]),
      .row_take(row_take[slice]),
      .probe_tile(probe_tile[slice]),
      .probe_hit(join_hit[slice])
    );
  end

  // BURST ARBITRATION
  // A burst is granted one cycle before its first beat loads, so the wide row
  // select comes from a register. The output register loads only when empty,
  // which matches the rate of one row every two cycles from a slice and keeps
  // l2_wr_ready off the load path.
  assign burst_start = !burst_open && !beat_valid && (row_full != '0);

  top_rr_arbiter #(.N(4)) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(row_full),
    .advance(burst_start),
    .grant_index(grant_index)
  );

  assign source = burst_slice;
  assign load_row = burst_open && !beat_valid && row_full[burst_slice];

  always_comb begin
    row_take = '0;
    row_take[source] = load_row;
  end

  // OUTPUT REGISTER
  // The beat is withdrawn while the port is closed, and only what the L2 can see counts as taken.
  assign l2_wr_valid = beat_valid && port_en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      l2_wr_last <= 1'b0;
      burst_open <= 1'b0;
      burst_row <= '0;
    end else begin
      if (load_row) begin
        beat_valid <= 1'b1;
        l2_wr_last <= (burst_row == 3'(ROWS - 1));
        burst_open <= (burst_row != 3'(ROWS - 1));
        burst_row <= burst_row + 3'd1;
      end else if (l2_wr_valid && l2_wr_ready) begin
        beat_valid <= 1'b0;
      end

      if (burst_start) begin
        burst_open <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (burst_start) begin
      burst_slice <= grant_index;
      burst_tile <= row_tile[grant_index];
    end

    if (load_row) begin
      l2_wr_addr <= {row_tile[source], row_index[source], 5'd0};
    end
  end

  // Keep on the block stops synthesis from merging the equal copies into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (burst_start) begin
      data_select <= {DATA_GROUPS{grant_index}};
    end
  end

  // Every beat writes a whole row.
  assign l2_wr_strb = '1;

  dtu_clock_gate u_data_gate (
    .clk(clk),
    .enable(load_row),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int group = 0; group < DATA_GROUPS; group++) begin
      l2_wr_data[group*GROUP_BITS +: GROUP_BITS] <= row_data[data_select[group]][group*GROUP_BITS +: GROUP_BITS];
    end
  end

`ifndef SYNTHESIS
  // SELECT COPIES
  // Armed once rst_n has been low for 16 edges. At power-on the reset tree
  // starts random and can give a few low edges some 250 cycles before the
  // real reset, with random state and inputs after them.
  int   reset_low_edges = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low_edges <= rst_n ? 0 : reset_low_edges + 1;
    if (!rst_n && reset_low_edges >= 15) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen && burst_open) begin
      assert (data_select == {DATA_GROUPS{burst_slice}});
    end
  end

  // ONE WRITE-BACK A SLICE
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert ((tile_handed & tile_due & ~tile_written) == '0);
    end
  end
`endif

  // HAZARD PROBE
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      probe_hit[slice] = join_hit[slice]
                         || ((burst_open || beat_valid) && (burst_slice == 2'(slice))
                             && (burst_tile == probe_tile[slice]));
    end
  end

  // WRITE-BACKS IN THE TOP
  // A slice ends a write-back when the top has taken its last beat, and the L2 may take that burst much later.
  // At most one whole write-back of a slice is in the top: the next one cannot finish before its own burst has
  // started, which waits for the last beat of this one.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      tile_handed[slice] = wb_valid[slice] && wb_ready[slice] && wb_last[slice];
      tile_written[slice] = l2_wr_valid && l2_wr_ready && l2_wr_last && (burst_slice == 2'(slice));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_due <= '0;
    end else begin
      tile_due <= (tile_due | tile_handed) & ~tile_written;
    end
  end

endmodule
