// Tile rows of the slice cache in four register-file macros.
module slice_tile_store
  import dtu_pkg::*;
(
  input  logic                clk,
  input  logic                rd_en,
  input  logic [6:0]          rd_addr,
  output logic [ROW_BITS-1:0] rd_data,
  input  logic                wr_en,
  input  logic [6:0]          wr_addr,
  input  logic [ROW_BITS-1:0] wr_data,
  input  logic [SAMPLES-1:0]  wr_mask
);

  // Bank k holds samples 2k and 2k+1 of every row.
  for (genvar k = 0; k < SAMPLES / 2; k++) begin : gen_bank
    dtu_sram_128x64 u_sram (
      .clk(clk),
      .rd_en(rd_en),
      .rd_addr(rd_addr),
      .rd_data(rd_data[64*k +: 64]),
      .wr_en(wr_en),
      .wr_addr(wr_addr),
      .wr_data(wr_data[64*k +: 64]),
      .wr_mask({{DEPTH_BITS{wr_mask[2*k+1]}}, {DEPTH_BITS{wr_mask[2*k]}}})
    );
  end

endmodule
