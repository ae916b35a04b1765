`timescale 1ns / 1ps

module fourstate_tb;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // DUT PORTS
  reg          frag_valid [0:3];
  wire         frag_ready [0:3];
  reg  [255:0] frag_depth [0:3];
  reg  [7:0]   frag_cover [0:3];
  reg  [2:0]   frag_func [0:3];
  reg  [21:0]  frag_tile [0:3];
  reg  [2:0]   frag_row [0:3];
  wire         pass_valid [0:3];
  wire [7:0]   pass_mask [0:3];
  wire         l2_rd_req_valid;
  reg          l2_rd_req_ready = 1'b1;
  wire [39:0]  l2_rd_req_addr;
  wire [2:0]   l2_rd_req_len;
  wire [2:0]   l2_rd_req_id;
  reg          l2_rd_rsp_valid = 1'b0;
  wire         l2_rd_rsp_ready;
  reg  [255:0] l2_rd_rsp_data = 256'd0;
  reg  [2:0]   l2_rd_rsp_id = 3'd0;
  reg          l2_rd_rsp_last = 1'b0;
  wire         l2_wr_valid;
  reg          l2_wr_ready = 1'b1;
  wire [39:0]  l2_wr_addr;
  wire [255:0] l2_wr_data;
  wire [31:0]  l2_wr_strb;
  wire         l2_wr_last;
  reg          reg_req = 1'b0;
  wire         reg_ack;
  reg          reg_write = 1'b0;
  reg  [11:0]  reg_addr = 12'd0;
  reg  [31:0]  reg_wdata = 32'd0;
  wire [31:0]  reg_rdata;
  wire [18:0]  scan_out;

  integer s;
  initial begin
    for (s = 0; s < 4; s = s + 1) begin
      frag_valid[s] = 1'b0;
      frag_depth[s] = 256'd0;
      frag_cover[s] = 8'd0;
      frag_func[s] = 3'd0;
      frag_tile[s] = 22'd0;
      frag_row[s] = 3'd0;
    end
  end

  dtu_top dut (
    .frag0_valid(frag_valid[0]), .frag0_ready(frag_ready[0]), .frag0_depth(frag_depth[0]),
    .frag0_cover(frag_cover[0]), .frag0_func(frag_func[0]), .frag0_tile(frag_tile[0]), .frag0_row(frag_row[0]),
    .pass0_valid(pass_valid[0]), .pass0_mask(pass_mask[0]),
    .frag1_valid(frag_valid[1]), .frag1_ready(frag_ready[1]), .frag1_depth(frag_depth[1]),
    .frag1_cover(frag_cover[1]), .frag1_func(frag_func[1]), .frag1_tile(frag_tile[1]), .frag1_row(frag_row[1]),
    .pass1_valid(pass_valid[1]), .pass1_mask(pass_mask[1]),
    .frag2_valid(frag_valid[2]), .frag2_ready(frag_ready[2]), .frag2_depth(frag_depth[2]),
    .frag2_cover(frag_cover[2]), .frag2_func(frag_func[2]), .frag2_tile(frag_tile[2]), .frag2_row(frag_row[2]),
    .pass2_valid(pass_valid[2]), .pass2_mask(pass_mask[2]),
    .frag3_valid(frag_valid[3]), .frag3_ready(frag_ready[3]), .frag3_depth(frag_depth[3]),
    .frag3_cover(frag_cover[3]), .frag3_func(frag_func[3]), .frag3_tile(frag_tile[3]), .frag3_row(frag_row[3]),
    .pass3_valid(pass_valid[3]), .pass3_mask(pass_mask[3]),
    .l2_rd_req_valid(l2_rd_req_valid), .l2_rd_req_ready(l2_rd_req_ready), .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_len(l2_rd_req_len), .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_rsp_valid(l2_rd_rsp_valid), .l2_rd_rsp_ready(l2_rd_rsp_ready), .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_rd_rsp_id(l2_rd_rsp_id), .l2_rd_rsp_last(l2_rd_rsp_last),
    .l2_wr_valid(l2_wr_valid), .l2_wr_ready(l2_wr_ready), .l2_wr_addr(l2_wr_addr), .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb), .l2_wr_last(l2_wr_last),
    .core_clk(core_clk), .core_rst_n(core_rst_n), .reg_clk(reg_clk), .reg_rst_n(reg_rst_n),
    .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0), .scan_in(19'd0), .scan_out(scan_out)
  );

  // L2 RESPONDER
  // Requests are answered in order, four cycles after they are taken. Walks find every page mapped.
  reg  [39:0] queue_addr [0:15];
  reg  [2:0]  queue_len [0:15];
  reg  [2:0]  queue_id [0:15];
  integer     queue_head = 0;
  integer     queue_tail = 0;
  integer     beat = 0;
  integer     wait_cycles = 0;
  integer     k;

  function [255:0] response_row(input [39:0] addr, input [2:0] id);
    reg [255:0] row;
    integer j;
    begin
      for (j = 0; j < 8; j = j + 1) begin
        if (id == 3'd4) row[32*j +: 32] = {4'hA, addr[16:5], 5'd0, j[2:0], 8'h01};
        else row[32*j +: 32] = {9'h07E, addr[12:5], j[2:0], 12'h000};
      end
      response_row = row;
    end
  endfunction

  always @(posedge core_clk) begin
    if (l2_rd_req_valid && l2_rd_req_ready && core_rst_n) begin
      queue_addr[queue_tail % 16] <= l2_rd_req_addr;
      queue_len[queue_tail % 16] <= l2_rd_req_len;
      queue_id[queue_tail % 16] <= l2_rd_req_id;
      queue_tail <= queue_tail + 1;
    end
    if (l2_rd_rsp_valid && l2_rd_rsp_ready) begin
      if (l2_rd_rsp_last) begin
        queue_head <= queue_head + 1;
        beat <= 0;
        wait_cycles <= 0;
      end else begin
        beat <= beat + 1;
      end
      l2_rd_rsp_valid <= 1'b0;
    end else if (!l2_rd_rsp_valid && queue_head != queue_tail) begin
      if (wait_cycles < 4) begin
        wait_cycles <= wait_cycles + 1;
      end else begin
        l2_rd_rsp_valid <= 1'b1;
        l2_rd_rsp_id <= queue_id[queue_head % 16];
        l2_rd_rsp_data <= response_row(queue_addr[queue_head % 16] + 32 * beat, queue_id[queue_head % 16]);
        l2_rd_rsp_last <= (beat == queue_len[queue_head % 16]);
      end
    end
  end

  // REGISTER HOST
  reg [31:0] read_data;

  task automatic reg_access(input write, input [11:0] addr, input [31:0] data);
    integer waited;
    begin
      @(posedge reg_clk);
      reg_write <= write;
      reg_addr <= addr;
      reg_wdata <= data;
      reg_req <= 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 300) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      read_data = reg_rdata;
      reg_req <= 1'b0;
      while (reg_ack !== 1'b0 && waited < 300) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (waited >= 300) begin
        check_control("register");
        fail_now("register access never completed");
      end
    end
  endtask

  // X CHECK
  reg checking = 1'b0;
  integer failures = 0;

  task fail_now(input [8*64-1:0] text);
    begin
      $display("FOURSTATE FAIL: %0s", text);
      $finish;
    end
  endtask

  task automatic check_control(input [8*64-1:0] where);
    reg [15:0] control;
    integer j;
    begin
      control = {frag_ready[0], frag_ready[1], frag_ready[2], frag_ready[3], pass_valid[0], pass_valid[1],
                 pass_valid[2], pass_valid[3], l2_rd_req_valid, l2_rd_rsp_ready, l2_wr_valid, l2_wr_last, reg_ack,
                 3'b000};
      if (^control === 1'bx) begin
        failures = failures + 1;
        if (failures <= 10)
          $display("X at %0t ns (%0s): frag_ready %b%b%b%b pass_valid %b%b%b%b rd_req_valid %b rd_rsp_ready %b wr_valid %b wr_last %b reg_ack %b",
                   $time, where, control[15], control[14], control[13], control[12], control[11], control[10],
                   control[9], control[8], control[7], control[6], control[5], control[4], control[3]);
      end
      for (j = 0; j < 4; j = j + 1) begin
        if (pass_valid[j] === 1'b1 && ^pass_mask[j] === 1'bx) begin
          failures = failures + 1;
          if (failures <= 10) $display("X at %0t ns: pass%0d_mask %b while pass%0d_valid", $time, j, pass_mask[j], j);
        end
      end
      if (failures >= 50) begin
        $display("FOURSTATE FAIL (%0d findings, stopped at %0t ns)", failures, $time);
        $finish;
      end
    end
  endtask

  always @(negedge core_clk) if (checking) check_control("core_clk");
  always @(negedge reg_clk) if (checking) check_control("reg_clk");

  // PORTS IN RESET
  // From the first edge, the handshake outputs of the core ports read 0 while core_rst_n is low and for two core_clk
  // edges after it rises, and reg_ack reads 0 while reg_rst_n is low. They are judged half a cycle after each edge.
  localparam PORT_OPEN_EDGES = 2;
  integer core_edges = 0;
  integer reg_edges = 0;
  integer edges_after_rise = 0;
  integer port_findings = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (!core_rst_n) edges_after_rise = 0;
    else if (edges_after_rise < PORT_OPEN_EDGES) edges_after_rise = edges_after_rise + 1;
  end

  always @(posedge reg_clk) reg_edges = reg_edges + 1;

  always @(negedge core_clk) begin
    if (core_edges > 0 && (!core_rst_n || edges_after_rise < PORT_OPEN_EDGES)) begin
      if ({frag_ready[0], frag_ready[1], frag_ready[2], frag_ready[3], pass_valid[0], pass_valid[1], pass_valid[2],
           pass_valid[3], l2_rd_req_valid, l2_wr_valid} !== 10'd0) begin
        failures = failures + 1;
        port_findings = port_findings + 1;
        if (port_findings <= 10)
          $display("port open at %0d ns in core reset: frag_ready %b%b%b%b pass_valid %b%b%b%b rd_req_valid %b wr_valid %b",
                   $time, frag_ready[0], frag_ready[1], frag_ready[2], frag_ready[3], pass_valid[0], pass_valid[1],
                   pass_valid[2], pass_valid[3], l2_rd_req_valid, l2_wr_valid);
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reg_edges > 0 && !reg_rst_n && reg_ack !== 1'b0) begin
      failures = failures + 1;
      port_findings = port_findings + 1;
      if (port_findings <= 10) $display("reg_ack %b at %0d ns in register reset", reg_ack, $time);
    end
  end

  // TRAFFIC
  integer sent [0:3];
  integer passes = 0;
  integer n;

  always @(posedge core_clk) begin
    for (k = 0; k < 4; k = k + 1) begin
      if (checking && pass_valid[k] === 1'b1) passes = passes + 1;
    end
  end

  task automatic send_packet(input integer slice, input integer index);
    begin
      @(posedge core_clk);
      frag_valid[slice] <= 1'b1;
      frag_tile[slice] <= {14'd5 + index[5:4], index[1:0], 2'd0, index[3:2], slice[1:0]};
      frag_row[slice] <= index[2:0];
      frag_func[slice] <= (index % 3 == 0) ? 3'd7 : 3'd1;
      frag_cover[slice] <= 8'hFF;
      frag_depth[slice] <= {8{9'h07D, index[10:0], 12'h5A5}};
      @(posedge core_clk);
      while (frag_ready[slice] !== 1'b1) @(posedge core_clk);
      frag_valid[slice] <= 1'b0;
    end
  endtask

  // SEQUENCE
  initial begin
    for (k = 0; k < 4; k = k + 1) sent[k] = 0;

    // both resets from time zero, each for its minimum length
    fork
      begin
        #82.0;
        reg_rst_n = 1'b1;
      end
      begin
        #299.8;
        core_rst_n = 1'b1;
      end
    join

    // the sweep has ended once STATUS bit 0 reads 1
    read_data = 32'd0;
    n = 0;
    while (read_data[0] !== 1'b1 && n < 100) begin
      reg_access(1'b0, 12'h004, 32'd0);
      n = n + 1;
    end
    if (read_data[0] !== 1'b1) fail_now("STATUS bit 0 never read 1 after the resets");
    checking = 1'b1;
    $display("checking from %0t ns", $time);

    // light traffic on every slice, then a flush and some register reads
    for (n = 0; n < 24; n = n + 1) begin
      fork
        send_packet(0, n);
        send_packet(1, n + 1);
        send_packet(2, n + 2);
        send_packet(3, n + 3);
      join
      repeat (20) @(posedge core_clk);
    end
    reg_access(1'b1, 12'h010, 32'd1);
    reg_access(1'b0, 12'h020, 32'd0);
    reg_access(1'b1, 12'h014, 32'd0);
    reg_access(1'b0, 12'h018, 32'd0);
    reg_access(1'b0, 12'h024, 32'd0);
    repeat (500) @(posedge core_clk);

    if (passes != 96) begin
      failures = failures + 1;
      $display("%0d pass masks for 96 packets", passes);
    end
    if (failures == 0) $display("FOURSTATE PASS (%0d packets, checked until %0t ns)", passes, $time);
    else $display("FOURSTATE FAIL (%0d findings)", failures);
    $finish;
  end

  initial begin
    #20000;
    fail_now("watchdog");
  end

endmodule
