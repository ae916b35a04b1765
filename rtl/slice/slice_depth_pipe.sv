// Depth-test stage of the slice pipeline, LANES samples a cycle.
module slice_depth_pipe
  import dtu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // DATA STAGE
  input  logic                data_valid,
  input  logic                data_phase,
  input  logic [6:0]          data_addr,
  input  logic                data_unmapped,
  input  logic                data_forward,   // take the old row from the test register
  input  logic [2:0]          data_func,
  input  logic [SAMPLES-1:0]  data_cover,
  input  logic [ROW_BITS-1:0] data_depth,
  input  logic [ROW_BITS-1:0] data_old,

  // TEST STAGE
  output logic                test_valid,
  output logic [6:0]          test_addr,
  output logic                test_unmapped,
  output logic [ROW_BITS-1:0] test_row,
  output logic [SAMPLES-1:0]  test_pass,

  // PASS RESULT
  output logic                result_valid,
  output logic [SAMPLES-1:0]  result_pass
);

  localparam int PHASES = SAMPLES / LANES;
  localparam int LANE_BITS = LANES * DEPTH_BITS;

  logic [ROW_BITS-1:0]  old_row;
  logic [LANES-1:0]     lane_pass;
  logic [LANE_BITS-1:0] lane_result;
  logic                 last_phase;

  assign old_row = data_forward ? test_row : data_old;
  assign last_phase = (PHASES == 1) | data_phase;

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [DEPTH_BITS-1:0] new_depth;
    logic [DEPTH_BITS-1:0] old_depth;
    logic                  covered;

    if (PHASES == 1) begin : gen_direct
      assign covered = data_cover[l];
      assign new_depth = data_depth[DEPTH_BITS*l +: DEPTH_BITS];
      assign old_depth = old_row[DEPTH_BITS*l +: DEPTH_BITS];
    end else begin : gen_phased
      assign covered = data_phase ? data_cover[LANES+l] : data_cover[l];
      assign new_depth = data_phase ? data_depth[DEPTH_BITS*(LANES+l) +: DEPTH_BITS]
                                    : data_depth[DEPTH_BITS*l +: DEPTH_BITS];
      assign old_depth = data_phase ? old_row[DEPTH_BITS*(LANES+l) +: DEPTH_BITS]
                                    : old_row[DEPTH_BITS*l +: DEPTH_BITS];
    end

    slice_depth_lane u_lane (
      .func(data_func),
      .covered(covered),
      .keep_old(data_unmapped),
      .new_depth(new_depth),
      .old_depth(old_depth),
      .pass(lane_pass[l]),
      .result_depth(lane_result[DEPTH_BITS*l +: DEPTH_BITS])
    );
  end

  // TEST REGISTER
  // Each phase loads its own part of the row. In the second phase the upper part still
  // holds the previous packet, which is what a forwarded old row needs there.
  for (genvar p = 0; p < PHASES; p++) begin : gen_part
    logic                 part_clk;
    logic [LANE_BITS-1:0] part_row;
    logic [LANES-1:0]     part_pass;

    dtu_clock_gate u_part_gate (
      .clk(clk),
      .enable(data_valid & (PHASES == 1 || data_phase == 1'(p))),
      .scan_en(scan_en),
      .gated_clk(part_clk)
    );

    always_ff @(posedge part_clk) begin
      part_row <= lane_result;
      part_pass <= lane_pass;
    end

    assign test_row[LANE_BITS*p +: LANE_BITS] = part_row;
    assign test_pass[LANES*p +: LANES] = part_pass;

    if (p == PHASES - 1) begin : gen_last
      always_ff @(posedge part_clk) begin
        test_addr <= data_addr;
        test_unmapped <= data_unmapped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= data_valid & last_phase;
    end
  end

  // PASS RESULT
  // With two phases the mask leaves straight from the lanes, so the pass latency does not
  // grow with the second phase.
  if (PHASES == 1) begin : gen_result_direct
    assign result_valid = test_valid;
    assign result_pass = test_pass;
  end else begin : gen_result_phased
    assign result_valid = data_valid & data_phase;
    assign result_pass = {lane_pass, test_pass[LANES-1:0]};
  end

endmodule
