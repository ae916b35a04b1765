// Fragment intake with pin reversal, port registers and a two-entry skid buffer.
module slice_frag_in
  import dtu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_reverse,

  // PINS
  input  logic                       frag_valid,
  output logic                       frag_ready,
  input  logic [FRAG_GROUP_BITS-1:0] frag_group,

  // INTAKE CONTROL
  input  logic                       intake_stop,   // command offered or hold, acts on the next edge
  input  logic                       intake_block,  // command taken or running

  // TO THE TAG STAGE
  output logic                       out_valid,
  output logic [FRAG_GROUP_BITS-1:0] out_packet,
  input  logic                       out_take,
  output logic                       empty
);

  localparam int PHASES = SAMPLES / LANES;

  logic                       ready_q;
  // verilator lint_off SYNCASYNCNET
  logic                       accept;       // also the port gate enable
  // verilator lint_on SYNCASYNCNET
  logic [FRAG_GROUP_BITS-1:0] group_in;

  // PIN ORDER
  always_comb begin
    for (int k = 0; k < FRAG_GROUP_BITS; k++) begin
      group_in[k] = cfg_reverse ? frag_group[FRAG_GROUP_BITS-1-k] : frag_group[k];
    end
  end

  // Ready leaves straight from its register, because the top drives it to a pin with a
  // short output budget. A stop request therefore takes effect one edge later, and the skid
  // buffer keeps room for the one packet that can still arrive.
  assign frag_ready = ready_q;
  assign accept = frag_valid & frag_ready;

  // PORT REGISTER
  logic                       port_valid;
  logic [FRAG_GROUP_BITS-1:0] port_packet;
  logic                       port_clk;

  dtu_clock_gate u_port_gate (
    .clk(clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_packet <= group_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= accept;
    end
  end

  // SKID BUFFER
  logic [FRAG_GROUP_BITS-1:0] skid_packet [2];
  logic [1:0]                 skid_count;
  logic                       skid_write_ptr;
  logic                       skid_read_ptr;
  logic                       skid_push;
  logic                       skid_pop;
  logic [1:0]                 skid_count_next;

  assign out_valid = (skid_count != 2'd0) | port_valid;
  assign out_packet = (skid_count != 2'd0) ? skid_packet[skid_read_ptr] : port_packet;
  assign skid_pop = out_take & (skid_count != 2'd0);
  assign skid_push = port_valid & ~(out_take & (skid_count == 2'd0));
  assign empty = ~port_valid & (skid_count == 2'd0);

  always_comb begin
    skid_count_next = skid_count;
    if (skid_push & ~skid_pop) begin
      skid_count_next = skid_count + 2'd1;
    end else if (skid_pop & ~skid_push) begin
      skid_count_next = skid_count - 2'd1;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_skid
    logic entry_clk;

    dtu_clock_gate u_entry_gate (
      .clk(clk),
      .enable(skid_push & (skid_write_ptr == 1'(e))),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    logic [FRAG_GROUP_BITS-1:0] entry_packet;

    always_ff @(posedge entry_clk) begin
      entry_packet <= port_packet;
    end

    assign skid_packet[e] = entry_packet;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_write_ptr <= 1'b0;
      skid_read_ptr <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write_ptr <= ~skid_write_ptr;
      end
      if (skid_pop) begin
        skid_read_ptr <= ~skid_read_ptr;
      end
    end
  end

  // READY
  // Ready is kept only while every packet already inside the port register and the skid
  // buffer, plus one more accepted on the next edge, fits into the skid buffer.
  logic ready_next;

  always_comb begin
    ready_next = ({1'b0, skid_count_next} + {2'b00, accept}) <= 3'd1;
    if (intake_block | intake_stop) begin
      ready_next = 1'b0;
    end
    if (PHASES > 1 && accept) begin
      ready_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

`ifndef SYNTHESIS
  // SKID OVERFLOW
  // Armed once rst_n has been low for 16 edges. At power-on the top's reset
  // tree starts random and can give the slice a few low edges some 250
  // cycles before the real reset, with random state and inputs after them.
  int   reset_low_edges = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_low_edges <= rst_n ? 0 : reset_low_edges + 1;
    if (!rst_n && reset_low_edges >= 15) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(skid_push && !skid_pop && skid_count == 2'd2));
    end
  end
`endif

endmodule
