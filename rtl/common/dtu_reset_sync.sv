// Two-stage synchroniser for an asynchronous active-low reset input.
module dtu_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // The scan flop has no asynchronous reset, so both edges of the reset are synchronised.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = stage2;

endmodule
