// Tile tags of the slice cache, with a fully associative lookup.
module slice_tile_tags
  import dtu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // LOOKUP
  input  logic [TILE_ADDR_BITS-1:0] lookup_tile,
  output logic                      lookup_hit,
  output logic [3:0]                lookup_slot,

  // SLOT STATE
  output logic [SLOTS-1:0]          slot_valid,
  output logic [SLOTS-1:0]          slot_dirty,
  output logic [SLOTS-1:0]          slot_unmapped,
  input  logic [3:0]                select_slot,
  output logic [TILE_ADDR_BITS-1:0] select_tile,
  output logic [PPN_BITS-1:0]       select_ppn,

  // UPDATES
  input  logic                      fill_en,
  input  logic [3:0]                fill_slot,
  input  logic [TILE_ADDR_BITS-1:0] fill_tile,
  input  logic [PPN_BITS-1:0]       fill_ppn,
  input  logic                      fill_unmapped,
  input  logic                      mark_dirty_en,
  input  logic [3:0]                mark_dirty_slot,
  input  logic                      clean_en,
  input  logic [3:0]                clean_slot,
  input  logic                      drop_page_en,
  input  logic [VPAGE_BITS-1:0]     drop_page,
  input  logic                      drop_all_en
);

  logic [TILE_ADDR_BITS-1:0] slot_tile [SLOTS];
  logic [PPN_BITS-1:0]       slot_ppn [SLOTS];
  logic [SLOTS-1:0]          match;

  // ADDRESS FIELDS
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    logic slot_clk;

    dtu_clock_gate u_slot_gate (
      .clk(clk),
      .enable(fill_en & (fill_slot == 4'(s))),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    logic [TILE_ADDR_BITS-1:0] tile;
    logic [PPN_BITS-1:0]       ppn;

    always_ff @(posedge slot_clk) begin
      tile <= fill_tile;
      ppn <= fill_ppn;
    end

    assign slot_tile[s] = tile;
    assign slot_ppn[s] = ppn;

    assign match[s] = slot_valid[s] & (slot_tile[s] == lookup_tile);
  end

  // LOOKUP
  // At most one slot holds a tile, so the slot number is an OR of the matching indices.
  always_comb begin
    lookup_slot = 4'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (match[s]) begin
        lookup_slot = lookup_slot | 4'(s);
      end
    end
  end

  assign lookup_hit = |match;
  assign select_tile = slot_tile[select_slot];
  assign select_ppn = slot_ppn[select_slot];

  // SLOT FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_dirty <= '0;
      slot_unmapped <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (drop_all_en || (drop_page_en && slot_tile[s][TILE_ADDR_BITS-1:TILE_BITS] == drop_page)) begin
          slot_valid[s] <= 1'b0;
          slot_dirty[s] <= 1'b0;
        end else if (fill_en && fill_slot == 4'(s)) begin
          slot_valid[s] <= 1'b1;
          slot_dirty[s] <= 1'b0;
          slot_unmapped[s] <= fill_unmapped;
        end else if (mark_dirty_en && mark_dirty_slot == 4'(s)) begin
          slot_dirty[s] <= 1'b1;
        end else if (clean_en && clean_slot == 4'(s)) begin
          slot_dirty[s] <= 1'b0;
        end
      end
    end
  end

endmodule
