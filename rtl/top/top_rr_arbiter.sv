// Round-robin arbiter whose priority rotates past the last grant.
module top_rr_arbiter #(
  parameter int N = 4,
  localparam int W = $clog2(N)
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [W-1:0] grant_index
);

  logic [W-1:0] last;

  // SEARCH FROM LAST GRANT
  always_comb begin
    grant_index = '0;
    for (int offset = N; offset >= 1; offset--) begin
      int candidate;
      candidate = int'(last) + offset;
      if (candidate >= N) begin
        candidate = candidate - N;
      end
      if (request[candidate]) begin
        grant_index = W'(candidate);
      end
    end
  end

  // POINTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= W'(N - 1);
    end else if (advance && (request != '0)) begin
      last <= grant_index;
    end
  end

endmodule
