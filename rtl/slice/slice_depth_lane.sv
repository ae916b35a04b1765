// One depth-test lane: IEEE 754 compare of a new against a stored D32 depth.
module slice_depth_lane
  import dtu_pkg::*;
(
  input  logic [2:0]            func,
  input  logic                  covered,
  input  logic                  keep_old,     // unmapped tile, writes dropped
  input  logic [DEPTH_BITS-1:0] new_depth,
  input  logic [DEPTH_BITS-1:0] old_depth,
  output logic                  pass,
  output logic [DEPTH_BITS-1:0] result_depth
);

  logic new_sign;
  logic old_sign;
  logic new_nan;
  logic old_nan;
  logic any_nan;
  logic both_zero;
  logic magnitude_less;
  logic magnitude_equal;
  logic less;
  logic equal;
  logic greater;
  logic test;

  assign new_sign = new_depth[31];
  assign old_sign = old_depth[31];
  assign new_nan = (new_depth[30:23] == 8'hFF) & (new_depth[22:0] != 23'd0);
  assign old_nan = (old_depth[30:23] == 8'hFF) & (old_depth[22:0] != 23'd0);
  assign any_nan = new_nan | old_nan;
  assign both_zero = (new_depth[30:0] == 31'd0) & (old_depth[30:0] == 31'd0);
  assign magnitude_less = new_depth[30:0] < old_depth[30:0];
  assign magnitude_equal = new_depth[30:0] == old_depth[30:0];

  // ORDER
  always_comb begin
    if (both_zero) begin
      less = 1'b0;
    end else if (new_sign != old_sign) begin
      less = new_sign;
    end else if (new_sign) begin
      less = ~magnitude_less & ~magnitude_equal;
    end else begin
      less = magnitude_less;
    end
  end

  assign equal = ~any_nan & (both_zero | (magnitude_equal & (new_sign == old_sign)));
  assign greater = ~any_nan & ~less & ~equal;

  // FUNCTION
  always_comb begin
    case (func)
      FUNC_NEVER:    test = 1'b0;
      FUNC_LESS:     test = ~any_nan & less;
      FUNC_EQUAL:    test = equal;
      FUNC_LEQUAL:   test = (~any_nan & less) | equal;
      FUNC_GREATER:  test = greater;
      FUNC_NOTEQUAL: test = ~equal;
      FUNC_GEQUAL:   test = greater | equal;
      FUNC_ALWAYS:   test = 1'b1;
      default:       test = 1'b0;
    endcase
  end

  assign pass = covered & test;
  assign result_depth = (pass & ~keep_old) ? new_depth : old_depth;

endmodule
