// Two-stage reset synchroniser that asserts without a clock edge and releases on one.
module dtu_reset_sync_async (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  logic stage1;

  // The kit has no scan flop with an asynchronous reset, so these two stages stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1 <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      rst_sync_n <= stage1;
    end
  end

endmodule
