// Joins two write-back half rows of one slice into a full L2 beat.
module top_wb_join (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [31:0]  wb_tile,
  input  logic [127:0] wb_data,
  input  logic         wb_last,

  output logic         row_full,
  output logic [255:0] row_data,
  output logic [31:0]  row_tile,
  output logic [2:0]   row_index,
  input  logic         row_take,

  input  logic [31:0]  probe_tile,
  output logic         probe_hit
);

  logic [3:0]   beat;
  logic         half_valid;
  logic [127:0] half_data;
  logic [31:0]  half_tile;
  logic         take_low;
  logic         take_high;
  logic         half_next;
  logic         row_next;
  logic [3:0]   beat_next;
  logic         half_clk;
  logic         row_clk;

  // BEAT ORDER
  // Even beats carry bits 127:0 of a row, odd beats bits 255:128.
  assign take_low = wb_valid && wb_ready && !beat[0];
  assign take_high = wb_valid && wb_ready && beat[0];

  assign beat_next = (wb_valid && wb_ready) ? (wb_last ? 4'd0 : beat + 4'd1) : beat;
  assign half_next = take_low || (half_valid && !take_high);
  assign row_next = take_high || (row_full && !row_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      half_valid <= 1'b0;
      row_full <= 1'b0;
      wb_ready <= 1'b0;
    end else begin
      beat <= beat_next;
      half_valid <= half_next;
      row_full <= row_next;
      wb_ready <= beat_next[0] ? !row_next : !half_next;
    end
  end

  // JOIN BUFFERS
  dtu_clock_gate u_half_gate (
    .clk(clk),
    .enable(take_low),
    .scan_en(scan_en),
    .gated_clk(half_clk)
  );

  dtu_clock_gate u_row_gate (
    .clk(clk),
    .enable(take_high),
    .scan_en(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge half_clk) begin
    half_data <= wb_data;
    half_tile <= wb_tile;
  end

  always_ff @(posedge row_clk) begin
    row_data <= {wb_data, half_data};
    row_tile <= wb_tile;
    row_index <= beat[3:1];
  end

  // HAZARD PROBE
  assign probe_hit = (half_valid && (half_tile == probe_tile)) || (row_full && (row_tile == probe_tile));

endmodule
