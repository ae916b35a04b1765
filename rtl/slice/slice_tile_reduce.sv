// Least and greatest depth of a written-back tile in sign-magnitude order.
module slice_tile_reduce
  import dtu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [127:0]          beat_data,
  input  logic                  beat_take,
  input  logic                  beat_last,
  output logic                  done,
  output logic [DEPTH_BITS-1:0] tile_min,
  output logic [DEPTH_BITS-1:0] tile_max
);

  // Depths are compared as unsigned keys: a negative value is inverted, a positive one has
  // its sign bit set, so -NaN is the least key and +NaN the greatest.
  function automatic logic [DEPTH_BITS-1:0] order_key(input logic [DEPTH_BITS-1:0] depth);
    order_key = depth[31] ? ~depth : {1'b1, depth[30:0]};
  endfunction

  function automatic logic [DEPTH_BITS-1:0] key_depth(input logic [DEPTH_BITS-1:0] key);
    key_depth = key[31] ? {1'b0, key[30:0]} : ~key;
  endfunction

  function automatic logic [DEPTH_BITS-1:0] key_min(input logic [DEPTH_BITS-1:0] a,
                                                    input logic [DEPTH_BITS-1:0] b);
    key_min = (a < b) ? a : b;
  endfunction

  function automatic logic [DEPTH_BITS-1:0] key_max(input logic [DEPTH_BITS-1:0] a,
                                                    input logic [DEPTH_BITS-1:0] b);
    key_max = (a < b) ? b : a;
  endfunction

  // BEAT STAGE
  // The six pairs of a beat are compared at once and each bound is taken by a one-hot
  // select, so only one comparator lies between the beat register and this stage.
  // Equal keys may select several depths, which is harmless because they are equal.
  logic [DEPTH_BITS-1:0] key [4];
  logic                  less [4][4];     // key i below key j, for i < j
  logic [3:0]            min_pick;
  logic [3:0]            max_pick;
  logic [DEPTH_BITS-1:0] beat_low;
  logic [DEPTH_BITS-1:0] beat_high;
  logic [DEPTH_BITS-1:0] beat_min;
  logic [DEPTH_BITS-1:0] beat_max;
  logic                  beat_valid;
  logic                  beat_final;
  logic                  beat_clk;

  for (genvar i = 0; i < 4; i++) begin : gen_key
    assign key[i] = order_key(beat_data[DEPTH_BITS*i +: DEPTH_BITS]);
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        less[i][j] = (i < j) && (key[i] < key[j]);
      end
    end

    for (int i = 0; i < 4; i++) begin
      min_pick[i] = 1'b1;
      max_pick[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j > i) begin
          min_pick[i] = min_pick[i] & less[i][j];
          max_pick[i] = max_pick[i] & ~less[i][j];
        end else if (j < i) begin
          min_pick[i] = min_pick[i] & ~less[j][i];
          max_pick[i] = max_pick[i] & less[j][i];
        end
      end
    end

    beat_low = '0;
    beat_high = '0;
    for (int i = 0; i < 4; i++) begin
      beat_low = beat_low | ({DEPTH_BITS{min_pick[i]}} & key[i]);
      beat_high = beat_high | ({DEPTH_BITS{max_pick[i]}} & key[i]);
    end
  end

  dtu_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_take),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_min <= beat_low;
    beat_max <= beat_high;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_final <= 1'b0;
      done <= 1'b0;
    end else begin
      beat_valid <= beat_take;
      beat_final <= beat_take & beat_last;
      done <= beat_valid & beat_final;
    end
  end

  // RUNNING BOUNDS
  logic [DEPTH_BITS-1:0] run_min;
  logic [DEPTH_BITS-1:0] run_max;
  logic                  run_clk;

  dtu_clock_gate u_run_gate (
    .clk(clk),
    .enable(start | beat_valid),
    .scan_en(scan_en),
    .gated_clk(run_clk)
  );

  always_ff @(posedge run_clk) begin
    if (start) begin
      run_min <= '1;
      run_max <= '0;
    end else begin
      run_min <= key_min(run_min, beat_min);
      run_max <= key_max(run_max, beat_max);
    end
  end

  assign tile_min = key_depth(run_min);
  assign tile_max = key_depth(run_max);

endmodule
