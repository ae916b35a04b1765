`timescale 1ns / 1ps

module dtu_tb;
  import dtu_ref_pkg::*;

  typedef struct {
    logic [13:0]  vpage;
    logic [7:0]   tile;
    logic [2:0]   row;
    logic [2:0]   func;
    logic [7:0]   coverage;
    logic [255:0] depth;
    longint       accept_cycle;
    int           res_gen;
    bit           after_clear;
    bit           check_latency;
  } packet_t;

  // CLOCKS
  real core_period = 1.0;
  real reg_half = 5.0;
  real reg_shift = 0.0;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [63:0] core_cycle = 64'd0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts off the core grid, and reg_shift moves its phase once.
  initial begin
    #3.3;
    forever begin
      reg_clk = 1'b1;
      #(reg_half);
      reg_clk = 1'b0;
      #(reg_half + reg_shift);
      reg_shift = 0.0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 64'd1;

  // DUT PORTS
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         frag_valid [4];
  logic         frag_ready [4];
  logic [255:0] frag_depth [4];
  logic [7:0]   frag_cover [4];
  logic [2:0]   frag_func [4];
  logic [21:0]  frag_tile [4];
  logic [2:0]   frag_row [4];
  logic         pass_valid [4];
  logic [7:0]   pass_mask [4];
  logic         l2_rd_req_valid;
  logic         l2_rd_req_ready;
  logic [39:0]  l2_rd_req_addr;
  logic [2:0]   l2_rd_req_len;
  logic [2:0]   l2_rd_req_id;
  logic         l2_rd_rsp_valid;
  logic         l2_rd_rsp_ready;
  logic [255:0] l2_rd_rsp_data;
  logic [2:0]   l2_rd_rsp_id;
  logic         l2_rd_rsp_last;
  logic         l2_wr_valid;
  logic         l2_wr_ready;
  logic [39:0]  l2_wr_addr;
  logic [255:0] l2_wr_data;
  logic [31:0]  l2_wr_strb;
  logic         l2_wr_last;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = 12'd0;
  logic [31:0]  reg_wdata = 32'd0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic [18:0]  scan_in = 19'd0;
  logic [18:0]  scan_out;

  // Both resets fall just after time zero, ahead of every clock edge. A simulator sees no edge in a low initial
  // value, and an asynchronous reset acts on its level from power-up.
  localparam real RESET_START = 0.05;

  initial begin
    #(RESET_START);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
  end

  initial begin
    for (int s = 0; s < slice_count; s++) begin
      frag_valid[s] = 1'b0;
      frag_depth[s] = 256'd0;
      frag_cover[s] = 8'd0;
      frag_func[s] = 3'd0;
      frag_tile[s] = 22'd0;
      frag_row[s] = 3'd0;
    end
  end

  dtu_top dut (
    .frag0_valid(frag_valid[0]),
    .frag0_ready(frag_ready[0]),
    .frag0_depth(frag_depth[0]),
    .frag0_cover(frag_cover[0]),
    .frag0_func(frag_func[0]),
    .frag0_tile(frag_tile[0]),
    .frag0_row(frag_row[0]),
    .pass0_valid(pass_valid[0]),
    .pass0_mask(pass_mask[0]),
    .frag1_valid(frag_valid[1]),
    .frag1_ready(frag_ready[1]),
    .frag1_depth(frag_depth[1]),
    .frag1_cover(frag_cover[1]),
    .frag1_func(frag_func[1]),
    .frag1_tile(frag_tile[1]),
    .frag1_row(frag_row[1]),
    .pass1_valid(pass_valid[1]),
    .pass1_mask(pass_mask[1]),
    .frag2_valid(frag_valid[2]),
    .frag2_ready(frag_ready[2]),
    .frag2_depth(frag_depth[2]),
    .frag2_cover(frag_cover[2]),
    .frag2_func(frag_func[2]),
    .frag2_tile(frag_tile[2]),
    .frag2_row(frag_row[2]),
    .pass2_valid(pass_valid[2]),
    .pass2_mask(pass_mask[2]),
    .frag3_valid(frag_valid[3]),
    .frag3_ready(frag_ready[3]),
    .frag3_depth(frag_depth[3]),
    .frag3_cover(frag_cover[3]),
    .frag3_func(frag_func[3]),
    .frag3_tile(frag_tile[3]),
    .frag3_row(frag_row[3]),
    .pass3_valid(pass_valid[3]),
    .pass3_mask(pass_mask[3]),
    .l2_rd_req_valid(l2_rd_req_valid),
    .l2_rd_req_ready(l2_rd_req_ready),
    .l2_rd_req_addr(l2_rd_req_addr),
    .l2_rd_req_len(l2_rd_req_len),
    .l2_rd_req_id(l2_rd_req_id),
    .l2_rd_rsp_valid(l2_rd_rsp_valid),
    .l2_rd_rsp_ready(l2_rd_rsp_ready),
    .l2_rd_rsp_data(l2_rd_rsp_data),
    .l2_rd_rsp_id(l2_rd_rsp_id),
    .l2_rd_rsp_last(l2_rd_rsp_last),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_data(l2_wr_data),
    .l2_wr_strb(l2_wr_strb),
    .l2_wr_last(l2_wr_last),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  dtu_l2_model u_l2 (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .cycle(core_cycle),
    .rd_req_valid(l2_rd_req_valid),
    .rd_req_ready(l2_rd_req_ready),
    .rd_req_addr(l2_rd_req_addr),
    .rd_req_len(l2_rd_req_len),
    .rd_req_id(l2_rd_req_id),
    .rd_rsp_valid(l2_rd_rsp_valid),
    .rd_rsp_ready(l2_rd_rsp_ready),
    .rd_rsp_data(l2_rd_rsp_data),
    .rd_rsp_id(l2_rd_rsp_id),
    .rd_rsp_last(l2_rd_rsp_last),
    .wr_valid(l2_wr_valid),
    .wr_ready(l2_wr_ready),
    .wr_addr(l2_wr_addr),
    .wr_data(l2_wr_data),
    .wr_strb(l2_wr_strb),
    .wr_last(l2_wr_last)
  );

  // BENCH STATE
  int slice_count = 4;
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  bit checks_on = 1'b0;
  bit latency_on = 1'b0;
  int valid_pct = 100;
  longint cycle_limit = 400000;

  packet_t send_q [4][$];
  packet_t flight_q [4][$];
  packet_t drive_packet [4];
  packet_t armed_q [4][$];                 // sent in the first cycle after a core reset
  longint accepted [4];
  longint passed [4];

  // translation as pinned by the first packet after an invalidate
  logic [31:0] xlat_entry [logic [13:0]];
  int set_count [logic [7:0]];
  logic [13:0] ppn_owner [logic [23:0]];
  longint walks_expected = 0;
  bit walk_predict = 1'b1;
  logic [31:0] pt_base_model = 32'd0;

  // depth state by physical row
  logic [255:0] model_row [logic [34:0]];
  bit dirty [logic [31:0]];
  longint pending_since [logic [31:0]];

  // clear depth history for unmapped tiles
  logic [31:0] clear_hist [$];
  int clear_committed = 0;
  int unm_start [logic [21:0]];

  // residency
  bit res_must [logic [13:0]];
  bit res_may [logic [13:0]];
  int res_gen = 0;
  bit res_open = 1'b0;

  // page bounds
  int bnd_req_lo [logic [13:0]];
  int bnd_req_hi [logic [13:0]];
  bit bnd_ignore = 1'b1;

  // register host
  bit host_busy = 1'b0;
  bit reg_checks_on = 1'b0;
  longint host_req_cycle = 0;
  longint host_ack_cycle = 0;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = 0;
  bit in_core_reset = 1'b1;

  // longest stretch with no packet accepted on any slice
  longint last_accept = 0;
  longint longest_gap = 0;
  longint gap_end = 0;

  // reactive stimulus
  bit retouch_on = 1'b0;
  int retouch_budget = 0;
  logic [2:0] retouch_row = 3'd0;

  // row versions in the order the packets were taken, with the cycle each packet was taken
  bit versions_on = 1'b0;
  logic [255:0] row_versions [logic [34:0]][$];
  longint version_cycles [logic [34:0]][$];
  longint accept_log [4][$];

  initial begin
    for (int s = 0; s < slice_count; s++) begin
      accepted[s] = 0;
      passed[s] = 0;
    end
    clear_hist.push_back(CLEAR_RESET);
  end

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", core_cycle, text);
  endfunction

  function automatic int total_errors();
    return errors + u_l2.errors;
  endfunction

  task automatic finish_bench();
    repeat (4) @(posedge core_clk);
    $display("bench: test %s, %0d packets accepted, %0d passes, %0d fills, %0d walks, %0d write beats",
             test_name, accepted[0] + accepted[1] + accepted[2] + accepted[3],
             passed[0] + passed[1] + passed[2] + passed[3], u_l2.fills_seen, u_l2.walks_seen, u_l2.beats_seen);
    if (total_errors() == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", total_errors());
    $finish;
  endtask

  initial begin
    longint limit;
    limit = cycle_limit;
    wait (core_cycle > 0);
    while (core_cycle < limit) @(posedge core_clk);
    fail($sformatf("watchdog: run still going after %0d core cycles", limit));
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

  // STIMULUS
  // Kept in a class because Verilator builds class methods once instead of at every call.
  class stimulus;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = next_random(seed);
    endfunction

    function int unsigned below(int unsigned limit);
      state = next_random(state);
      return (limit == 0) ? 0 : int'(state[40:9] % limit);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [31:0] depth();
      int pick;
      pick = below(64);
      if (pick == 0) begin
        case (below(10))
          0: return F_NEG_ZERO;
          1: return F_INF;
          2: return F_NEG_INF;
          3: return F_NAN;
          4: return F_NEG_NAN;
          5: return F_DENORMAL;
          6: return F_Q_HIGH;
          7: return F_Q_LOW;
          8: return 32'hBF00_0000;
          default: return 32'h4000_0000;
        endcase
      end
      if (pick < 8) begin
        case (below(8))
          0: return F_QUARTER;
          1: return F_HALF;
          2: return 32'h3F40_0000;
          3: return F_ONE;
          4: return F_ZERO;
          5: return 32'hBE80_0000;
          6: return 32'hBF00_0000;
          default: return 32'h3E00_0000;
        endcase
      end
      if (pick < 14) return unit_depth(below(65536)) | 32'h8000_0000;
      return unit_depth(below(65536));
    endfunction

    function logic [255:0] row();
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = depth();
      return value;
    endfunction

    // A plane across the row, as a rasterised triangle gives.
    function logic [255:0] plane(int unsigned base, int step);
      logic [255:0] value;
      for (int i = 0; i < 8; i++) value[32*i +: 32] = unit_depth(int'(base) + i * step);
      return value;
    endfunction

    function logic [255:0] workload();
      return plane(3000 + below(59000), int'(below(161)) - 80);
    endfunction

    function logic [2:0] func();
      int pick;
      pick = below(100);
      if (pick < 30) return REF_LESS;
      if (pick < 45) return REF_LEQUAL;
      if (pick < 55) return REF_GREATER;
      if (pick < 65) return REF_GEQUAL;
      if (pick < 75) return REF_EQUAL;
      if (pick < 83) return REF_NOTEQUAL;
      if (pick < 95) return REF_ALWAYS;
      return REF_NEVER;
    endfunction

    function logic [7:0] coverage();
      int pick;
      pick = below(10);
      if (pick < 6) return 8'hFF;
      if (pick == 6) return 8'h00;
      return 8'(below(256));
    endfunction
  endclass

  stimulus gen;

  function automatic int unsigned rand_below(int unsigned limit);
    return gen.below(limit);
  endfunction

  function automatic bit chance(int percent);
    return gen.chance(percent);
  endfunction

  function automatic logic [255:0] random_row();
    return gen.row();
  endfunction

  function automatic logic [255:0] plane_row(int unsigned base, int step);
    return gen.plane(base, step);
  endfunction

  function automatic logic [255:0] flat_row(logic [31:0] depth);
    return {8{depth}};
  endfunction

  // PAGES
  // Mapped pages k < 224 fall in distinct mapping sets, so walks can be predicted.
  function automatic logic [13:0] mapped_page(int k);
    return 14'(k * 8 + (k % 7));
  endfunction

  function automatic logic [13:0] unmapped_page(int k);
    return 14'(16'h0800 + k * 8 + 7);
  endfunction

  function automatic logic [13:0] upper_page(int k);
    return 14'(16'h2000 + k * 8 + (k % 6));
  endfunction

  function automatic logic [7:0] slice_tile(int s, int index);
    return tile_for_slice(s, 8'(index * 4));
  endfunction

  // PACKETS
  function automatic packet_t make_packet(logic [13:0] vpage, logic [7:0] tile, logic [2:0] row, logic [2:0] func,
                                          logic [7:0] coverage, logic [255:0] depth);
    packet_t packet;
    packet.vpage = vpage;
    packet.tile = tile;
    packet.row = row;
    packet.func = func;
    packet.coverage = coverage;
    packet.depth = depth;
    packet.accept_cycle = 0;
    packet.res_gen = 0;
    packet.after_clear = 1'b0;
    packet.check_latency = 1'b0;
    return packet;
  endfunction

  function automatic packet_t random_packet(int s, logic [13:0] vpage, int tiles);
    return make_packet(vpage, slice_tile(s, rand_below(tiles)), 3'(rand_below(8)), gen.func(), gen.coverage(),
                       random_row());
  endfunction

  function automatic void send(int s, packet_t packet);
    send_q[s].push_back(packet);
  endfunction

  function automatic bit page_busy(logic [13:0] vpage);
    for (int s = 0; s < slice_count; s++) begin
      if (frag_valid[s] && drive_packet[s].vpage == vpage) return 1'b1;
      foreach (send_q[s][i]) if (send_q[s][i].vpage == vpage) return 1'b1;
      foreach (flight_q[s][i]) if (flight_q[s][i].vpage == vpage) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit traffic_idle();
    for (int s = 0; s < slice_count; s++) begin
      if (frag_valid[s] || send_q[s].size() > 0 || flight_q[s].size() > 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // TRANSLATION MODEL
  function automatic logic [31:0] pin_translation(logic [13:0] vpage);
    logic [31:0] entry;
    if (xlat_entry.exists(vpage)) return xlat_entry[vpage];
    entry = u_l2.read_pte(pt_base_model, vpage);
    xlat_entry[vpage] = entry;
    walks_expected++;
    if (set_count.exists(vpage[7:0])) set_count[vpage[7:0]]++;
    else set_count[vpage[7:0]] = 1;
    if (set_count[vpage[7:0]] > 4) walk_predict = 1'b0;
    if (pte_mapped(entry)) begin
      u_l2.live_ppn[pte_ppn(entry)] = 1'b1;
      u_l2.known_ppn[pte_ppn(entry)] = 1'b1;
      u_l2.retired_ppn.delete(pte_ppn(entry));
      ppn_owner[pte_ppn(entry)] = vpage;
    end
    return entry;
  endfunction

  // Override the pinned entry of a page whose walk is made to restart.
  function automatic void repin_translation(logic [13:0] vpage, logic [31:0] entry);
    if (xlat_entry.exists(vpage) && pte_mapped(xlat_entry[vpage])) u_l2.live_ppn.delete(pte_ppn(xlat_entry[vpage]));
    xlat_entry[vpage] = entry;
    if (pte_mapped(entry)) begin
      u_l2.live_ppn[pte_ppn(entry)] = 1'b1;
      u_l2.known_ppn[pte_ppn(entry)] = 1'b1;
      ppn_owner[pte_ppn(entry)] = vpage;
    end
  endfunction

  function automatic void drop_translation(logic [13:0] vpage);
    logic [31:0] entry;
    logic [31:0] tiles [$];
    if (!xlat_entry.exists(vpage)) return;
    entry = xlat_entry[vpage];
    if (pte_mapped(entry)) begin
      u_l2.live_ppn.delete(pte_ppn(entry));
      foreach (dirty[ptile]) if (ptile[31:8] == pte_ppn(entry)) tiles.push_back(ptile);
      foreach (tiles[i]) begin
        pending_since[tiles[i]] = core_cycle;
        dirty.delete(tiles[i]);
      end
    end
    set_count[vpage[7:0]]--;
    xlat_entry.delete(vpage);
  endfunction

  function automatic void invalidate_model(bit all, logic [13:0] vpage);
    logic [13:0] pages [$];
    logic [21:0] vtiles [$];
    foreach (xlat_entry[v]) if (all || v == vpage) pages.push_back(v);
    foreach (pages[i]) drop_translation(pages[i]);
    foreach (unm_start[t]) if (all || t[21:8] == vpage) vtiles.push_back(t);
    foreach (vtiles[i]) unm_start.delete(vtiles[i]);
    if (all) begin
      set_count.delete();
      walk_predict = 1'b1;
    end
  endfunction

  // ACCEPTANCE AND PASS CHECK
  function automatic void accept_packet(int s, packet_t packet);
    logic [31:0] entry;
    logic [21:0] vtile;
    packet.accept_cycle = core_cycle;
    packet.res_gen = res_gen;
    packet.after_clear = res_open;
    entry = pin_translation(packet.vpage);
    vtile = {packet.vpage, packet.tile};
    if (!pte_mapped(entry) && !unm_start.exists(vtile)) unm_start[vtile] = clear_committed;
    res_may[packet.vpage] = 1'b1;
    if (longint'(core_cycle) - last_accept > longest_gap) begin
      longest_gap = longint'(core_cycle) - last_accept;
      gap_end = core_cycle;
    end
    last_accept = core_cycle;
    if (versions_on) accept_log[s].push_back(core_cycle);
    flight_q[s].push_back(packet);
    accepted[s]++;
  endfunction

  function automatic void resolve_pending(logic [31:0] ptile);
    int found;
    found = -1;
    foreach (u_l2.fill_log[i]) begin
      if (found < 0 && u_l2.fill_log[i].ptile == ptile && longint'(u_l2.fill_log[i].cycle) > pending_since[ptile])
        found = i;
    end
    if (found < 0) begin
      fail($sformatf("tile %h was dropped but was used again without a fill", ptile));
      for (int r = 0; r < 8; r++) model_row[{ptile, 3'(r)}] = u_l2.read_row({ptile, 3'(r)});
    end else begin
      for (int r = 0; r < 8; r++) model_row[{ptile, 3'(r)}] = u_l2.fill_log[found].rows[256*r +: 256];
    end
    pending_since.delete(ptile);
  endfunction

  function automatic void check_pass(int s, logic [7:0] mask);
    packet_t packet;
    logic [31:0] entry;
    logic [7:0] expected;
    if (flight_q[s].size() == 0) begin
      fail($sformatf("pass pulse on slice %0d with no packet outstanding", s));
      return;
    end
    packet = flight_q[s].pop_front();
    passed[s]++;
    if (latency_on && packet.check_latency && core_cycle - packet.accept_cycle != 6)
      fail($sformatf("slice %0d hit on tile %h returned after %0d cycles, not 6", s, {packet.vpage, packet.tile},
                     core_cycle - packet.accept_cycle));
    if (xlat_entry.exists(packet.vpage)) entry = xlat_entry[packet.vpage];
    else entry = pin_translation(packet.vpage);
    if (!pte_mapped(entry)) begin
      logic [21:0] vtile;
      bit matched;
      int first;
      vtile = {packet.vpage, packet.tile};
      first = unm_start.exists(vtile) ? unm_start[vtile] : clear_committed;
      matched = 1'b0;
      for (int k = first; k < clear_hist.size(); k++) begin
        if (dtu_ref_pkg::pass_mask(packet.func, packet.coverage, packet.depth, flat_row(clear_hist[k])) == mask) matched = 1'b1;
      end
      expected = dtu_ref_pkg::pass_mask(packet.func, packet.coverage, packet.depth, flat_row(clear_hist[clear_hist.size() - 1]));
      if (!matched)
        fail($sformatf("slice %0d unmapped tile %h row %0d func %0d: mask %h, expected %h (clear depth %h)", s, vtile,
                       packet.row, packet.func, mask, expected, clear_hist[clear_hist.size() - 1]));
    end else begin
      logic [31:0] ptile;
      logic [34:0] row_addr;
      logic [255:0] old_row;
      ptile = {pte_ppn(entry), packet.tile};
      row_addr = {ptile, packet.row};
      if (pending_since.exists(ptile)) resolve_pending(ptile);
      if (model_row.exists(row_addr)) old_row = model_row[row_addr];
      else old_row = u_l2.read_row(row_addr);
      expected = dtu_ref_pkg::pass_mask(packet.func, packet.coverage, packet.depth, old_row);
      if (expected != mask)
        fail($sformatf("slice %0d tile %h row %0d func %0d coverage %h: mask %h, expected %h (new %h old %h)", s,
                       {packet.vpage, packet.tile}, packet.row, packet.func, packet.coverage, mask, expected,
                       packet.depth, old_row));
      model_row[row_addr] = row_update(expected, packet.depth, old_row);
      if (expected != 8'd0) dirty[ptile] = 1'b1;
      if (versions_on && expected != 8'd0) begin
        row_versions[row_addr].push_back(model_row[row_addr]);
        version_cycles[row_addr].push_back(packet.accept_cycle);
      end
    end
    if (packet.after_clear && packet.res_gen == res_gen) res_must[packet.vpage] = 1'b1;
  endfunction

  // DRIVERS AND MONITORS
  always @(posedge core_clk) begin
    for (int s = 0; s < slice_count; s++) begin
      bit fire;
      fire = frag_valid[s] && frag_ready[s];
      if (fire) accept_packet(s, drive_packet[s]);
      if (checks_on && pass_valid[s]) check_pass(s, pass_mask[s]);
      if (!core_rst_n) begin
        frag_valid[s] <= 1'b0;
      end else if (fire || !frag_valid[s]) begin
        if (send_q[s].size() > 0 && (valid_pct >= 100 || chance(valid_pct))) begin
          drive_packet[s] = send_q[s].pop_front();
          assert (slice_of(drive_packet[s].tile) == s)
          else $error("bench sent tile %h to slice %0d against the crossbar rule", drive_packet[s].tile, s);
          frag_valid[s] <= 1'b1;
          frag_depth[s] <= drive_packet[s].depth;
          frag_cover[s] <= drive_packet[s].coverage;
          frag_func[s] <= drive_packet[s].func;
          frag_tile[s] <= {drive_packet[s].vpage, drive_packet[s].tile};
          frag_row[s] <= drive_packet[s].row;
        end else begin
          frag_valid[s] <= 1'b0;
        end
      end
    end
  end

  // Outputs must be quiet once the reset has been applied for the rest of its minimum length.
  always @(posedge core_clk) begin
    if (!core_rst_n && core_cycle - core_fall_cycle > DRAIN_CYCLES + 6) begin
      for (int s = 0; s < slice_count; s++) begin
        if (frag_ready[s]) fail($sformatf("frag%0d_ready high in core reset", s));
        if (pass_valid[s]) fail($sformatf("pass%0d_valid high in core reset", s));
      end
      if (l2_rd_req_valid) fail("l2_rd_req_valid high in core reset");
      if (l2_wr_valid) fail("l2_wr_valid high in core reset");
    end
  end

  // PORTS IN RESET
  // At every edge while core_rst_n is low, the first of a power-on included, and for two edges after it rises, no
  // core port offers a transfer. reg_ack stays low at every reg_clk edge while reg_rst_n is low. An edge that meets a
  // fall of the reset still sees the ports as they were.
  localparam int PORT_OPEN_EDGES = 2;
  localparam int PORT_REPORTS = 12;                 // faults of each kind counted and printed
  real core_fall_time = -1.0;
  real core_rise_time = -1.0;
  real core_edge_time = -1.0;
  real reg_fall_time = -1.0;
  longint core_edges = 0;
  int core_edges_after_rise = PORT_OPEN_EDGES + 1;
  int port_faults = 0;
  int ack_faults = 0;

  always @(negedge core_rst_n) core_fall_time = $realtime;

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
    core_edges_after_rise = (core_edge_time == $realtime) ? 1 : 0;
  end

  always @(negedge reg_rst_n) reg_fall_time = $realtime;

  function automatic void port_fault(string port, string when);
    port_faults++;
    if (port_faults <= PORT_REPORTS) fail($sformatf("%s high %s", port, when));
  endfunction

  always @(posedge core_clk) begin
    bit low_before;
    string when;
    core_edges++;
    if (core_edges_after_rise <= PORT_OPEN_EDGES) core_edges_after_rise++;
    low_before = (!core_rst_n && core_fall_time < $realtime) || core_rise_time == $realtime;
    if (low_before || core_edges_after_rise <= PORT_OPEN_EDGES) begin
      if (core_rise_time < 0.0) when = $sformatf("at core_clk edge %0d of the power-on reset", core_edges);
      else if (low_before) when = $sformatf("at a core_clk edge %0d cycles after core_rst_n fell",
                                            core_cycle - core_fall_cycle);
      else when = $sformatf("at core_clk edge %0d after core_rst_n rose", core_edges_after_rise);
      for (int s = 0; s < slice_count; s++) begin
        if (frag_ready[s] != 1'b0) port_fault($sformatf("frag%0d_ready", s), when);
        if (pass_valid[s] != 1'b0) port_fault($sformatf("pass%0d_valid", s), when);
      end
      if (l2_rd_req_valid != 1'b0) port_fault("l2_rd_req_valid", when);
      if (l2_wr_valid != 1'b0) port_fault("l2_wr_valid", when);
    end
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    if (!reg_rst_n && reg_fall_time < $realtime && reg_ack != 1'b0) begin
      ack_faults++;
      if (ack_faults <= PORT_REPORTS) fail("reg_ack high at a reg_clk edge while reg_rst_n is low");
    end
  end

  // Reductions are tracked from the bursts that the L2 accepted.
  always @(posedge core_clk) begin
    while (u_l2.burst_log.size() > 0) begin
      burst_record_t burst;
      burst = u_l2.burst_log.pop_front();
      if (burst.full && !bnd_ignore && ppn_owner.exists(burst.ptile[31:8])) begin
        logic [13:0] vpage;
        int low;
        int high;
        vpage = ppn_owner[burst.ptile[31:8]];
        low = int'(q_code(burst.min_depth));
        high = int'(q_code(burst.max_depth));
        if (!bnd_req_lo.exists(vpage) || low < bnd_req_lo[vpage]) bnd_req_lo[vpage] = low;
        if (!bnd_req_hi.exists(vpage) || high > bnd_req_hi[vpage]) bnd_req_hi[vpage] = high;
      end
    end
  end

  // Re-touch a tile as soon as its write-back is offered, so that its fill meets the write-back.
  always @(posedge core_clk) begin
    while (u_l2.offer_log.size() > 0) begin
      logic [31:0] ptile;
      ptile = u_l2.offer_log.pop_front();
      if (retouch_on && retouch_budget > 0 && ppn_owner.exists(ptile[31:8])) begin
        int s;
        s = slice_of(ptile[7:0]);
        send(s, make_packet(ppn_owner[ptile[31:8]], ptile[7:0], retouch_row, REF_LESS, 8'hFF,
                            flat_row(32'h3E4C_CCCD)));
        retouch_budget--;
      end
    end
  end

  // register port rules
  logic reg_ack_seen = 1'b0;
  logic [31:0] reg_rdata_seen = 32'd0;
  int reg_low_cycles = 0;
  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_low_cycles++;
    else reg_low_cycles = 0;
    if (reg_checks_on) begin
      if (reg_ack && !reg_ack_seen && !reg_req && reg_rst_n) fail("reg_ack rose with no request");
      if (reg_ack && reg_ack_seen && reg_rdata != reg_rdata_seen) fail("reg_rdata changed while reg_ack high");
      if (reg_low_cycles > 3 && reg_ack) fail("reg_ack high during register reset");
    end
    reg_ack_seen = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // REGISTER HOST
  // One process drives the port, so the handshake is built once and callers only post a request.
  bit host_go = 1'b0;
  bit host_done = 1'b0;
  bit host_ok = 1'b0;
  bit host_write = 1'b0;
  logic [11:0] host_addr = 12'd0;
  logic [31:0] host_wdata = 32'd0;
  logic [31:0] host_rdata = 32'd0;
  int host_limit = 1000;

  // A process woken by a clock edge runs before the always blocks of that edge in Verilator, so the port is
  // driven from an always block to keep the host's changes for the next edge.
  logic req_drive = 1'b0;
  logic write_drive = 1'b0;
  logic [11:0] addr_drive = 12'd0;
  logic [31:0] wdata_drive = 32'd0;

  always @(posedge reg_clk) begin
    reg_req <= req_drive;
    reg_write <= write_drive;
    reg_addr <= addr_drive;
    reg_wdata <= wdata_drive;
  end

  initial begin
    forever begin
      int waited;
      bit aborted;
      @(posedge reg_clk);
      if (host_go) begin
        host_ok = 1'b0;
        host_rdata = 32'd0;
        aborted = !reg_rst_n;
        if (!aborted) begin
          write_drive = host_write;
          addr_drive = host_addr;
          wdata_drive = host_wdata;
          req_drive = 1'b1;
          host_req_cycle = core_cycle;
          waited = 0;
          forever begin
            @(posedge reg_clk);
            if (!reg_rst_n) begin
              aborted = 1'b1;
              break;
            end
            if (reg_ack) break;
            waited++;
            if (waited > host_limit) begin
              if (host_write) fail($sformatf("register write of %h not acknowledged", host_addr));
              else fail($sformatf("register read of %h not acknowledged", host_addr));
              $display("BENCH FAIL (register port stalled)");
              $finish;
            end
          end
          req_drive = 1'b0;
        end
        if (!aborted) begin
          host_rdata = reg_rdata;
          host_ack_cycle = core_cycle;
          waited = 0;
          forever begin
            @(posedge reg_clk);
            if (!reg_ack || !reg_rst_n) break;
            waited++;
            if (waited > 200) begin
              fail($sformatf("reg_ack stays high after the request of %h fell", host_addr));
              break;
            end
          end
          host_ok = 1'b1;
        end
        host_go = 1'b0;
        host_done = 1'b1;
      end
    end
  end

  task automatic reg_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input int limit = 1000);
    while (host_busy) @(posedge core_clk);
    host_busy = 1'b1;
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_limit = limit;
    host_done = 1'b0;
    host_go = 1'b1;
    while (!host_done) @(posedge core_clk);
    rdata = host_rdata;
    done = host_ok;
    host_busy = 1'b0;
  endtask

  task automatic reg_write_word(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic reg_read_word(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'd0, data, done);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit done;
    reg_access(1'b0, addr, 32'd0, data, done);
    if (done && data !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
  endtask

  task automatic set_clear_depth(input logic [31:0] value);
    clear_hist.push_back(value);
    reg_write_word(ADDR_CLEAR_DEPTH, value);
    clear_committed = clear_hist.size() - 1;
  endtask

  task automatic set_pt_base(input logic [31:0] value);
    u_l2.pt_bases.push_back(value);
    reg_write_word(ADDR_PT_BASE, value);
    pt_base_model = value;
    u_l2.pt_bases.delete();
    u_l2.pt_bases.push_back(value);
  endtask

  // COMMANDS
  task automatic command_body(input logic [2:0] op, input logic [13:0] vpage, output bit done, input int limit = 20000);
    logic [31:0] unused;
    if (op == CMD_CLEAR_RES) begin
      res_must.delete();
      res_may.delete();
      res_gen++;
      res_open = 1'b0;
    end
    if (op == CMD_CLEAR_BND) begin
      bnd_req_lo.delete();
      bnd_req_hi.delete();
    end
    reg_access(1'b1, ADDR_COMMAND, {2'd0, vpage, 13'd0, op}, unused, done, limit);
    if (!done) return;
    case (op)
      CMD_INVAL_PAGE: invalidate_model(1'b0, vpage);
      CMD_INVAL_ALL: invalidate_model(1'b1, vpage);
      CMD_CLEAR_RES: res_open = 1'b1;
      default: ;
    endcase
  endtask

  task automatic run_command(input logic [2:0] op, input logic [13:0] vpage);
    bit done;
    command(op, vpage, done);
  endtask

  // QUIET POINTS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic quiesce(input int limit = 30000);
    int waited;
    waited = 0;
    while (!traffic_idle()) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        for (int s = 0; s < slice_count; s++)
          fail($sformatf("slice %0d: %0d packets queued, %0d without pass", s, send_q[s].size(), flight_q[s].size()));
        $display("BENCH FAIL (traffic stalled)");
        $finish;
      end
    end
  endtask

  // Compare every known row with the L2 after a flush that had no traffic around it.
  function automatic void adopt_l2(bit all);
    logic [31:0] tiles [$];
    foreach (pending_since[ptile]) tiles.push_back(ptile);
    if (all) foreach (dirty[ptile]) tiles.push_back(ptile);
    foreach (tiles[i]) for (int r = 0; r < 8; r++) model_row[{tiles[i], 3'(r)}] = u_l2.read_row({tiles[i], 3'(r)});
    pending_since.delete();
    dirty.delete();
    u_l2.fill_log.delete();
  endfunction

  function automatic void compare_memory();
    int mismatches;
    mismatches = 0;
    foreach (model_row[row_addr]) begin
      if (!pending_since.exists(row_addr[34:3]) && u_l2.read_row(row_addr) != model_row[row_addr]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("L2 row %h after flush is %h, expected %h", {row_addr, 5'd0}, u_l2.read_row(row_addr),
                         model_row[row_addr]));
      end
    end
    if (mismatches > 4) fail($sformatf("%0d L2 rows differ after flush", mismatches));
  endfunction

  task automatic flush_check_body(input bit twice = 1'b0);
    bit done;
    longint beats;
    logic [31:0] count;
    quiesce();
    command_body(CMD_FLUSH, 14'd0, done);
    if (!done) return;
    beats = u_l2.beats_seen;
    wait_cycles(60);
    if (u_l2.beats_seen != beats) fail("write-back beats reached the L2 after FLUSH was acknowledged");
    compare_memory();
    adopt_l2(1'b0);
    if (twice) begin
      beats = u_l2.beats_seen;
      command_body(CMD_FLUSH, 14'd0, done);
      if (u_l2.beats_seen != beats) fail($sformatf("a second FLUSH wrote %0d beats", u_l2.beats_seen - beats));
    end
    reg_read_word(ADDR_WALK_COUNT, count);
    if (longint'(count) != u_l2.walks_seen)
      fail($sformatf("WALK_COUNT is %0d, the L2 saw %0d walks", count, u_l2.walks_seen));
    if (walk_predict && longint'(count) != walks_expected)
      fail($sformatf("WALK_COUNT is %0d, expected %0d", count, walks_expected));
  endtask

  // BOUNDS AND RESIDENCY CHECKS
  // Every reduction since the last clear was seen as a write-back burst, so the codes are known exactly.
  task automatic check_bounds_body(input logic [13:0] vpage);
    logic [31:0] data;
    logic [31:0] expected;
    expected = BOUNDS_EMPTY;
    if (bnd_req_lo.exists(vpage)) expected = {16'd0, 8'(bnd_req_hi[vpage]), 8'(bnd_req_lo[vpage])};
    reg_write_word(ADDR_BND_INDEX, {18'd0, vpage});
    reg_read_word(ADDR_BND_DATA, data);
    if (data != expected) fail($sformatf("page %h bounds read %h, expected %h", vpage, data, expected));
  endtask

  task automatic check_residency_body(input logic [13:0] vpage);
    logic [31:0] data;
    logic [31:0] must;
    logic [8:0] group;
    group = vpage[13:5];
    reg_write_word(ADDR_RES_INDEX, {23'd0, group});
    for (int k = 0; k < 32; k++) must[k] = res_must.exists({group, 5'(k)});
    reg_read_word(ADDR_RES_DATA, data);
    for (int k = 0; k < 32; k++) begin
      if (must[k] && !data[k]) fail($sformatf("residency of page %h clear after its translation", {group, 5'(k)}));
      if (!res_may.exists({group, 5'(k)}) && data[k])
        fail($sformatf("residency of page %h set with no translation", {group, 5'(k)}));
    end
  endtask

  task automatic check_walks_body(input string what);
    logic [31:0] count;
    reg_read_word(ADDR_WALK_COUNT, count);
    if (longint'(count) != u_l2.walks_seen)
      fail($sformatf("%s: WALK_COUNT is %0d, the L2 saw %0d walks", what, count, u_l2.walks_seen));
    if (walk_predict && longint'(count) != walks_expected)
      fail($sformatf("%s: WALK_COUNT is %0d, expected %0d", what, count, walks_expected));
  endtask

  task automatic wait_sweep_body();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd0;
    while (status[0] == 1'b0) begin
      reg_read_word(ADDR_STATUS, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS bit 0 never set after core reset");
        return;
      end
    end
    if (status[31:1] != 31'd0) fail($sformatf("STATUS reads %h", status));
  endtask

  // RESETS
  function automatic void core_reset_fall();
    core_fall_cycle = core_cycle;
    in_core_reset = 1'b1;
    bnd_ignore = 1'b1;
    res_open = 1'b0;
    for (int s = 0; s < slice_count; s++) send_q[s].delete();
  endfunction

  // Nothing is cached and nothing is in flight once the reset ends, so the L2 holds every depth.
  function automatic void core_reset_release();
    logic [34:0] rows [$];
    core_rise_cycle = core_cycle;
    in_core_reset = 1'b0;
    for (int s = 0; s < slice_count; s++) begin
      flight_q[s].delete();
      send_q[s] = armed_q[s];
      armed_q[s].delete();
    end
    xlat_entry.delete();
    set_count.delete();
    walks_expected = 0;
    walk_predict = 1'b1;
    u_l2.walks_seen = 0;
    u_l2.live_ppn.delete();
    u_l2.power_on = 1'b0;
    u_l2.fill_log.delete();
    pt_base_model = 32'd0;
    u_l2.pt_bases.delete();
    u_l2.pt_bases.push_back(32'd0);
    foreach (model_row[row_addr]) rows.push_back(row_addr);
    foreach (rows[i]) model_row[rows[i]] = u_l2.read_row(rows[i]);
    pending_since.delete();
    dirty.delete();
    clear_hist.push_back(CLEAR_RESET);
    clear_committed = clear_hist.size() - 1;
    unm_start.delete();
    res_must.delete();
    res_may.delete();
    res_gen++;
    res_open = 1'b1;
    bnd_req_lo.delete();
    bnd_req_hi.delete();
    bnd_ignore = 1'b0;
  endfunction

  task automatic core_reset_body(input int cycles = CORE_RESET_CYCLES, input real offset = 0.3);
    @(posedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_reset_fall();
    #(cycles * core_period);
    core_rst_n = 1'b1;
    core_reset_release();
  endtask

  task automatic reg_reset(input int cycles = REG_RESET_CYCLES, input real offset = 2.1);
    @(posedge reg_clk);
    #(offset);
    reg_rst_n = 1'b0;
    #(cycles * reg_half * 2.0);
    reg_rst_n = 1'b1;
  endtask

  // Both resets low from time zero, each released after its minimum length.
  task automatic power_on_reset();
    fork
      begin
        #3.3;
        #(REG_RESET_CYCLES * reg_half * 2.0);
        reg_rst_n = 1'b1;
        repeat (4) @(posedge reg_clk);
        reg_checks_on = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
        core_reset_release();
        checks_on = 1'b1;
      end
    join
  endtask

  // OPERATIONS
  // Long checks run in one process, so that each is built once and callers only post a request.
  localparam int OP_FLUSH = 1;
  localparam int OP_BOUNDS = 2;
  localparam int OP_RESIDENCY = 3;
  localparam int OP_WALKS = 4;
  localparam int OP_SWEEP = 5;
  localparam int OP_COMMAND = 6;
  localparam int OP_CORE_RESET = 7;
  int op_kind = 0;
  logic [31:0] op_arg = 32'd0;
  logic [31:0] op_arg2 = 32'd0;
  string op_text = "";
  bit op_go = 1'b0;
  bit op_done = 1'b0;
  bit op_busy = 1'b0;
  bit op_result = 1'b0;

  initial begin
    forever begin
      while (!op_go) @(posedge core_clk);
      op_result = 1'b1;
      case (op_kind)
        OP_FLUSH: flush_check_body(op_arg[0]);
        OP_BOUNDS: check_bounds_body(op_arg[13:0]);
        OP_RESIDENCY: check_residency_body(op_arg[13:0]);
        OP_WALKS: check_walks_body(op_text);
        OP_SWEEP: wait_sweep_body();
        OP_COMMAND: command_body(op_arg[2:0], op_arg2[13:0], op_result, int'(op_arg[31:8]));
        OP_CORE_RESET: core_reset_body(int'(op_arg), real'(op_arg2) / 1000.0);
        default: fail($sformatf("unknown operation %0d", op_kind));
      endcase
      op_go = 1'b0;
      op_done = 1'b1;
    end
  end

  task automatic operation(input int kind, input logic [31:0] arg, input logic [31:0] arg2, input string text,
                           output bit result);
    while (op_busy) @(posedge core_clk);
    op_busy = 1'b1;
    op_kind = kind;
    op_arg = arg;
    op_arg2 = arg2;
    op_text = text;
    op_done = 1'b0;
    op_go = 1'b1;
    while (!op_done) @(posedge core_clk);
    result = op_result;
    op_busy = 1'b0;
  endtask

  task automatic flush_check(input bit twice = 1'b0);
    bit unused;
    operation(OP_FLUSH, {31'd0, twice}, 32'd0, "", unused);
  endtask

  task automatic check_bounds(input logic [13:0] vpage);
    bit unused;
    operation(OP_BOUNDS, {18'd0, vpage}, 32'd0, "", unused);
  endtask

  task automatic check_residency(input logic [13:0] vpage);
    bit unused;
    operation(OP_RESIDENCY, {18'd0, vpage}, 32'd0, "", unused);
  endtask

  task automatic check_walks(input string what);
    bit unused;
    operation(OP_WALKS, 32'd0, 32'd0, what, unused);
  endtask

  task automatic wait_sweep();
    bit unused;
    operation(OP_SWEEP, 32'd0, 32'd0, "", unused);
  endtask

  task automatic command(input logic [2:0] op, input logic [13:0] vpage, output bit done, input int limit = 20000);
    operation(OP_COMMAND, {limit[23:0], 5'd0, op}, {18'd0, vpage}, "", done);
  endtask

  task automatic core_reset(input int cycles = CORE_RESET_CYCLES, input real offset = 0.3);
    bit unused;
    operation(OP_CORE_RESET, cycles, 32'(int'(offset * 1000.0)), "", unused);
  endtask

  // L2 SETTINGS
  task automatic l2_settings(input int req_ready, input int latency_min, input int latency_max, input int gap,
                             input int wr_ready);
    u_l2.rd_req_ready_pct = req_ready;
    u_l2.rsp_latency_min = latency_min;
    u_l2.rsp_latency_max = latency_max;
    u_l2.rsp_gap_pct = gap;
    u_l2.wr_ready_pct = wr_ready;
  endtask

  // TRAFFIC
  // Each slice gets packets on its own tiles of the given pages.
  task automatic random_traffic(input int count, input logic [13:0] pages [$], input int tiles,
                                input bit [3:0] slices = 4'hF);
    for (int n = 0; n < count; n++) begin
      for (int s = 0; s < slice_count; s++) begin
        if (slices[s]) send(s, random_packet(s, pages[rand_below(pages.size())], tiles));
      end
    end
  endtask

  // Background traffic that avoids locked pages and stops for a core reset.
  bit background_on = 1'b0;
  logic [13:0] background_pages [$];
  bit locked [logic [13:0]];
  int background_tiles = 24;

  always @(posedge core_clk) begin
    if (background_on && core_rst_n && !in_core_reset && background_pages.size() > 0) begin
      for (int s = 0; s < slice_count; s++) begin
        if (send_q[s].size() < 2) begin
          logic [13:0] vpage;
          vpage = background_pages[rand_below(background_pages.size())];
          if (!locked.exists(vpage)) send(s, random_packet(s, vpage, background_tiles));
        end
      end
    end
  end

  task automatic lock_page(input logic [13:0] vpage);
    int waited;
    locked[vpage] = 1'b1;
    waited = 0;
    while (page_busy(vpage)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 20000) begin
        fail($sformatf("packets on page %h never completed", vpage));
        return;
      end
    end
  endtask

  // Stops the background traffic and waits until every packet has its pass mask.
  task automatic stop_background();
    background_on = 1'b0;
    quiesce();
  endtask

  // TEST HELPERS
  function automatic logic [34:0] pte_row(logic [13:0] vpage);
    logic [39:0] byte_addr;
    byte_addr = {pt_base_model, 8'd0} + {24'd0, vpage, 2'd0};
    return byte_addr[39:5];
  endfunction

  task automatic wait_walk(input logic [13:0] vpage, input int mark, input int limit = 5000);
    int waited;
    bit seen;
    waited = 0;
    seen = 1'b0;
    while (!seen) begin
      for (int i = mark; i < u_l2.read_log.size(); i++)
        if (u_l2.read_log[i].id == 3'd4 && u_l2.read_log[i].addr[39:5] == pte_row(vpage)) seen = 1'b1;
      if (!seen) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no page walk for page %h", vpage));
          return;
        end
      end
    end
  endtask

  task automatic wait_fill(input logic [31:0] ptile, input int mark, input int limit = 5000);
    int waited;
    bit seen;
    waited = 0;
    seen = 1'b0;
    while (!seen) begin
      for (int i = mark; i < u_l2.read_log.size(); i++)
        if (u_l2.read_log[i].id != 3'd4 && u_l2.read_log[i].addr[39:8] == ptile) seen = 1'b1;
      if (!seen) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no fill of tile %h", ptile));
          return;
        end
      end
    end
  endtask

  // Writes one row of every given tile of a slice, so every tile is dirty.
  task automatic dirty_tiles(input int s, input logic [13:0] vpage, input int first, input int count,
                             input logic [31:0] depth, input bit all_rows = 1'b0);
    for (int t = first; t < first + count; t++) begin
      for (int r = 0; r < (all_rows ? 8 : 1); r++)
        send(s, make_packet(vpage, slice_tile(s, t), 3'(all_rows ? r : t % 8), REF_ALWAYS, 8'hFF,
                            flat_row(depth + 32'(t * 256 + r))));
    end
  endtask

  // WORKLOAD
  task automatic test_workload();
    logic [13:0] pages [$];
    longint first;
    longint last;
    real figure;
    int window;
    int row_prev [4];
    wait_sweep();
    l2_settings(100, 4, 12, 0, 100);
    for (int p = 0; p < 4; p++) pages.push_back(mapped_page(p));

    // warm the sixteen tiles of every slice
    for (int s = 0; s < slice_count; s++)
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < 4; t++)
          for (int r = 0; r < 8; r++)
            send(s, make_packet(pages[p], slice_tile(s, t), 3'(r), REF_ALWAYS, 8'hFF, gen.workload()));
    quiesce();

    // steady hits, one packet per slice and cycle
    latency_on = 1'b1;
    for (int s = 0; s < slice_count; s++) row_prev[s] = 0;
    for (int n = 0; n < 2400; n++) begin
      for (int s = 0; s < slice_count; s++) begin
        packet_t packet;
        int pick;
        logic [2:0] func;
        pick = rand_below(100);
        func = (pick < 70) ? REF_LESS : (pick < 85) ? REF_LEQUAL : (pick < 92) ? REF_GEQUAL : (pick < 96) ?
               REF_GREATER : REF_EQUAL;
        if (!chance(20)) row_prev[s] = rand_below(8);
        packet = make_packet(pages[rand_below(4)], slice_tile(s, rand_below(4)), 3'(row_prev[s]), func,
                             chance(80) ? 8'hFF : 8'(rand_below(256)), gen.workload());
        packet.check_latency = 1'b1;
        send(s, packet);
      end
    end
    wait_cycles(100);
    first = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    window = 2000;
    wait_cycles(window);
    last = accepted[0] + accepted[1] + accepted[2] + accepted[3];
    figure = real'(8 * (last - first)) / real'(window);
    $display("FIGURE samples_per_clock %0.3f", figure);
    if (figure < 32.0) fail($sformatf("%0.3f samples per clock, below 32", figure));
    quiesce();
    latency_on = 1'b0;

    flush_check(1'b1);
    foreach (pages[p]) check_bounds(pages[p]);
    foreach (pages[p]) check_residency(pages[p]);
  endtask

  // MISSES
  task automatic test_miss();
    logic [13:0] pages [$];
    logic [13:0] victim_page;
    logic [13:0] miss_page;
    wait_sweep();

    // misses with write-back on every slice, random L2 stalls
    l2_settings(70, 6, 40, 25, 60);
    valid_pct = 80;
    for (int p = 10; p < 14; p++) pages.push_back(mapped_page(p));
    random_traffic(150, pages, 8);
    quiesce();
    flush_check(1'b1);

    // a miss right behind hits on every row that could be its victim
    run_command(CMD_INVAL_ALL, 14'd0);
    valid_pct = 100;
    l2_settings(80, 6, 30, 10, 70);
    victim_page = mapped_page(30);
    miss_page = mapped_page(31);
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, victim_page, 0, 16, 32'h3E00_0000);
    quiesce();
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < slice_count; s++) begin
        for (int t = 0; t < 16; t++)
          send(s, make_packet(victim_page, slice_tile(s, t), 3'((t + round) % 8), (t % 3 == 0) ? REF_ALWAYS : REF_LESS,
                              8'hFF, flat_row(unit_depth(2000 + round * 300 + t))));
        send(s, make_packet(miss_page, slice_tile(s, round), 3'(round), REF_ALWAYS, 8'hFF, random_row()));
      end
    end
    quiesce();
    flush_check();

    // re-touch every evicted tile while its write-back is held at the L2
    run_command(CMD_INVAL_ALL, 14'd0);
    l2_settings(100, 6, 20, 0, 100);
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, mapped_page(32), 0, 16, 32'h3DCC_CCCD, 1'b1);
    quiesce();
    u_l2.wr_first_stall = 40;
    retouch_row = 3'd3;
    retouch_budget = 64;
    retouch_on = 1'b1;
    for (int s = 0; s < slice_count; s++)
      for (int k = 0; k < 6; k++)
        send(s, make_packet(mapped_page(33), slice_tile(s, k), 3'(k), REF_ALWAYS, 8'hFF, flat_row(32'h3DCC_CCCD)));
    wait_cycles(200);
    quiesce();
    retouch_on = 1'b0;
    if (retouch_budget > 60) fail($sformatf("only %0d write-backs were re-touched", 64 - retouch_budget));
    u_l2.wr_first_stall = 0;
    flush_check();

    // every slice misses on every packet, with slow fills
    l2_settings(50, 30, 80, 30, 50);
    pages.delete();
    for (int p = 40; p < 48; p++) pages.push_back(mapped_page(p));
    for (int n = 0; n < 64; n++)
      for (int s = 0; s < slice_count; s++)
        send(s, make_packet(pages[n % 8], slice_tile(s, (n / 8) % 64), 3'(rand_below(8)), gen.func(),
                            gen.coverage(), random_row()));
    quiesce();
    flush_check();
    foreach (pages[p]) check_bounds(pages[p]);

    // a written victim's beats held at the L2
    section_victim_hold();
  endtask

  // TRANSLATION
  task automatic walk_race(input logic [13:0] vpage, input logic [31:0] entry, input logic [2:0] op, input int s);
    int mark;
    bit done;
    bit finished;
    mark = u_l2.read_log.size();
    u_l2.walk_hold = 1'b1;
    send(s, make_packet(vpage, slice_tile(s, 1), 3'd2, REF_LESS, 8'hFF, flat_row(F_HALF)));
    wait_walk(vpage, mark);
    u_l2.write_pte(pt_base_model, vpage, entry);
    repin_translation(vpage, entry);
    walks_expected++;
    finished = 1'b0;
    fork
      begin
        command(op, vpage, done);
        finished = 1'b1;
      end
    join_none
    wait_cycles(300);
    u_l2.walk_hold = 1'b0;
    while (!finished) @(posedge core_clk);
    quiesce();
    // The restarted walk entered the page after the invalidate, so it stays cached.
    repin_translation(vpage, entry);
    if (set_count.exists(vpage[7:0])) set_count[vpage[7:0]]++;
    else set_count[vpage[7:0]] = 1;
  endtask

  task automatic test_xlat();
    logic [13:0] page;
    logic [13:0] set_pages [$];
    logic [13:0] way_pages [$];
    logic [13:0] touched [$];
    logic [13:0] burst_pages [$];
    wait_sweep();
    l2_settings(100, 20, 40, 0, 100);

    // first walk, then translation hits from one slice at a time
    page = mapped_page(50);
    touched.push_back(page);
    send(0, random_packet(0, page, 1));
    quiesce();
    check_walks("first walk");
    for (int i = 1; i < 9; i++) begin
      send(i % 4, make_packet(page, slice_tile(i % 4, i), 3'(i % 8), gen.func(), 8'hFF, random_row()));
      quiesce();
      wait_cycles(10);
    end
    check_walks("translation hits");
    for (int k = 51; k < 55; k++) begin
      touched.push_back(mapped_page(k));
      send(k % 4, random_packet(k % 4, mapped_page(k), 4));
      quiesce();
    end
    check_walks("pages walked one by one");

    // several slices miss on one page within a few cycles
    page = mapped_page(60);
    touched.push_back(page);
    for (int s = 0; s < slice_count; s++) send(s, random_packet(s, page, 4));
    quiesce();
    check_walks("four slices in one cycle");
    page = mapped_page(61);
    touched.push_back(page);
    for (int s = 0; s < slice_count; s++) begin
      send(s, random_packet(s, page, 4));
      wait_cycles(1);
    end
    quiesce();
    page = mapped_page(62);
    touched.push_back(page);
    send(3, random_packet(3, page, 4));
    wait_cycles(2);
    send(1, random_packet(1, page, 4));
    wait_cycles(3);
    send(2, random_packet(2, page, 4));
    quiesce();
    check_walks("staggered slices on one page");

    // an unmapped page is walked once
    page = unmapped_page(3);
    touched.push_back(page);
    for (int s = 0; s < slice_count; s++) begin
      send(s, random_packet(s, page, 8));
      quiesce();
    end
    check_walks("unmapped page");

    // four pages of one mapping set stay cached together
    for (int j = 1; j < 5; j++) set_pages.push_back(14'(j * 256 + 16'h45));
    foreach (set_pages[j]) begin
      touched.push_back(set_pages[j]);
      send(0, random_packet(0, set_pages[j], 1));
      quiesce();
    end
    foreach (set_pages[j]) begin
      send(1 + j % 3, random_packet(1 + j % 3, set_pages[j], 6));
      quiesce();
    end
    check_walks("four ways of one set");

    // complementary physical pages in all four ways of four sets, then hits from new tiles
    for (int group = 0; group < 4; group++) begin
      logic [23:0] pattern;
      pattern = (group < 2) ? 24'h6A_5A50 : 24'h7C_963C;
      if (group % 2 == 1) pattern = ~pattern;
      for (int way = 0; way < 4; way++) begin
        page = 14'((4 + way) * 256 + 16'h60 + group);
        u_l2.write_pte(pt_base_model, page, pte(1'b1, pattern ^ 24'(way)));
        way_pages.push_back(page);
        touched.push_back(page);
        send(way, random_packet(way, page, 4));
        quiesce();
      end
    end
    check_walks("walks into every way");
    foreach (way_pages[j])
      for (int s = 0; s < slice_count; s++)
        send(s, make_packet(way_pages[j], slice_tile(s, 8 + j % 4), 3'(j % 8), gen.func(), 8'hFF, random_row()));
    quiesce();
    check_walks("hits in every way");

    // invalidates that land while the page is being walked
    page = mapped_page(70);
    touched.push_back(page);
    walk_race(page, pte(1'b1, ppn_remap(page, 1)), CMD_INVAL_PAGE, 2);
    check_walks("walk restarted by INVAL_PAGE");
    send(1, random_packet(1, page, 8));
    send(3, random_packet(3, page, 8));
    quiesce();
    check_walks("page kept after the restarted walk");
    page = mapped_page(71);
    touched.push_back(page);
    walk_race(page, {ppn_a(page), 8'h00}, CMD_INVAL_ALL, 0);
    check_walks("walk restarted by INVAL_ALL");
    for (int s = 0; s < slice_count; s++) begin
      send(s, random_packet(s, mapped_page(50), 16));
      send(s, random_packet(s, page, 16));
    end
    quiesce();
    check_walks("pages walked again after INVAL_ALL");

    // a later remap of a restarted page must not find a second way
    page = mapped_page(70);
    u_l2.write_pte(pt_base_model, page, pte(1'b1, ppn_remap(page, 2)));
    run_command(CMD_INVAL_PAGE, page);
    for (int s = 0; s < slice_count; s++) send(s, random_packet(s, page, 16));
    quiesce();
    check_walks("remap after restart");

    // every slice misses with each packet, over 32 fresh pages, residency read mid-burst
    l2_settings(100, 2, 4, 0, 100);
    for (int k = 0; k < 32; k++) burst_pages.push_back(14'(16'h1000 + k * 8 + ((k % 2 == 0) ? 7 : 3)));
    for (int wave = 0; wave < 4; wave++) begin
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < slice_count; s++)
          send(s, make_packet(burst_pages[(wave * 8 + k + s * 5) % 32], slice_tile(s, 16 * (wave % 2) + 2 * k + s % 2),
                              3'(k), gen.func(), 8'hFF, random_row()));
      wait_cycles(20 + 10 * wave);
      check_residency(burst_pages[wave * 8]);
      check_residency(burst_pages[wave * 8 + 4]);
    end
    quiesce();

    // the same pages again, now cached, so requests follow each other as fast as fills end
    for (int k = 0; k < 16; k++)
      for (int s = 0; s < slice_count; s++)
        send(s, make_packet(burst_pages[(k * 3 + s * 7) % 32], slice_tile(s, 40 + k), 3'(k), REF_LESS, 8'hFF,
                            random_row()));
    wait_cycles(30);
    check_residency(burst_pages[0]);
    quiesce();
    check_walks("translation bursts");

    // every group of pages, touched ones set and the rest clear
    for (int group = 0; group < 512; group++) check_residency(14'(group * 32));

    foreach (touched[i]) check_residency(touched[i]);
    flush_check();

    // an invalidate against a walk answer on its way into the mapping cache
    section_walk_answer();
  endtask

  // UNMAPPED PAGES
  task automatic test_unmapped();
    logic [13:0] first;
    logic [13:0] mixed [$];
    logic [7:0] tile;
    wait_sweep();
    l2_settings(100, 4, 16, 0, 100);
    first = unmapped_page(1);

    // back-to-back on one row: both pass against the clear depth
    tile = slice_tile(0, 0);
    send(0, make_packet(first, tile, 3'd2, REF_LESS, 8'hFF, flat_row(F_HALF)));
    send(0, make_packet(first, tile, 3'd2, REF_LESS, 8'hFF, flat_row(32'h3F33_3333)));
    send(0, make_packet(first, tile, 3'd2, REF_ALWAYS, 8'hFF, flat_row(F_QUARTER)));
    send(0, make_packet(first, tile, 3'd2, REF_EQUAL, 8'hFF, flat_row(F_ONE)));
    for (int s = 1; s < 4; s++) begin
      tile = slice_tile(s, s);
      send(s, make_packet(first, tile, 3'(s), REF_EQUAL, 8'hFF, flat_row(F_ONE)));
      send(s, make_packet(first, tile, 3'(s), REF_GREATER, 8'hFF, flat_row(F_ONE)));
      send(s, make_packet(first, tile, 3'(s), REF_LEQUAL, 8'h5A, flat_row(F_ONE)));
      send(s, make_packet(first, tile, 3'(s), REF_NOTEQUAL, 8'hFF, flat_row(F_ONE)));
      send(s, make_packet(first, tile, 3'(s), REF_GEQUAL, 8'hFF, flat_row(32'h4000_0000)));
      send(s, make_packet(first, tile, 3'(s), REF_NOTEQUAL, 8'hC3, flat_row(F_NAN)));
      send(s, make_packet(first, tile, 3'(s), REF_LESS, 8'hFF, flat_row(F_NAN)));
      send(s, make_packet(first, tile, 3'(s), REF_NEVER, 8'hFF, flat_row(F_ZERO)));
    end
    quiesce();

    // random traffic on unmapped and mapped pages
    mixed.push_back(first);
    mixed.push_back(mapped_page(5));
    mixed.push_back(mapped_page(6));
    random_traffic(120, mixed, 8);
    quiesce();

    // more unmapped tiles than slots, then the first ones again
    mixed.delete();
    mixed.push_back(unmapped_page(2));
    for (int t = 0; t < 24; t++)
      for (int s = 0; s < slice_count; s++)
        send(s, make_packet(unmapped_page(2), slice_tile(s, t), 3'(t % 8), REF_ALWAYS, 8'hFF, random_row()));
    for (int t = 0; t < 8; t++)
      for (int s = 0; s < slice_count; s++)
        send(s, make_packet(unmapped_page(2), slice_tile(s, t), 3'(t % 8), REF_EQUAL, 8'hFF, flat_row(F_ONE)));
    quiesce();
    flush_check(1'b1);
    check_bounds(first);
    check_bounds(unmapped_page(2));
    check_bounds(mapped_page(5));
    check_residency(first);
    check_residency(unmapped_page(2));

    // a new clear depth reaches fresh pages, and old ones after an invalidate
    set_clear_depth(F_QUARTER);
    for (int s = 0; s < slice_count; s++) begin
      tile = slice_tile(s, 9);
      send(s, make_packet(unmapped_page(3), tile, 3'd0, REF_EQUAL, 8'hFF, flat_row(F_QUARTER)));
      send(s, make_packet(unmapped_page(3), tile, 3'd0, REF_LESS, 8'hFF, flat_row(32'h3E99_999A)));
      send(s, make_packet(unmapped_page(3), tile, 3'd0, REF_GREATER, 8'hFF, flat_row(32'h3E4C_CCCD)));
    end
    quiesce();
    run_command(CMD_INVAL_PAGE, first);
    for (int s = 0; s < slice_count; s++)
      send(s, make_packet(first, slice_tile(s, s), 3'(s), REF_EQUAL, 8'hFF, flat_row(F_QUARTER)));
    quiesce();

    // NaN and negative zero as the clear depth
    set_clear_depth(F_NAN);
    run_command(CMD_INVAL_ALL, 14'd0);
    for (int s = 0; s < slice_count; s++) begin
      tile = slice_tile(s, 2);
      send(s, make_packet(first, tile, 3'd1, REF_LESS, 8'hFF, flat_row(F_ZERO)));
      send(s, make_packet(first, tile, 3'd1, REF_NOTEQUAL, 8'h3C, flat_row(F_ZERO)));
      send(s, make_packet(first, tile, 3'd1, REF_EQUAL, 8'hFF, flat_row(F_NAN)));
      send(s, make_packet(first, tile, 3'd1, REF_GEQUAL, 8'hFF, flat_row(F_INF)));
    end
    quiesce();
    set_clear_depth(F_NEG_ZERO);
    run_command(CMD_INVAL_ALL, 14'd0);
    for (int s = 0; s < slice_count; s++) begin
      tile = slice_tile(s, 3);
      send(s, make_packet(first, tile, 3'd4, REF_EQUAL, 8'hFF, flat_row(F_ZERO)));
      send(s, make_packet(first, tile, 3'd4, REF_LESS, 8'hFF, flat_row(F_ZERO)));
      send(s, make_packet(first, tile, 3'd4, REF_GREATER, 8'hFF, flat_row(32'hBF80_0000)));
      send(s, make_packet(first, tile, 3'd4, REF_LESS, 8'hFF, flat_row(F_NEG_INF)));
    end
    quiesce();
    set_clear_depth(F_ONE);
    mixed.delete();
    mixed.push_back(unmapped_page(4));
    mixed.push_back(mapped_page(7));
    random_traffic(80, mixed, 20);
    quiesce();
    flush_check();
    check_bounds(unmapped_page(4));
    check_bounds(mapped_page(7));
  endtask

  // COMMANDS
  task automatic test_commands();
    logic [13:0] page;
    logic [13:0] early_pages [$];
    logic [13:0] busy_pages [$];
    logic [13:0] late_pages [$];
    logic [31:0] old_entry;
    longint release_cycle;
    longint beats;
    int dirty_count;
    bit done;
    bit finished;
    int mark;
    wait_sweep();
    l2_settings(100, 4, 16, 0, 100);

    // FLUSH held on its last write beat
    for (int s = 0; s < slice_count; s++) begin
      dirty_tiles(s, mapped_page(1), 0, 8, 32'h3E00_0000);
      dirty_tiles(s, mapped_page(2), 0, 8, 32'h3E80_0000);
    end
    quiesce();
    dirty_count = dirty.size();
    beats = u_l2.beats_seen;
    u_l2.wr_hold_at = beats + 8 * dirty_count - 1;
    finished = 1'b0;
    fork
      begin
        command(CMD_FLUSH, 14'd0, done);
        finished = 1'b1;
      end
    join_none
    while (u_l2.beats_seen < u_l2.wr_hold_at && !finished) @(posedge core_clk);
    wait_cycles(400);
    if (finished) fail("FLUSH acknowledged while its last write-back beat was held at the L2");
    release_cycle = core_cycle;
    u_l2.wr_hold_at = -1;
    while (!finished) @(posedge core_clk);
    if (u_l2.beats_seen != beats + 8 * dirty_count)
      fail($sformatf("FLUSH wrote %0d beats for %0d dirty tiles", u_l2.beats_seen - beats, dirty_count));
    if (host_ack_cycle <= u_l2.last_beat_cycle) fail("FLUSH acknowledged before the L2 took its last beat");
    compare_memory();
    adopt_l2(1'b0);
    check_bounds(mapped_page(1));
    check_bounds(mapped_page(2));

    // packets that pass no sample leave cached and new tiles clean
    beats = u_l2.beats_seen;
    for (int s = 0; s < slice_count; s++) begin
      for (int t = 0; t < 8; t++) begin
        send(s, make_packet(mapped_page(1), slice_tile(s, t), 3'(t), REF_NEVER, 8'hFF, flat_row(F_HALF)));
        send(s, make_packet(mapped_page(2), slice_tile(s, t), 3'(7 - t), REF_ALWAYS, 8'h00, flat_row(F_HALF)));
      end
      for (int t = 0; t < 20; t++) begin
        send(s, make_packet(mapped_page(5), slice_tile(s, t), 3'(t % 8), REF_LESS, 8'hFF, flat_row(F_INF)));
        send(s, make_packet(mapped_page(5), slice_tile(s, t), 3'(t % 8), REF_GREATER, 8'hFF, flat_row(F_NEG_INF)));
        send(s, make_packet(mapped_page(5), slice_tile(s, t), 3'(t % 8), REF_EQUAL, 8'hFF, flat_row(F_NAN)));
      end
    end
    quiesce();
    if (u_l2.beats_seen != beats)
      fail($sformatf("evictions wrote back %0d beats of tiles that no sample passed on", u_l2.beats_seen - beats));
    flush_check();
    if (u_l2.beats_seen != beats)
      fail($sformatf("%0d beats were written back for tiles that no sample passed on", u_l2.beats_seen - beats));

    // remap, unmap and remap again, each followed by INVAL_PAGE
    page = mapped_page(3);
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, page, 0, 4, 32'h3F00_0000);
    flush_check();
    u_l2.write_pte(pt_base_model, page, pte(1'b1, ppn_remap(page, 1)));
    run_command(CMD_INVAL_PAGE, page);
    for (int s = 0; s < slice_count; s++)
      for (int t = 0; t < 4; t++)
        send(s, make_packet(page, slice_tile(s, t), 3'(t % 8), REF_LESS, 8'hFF, flat_row(32'h3F00_0100)));
    quiesce();
    u_l2.write_pte(pt_base_model, page, {ppn_remap(page, 1), 8'h00});
    run_command(CMD_INVAL_PAGE, page);
    for (int s = 0; s < slice_count; s++)
      for (int t = 0; t < 4; t++)
        send(s, make_packet(page, slice_tile(s, t), 3'(t % 8), REF_LESS, 8'hFF, flat_row(F_HALF)));
    quiesce();
    u_l2.write_pte(pt_base_model, page, pte(1'b1, ppn_a(page)));
    run_command(CMD_INVAL_PAGE, page);
    for (int s = 0; s < slice_count; s++)
      for (int t = 0; t < 4; t++)
        send(s, make_packet(page, slice_tile(s, t), 3'(t % 8), REF_GEQUAL, 8'hFF, flat_row(32'h3F00_0000)));
    quiesce();

    // INVAL_PAGE while a fill through the old mapping is under way
    page = mapped_page(4);
    old_entry = pin_translation(page);
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, page, 0, 2, 32'h3F10_0000);
    flush_check();
    mark = u_l2.read_log.size();
    u_l2.fill_hold = 1'b1;
    send(1, make_packet(page, slice_tile(1, 5), 3'd1, REF_LESS, 8'hFF, flat_row(F_HALF)));
    wait_fill({pte_ppn(old_entry), slice_tile(1, 5)}, mark);
    u_l2.write_pte(pt_base_model, page, pte(1'b1, ppn_remap(page, 1)));
    finished = 1'b0;
    fork
      begin
        command(CMD_INVAL_PAGE, page, done);
        finished = 1'b1;
      end
    join_none
    wait_cycles(200);
    u_l2.fill_hold = 1'b0;
    while (!finished) @(posedge core_clk);
    quiesce();
    for (int s = 0; s < slice_count; s++) begin
      send(s, make_packet(page, slice_tile(s, 5), 3'd1, REF_LESS, 8'hFF, flat_row(F_HALF)));
      send(s, make_packet(page, slice_tile(s, 0), 3'd0, REF_EQUAL, 8'hFF, flat_row(32'h3F10_0000)));
    end
    quiesce();
    flush_check();

    // CLEAR_RES while packets keep arriving
    for (int k = 10; k < 14; k++) early_pages.push_back(mapped_page(k));
    for (int k = 14; k < 18; k++) busy_pages.push_back(mapped_page(k));
    for (int k = 18; k < 22; k++) late_pages.push_back(mapped_page(k));
    l2_settings(80, 6, 30, 10, 70);
    random_traffic(60, early_pages, 6);
    quiesce();
    background_pages = busy_pages;
    background_tiles = 12;
    valid_pct = 100;
    background_on = 1'b1;
    wait_cycles(100);
    longest_gap = 0;
    run_command(CMD_CLEAR_RES, 14'd0);
    wait_cycles(40);
    background_on = 1'b0;
    $display("bench: CLEAR_RES held packet intake for %0d cycles, up to %0d cycles before its acknowledge",
             longest_gap, host_ack_cycle - gap_end);
    if (longest_gap < 256)
      fail($sformatf("packets were taken during CLEAR_RES with at most %0d idle cycles, fewer than the 256-word sweep",
                     longest_gap));
    if (host_ack_cycle - gap_end > 100)
      fail($sformatf("packet intake resumed %0d cycles before CLEAR_RES was acknowledged", host_ack_cycle - gap_end));
    random_traffic(40, late_pages, 6);
    quiesce();
    foreach (early_pages[i]) check_residency(early_pages[i]);
    foreach (late_pages[i]) check_residency(late_pages[i]);
    flush_check();

    // CLEAR_BND, then each tile written back exactly once
    run_command(CMD_CLEAR_BND, 14'd0);
    foreach (early_pages[i]) check_bounds(early_pages[i]);
    run_command(CMD_INVAL_ALL, 14'd0);
    for (int s = 0; s < slice_count; s++) begin
      dirty_tiles(s, mapped_page(24), 0, 8, unit_depth(9000));
      dirty_tiles(s, mapped_page(25), 0, 8, unit_depth(40000));
    end
    flush_check();
    run_command(CMD_CLEAR_BND, 14'd0);
    for (int s = 0; s < slice_count; s++) begin
      for (int t = 0; t < 8; t++) begin
        send(s, make_packet(mapped_page(24), slice_tile(s, t), 3'(t % 8), REF_ALWAYS, 8'hFF,
                            plane_row(1000 + 300 * t + 40 * s, 17)));
        send(s, make_packet(mapped_page(25), slice_tile(s, t), 3'(t % 8), REF_ALWAYS, 8'h0F,
                            plane_row(50000 + 100 * t, -23)));
      end
    end
    flush_check();
    check_bounds(mapped_page(24));
    check_bounds(mapped_page(25));

    // reductions that arrive during the CLEAR_BND sweep
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, mapped_page(24), 0, 8, unit_depth(20000));
    quiesce();
    finished = 1'b0;
    fork
      begin
        command(CMD_CLEAR_BND, 14'd0, done);
        finished = 1'b1;
      end
    join_none
    wait_cycles(80);
    for (int s = 0; s < slice_count; s++)
      for (int t = 0; t < 12; t++)
        send(s, make_packet(mapped_page(26), slice_tile(s, t), 3'd0, REF_ALWAYS, 8'hFF, flat_row(unit_depth(60000))));
    while (!finished) @(posedge core_clk);
    flush_check();
    check_bounds(mapped_page(24));
    check_bounds(mapped_page(25));
    check_bounds(mapped_page(26));

    // bounds updates against CLEAR_BND and BND_DATA reads of the same macro
    section_bounds_update();

    // FLUSH while every port offers packets, and invalidates against a victim burst open at the L2
    section_flush_traffic();
    section_inval_victim();
  endtask

  // REGISTERS
  task automatic test_regs();
    logic [31:0] data;
    logic [31:0] walks;
    logic [11:0] unlisted [$];
    logic [13:0] pages [$];
    longint took;
    wait_sweep();

    // reset values
    reg_expect(ADDR_ID, ID_RESET, "ID");
    reg_expect(ADDR_STATUS, 32'd1, "STATUS");
    reg_expect(ADDR_PT_BASE, 32'd0, "PT_BASE reset");
    reg_expect(ADDR_CLEAR_DEPTH, CLEAR_RESET, "CLEAR_DEPTH reset");
    reg_expect(ADDR_COMMAND, 32'd0, "COMMAND read");
    reg_expect(ADDR_RES_INDEX, 32'd0, "RES_INDEX reset");
    reg_expect(ADDR_RES_DATA, 32'd0, "RES_DATA reset");
    reg_expect(ADDR_BND_INDEX, 32'd0, "BND_INDEX reset");
    reg_expect(ADDR_BND_DATA, BOUNDS_EMPTY, "BND_DATA reset");
    reg_expect(ADDR_WALK_COUNT, 32'd0, "WALK_COUNT reset");

    // read and write registers
    reg_write_word(ADDR_PT_BASE, 32'hA5C3_0F96);
    reg_expect(ADDR_PT_BASE, 32'hA5C3_0F96, "PT_BASE");
    reg_write_word(ADDR_PT_BASE, 32'd0);
    reg_write_word(ADDR_CLEAR_DEPTH, 32'h1234_5678);
    reg_expect(ADDR_CLEAR_DEPTH, 32'h1234_5678, "CLEAR_DEPTH");
    set_clear_depth(CLEAR_RESET);
    reg_write_word(ADDR_RES_INDEX, 32'hFFFF_FFFF);
    reg_expect(ADDR_RES_INDEX, 32'h0000_01FF, "RES_INDEX field");
    reg_write_word(ADDR_BND_INDEX, 32'hFFFF_FFFF);
    reg_expect(ADDR_BND_INDEX, 32'h0000_3FFF, "BND_INDEX field");
    reg_expect(ADDR_BND_DATA, BOUNDS_EMPTY, "BND_DATA of the last page");
    reg_write_word(ADDR_RES_INDEX, 32'd0);
    reg_write_word(ADDR_BND_INDEX, 32'd0);

    // read-only registers ignore writes
    reg_write_word(ADDR_ID, 32'd0);
    reg_write_word(ADDR_STATUS, 32'd0);
    reg_write_word(ADDR_RES_DATA, 32'hFFFF_FFFF);
    reg_write_word(ADDR_BND_DATA, 32'd0);
    reg_write_word(ADDR_WALK_COUNT, 32'd55);
    reg_expect(ADDR_ID, ID_RESET, "ID after write");
    reg_expect(ADDR_STATUS, 32'd1, "STATUS after write");
    reg_expect(ADDR_RES_DATA, 32'd0, "RES_DATA after write");
    reg_expect(ADDR_BND_DATA, BOUNDS_EMPTY, "BND_DATA after write");
    reg_expect(ADDR_WALK_COUNT, 32'd0, "WALK_COUNT after write");

    // unlisted addresses, and the two ignored address bits
    unlisted = '{12'h028, 12'h02C, 12'h030, 12'h03C, 12'h0FC, 12'h100, 12'h408, 12'h80C, 12'hFFC};
    foreach (unlisted[i]) begin
      reg_write_word(unlisted[i], 32'hDEAD_BEEF);
      reg_expect(unlisted[i], 32'd0, "unlisted address");
    end
    reg_expect(ADDR_PT_BASE, 32'd0, "PT_BASE after unlisted writes");
    reg_expect(ADDR_CLEAR_DEPTH, CLEAR_RESET, "CLEAR_DEPTH after unlisted writes");
    reg_expect(ADDR_RES_INDEX, 32'd0, "RES_INDEX after unlisted writes");
    reg_expect(ADDR_BND_INDEX, 32'd0, "BND_INDEX after unlisted writes");
    reg_expect(12'h001, ID_RESET, "ID at offset 1");
    reg_expect(12'h002, ID_RESET, "ID at offset 2");
    reg_expect(12'h003, ID_RESET, "ID at offset 3");
    reg_write_word(12'h00B, 32'h0000_0300);
    reg_expect(ADDR_PT_BASE, 32'h0000_0300, "PT_BASE written at offset 3");
    reg_write_word(12'h009, 32'd0);
    reg_expect(12'h00A, 32'd0, "PT_BASE at offset 2");

    // commands that do nothing are acknowledged at once
    for (int op = 0; op < 8; op++) begin
      if (op == 0 || op == 6 || op == 7) begin
        longint beats;
        beats = u_l2.beats_seen;
        reg_write_word(ADDR_COMMAND, {2'd0, 14'h0123, 13'd0, 3'(op)});
        took = host_ack_cycle - host_req_cycle;
        if (took > 200) fail($sformatf("command code %0d took %0d cycles", op, took));
        if (u_l2.beats_seen != beats) fail($sformatf("command code %0d wrote to the L2", op));
      end
    end

    // reads and writes during traffic
    for (int k = 0; k < 8; k++) pages.push_back(mapped_page(k));
    pages.push_back(unmapped_page(0));
    background_pages = pages;
    background_tiles = 20;
    background_on = 1'b1;
    walks = 32'd0;
    for (int i = 0; i < 12; i++) begin
      reg_expect(ADDR_ID, ID_RESET, "ID during traffic");
      reg_read_word(ADDR_WALK_COUNT, data);
      if (data < walks || longint'(data) > u_l2.walks_seen + 1)
        fail($sformatf("WALK_COUNT %0d during traffic after %0d, with %0d walks seen", data, walks, u_l2.walks_seen));
      walks = data;
      reg_write_word(ADDR_BND_INDEX, {18'd0, pages[i % 8]});
      reg_expect(ADDR_BND_INDEX, {18'd0, pages[i % 8]}, "BND_INDEX during traffic");
      check_residency(pages[i % 9]);
      reg_expect(ADDR_STATUS, 32'd1, "STATUS during traffic");
    end

    // WALK_COUNT read while every packet walks a new page
    stop_background();
    for (int k = 20; k < 180; k++) send(k % 4, random_packet(k % 4, mapped_page(k), 1));
    walks = 32'd0;
    while (!traffic_idle()) begin
      reg_read_word(ADDR_WALK_COUNT, data);
      if (data < walks || longint'(data) > u_l2.walks_seen + 1)
        fail($sformatf("WALK_COUNT %0d during walks after %0d, with %0d walks seen", data, walks, u_l2.walks_seen));
      walks = data;
    end
    check_walks("walks of new pages");
    background_on = 1'b1;

    // PT_BASE and CLEAR_DEPTH change between fills
    set_pt_base(PT_BASE_B);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < slice_count; s++) send(s, random_packet(s, upper_page(k), 8));
    set_clear_depth(32'h3F40_0000);
    for (int s = 0; s < slice_count; s++) begin
      send(s, make_packet(unmapped_page(6), slice_tile(s, 1), 3'd1, REF_EQUAL, 8'hFF, flat_row(32'h3F40_0000)));
      send(s, make_packet(upper_page(6), slice_tile(s, 1), 3'd1, REF_LESS, 8'hFF, flat_row(F_HALF)));
    end
    wait_cycles(500);
    stop_background();
    set_pt_base(PT_BASE_A);
    run_command(CMD_INVAL_ALL, 14'd0);
    for (int k = 0; k < 3; k++)
      for (int s = 0; s < slice_count; s++) send(s, random_packet(s, upper_page(k), 8));
    set_clear_depth(CLEAR_RESET);
    quiesce();
    flush_check();
    reg_expect(ADDR_PT_BASE, PT_BASE_A, "PT_BASE at the end");
  endtask

  // CORE RESET
  task automatic test_core_reset();
    logic [13:0] pages [$];
    logic [13:0] stale [$];
    logic [31:0] held [$];
    bit finished;
    logic [31:0] data;
    int waited;
    int outcome_old;
    int outcome_new;
    wait_sweep();
    for (int k = 0; k < 10; k++) pages.push_back(mapped_page(k));
    pages.push_back(unmapped_page(1));

    stale.push_back(mapped_page(32));
    stale.push_back(mapped_page(223));

    for (int round = 0; round < 2; round++) begin
      set_clear_depth(F_HALF);
      reg_write_word(ADDR_PT_BASE, 32'd0);
      reg_write_word(ADDR_RES_INDEX, 32'd5);
      reg_write_word(ADDR_BND_INDEX, 32'd7);

      // pages in the first and last mapping sets are cached now and remapped during the reset
      foreach (stale[i])
        for (int s = 0; s < slice_count; s++) send(s, random_packet(s, stale[i], 4));
      quiesce();

      // reset with a write burst open, first with reads outstanding, then with none
      if (round == 0) l2_settings(80, 20, 60, 20, 50);
      else l2_settings(100, 2, 6, 0, 30);
      background_pages = pages;
      background_tiles = 40;
      background_on = 1'b1;
      waited = 0;
      while (!(u_l2.wb_open && u_l2.wb_beat >= 1 + round && (u_l2.read_outstanding() == (round == 0)))) begin
        @(posedge core_clk);
        waited++;
        if (waited > 30000) begin
          fail($sformatf("no write burst open with the wanted reads outstanding (round %0d)", round));
          break;
        end
      end
      background_on = 1'b0;
      held.delete();
      for (int i = 0; i < 4; i++) if (u_l2.rd_active[i]) held.push_back(u_l2.rd_addr[i][39:8]);

      // first-cycle packets go to the tiles whose fills were cut off
      foreach (held[i]) begin
        logic [13:0] vpage;
        vpage = ppn_owner[held[i][31:8]];
        armed_q[slice_of(held[i][7:0])].push_back(make_packet(vpage, held[i][7:0], 3'd0, REF_LESS, 8'hFF,
                                                              flat_row(F_HALF)));
      end
      for (int s = 0; s < slice_count; s++) armed_q[s].push_back(random_packet(s, pages[s], 40));
      foreach (stale[i]) begin
        u_l2.write_pte(pt_base_model, stale[i], pte(1'b1, ppn_remap(stale[i], round + 1)));
        for (int s = 0; s < slice_count; s++) armed_q[s].push_back(random_packet(s, stale[i], 4));
      end
      core_reset(CORE_RESET_CYCLES, 0.37 + 0.2 * round);

      // new contents for the cut-off tiles show any late fill data
      foreach (held[i]) begin
        for (int r = 0; r < 8; r++) begin
          logic [255:0] row;
          row = random_row();
          u_l2.write_row({held[i], 3'(r)}, row);
          model_row[{held[i], 3'(r)}] = row;
        end
      end
      reg_expect(ADDR_CLEAR_DEPTH, CLEAR_RESET, "CLEAR_DEPTH read in the first cycle after core reset");
      quiesce();
      wait_sweep();
      reg_expect(ADDR_RES_INDEX, 32'd0, "RES_INDEX after core reset");
      reg_expect(ADDR_BND_INDEX, 32'd0, "BND_INDEX after core reset");
      l2_settings(100, 4, 16, 0, 100);
      random_traffic(40, pages, 40);
      quiesce();
      flush_check();
    end

    // core reset while the last beat of a burst waits and nothing else is in flight
    dirty_tiles(0, pages[0], 0, 1, F_QUARTER);
    quiesce();
    l2_settings(100, 4, 8, 0, 100);
    u_l2.wr_hold_last = 1'b1;
    finished = 1'b0;
    fork
      begin
        bit done;
        command(CMD_FLUSH, 14'd0, done);
        finished = 1'b1;
      end
    join_none
    waited = 0;
    while (!(u_l2.wb_open && u_l2.wb_beat == 7) && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 5000) fail("FLUSH never reached the last beat of its burst");
    fork
      core_reset(CORE_RESET_CYCLES, 0.29);
      begin
        wait_cycles(40);
        u_l2.wr_hold_last = 1'b0;
      end
    join
    while (!finished) @(posedge core_clk);
    quiesce();
    wait_sweep();
    flush_check();

    // core reset in each cycle of a register read crossing
    outcome_old = 0;
    outcome_new = 0;
    for (int offset = 0; offset < 64; offset++) begin
      logic [31:0] value;
      bit finished;
      value = 32'h3E00_0000 + 32'(offset);
      set_clear_depth(value);
      finished = 1'b0;
      fork
        begin
          reg_read_word(ADDR_CLEAR_DEPTH, data);
          finished = 1'b1;
        end
        begin
          while (!reg_req) @(posedge core_clk);
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES, 0.41);
        end
      join
      if (data == value) outcome_old++;
      else if (data == CLEAR_RESET) outcome_new++;
      else fail($sformatf("read crossing a core reset at offset %0d returned %h", offset, data));
      wait_sweep();
    end
    $display("bench: reads across a core reset returned the old value %0d times and the reset value %0d times",
             outcome_old, outcome_new);
    random_traffic(20, pages, 8);
    quiesce();
    flush_check();

    // the drain against an L2 port still waiting, then register reads right after the reset
    section_drain_hold();
    section_reset_reads();
  endtask

  // REGISTER RESET
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [13:0] pages [$];
    longint release_cycle;
    longint beats;
    bit done;
    bit finished;
    wait_sweep();
    reg_write_word(ADDR_RES_INDEX, 32'h0AB);
    reg_write_word(ADDR_BND_INDEX, 32'h1234);
    reg_write_word(ADDR_PT_BASE, 32'd0);
    for (int k = 0; k < 8; k++) pages.push_back(mapped_page(k));
    background_pages = pages;
    background_tiles = 20;
    background_on = 1'b1;

    // register reset in each reg_clk cycle of a read, then an access right after it
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          bit unused;
          reg_access(1'b0, ADDR_RES_INDEX, 32'd0, data, unused);
        end
        begin
          while (!reg_req) @(posedge reg_clk);
          #(offset * 10.0 + 0.9 * offset);
          reg_reset(REG_RESET_CYCLES, 1.3 + 0.7 * offset);
        end
      join
      reg_expect(ADDR_RES_INDEX, 32'h0AB, "RES_INDEX read in the first cycle after register reset");
    end

    // register reset during writes: the old or the new value
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] value;
      value = 32'h0100 + 32'(offset);
      fork
        begin
          bit unused;
          reg_access(1'b1, ADDR_BND_INDEX, value, data, unused);
        end
        begin
          while (!reg_req) @(posedge reg_clk);
          #(offset * 10.0 + 3.1);
          reg_reset(REG_RESET_CYCLES, 0.6);
        end
      join
      reg_read_word(ADDR_BND_INDEX, data);
      if (data != value && data != 32'h1234)
        fail($sformatf("BND_INDEX %h after a write cut by register reset", data));
      reg_write_word(ADDR_BND_INDEX, 32'h1234);
    end
    reg_expect(ADDR_ID, ID_RESET, "ID after register resets");
    stop_background();

    // register reset during a long FLUSH
    for (int s = 0; s < slice_count; s++) dirty_tiles(s, mapped_page(20), 0, 12, 32'h3E80_0000, 1'b1);
    quiesce();
    beats = u_l2.beats_seen;
    u_l2.wr_hold = 1'b1;
    finished = 1'b0;
    fork
      begin
        command(CMD_FLUSH, 14'd0, done);
        finished = 1'b1;
      end
    join_none
    wait_cycles(200);
    reg_reset(REG_RESET_CYCLES, 4.4);
    while (!finished) @(posedge core_clk);
    if (done) fail("FLUSH acknowledged although the register reset dropped it");
    fork
      begin
        wait_cycles(1500);
        release_cycle = core_cycle;
        u_l2.wr_hold = 1'b0;
      end
      reg_read_word(ADDR_RES_INDEX, data);
    join
    if (data != 32'h0AB) fail($sformatf("RES_INDEX read after the dropped FLUSH returned %h", data));
    if (host_ack_cycle <= release_cycle) fail("register read acknowledged while the dropped FLUSH was still running");
    if (host_ack_cycle <= u_l2.last_beat_cycle) fail("register read acknowledged before the FLUSH took its last beat");
    if (u_l2.beats_seen == beats || (u_l2.beats_seen - beats) % 8 != 0)
      fail($sformatf("FLUSH cut by register reset wrote %0d beats", u_l2.beats_seen - beats));
    flush_check();

    // registers keep their values through a register reset
    reg_expect(ADDR_RES_INDEX, 32'h0AB, "RES_INDEX kept");
    reg_expect(ADDR_BND_INDEX, 32'h1234, "BND_INDEX kept");
    reg_expect(ADDR_CLEAR_DEPTH, CLEAR_RESET, "CLEAR_DEPTH kept");
  endtask

  // BOTH RESETS
  task automatic test_both_resets();
    logic [13:0] pages [$];
    wait_sweep();
    for (int k = 0; k < 8; k++) pages.push_back(mapped_page(k));
    pages.push_back(unmapped_page(2));
    background_pages = pages;
    background_tiles = 24;
    l2_settings(90, 4, 40, 10, 80);

    for (int phase = 0; phase < 4; phase++) begin
      set_clear_depth(F_HALF);
      reg_write_word(ADDR_RES_INDEX, 32'd9);
      set_pt_base(PT_BASE_B);
      background_on = 1'b1;
      wait_cycles(400 + 100 * phase);

      // move the register clock against the core clock, then reset both
      reg_shift = 0.23 * (phase + 1);
      repeat (2) @(posedge reg_clk);
      #(1.7 * phase + 0.4);
      background_on = 1'b0;
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      core_reset_fall();
      for (int s = 0; s < slice_count; s++) armed_q[s].push_back(random_packet(s, pages[phase], 8));
      fork
        begin
          #((phase == 3) ? CORE_RESET_CYCLES * core_period : REG_RESET_CYCLES * reg_half * 2.0);
          reg_rst_n = 1'b1;
        end
        begin
          #(CORE_RESET_CYCLES * core_period);
          core_rst_n = 1'b1;
          core_reset_release();
        end
      join
      reg_expect(ADDR_ID, ID_RESET, "ID after both resets");
      wait_sweep();
      reg_expect(ADDR_PT_BASE, 32'd0, "PT_BASE after both resets");
      reg_expect(ADDR_CLEAR_DEPTH, CLEAR_RESET, "CLEAR_DEPTH after both resets");
      reg_expect(ADDR_RES_INDEX, 32'd0, "RES_INDEX after both resets");
      random_traffic(60, pages, 24);
      quiesce();
      check_walks("after both resets");
      flush_check();
    end
    foreach (pages[i]) check_residency(pages[i]);
  endtask

  // POWER ON
  task automatic test_power_on();
    logic [13:0] pages [$];
    logic [31:0] data;
    for (int k = 0; k < 3; k++) pages.push_back(mapped_page(100 + k));
    pages.push_back(unmapped_page(9));
    for (int s = 0; s < slice_count; s++) begin
      armed_q[s].push_back(random_packet(s, pages[s], 4));
      armed_q[s].push_back(random_packet(s, pages[(s + 1) % 4], 4));
    end

    // lookups and a bounds read wait in the first cycles for the sweep to end
    fork
      power_on_reset();
      begin
        while (!reg_rst_n) @(posedge reg_clk);
        reg_expect(ADDR_BND_DATA, BOUNDS_EMPTY, "BND_DATA read right after power-on");
        reg_expect(ADDR_RES_DATA, 32'd0, "RES_DATA of pages 0 to 31 after power-on");
        reg_expect(ADDR_STATUS, 32'd1, "STATUS after a read that waited for the sweep");
      end
    join
    quiesce();
    check_walks("walks after power-on");
    foreach (pages[i]) check_residency(pages[i]);
    foreach (pages[i]) check_bounds(pages[i]);

    // both resets again at their minimum lengths, with traffic behind them
    background_pages = pages;
    background_tiles = 24;
    background_on = 1'b1;
    wait_cycles(600);
    background_on = 1'b0;
    for (int s = 0; s < slice_count; s++) armed_q[s].push_back(random_packet(s, mapped_page(110 + s), 4));
    fork
      begin
        @(posedge reg_clk);
        #2.9;
        reg_rst_n = 1'b0;
        #(REG_RESET_CYCLES * reg_half * 2.0);
        reg_rst_n = 1'b1;
        reg_expect(ADDR_BND_DATA, BOUNDS_EMPTY, "BND_DATA read right after both resets");
      end
      core_reset(CORE_RESET_CYCLES, 0.0);
    join
    quiesce();
    wait_sweep();
    check_walks("walks after the second reset");
    random_traffic(40, pages, 24);
    quiesce();
    flush_check();
    foreach (pages[i]) check_bounds(pages[i]);
  endtask

  // RANDOM MIX
  task automatic test_random();
    logic [13:0] pool [$];
    logic [13:0] vpage;
    logic [31:0] data;
    logic [31:0] walks;
    int generation;
    int steps;
    wait_sweep();
    for (int k = 0; k < 14; k++) pool.push_back(mapped_page(k));
    pool.push_back(unmapped_page(0));
    pool.push_back(unmapped_page(1));
    background_pages = pool;
    background_tiles = 20;
    background_on = 1'b1;
    generation = 1;
    walks = 32'd0;
    steps = 36;

    for (int step = 0; step < steps; step++) begin
      int action;
      l2_settings(50 + rand_below(51), 2 + rand_below(10), 12 + rand_below(40), rand_below(30), 40 + rand_below(61));
      valid_pct = 50 + rand_below(51);
      action = rand_below(100);
      if (action < 28) begin
        wait_cycles(200 + rand_below(600));
      end else if (action < 36) begin
        stop_background();
        flush_check();
        background_on = 1'b1;
      end else if (action < 44) begin
        vpage = pool[rand_below(pool.size())];
        lock_page(vpage);
        run_command(CMD_INVAL_PAGE, vpage);
        locked.delete(vpage);
      end else if (action < 50) begin
        vpage = pool[rand_below(14)];
        lock_page(vpage);
        // Both tables change, since PT_BASE moves between them during the mix.
        if (chance(25)) begin
          u_l2.write_pte(PT_BASE_A, vpage, {ppn_remap(vpage, generation), 8'h00});
          u_l2.write_pte(PT_BASE_B, vpage, {ppn_remap(vpage, generation), 8'h00});
        end else begin
          while (ppn_owner.exists(ppn_remap(vpage, generation)) && ppn_owner[ppn_remap(vpage, generation)] != vpage)
            generation++;
          u_l2.write_pte(PT_BASE_A, vpage, pte(1'b1, ppn_remap(vpage, generation)));
          u_l2.write_pte(PT_BASE_B, vpage, pte(1'b1, ppn_remap(vpage, generation)));
        end
        generation++;
        run_command(CMD_INVAL_PAGE, vpage);
        locked.delete(vpage);
      end else if (action < 54) begin
        stop_background();
        run_command(CMD_INVAL_ALL, 14'd0);
        background_on = 1'b1;
      end else if (action < 60) begin
        run_command(CMD_CLEAR_RES, 14'd0);
        wait_cycles(300);
        for (int i = 0; i < 3; i++) check_residency(pool[rand_below(pool.size())]);
      end else if (action < 64) begin
        stop_background();
        flush_check();
        run_command(CMD_CLEAR_BND, 14'd0);
        background_on = 1'b1;
      end else if (action < 68) begin
        case (rand_below(5))
          0: set_clear_depth(F_QUARTER);
          1: set_clear_depth(F_NAN);
          2: set_clear_depth(F_NEG_ZERO);
          3: set_clear_depth(32'h3F40_0000);
          default: set_clear_depth(F_ONE);
        endcase
      end else if (action < 78) begin
        reg_expect(ADDR_ID, ID_RESET, "ID in the random mix");
        reg_read_word(ADDR_WALK_COUNT, data);
        if (data < walks) fail($sformatf("WALK_COUNT went back from %0d to %0d", walks, data));
        walks = data;
        set_pt_base(chance(50) ? PT_BASE_A : PT_BASE_B);
      end else if (action < 84) begin
        stop_background();
        flush_check();
        for (int i = 0; i < 3; i++) check_bounds(pool[rand_below(pool.size())]);
        background_on = 1'b1;
      end else if (action < 89) begin
        wait_cycles(rand_below(300));
        core_reset(CORE_RESET_CYCLES + rand_below(40), 0.1 + 0.01 * rand_below(80));
        walks = 32'd0;
        wait_sweep();
      end else if (action < 94) begin
        fork
          begin
            bit unused;
            reg_access(1'b0, ADDR_PT_BASE, 32'd0, data, unused);
          end
          begin
            while (!reg_req) @(posedge reg_clk);
            #(0.1 + 0.01 * rand_below(6000));
            reg_reset(REG_RESET_CYCLES + rand_below(4), 0.1 + 0.01 * rand_below(900));
          end
        join
        reg_expect(ADDR_PT_BASE, pt_base_model, "PT_BASE after a register reset");
      end else begin
        vpage = pool[rand_below(pool.size())];
        lock_page(vpage);
        run_command(CMD_INVAL_PAGE, vpage);
        locked.delete(vpage);
        check_residency(vpage);
      end
    end

    stop_background();
    flush_check(1'b1);
    foreach (pool[i]) check_bounds(pool[i]);
    foreach (pool[i]) check_residency(pool[i]);
  endtask

  // DIRECTED CASES AT MEETING POINTS
  // Each case prints CASE <name>: PASS when no error was counted while it ran.
  string section_name = "";
  int section_failures = 0;
  int section_mark = 0;

  function automatic void section_fail(string text);
    string line;
    line = $sformatf("CASE %s: FAIL: %s", section_name, text);
    fail(line);
    // fail() stops printing after 40 errors, and a verdict line must always show.
    if (errors > 40) $display("ERROR cycle %0d: %s", core_cycle, line);
    section_failures++;
  endfunction

  function automatic void section_open(string name);
    $display("bench: case %s, from cycle %0d", name, core_cycle);
    section_name = name;
    section_failures = 0;
    section_mark = total_errors();
  endfunction

  function automatic void section_close();
    if (total_errors() == section_mark) $display("CASE %s: PASS", section_name);
    else if (section_failures == 0)
      section_fail($sformatf("%0d bench errors while the case ran, see the ERROR lines above",
                             total_errors() - section_mark));
  endfunction

  function automatic string cycle_list(int values [$]);
    string text;
    text = "";
    foreach (values[i]) begin
      if (i > 0) text = {text, " "};
      text = {text, $sformatf("%0d", values[i])};
    end
    return text;
  endfunction

  // Packets can all have their masks while write-back beats still wait at the L2.
  task automatic wait_writes_idle(input int limit = 5000);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 4) begin
      @(posedge core_clk);
      quiet = (l2_wr_valid || u_l2.wb_open) ? 0 : quiet + 1;
      waited++;
      if (waited > limit) begin
        fail($sformatf("write-back beats still offered to the L2 after %0d cycles", limit));
        return;
      end
    end
  endtask

  // write-back bursts as the L2 took them
  logic [31:0] written_tiles [$];
  bit written_open = 1'b0;
  bit written_full = 1'b1;

  always @(posedge core_clk) begin
    if (l2_wr_valid && l2_wr_ready) begin
      if (!written_open) written_full = 1'b1;
      if (l2_wr_strb != 32'hFFFF_FFFF) written_full = 1'b0;
      written_open = !l2_wr_last;
      if (l2_wr_last && written_full) written_tiles.push_back(l2_wr_addr[39:8]);
    end
    // A burst open at the fall of core_rst_n is never closed.
    if (!core_rst_n) written_open = 1'b0;
  end

  // walk answers as the unit took them
  longint walk_answer_cycle = 0;

  always @(posedge core_clk) begin
    if (l2_rd_rsp_valid && l2_rd_rsp_ready && l2_rd_rsp_id == 3'd4) walk_answer_cycle = core_cycle;
  end

  // least and greatest depth of a tile as the L2 holds it, as bounds codes
  function automatic logic [31:0] tile_codes(logic [31:0] ptile);
    logic [31:0] least;
    logic [31:0] greatest;
    logic [255:0] row;
    row = u_l2.read_row({ptile, 3'd0});
    least = row[31:0];
    greatest = row[31:0];
    for (int r = 0; r < 8; r++) begin
      row = u_l2.read_row({ptile, 3'(r)});
      for (int k = 0; k < 8; k++) begin
        if (order_less(row[32*k +: 32], least)) least = row[32*k +: 32];
        if (order_less(greatest, row[32*k +: 32])) greatest = row[32*k +: 32];
      end
    end
    return {16'd0, q_code(greatest), q_code(least)};
  endfunction

  function automatic logic [31:0] expected_codes(logic [13:0] vpage);
    if (!bnd_req_lo.exists(vpage)) return BOUNDS_EMPTY;
    return {16'd0, 8'(bnd_req_hi[vpage]), 8'(bnd_req_lo[vpage])};
  endfunction

  task automatic read_codes(input logic [13:0] vpage, output logic [31:0] data);
    reg_write_word(ADDR_BND_INDEX, {18'd0, vpage});
    reg_read_word(ADDR_BND_DATA, data);
  endtask

  // Starts a register access and sends one packet, the request rising `lead` cycles later against the packet than
  // at a lead of 0. The request can only rise on a reg_clk edge, so the packet moves against a fixed edge.
  task automatic register_race(input int lead, input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input int s, input packet_t packet, output logic [31:0] rdata, output bit done);
    int ratio;
    int register_wait;
    int packet_wait;
    ratio = int'(2.0 * reg_half / core_period);
    register_wait = (lead > 0) ? ratio * ((lead + ratio - 1) / ratio) : 0;
    packet_wait = register_wait - lead;
    @(posedge reg_clk);
    @(posedge core_clk);
    fork
      begin
        wait_cycles(register_wait);
        reg_access(write, addr, wdata, rdata, done);
      end
      begin
        wait_cycles(packet_wait);
        send(s, packet);
      end
    join
  endtask

  // INVALIDATE AGAINST A WALK ANSWER
  // The walk's answer carries the entry as it was before the host's store. It is released in each cycle over a
  // span around the command's arrival, so that some answers are taken just before the command reaches the core.
  localparam int WALK_RELEASE_SPAN = 24;

  task automatic section_walk_answer();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int cases;
    int old_used [2][$];
    int no_fill [2][$];
    int no_walk [2][$];
    string names [2];
    names[0] = "INVAL_PAGE";
    names[1] = "INVAL_ALL";

    // every page walked afresh, nothing written in the slices
    stop_background();
    valid_pct = 100;
    wait_sweep();
    flush_check();
    run_command(CMD_INVAL_ALL, 14'd0);
    section_open("walk answer against invalidate");
    l2_settings(100, 2, 4, 0, 100);
    reg_read_word(ADDR_WALK_COUNT, count_before);
    cases = 0;
    for (int variant = 0; variant < 2; variant++) begin
      for (int delay = 0; delay < WALK_RELEASE_SPAN; delay++) begin
        logic [2:0] op;
        logic [13:0] vpage;
        logic [7:0] tile;
        logic [31:0] old_entry;
        logic [31:0] new_entry;
        int s;
        int walk_mark;
        int store_mark;
        int after_mark;
        int walks_after_store;
        bit old_fill;
        bit new_fill;
        bit done;
        bit finished;
        longint request_cycle;
        op = (variant == 0) ? CMD_INVAL_PAGE : CMD_INVAL_ALL;
        vpage = mapped_page(120 + variant * WALK_RELEASE_SPAN + delay);
        s = delay % slice_count;
        tile = slice_tile(s, 5);

        // walk held at the L2, for a packet whose mask does not depend on the mapping
        walk_mark = u_l2.read_log.size();
        u_l2.walk_hold = 1'b1;
        send(s, make_packet(vpage, tile, 3'd0, REF_LESS, 8'h00, flat_row(F_HALF)));
        wait_walk(vpage, walk_mark);
        old_entry = xlat_entry[vpage];

        // host's store behind the walk's read
        new_entry = pte(1'b1, ppn_remap(vpage, 1));
        u_l2.write_pte(pt_base_model, vpage, new_entry);
        u_l2.live_ppn[pte_ppn(new_entry)] = 1'b1;
        u_l2.known_ppn[pte_ppn(new_entry)] = 1'b1;
        ppn_owner[pte_ppn(new_entry)] = vpage;
        store_mark = u_l2.read_log.size();

        // answer released a set number of cycles after the command's request rose
        finished = 1'b0;
        fork
          begin
            command(op, vpage, done);
            finished = 1'b1;
          end
        join_none
        while (!reg_req) @(posedge core_clk);
        request_cycle = core_cycle;
        wait_cycles(delay);
        u_l2.walk_hold = 1'b0;
        while (!finished) @(posedge core_clk);
        quiesce();

        // next access after the acknowledge
        after_mark = u_l2.read_log.size();
        send(s, make_packet(vpage, tile, 3'd1, REF_GEQUAL, 8'hFF, random_row()));
        quiesce();
        old_fill = 1'b0;
        new_fill = 1'b0;
        for (int i = after_mark; i < u_l2.read_log.size(); i++) begin
          if (u_l2.read_log[i].id != 3'd4 && u_l2.read_log[i].addr[15:8] == tile) begin
            if (u_l2.read_log[i].addr[39:16] == pte_ppn(old_entry)) old_fill = 1'b1;
            if (u_l2.read_log[i].addr[39:16] == pte_ppn(new_entry)) new_fill = 1'b1;
          end
        end
        walks_after_store = 0;
        for (int i = store_mark; i < u_l2.read_log.size(); i++)
          if (u_l2.read_log[i].id == 3'd4 && u_l2.read_log[i].addr[39:5] == pte_row(vpage)) walks_after_store++;
        if (old_fill) begin
          old_used[variant].push_back(delay);
          $display("bench: %s of page %h, walk answer taken at cycle %0d (request %0d): later fill of %h via old ppn %h",
                   names[variant], vpage, walk_answer_cycle, request_cycle, tile, pte_ppn(old_entry));
        end
        if (!new_fill) no_fill[variant].push_back(delay);
        if (walks_after_store == 0) no_walk[variant].push_back(delay);
        cases++;
      end
    end
    for (int variant = 0; variant < 2; variant++) begin
      if (old_used[variant].size() > 0)
        section_fail($sformatf("%s: an access after the acknowledge used the old mapping, answer released at %s",
                               names[variant], cycle_list(old_used[variant])));
      if (no_fill[variant].size() > 0)
        section_fail($sformatf("%s: no fill through the new mapping after the acknowledge, answer released at %s",
                               names[variant], cycle_list(no_fill[variant])));
      if (no_walk[variant].size() > 0)
        section_fail($sformatf("%s: no walk read the page table after the store, answer released at %s",
                               names[variant], cycle_list(no_walk[variant])));
    end
    reg_read_word(ADDR_WALK_COUNT, count_after);
    if (longint'(count_after) != u_l2.walks_seen)
      section_fail($sformatf("WALK_COUNT reads %0d, the L2 saw %0d walks", count_after, u_l2.walks_seen));
    if (count_after - count_before < 32'(2 * cases))
      section_fail($sformatf("WALK_COUNT rose by %0d over %0d cases, fewer than two walks a case",
                             count_after - count_before, cases));
    flush_check();
    section_close();
  endtask

  // BOUNDS UPDATE AGAINST THE SAME MACRO
  // Slice 0 holds sixteen written tiles of BOUNDS_PAGE, so that every miss there writes one back and reduces it
  // into word 1 of macro 0. Pages 0x0100 to 0x010F share that macro in word 16.
  localparam logic [13:0] BOUNDS_PAGE = 14'h0010;
  localparam logic [13:0] OTHER_WORD_PAGE = 14'h0101;
  localparam int CLEAR_LEAD_FIRST = -4;
  localparam int CLEAR_LEAD_LAST = 14;
  localparam int READ_LEAD_FIRST = -4;
  localparam int READ_LEAD_LAST = 14;

  function automatic bit page_mapped(logic [13:0] vpage);
    return pte_mapped(u_l2.read_pte(pt_base_model, vpage));
  endfunction

  task automatic fill_bounds_slice();
    for (int t = 0; t < 16; t++)
      send(0, make_packet(BOUNDS_PAGE, slice_tile(0, t), 3'(t % 8), REF_ALWAYS, 8'hFF, flat_row(unit_depth(6200 + t))));
    quiesce();
  endtask

  task automatic section_bounds_update();
    logic [23:0] ppn;
    logic [13:0] neighbours [$];
    logic [31:0] data;
    logic [31:0] expected;
    int clear_misses;
    int stale_pages [$];
    int wrong_page [$];
    int read_wrong [$];
    int read_misses;
    int next_tile;
    // quiet start
    stop_background();
    valid_pct = 100;
    wait_sweep();
    flush_check();
    section_open("bounds update against clear and read");
    l2_settings(100, 2, 4, 0, 100);

    // narrow depths in every slice 0 tile of the page, so its codes stay apart from the other pages
    ppn = pte_ppn(u_l2.read_pte(pt_base_model, BOUNDS_PAGE));
    for (int t = 0; t < 64; t++)
      for (int r = 0; r < 8; r++)
        u_l2.write_row({ppn, slice_tile(0, t), 3'(r)}, flat_row(unit_depth(6000 + t * 8 + r)));
    neighbours.push_back(14'h0011);
    neighbours.push_back(14'h0012);
    neighbours.push_back(14'h001E);

    // CLEAR_BND against a reduction of the same word
    clear_misses = 0;
    for (int lead = CLEAR_LEAD_FIRST; lead <= CLEAR_LEAD_LAST; lead++) begin
      bit done;
      int burst_mark;
      logic [31:0] victim;
      logic [31:0] victim_codes;
      bit stale_seen;
      flush_check();
      run_command(CMD_INVAL_ALL, 14'd0);
      foreach (neighbours[i])
        send(1 + i, make_packet(neighbours[i], slice_tile(1 + i, 0), 3'd0, REF_ALWAYS, 8'hFF,
                                flat_row(unit_depth(20000 + 256 * i))));
      fill_bounds_slice();
      flush_check();
      fill_bounds_slice();
      burst_mark = written_tiles.size();
      register_race(lead, 1'b1, ADDR_COMMAND, {2'd0, 14'd0, 13'd0, CMD_CLEAR_BND}, 0,
                    make_packet(BOUNDS_PAGE, slice_tile(0, 16), 3'd0, REF_ALWAYS, 8'hFF, flat_row(unit_depth(6100))),
                    data, done);
      quiesce();
      wait_writes_idle();
      victim = 32'd0;
      for (int i = burst_mark; i < written_tiles.size(); i++) victim = written_tiles[i];
      if (written_tiles.size() == burst_mark) begin
        clear_misses++;
        continue;
      end
      victim_codes = tile_codes(victim);
      stale_seen = 1'b0;
      for (int p = 0; p < 16; p++) begin
        logic [13:0] vpage;
        vpage = BOUNDS_PAGE + 14'(p);
        read_codes(vpage, data);
        if (vpage == BOUNDS_PAGE) begin
          if (data != BOUNDS_EMPTY && data != victim_codes) begin
            wrong_page.push_back(lead);
            $display("bench: CLEAR_BND at lead %0d: page %h reads %h, expected %h or the victim's %h", lead, vpage,
                     data, BOUNDS_EMPTY, victim_codes);
          end
        end else if (data != BOUNDS_EMPTY) begin
          if (!stale_seen) stale_pages.push_back(lead);
          stale_seen = 1'b1;
          $display("bench: CLEAR_BND at lead %0d: page %h reads %h after the acknowledge, expected %h", lead, vpage,
                   data, BOUNDS_EMPTY);
        end
      end
    end
    if (stale_pages.size() > 0)
      section_fail($sformatf("pages of the reduced word kept bounds through CLEAR_BND at leads %s",
                             cycle_list(stale_pages)));
    if (wrong_page.size() > 0)
      section_fail($sformatf("the reduced page read neither empty nor its reduction after CLEAR_BND at leads %s",
                             cycle_list(wrong_page)));
    if (clear_misses > 0) section_fail($sformatf("%0d misses on slice 0 wrote nothing back", clear_misses));

    // back to a known state, every page empty
    flush_check();
    run_command(CMD_INVAL_ALL, 14'd0);
    run_command(CMD_CLEAR_BND, 14'd0);

    // BND_DATA read of another word against a reduction
    for (int p = 0; p < 16; p++) begin
      logic [13:0] vpage;
      vpage = 14'h0100 + 14'(p);
      if (page_mapped(vpage))
        for (int r = 0; r < 8; r++)
          send(1 + p % 3, make_packet(vpage, slice_tile(1 + p % 3, 2), 3'(r), REF_ALWAYS, 8'hFF,
                                      flat_row(unit_depth(52000 + 512 * p + r))));
      vpage = BOUNDS_PAGE + 14'(p);
      if (p > 0 && page_mapped(vpage))
        for (int r = 0; r < 8; r++)
          send(1 + p % 3, make_packet(vpage, slice_tile(1 + p % 3, 3), 3'(r), REF_ALWAYS, 8'hFF,
                                      flat_row(unit_depth(16000 + 512 * p + r))));
    end
    fill_bounds_slice();
    flush_check();
    fill_bounds_slice();
    reg_write_word(ADDR_BND_INDEX, {18'd0, OTHER_WORD_PAGE});
    expected = expected_codes(OTHER_WORD_PAGE);
    if (expected == BOUNDS_EMPTY) section_fail($sformatf("page %h has no bounds to read", OTHER_WORD_PAGE));
    read_misses = 0;
    next_tile = 16;
    for (int lead = READ_LEAD_FIRST; lead <= READ_LEAD_LAST; lead++) begin
      bit done;
      int burst_mark;
      burst_mark = written_tiles.size();
      register_race(lead, 1'b0, ADDR_BND_DATA, 32'd0, 0,
                    make_packet(BOUNDS_PAGE, slice_tile(0, next_tile), 3'd0, REF_ALWAYS, 8'hFF,
                                flat_row(unit_depth(6100 + next_tile))),
                    data, done);
      next_tile = (next_tile == 63) ? 0 : next_tile + 1;
      quiesce();
      wait_writes_idle();
      if (written_tiles.size() == burst_mark) read_misses++;
      if (data != expected) begin
        read_wrong.push_back(lead);
        $display("bench: BND_DATA of page %h at lead %0d: %h, expected %h", OTHER_WORD_PAGE, lead, data, expected);
      end
    end
    if (read_wrong.size() > 0)
      section_fail($sformatf("BND_DATA of page %h read wrong at leads %s", OTHER_WORD_PAGE, cycle_list(read_wrong)));
    if (read_misses > 0) section_fail($sformatf("%0d misses on slice 0 wrote nothing back", read_misses));

    // bounds of both words against the reference model
    flush_check();
    for (int p = 0; p < 32; p++) begin
      logic [13:0] vpage;
      vpage = (p < 16) ? BOUNDS_PAGE + 14'(p) : 14'h0100 + 14'(p - 16);
      read_codes(vpage, data);
      if (data != expected_codes(vpage))
        section_fail($sformatf("page %h bounds read %h after the reads during updates, expected %h", vpage, data,
                               expected_codes(vpage)));
    end
    section_close();
  endtask

  // L2 PORTS AT THE FALL OF CORE_RST_N
  // Faults seen at the L2 ports between the fall of core_rst_n and the end of the reset.
  bit drain_watch = 1'b0;
  string drain_faults [$];
  bit read_offer_open = 1'b0;
  logic [45:0] read_offer = 46'd0;
  bit write_offer_open = 1'b0;
  logic [328:0] write_offer = 329'd0;
  bit write_burst_open = 1'b0;
  bit valid_after_cut = 1'b0;
  bit read_in_reset = 1'b0;
  bit write_in_reset = 1'b0;

  // what was offered at the fall, and what the reset did with it
  bit fall_read_open = 1'b0;
  logic [45:0] fall_read = 46'd0;
  longint fall_read_taken = -1;
  bit fall_write_open = 1'b0;
  bit fall_burst_open = 1'b0;
  logic [328:0] fall_write = 329'd0;
  longint fall_write_taken = -1;
  int drain_beats = 0;
  int drain_zero_beats = 0;
  longint drain_last_beat = -1;

  // The synchroniser and the drain's 256 cycles come before the cut, by which the L2 must have answered every read
  // that it had taken.
  localparam int DRAIN_CUT = DRAIN_CYCLES + 2;

  always @(posedge core_clk) begin
    longint since;
    bit read_fire;
    bit write_fire;
    logic [45:0] read_now;
    logic [328:0] write_now;
    since = longint'(core_cycle) - core_fall_cycle;
    read_fire = l2_rd_req_valid && l2_rd_req_ready;
    write_fire = l2_wr_valid && l2_wr_ready;
    read_now = {l2_rd_req_addr, l2_rd_req_len, l2_rd_req_id};
    write_now = {l2_wr_addr, l2_wr_data, l2_wr_strb, l2_wr_last};
    if (drain_watch && !core_rst_n) begin
      // The offers of the last edge before the fall are what was valid when it came.
      if (since == 0) begin
        fall_read_open = read_offer_open;
        fall_read = read_offer;
        fall_read_taken = -1;
        fall_write_open = write_offer_open;
        fall_burst_open = write_burst_open || write_offer_open;
        fall_write = write_offer;
        fall_write_taken = -1;
        drain_beats = 0;
        drain_zero_beats = 0;
        drain_last_beat = -1;
        valid_after_cut = 1'b0;
        read_in_reset = 1'b0;
        write_in_reset = 1'b0;
      end
      if (fall_read_open && fall_read_taken < 0 && read_fire && read_now == fall_read) fall_read_taken = since;
      if (fall_write_open && fall_write_taken < 0 && write_fire && write_now == fall_write) fall_write_taken = since;
      if (write_fire) begin
        drain_beats++;
        if (l2_wr_strb == 32'd0) drain_zero_beats++;
        if (l2_wr_last && drain_last_beat < 0) drain_last_beat = since;
      end

      // offers withdrawn at the fall, and nothing offered while the reset is low
      if (l2_rd_req_valid && !read_in_reset) begin
        read_in_reset = 1'b1;
        if (fall_read_open && read_now == fall_read)
          drain_faults.push_back($sformatf("read request %h offered at the fall still valid %0d cycles after it",
                                           fall_read[45:6], since));
        else
          drain_faults.push_back($sformatf("read request id %0d at %h valid at cycle %0d, %0d after the fall",
                                           l2_rd_req_id, l2_rd_req_addr, core_cycle, since));
      end
      if (l2_wr_valid && !write_in_reset) begin
        write_in_reset = 1'b1;
        if (fall_write_open && write_now == fall_write)
          drain_faults.push_back($sformatf("write beat at %h offered at the fall still valid %0d cycles after it",
                                           fall_write[328:289], since));
        else
          drain_faults.push_back($sformatf("write beat at %h valid at cycle %0d, %0d after the fall", l2_wr_addr,
                                           core_cycle, since));
      end

      // valids down once the reset is applied
      if (since > DRAIN_CYCLES + 6 && (l2_rd_req_valid || l2_wr_valid) && !valid_after_cut) begin
        valid_after_cut = 1'b1;
        drain_faults.push_back($sformatf("read valid %0b, write valid %0b still high %0d cycles after the fall",
                                         l2_rd_req_valid, l2_wr_valid, since));
      end
    end
    if (write_fire) write_burst_open = !l2_wr_last;
    if (!core_rst_n) write_burst_open = 1'b0;
    read_offer_open = l2_rd_req_valid && !l2_rd_req_ready;
    read_offer = read_now;
    write_offer_open = l2_wr_valid && !l2_wr_ready;
    write_offer = write_now;
  end

  localparam int DRAIN_FILL = 0;
  localparam int DRAIN_WALK = 1;
  localparam int DRAIN_BEAT = 2;
  localparam int DRAIN_FIRST_BEAT = 3;

  // One core reset with an L2 port held from before the fall until `release_after` cycles after it. For the reads,
  // a fill of slice 1 is answered at the release, or late in the drain if the release comes later still. A release
  // that leaves the L2 time to answer before the cut is in time; after a later one the L2 is outside the text, and
  // only what the text still promises is checked.
  localparam int LATE_ANSWER = 246;
  localparam int DRAIN_LATENCY = 4;                 // longest answer latency
  localparam int DRAIN_MARGIN = 4;                  // spare cycles before the cut

  // Cycles from the answer's release until the L2 has finished: one to pick the held fill and one to raise its first
  // beat, then its eight beats. The request and the beats offered at the fall are withdrawn, so a write owes the
  // drain nothing.
  function automatic int drain_need(int kind);
    case (kind)
      DRAIN_FILL: return 2 + 8;
      DRAIN_WALK: return 2 + 8;
      default: return 0;
    endcase
  endfunction

  task automatic drain_case(input int kind, input int release_after, input int round, output bit offered,
                            output bit in_time);
    logic [13:0] vpage;
    logic [13:0] fill_page;
    logic [7:0] held_tile;
    logic [7:0] waiting_tile;
    logic [31:0] rewrite [$];
    logic [13:0] rewrite_page [$];
    int mark;
    int waited;
    int error_mark;
    int answer_at;
    bit read_kind;
    offered = 1'b0;
    read_kind = (kind == DRAIN_FILL || kind == DRAIN_WALK);
    answer_at = (release_after < LATE_ANSWER) ? release_after : LATE_ANSWER;
    in_time = !read_kind || (answer_at + drain_need(kind) <= DRAIN_CUT - DRAIN_MARGIN);
    wait_sweep();
    l2_settings(100, 2, DRAIN_LATENCY, 0, 100);
    error_mark = total_errors();
    fill_page = mapped_page(9);
    vpage = (kind == DRAIN_WALK) ? mapped_page(60 + round) : fill_page;
    held_tile = slice_tile(1, 20 + round % 40);
    waiting_tile = slice_tile(0, 20 + round % 40);
    rewrite.delete();
    rewrite_page.delete();

    if (read_kind) begin
      // a fill of slice 1 outstanding
      send(1, make_packet(fill_page, slice_tile(1, 0), 3'd0, REF_LESS, 8'hFF, flat_row(F_HALF)));
      send(0, make_packet(fill_page, slice_tile(0, 0), 3'd0, REF_LESS, 8'hFF, flat_row(F_HALF)));
      quiesce();
      mark = u_l2.read_log.size();
      u_l2.fill_hold = 1'b1;
      send(1, make_packet(fill_page, held_tile, 3'd0, REF_LESS, 8'hFF, flat_row(F_HALF)));
      wait_fill({pte_ppn(xlat_entry[fill_page]), held_tile}, mark);
      rewrite.push_back({pte_ppn(xlat_entry[fill_page]), held_tile});
      rewrite_page.push_back(fill_page);

      // a request of slice 0 waiting at the L2
      u_l2.rd_req_ready_pct = 0;
      wait_cycles(2);
      send(0, make_packet(vpage, waiting_tile, 3'd0, REF_LESS, 8'hFF, flat_row(F_HALF)));
      waited = 0;
      while (!(l2_rd_req_valid && l2_rd_req_id == ((kind == DRAIN_WALK) ? 3'd4 : 3'd0)) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      offered = waited < 200;
    end else begin
      // a written victim whose write-back waits at the L2
      for (int t = 0; t < 16; t++)
        send(0, make_packet(vpage, slice_tile(0, t), 3'(t % 8), REF_ALWAYS, 8'hFF, flat_row(unit_depth(30000 + t))));
      quiesce();
      u_l2.wr_hold_at = u_l2.beats_seen + ((kind == DRAIN_BEAT) ? 3 : 0);
      send(0, make_packet(vpage, waiting_tile, 3'd0, REF_ALWAYS, 8'hFF, flat_row(F_HALF)));
      waited = 0;
      while (!(u_l2.beats_seen == u_l2.wr_hold_at && l2_wr_valid) && waited < 200) begin
        @(posedge core_clk);
        waited++;
      end
      offered = waited < 200;
    end
    rewrite.push_back({pte_ppn(u_l2.read_pte(pt_base_model, vpage)), waiting_tile});
    rewrite_page.push_back(vpage);
    wait_cycles(5);

    // packets for the first cycle after the reset, on the tiles whose reads were cut off
    foreach (rewrite[i])
      for (int r = 0; r < 8; r++)
        armed_q[slice_of(rewrite[i][7:0])].push_back(make_packet(rewrite_page[i], rewrite[i][7:0], 3'(r), REF_LESS,
                                                                 8'hFF, flat_row(F_HALF)));

    u_l2.drain_late = !in_time;
    drain_watch = 1'b1;
    fork
      core_reset(CORE_RESET_CYCLES, 0.3);
      begin
        while (core_rst_n) @(posedge core_clk);
        while (!core_rst_n) begin
          if (core_cycle >= core_fall_cycle + answer_at) u_l2.fill_hold = 1'b0;
          if (core_cycle >= core_fall_cycle + release_after) begin
            u_l2.rd_req_ready_pct = 100;
            u_l2.wr_hold_at = -1;
          end
          @(posedge core_clk);
        end
        u_l2.fill_hold = 1'b0;
        u_l2.rd_req_ready_pct = 100;
        u_l2.wr_hold_at = -1;
      end
    join

    // new contents for the cut-off tiles show any stale fill data
    foreach (rewrite[i]) begin
      for (int r = 0; r < 8; r++) begin
        logic [255:0] row;
        row = random_row();
        u_l2.write_row({rewrite[i], 3'(r)}, row);
        model_row[{rewrite[i], 3'(r)}] = row;
      end
    end
    wait_cycles(2);
    drain_watch = 1'b0;
    u_l2.drain_late = 1'b0;
    quiesce();
    offered = offered && (read_kind ? fall_read_open : fall_write_open);

    // The request or beat offered at the fall is withdrawn untaken and an open burst is left open, whenever the L2
    // releases. An L2 that answers in time sees the drain through, every read that it had taken answered.
    if (offered) begin
      if (read_kind && fall_read_taken >= 0)
        drain_faults.push_back($sformatf("read request %h offered at the fall was taken %0d cycles after it",
                                         fall_read[45:6], fall_read_taken));
      if (!read_kind && fall_write_taken >= 0)
        drain_faults.push_back($sformatf("write beat at %h offered at the fall was taken %0d cycles after it",
                                         fall_write[328:289], fall_write_taken));
      if (!read_kind && fall_burst_open && drain_last_beat >= 0)
        drain_faults.push_back($sformatf("the burst open at the fall was closed %0d cycles after it", drain_last_beat));
      if (drain_zero_beats > 0)
        drain_faults.push_back($sformatf("%0d beats of zero strobe in the reset, expected none", drain_zero_beats));
      if (drain_beats > 0) drain_faults.push_back($sformatf("%0d write beats taken in the reset", drain_beats));
    end
    if (offered && in_time && u_l2.drain_left)
      drain_faults.push_back($sformatf("drain not finished at the cut: %s", u_l2.drain_text));
    if (total_errors() > error_mark)
      drain_faults.push_back($sformatf("%0d bench errors, see the ERROR lines above", total_errors() - error_mark));
  endtask

  task automatic section_drain_hold();
    int releases [$];
    string names [4];
    int unset;
    names[DRAIN_FILL] = "fill request";
    names[DRAIN_WALK] = "walk request";
    names[DRAIN_BEAT] = "write beat of an open burst";
    names[DRAIN_FIRST_BEAT] = "first write beat of a burst";
    // quiet start
    stop_background();
    valid_pct = 100;
    wait_sweep();
    section_open("drain against a waiting L2");
    releases = '{8, 150, 226, 232, 238, 241, 244, 247, 250, 253, 256, 259, 262, 265, 290};
    unset = 0;
    for (int kind = 0; kind < 4; kind++) begin
      int early [$];
      int late [$];
      int early_faulty [$];
      int late_faulty [$];
      string early_first;
      string late_first;
      early_first = "";
      late_first = "";
      foreach (releases[i]) begin
        bit offered;
        bit in_time;
        drain_faults.delete();
        drain_case(kind, releases[i], kind * releases.size() + i, offered, in_time);
        if (!offered) unset++;
        if (in_time) early.push_back(releases[i]);
        else late.push_back(releases[i]);
        if (drain_faults.size() > 0) begin
          if (in_time) begin
            early_faulty.push_back(releases[i]);
            if (early_first == "") early_first = drain_faults[0];
          end else begin
            late_faulty.push_back(releases[i]);
            if (late_first == "") late_first = drain_faults[0];
          end
        end
        foreach (drain_faults[j])
          $display("bench: %s held at the L2 until %0d cycles after the fall: %s", names[kind], releases[i],
                   drain_faults[j]);
      end
      if (late.size() > 0)
        $display("bench: %s held at the L2, released in time at %s, too late at %s cycles after the fall", names[kind],
                 cycle_list(early), cycle_list(late));
      else
        $display("bench: %s held at the L2, released in time at %s cycles after the fall", names[kind],
                 cycle_list(early));
      if (early_faulty.size() > 0)
        section_fail($sformatf("%s released in time at %s cycles after the fall; first: %s", names[kind],
                               cycle_list(early_faulty), early_first));
      if (late_faulty.size() > 0)
        section_fail($sformatf("%s released too late at %s cycles after the fall; first: %s", names[kind],
                               cycle_list(late_faulty), late_first));
    end
    if (unset > 0) section_fail($sformatf("%0d cases found nothing waiting at the L2 when core_rst_n fell", unset));
    wait_sweep();
    flush_check();
    section_close();
  endtask

  // RESIDENCY AND BOUNDS READ RIGHT AFTER A CORE RESET
  localparam logic [13:0] LAST_PAGE = 14'h3FFF;
  localparam int CROSSING_SPAN = 48;

  // Bounds and residency for page 0 and the last page, in the first and the last word of their macros.
  task automatic mark_edge_pages();
    for (int r = 0; r < 8; r++) begin
      send(0, make_packet(14'd0, slice_tile(0, 1), 3'(r), REF_ALWAYS, 8'hFF, flat_row(F_HALF)));
      send(3, make_packet(LAST_PAGE, slice_tile(3, 1), 3'(r), REF_ALWAYS, 8'hFF, flat_row(32'h3F40_0000)));
    end
    flush_check();
  endtask

  task automatic expect_marked(input string what);
    logic [31:0] data;
    read_codes(14'd0, data);
    if (data == BOUNDS_EMPTY) section_fail($sformatf("%s: page 0 has no bounds before the reset", what));
    read_codes(LAST_PAGE, data);
    if (data == BOUNDS_EMPTY) section_fail($sformatf("%s: page %h has no bounds before the reset", what, LAST_PAGE));
    reg_write_word(ADDR_RES_INDEX, 32'h1FF);
    reg_read_word(ADDR_RES_DATA, data);
    if (!data[31]) section_fail($sformatf("%s: residency of page %h clear before the reset", what, LAST_PAGE));
    reg_write_word(ADDR_RES_INDEX, 32'd0);
    reg_read_word(ADDR_RES_DATA, data);
    if (!data[0]) section_fail($sformatf("%s: residency of page 0 clear before the reset", what));
  endtask

  task automatic section_reset_reads();
    logic [31:0] data;
    logic [31:0] old_value;
    bit index_write [4];
    logic [11:0] index_addr [4];
    logic [31:0] index_value [4];
    logic [11:0] data_addr [4];
    logic [31:0] cleared [4];
    string names [4];
    int crossing_old;
    int crossing_new;
    // quiet start
    stop_background();
    valid_pct = 100;
    section_open("register reads after core reset");

    // map the last page, which table A leaves unmapped
    u_l2.write_pte(pt_base_model, LAST_PAGE, pte(1'b1, ppn_remap(LAST_PAGE, 1)));
    names[0] = "BND_DATA of the last page";
    names[1] = "BND_DATA of page 0";
    names[2] = "RES_DATA of the last group";
    names[3] = "RES_DATA of group 0";
    // The index registers read 0 after the reset, so the word-0 cases read at once.
    index_write[0] = 1'b1;
    index_addr[0] = ADDR_BND_INDEX;
    index_value[0] = {18'd0, LAST_PAGE};
    data_addr[0] = ADDR_BND_DATA;
    cleared[0] = BOUNDS_EMPTY;
    index_write[1] = 1'b0;
    index_addr[1] = ADDR_BND_INDEX;
    index_value[1] = 32'd0;
    data_addr[1] = ADDR_BND_DATA;
    cleared[1] = BOUNDS_EMPTY;
    index_write[2] = 1'b1;
    index_addr[2] = ADDR_RES_INDEX;
    index_value[2] = 32'h1FF;
    data_addr[2] = ADDR_RES_DATA;
    cleared[2] = 32'd0;
    index_write[3] = 1'b0;
    index_addr[3] = ADDR_RES_INDEX;
    index_value[3] = 32'd0;
    data_addr[3] = ADDR_RES_DATA;
    cleared[3] = 32'd0;

    // first access right after the rise of core_rst_n at its minimum length
    for (int variant = 0; variant < 4; variant++) begin
      longint rise;
      wait_sweep();
      mark_edge_pages();
      expect_marked(names[variant]);
      core_reset(CORE_RESET_CYCLES, 0.3);
      rise = core_rise_cycle;
      if (index_write[variant]) reg_write_word(index_addr[variant], index_value[variant]);
      reg_read_word(data_addr[variant], data);
      $display("bench: %s requested %0d and acknowledged %0d cycles after core_rst_n rose: %h", names[variant],
               host_req_cycle - rise, host_ack_cycle - rise, data);
      if (data != cleared[variant])
        section_fail($sformatf("%s acknowledged %0d cycles after core_rst_n rose reads %h, expected %h",
                               names[variant], host_ack_cycle - rise, data, cleared[variant]));
    end

    // RES_DATA read in progress across a core reset
    crossing_old = 0;
    crossing_new = 0;
    for (int offset = 0; offset < CROSSING_SPAN; offset += 3) begin
      wait_sweep();
      send(0, make_packet(14'd0, slice_tile(0, 1), 3'd0, REF_LESS, 8'hFF, flat_row(F_HALF)));
      quiesce();
      reg_write_word(ADDR_RES_INDEX, 32'd0);
      reg_read_word(ADDR_RES_DATA, old_value);
      if (!old_value[0]) section_fail("residency of page 0 clear before the crossing read");
      fork
        reg_read_word(ADDR_RES_DATA, data);
        begin
          while (!reg_req) @(posedge core_clk);
          wait_cycles(offset);
          core_reset(CORE_RESET_CYCLES, 0.41);
        end
      join
      if (host_ack_cycle > core_rise_cycle) begin
        crossing_new++;
        if (data != 32'd0)
          section_fail($sformatf("RES_DATA across a core reset at offset %0d, served again: reads %h, expected 0",
                                 offset, data));
      end else begin
        crossing_old++;
        // The host sees reg_ack one edge after it rises, so an acknowledge in the two reg_clk edges allowed after
        // the fall is seen by the third.
        if (host_ack_cycle > core_fall_cycle + 3 * int'(2.0 * reg_half / core_period) + 1)
          section_fail($sformatf("RES_DATA across a core reset at offset %0d acknowledged %0d cycles into it", offset,
                                 host_ack_cycle - core_fall_cycle));
        else if (data != old_value)
          section_fail($sformatf("RES_DATA across a core reset at offset %0d, ended before it: reads %h, expected %h",
                                 offset, data, old_value));
      end
    end
    $display("bench: RES_DATA across a core reset: %0d reads ended before it, %0d served again", crossing_old,
             crossing_new);
    wait_sweep();
    section_close();
  endtask

  // FLUSH AGAINST SUSTAINED TRAFFIC
  // Every fragment port offers a packet in every cycle, most of them writing a whole row, while the L2 takes a write
  // beat on about one cycle in eleven. The slices that have answered take packets again at once and keep the write
  // channel busy with new write-backs, which the command must not wait for.
  localparam int FLOOD_PAGES = 6;
  localparam int FLOOD_TILES = 40;                  // tiles of each slice, spread over the pages
  localparam int FLOOD_ALWAYS_PCT = 60;
  localparam int FLOOD_READY_PCT = 8;               // write ready share of the first round, one more each round
  localparam int FLOOD_WARM = 3000;                 // cycles of traffic before each command
  localparam int FLOOD_ROUNDS = 3;
  localparam int SETTLE_SPAN = 8;                   // shortest settle that is judged for packets taken in it
  // Bound on FLUSH from the request to reg_ack. A slice has at most 22 write-backs due: one already in the top, the
  // victims of the five packets that can be inside it when intake stops (port register, skid buffer, tag stage and
  // the miss under way), and its 16 slots. The write channel serves the slices in turn, so each burst due waits for
  // at most one burst of every other slice, and at most 4 x 22 = 88 bursts pass before the last one due. The top
  // offers a beat one cycle after the last was taken and the L2 takes it after 1 / 0.08 = 12.5 cycles on average,
  // so a burst takes 8 x 13.5 + 2 = 110 cycles and 88 of them 9,680. The 704 waits spread by about 320 cycles, and
  // both register crossings and the fills of the misses add about 200, so 12,000 leaves four spreads.
  localparam int FLUSH_BOUND = 12000;
  localparam int FLUSH_SPARE = 10000;               // cycles left to the command once the packets stop

  bit flood_on = 1'b0;
  logic [13:0] flood_pages [$];

  function automatic packet_t flood_packet(int s);
    int index;
    logic [13:0] vpage;
    index = rand_below(FLOOD_TILES);
    vpage = flood_pages[index % FLOOD_PAGES];
    if (chance(FLOOD_ALWAYS_PCT))
      return make_packet(vpage, slice_tile(s, index), 3'(rand_below(8)), REF_ALWAYS, 8'hFF, random_row());
    return make_packet(vpage, slice_tile(s, index), 3'(rand_below(8)), gen.func(), gen.coverage(), random_row());
  endfunction

  always @(posedge core_clk) begin
    if (flood_on && core_rst_n) begin
      for (int s = 0; s < slice_count; s++) begin
        while (send_q[s].size() < 2) send(s, flood_packet(s));
      end
    end
  end

  // acknowledges as they rise
  longint ack_rise_cycle = 0;

  // write beats as the L2 took them
  longint beat_cycles [$];
  logic [34:0] beat_rows [$];
  logic [255:0] beat_values [$];

  always @(posedge core_clk) begin
    if (versions_on && l2_wr_valid && l2_wr_ready) begin
      beat_cycles.push_back(core_cycle);
      beat_rows.push_back(l2_wr_addr[39:5]);
      beat_values.push_back(l2_wr_data);
    end
  end

  function automatic bit version_from(logic [34:0] row_addr, int first, logic [255:0] value);
    for (int i = first; i < row_versions[row_addr].size(); i++) if (row_versions[row_addr][i] == value) return 1'b1;
    return 1'b0;
  endfunction

  // One FLUSH under traffic, judged from the packets taken and the beats that the L2 took. A row written by a packet
  // taken before the request must hold that version or a later one at the acknowledge. A slice answers at the end of
  // the longest pause in its intake. A burst of its tiles that the L2 began before that answer is a write-back due
  // at the command, since later ones come from packets taken after it, and packets must be taken while the last of
  // those bursts still runs after the last answer.
  task automatic flood_round(input int round, output bit judged);
    logic [255:0] snapshot [logic [34:0]];
    int row_beats [logic [34:0]][$];
    longint request;
    longint ack;
    longint answer [4];
    longint last_answer;
    longint settle_end;
    int taken_after;
    int taken_settle;
    int beats;
    longint burst_starts [$];
    longint burst_ends [$];
    logic [31:0] burst_tiles [$];
    longint open_start;
    int rows_due;
    int stale;
    logic [34:0] first_stale;
    bit done;
    bit finished;
    judged = 1'b0;
    u_l2.wr_ready_pct = FLOOD_READY_PCT + round;
    wait_cycles(FLOOD_WARM);

    // request, with the L2 rows of every tile in use as they are then
    for (int k = 0; k < slice_count; k++) accept_log[k].delete();
    beat_cycles.delete();
    beat_rows.delete();
    beat_values.delete();
    finished = 1'b0;
    fork
      begin
        command(CMD_FLUSH, 14'd0, done, (FLUSH_BOUND + FLUSH_SPARE) / int'(2.0 * reg_half / core_period));
        finished = 1'b1;
      end
    join_none
    while (!reg_req) @(posedge core_clk);
    request = core_cycle;
    for (int k = 0; k < slice_count; k++)
      for (int index = 0; index < FLOOD_TILES; index++)
        if (xlat_entry.exists(flood_pages[index % FLOOD_PAGES]))
          for (int r = 0; r < 8; r++) begin
            logic [34:0] row_addr;
            row_addr = {pte_ppn(xlat_entry[flood_pages[index % FLOOD_PAGES]]), slice_tile(k, index), 3'(r)};
            snapshot[row_addr] = u_l2.read_row(row_addr);
          end

    while (!finished && core_cycle - request <= FLUSH_BOUND) @(posedge core_clk);
    if (!finished) begin
      section_fail($sformatf("round %0d: FLUSH not acknowledged within %0d cycles while the packets went on", round,
                             FLUSH_BOUND));
      flood_on = 1'b0;
      while (!finished) @(posedge core_clk);
      flood_on = 1'b1;
      $display("bench: FLUSH under traffic, round %0d: acknowledged %0d cycles after the request, packets stopped",
               round, ack_rise_cycle - request);
      return;
    end
    ack = ack_rise_cycle;

    // the answer of each slice
    last_answer = request;
    for (int k = 0; k < slice_count; k++) begin
      longint previous;
      longint longest;
      previous = request;
      longest = -1;
      answer[k] = -1;
      for (int i = 0; i < accept_log[k].size(); i++) begin
        if (accept_log[k][i] >= request && accept_log[k][i] < ack) begin
          if (accept_log[k][i] - previous > longest) begin
            longest = accept_log[k][i] - previous;
            answer[k] = accept_log[k][i];
          end
          previous = accept_log[k][i];
        end
      end
      if (answer[k] < 0 || ack - previous > longest) begin
        section_fail($sformatf("round %0d: slice %0d took no packet after its answer before the acknowledge", round,
                               k));
        answer[k] = ack;
      end
      if (answer[k] > last_answer) last_answer = answer[k];
    end

    // rows written before the request, as the L2 holds them at the acknowledge
    foreach (beat_rows[i]) if (snapshot.exists(beat_rows[i])) row_beats[beat_rows[i]].push_back(i);
    rows_due = 0;
    stale = 0;
    foreach (snapshot[row_addr]) begin
      int first;
      logic [255:0] value;
      first = -1;
      if (version_cycles.exists(row_addr))
        for (int i = 0; i < version_cycles[row_addr].size(); i++) if (version_cycles[row_addr][i] < request) first = i;
      if (first >= 0) begin
        rows_due++;
        value = snapshot[row_addr];
        if (row_beats.exists(row_addr))
          for (int j = 0; j < row_beats[row_addr].size(); j++)
            if (beat_cycles[row_beats[row_addr][j]] >= request && beat_cycles[row_beats[row_addr][j]] < ack)
              value = beat_values[row_beats[row_addr][j]];
        if (!version_from(row_addr, first, value)) begin
          if (stale == 0) first_stale = row_addr;
          stale++;
        end
      end
    end

    // bursts as the L2 took them, and the last one due that ran past the last answer
    burst_starts.delete();
    burst_ends.delete();
    burst_tiles.delete();
    open_start = -1;
    foreach (beat_cycles[i]) begin
      if (beat_cycles[i] >= request) begin
        if (beat_rows[i][2:0] == 3'd0 || open_start < 0) open_start = beat_cycles[i];
        if (beat_rows[i][2:0] == 3'd7) begin
          burst_starts.push_back(open_start);
          burst_ends.push_back(beat_cycles[i]);
          burst_tiles.push_back(beat_rows[i][34:3]);
          open_start = -1;
        end
      end
    end
    settle_end = last_answer;
    foreach (burst_ends[i]) begin
      int k;
      k = slice_of(burst_tiles[i][7:0]);
      if (burst_starts[i] < answer[k] && burst_ends[i] >= answer[k] && burst_ends[i] > settle_end)
        settle_end = burst_ends[i];
    end

    beats = 0;
    foreach (beat_cycles[i]) if (beat_cycles[i] >= request && beat_cycles[i] < ack) beats++;
    taken_after = 0;
    taken_settle = 0;
    for (int k = 0; k < slice_count; k++) begin
      for (int i = 0; i < accept_log[k].size(); i++) begin
        if (accept_log[k][i] > last_answer && accept_log[k][i] < ack) taken_after++;
        if (accept_log[k][i] > last_answer && accept_log[k][i] < settle_end) taken_settle++;
      end
    end
    $display("bench: FLUSH under traffic, round %0d: write ready %0d%%, acknowledged %0d cycles after the request",
             round, FLOOD_READY_PCT + round, ack - request);
    $display("bench: round %0d: %0d write beats taken, slices answered at %0d %0d %0d %0d", round, beats,
             answer[0] - request, answer[1] - request, answer[2] - request, answer[3] - request);
    $display("bench: round %0d: last write-back due ended %0d cycles after the last answer, %0d and %0d packets taken",
             round, settle_end - last_answer, taken_settle, taken_after);
    if (stale > 0)
      section_fail($sformatf("round %0d: %0d of %0d rows older than the request at the acknowledge, first %h", round,
                             stale, rows_due, {first_stale, 5'd0}));
    if (rows_due == 0) section_fail($sformatf("round %0d: no row was written before the request", round));
    if (taken_after == 0)
      section_fail($sformatf("round %0d: no packet taken between the last slice's answer and the acknowledge", round));
    if (settle_end - last_answer >= SETTLE_SPAN) begin
      judged = 1'b1;
      if (taken_settle == 0)
        section_fail($sformatf("round %0d: no packet taken while write-backs due ran %0d cycles past the last answer",
                               round, settle_end - last_answer));
    end
  endtask

  task automatic section_flush_traffic();
    int judged_rounds;
    // quiet start
    stop_background();
    valid_pct = 100;
    wait_sweep();
    flush_check();
    section_open("FLUSH against sustained traffic");
    flood_pages.delete();
    for (int p = 0; p < FLOOD_PAGES; p++) flood_pages.push_back(mapped_page(80 + p));
    versions_on = 1'b1;

    // every row of every tile written once, so that each write-back due carries rows written before the request
    l2_settings(100, 1, 10, 0, 100);
    for (int index = 0; index < FLOOD_TILES; index++)
      for (int s = 0; s < slice_count; s++)
        for (int r = 0; r < 8; r++)
          send(s, make_packet(flood_pages[index % FLOOD_PAGES], slice_tile(s, index), 3'(r), REF_ALWAYS, 8'hFF,
                              random_row()));
    quiesce();
    l2_settings(100, 1, 10, 0, FLOOD_READY_PCT);
    flood_on = 1'b1;
    judged_rounds = 0;
    for (int round = 0; round < FLOOD_ROUNDS; round++) begin
      bit judged;
      flood_round(round, judged);
      if (judged) judged_rounds++;
    end
    if (judged_rounds == 0)
      section_fail("no round had write-backs due at FLUSH still on their way after the last slice answered");

    // back to a known state
    flood_on = 1'b0;
    versions_on = 1'b0;
    l2_settings(100, 2, 6, 0, 100);
    quiesce();
    flush_check();
    row_versions.delete();
    version_cycles.delete();
    for (int k = 0; k < slice_count; k++) accept_log[k].delete();
    beat_cycles.delete();
    beat_rows.delete();
    beat_values.delete();
    section_close();
  endtask

  // INVALIDATE AGAINST A VICTIM BURST OPEN AT THE L2
  // Slice s holds sixteen written tiles of page P. Its miss on page Q evicts one of them, and the L2 takes only the
  // first beats of every burst, so the victim's last rows wait in the top when the command comes.
  localparam int VICTIM_SLOTS = 16;
  localparam int VICTIM_TAKEN = 6;                  // beats the L2 takes of each burst, one more in odd rounds
  localparam int VICTIM_OPEN = 600;                 // cycles the burst stays open after the request
  localparam int VICTIM_ACK = 200;                  // longest acknowledge after the L2 took the victim's last beat
  localparam int VICTIM_QUIET = 200;                // cycles watched for beats to the old frame after it

  bit retire_on = 1'b0;
  bit retire_every = 1'b0;
  logic [23:0] retire_ppn = 24'd0;
  logic [31:0] victim_watch = 32'd0;
  longint victim_end = -1;

  // An invalidate retires the old frames in the L2 model at the very rise of its acknowledge.
  always @(posedge reg_ack) begin
    ack_rise_cycle = core_cycle;
    if (retire_on) begin
      if (retire_every) u_l2.retire_live();
      else u_l2.retire_frame(retire_ppn);
      retire_on = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    if (l2_wr_valid && l2_wr_ready && l2_wr_last && l2_wr_addr[39:8] == victim_watch) victim_end = core_cycle;
  end

  task automatic section_inval_victim();
    string names [2];
    // quiet start
    stop_background();
    valid_pct = 100;
    wait_sweep();
    section_open("invalidate against a victim burst open at the L2");
    names[0] = "INVAL_PAGE";
    names[1] = "INVAL_ALL";
    for (int round = 0; round < 4; round++) begin
      logic [2:0] op;
      int variant;
      int taken;
      int s;
      logic [13:0] vpage;
      logic [13:0] miss_page;
      logic [23:0] ppn;
      longint request;
      bit done;
      bit finished;
      variant = round / 2;
      op = (variant == 0) ? CMD_INVAL_PAGE : CMD_INVAL_ALL;
      taken = VICTIM_TAKEN + round % 2;
      s = round;
      vpage = mapped_page(90 + 2 * round);
      miss_page = mapped_page(91 + 2 * round);

      // sixteen written tiles of the page in every slot of slice s
      flush_check();
      run_command(CMD_INVAL_ALL, 14'd0);
      l2_settings(100, 2, 6, 0, 100);
      dirty_tiles(s, vpage, 0, VICTIM_SLOTS, unit_depth(30000 + 1000 * round));
      quiesce();
      ppn = pte_ppn(xlat_entry[vpage]);

      // the miss on the other page ends with the victim's last rows in the top
      u_l2.wr_burst_take = taken;
      send(s, make_packet(miss_page, slice_tile(s, VICTIM_SLOTS), 3'd0, REF_ALWAYS, 8'hFF,
                          flat_row(unit_depth(50000 + round))));
      quiesce();
      wait_cycles(10);
      if (!(u_l2.wb_open && u_l2.wb_ptile[31:8] == ppn && u_l2.wb_beat == taken)) begin
        section_fail($sformatf("%s, %0d beats: no burst of page %h open after %0d beats once the miss had its mask",
                               names[variant], taken, vpage, taken));
        u_l2.wr_burst_take = -1;
        continue;
      end
      victim_watch = u_l2.wb_ptile;
      victim_end = -1;

      // the command, with the burst held open for a while
      retire_ppn = ppn;
      retire_every = (op == CMD_INVAL_ALL);
      retire_on = 1'b1;
      finished = 1'b0;
      fork
        begin
          command(op, vpage, done);
          finished = 1'b1;
        end
      join_none
      while (!reg_req) @(posedge core_clk);
      request = core_cycle;
      while (!finished && core_cycle - request < VICTIM_OPEN) @(posedge core_clk);
      if (finished)
        section_fail($sformatf("%s of page %h, %0d beats: acknowledged after %0d cycles, victim %h still open",
                               names[variant], vpage, taken, ack_rise_cycle - request, victim_watch));
      u_l2.wr_burst_take = -1;
      while (!finished) @(posedge core_clk);
      wait_cycles(VICTIM_QUIET);
      $display("bench: %s of page %h, %0d beats taken: acknowledged after %0d cycles, victim %h ended after %0d",
               names[variant], vpage, taken, ack_rise_cycle - request, victim_watch, victim_end - request);
      if (victim_end < 0)
        section_fail($sformatf("%s of page %h, %0d beats: the burst of victim %h never ended", names[variant], vpage,
                               taken, victim_watch));
      else if (ack_rise_cycle <= victim_end)
        section_fail($sformatf("%s of page %h, %0d beats: acknowledged before the L2 took the last beat of victim %h",
                               names[variant], vpage, taken, victim_watch));
      else if (ack_rise_cycle - victim_end > VICTIM_ACK)
        section_fail($sformatf("%s of page %h, %0d beats: acknowledged %0d cycles after the victim's last beat",
                               names[variant], vpage, taken, ack_rise_cycle - victim_end));
      if (!done) section_fail($sformatf("%s of page %h, %0d beats: not acknowledged", names[variant], vpage, taken));
      victim_watch = 32'd0;
      retire_on = 1'b0;
      u_l2.retired_ppn.delete();
    end
    flush_check();
    section_close();
  endtask

  // VICTIM WRITE-BACK HELD AT THE L2
  // Every row of every slot of slice 0 is written, so any victim is known row by row.
  localparam int VICTIM_HOLD = 200;

  task automatic section_victim_hold();
    logic [13:0] vpage;
    int next_tile;
    int unheld;
    // quiet start
    stop_background();
    valid_pct = 100;
    wait_sweep();
    flush_check();
    run_command(CMD_INVAL_ALL, 14'd0);
    section_open("victim write-back held at the L2");
    l2_settings(100, 2, 3, 0, 100);
    vpage = mapped_page(7);
    dirty_tiles(0, vpage, 0, 16, unit_depth(1000), 1'b1);
    quiesce();
    next_tile = 16;
    unheld = 0;
    for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
      for (int held = 3; held <= 7; held++) begin
        logic [31:0] victim;
        int waited;
        int wrong_rows [$];
        wrong_rows.delete();
        u_l2.wr_hold_at = u_l2.beats_seen + held;
        for (int r = 0; r < 8; r++)
          send(0, make_packet(vpage, slice_tile(0, next_tile), 3'(r), REF_ALWAYS, 8'hFF,
                              flat_row(unit_depth(40000 + next_tile * 8 + r))));
        next_tile++;
        waited = 0;
        while (u_l2.beats_seen != u_l2.wr_hold_at && waited < 2000) begin
          @(posedge core_clk);
          waited++;
        end
        victim = u_l2.wb_ptile;
        if (waited >= 2000 || !u_l2.wb_open) begin
          unheld++;
          u_l2.wr_hold_at = -1;
          quiesce();
          wait_writes_idle();
          continue;
        end
        wait_cycles(VICTIM_HOLD);
        u_l2.wr_hold_at = -1;
        quiesce();
        wait_writes_idle();
        for (int r = 0; r < 8; r++) begin
          logic [34:0] row_addr;
          row_addr = {victim, 3'(r)};
          if (!model_row.exists(row_addr) || u_l2.read_row(row_addr) != model_row[row_addr]) begin
            wrong_rows.push_back(r);
            $display("bench: victim %h held after %0d beats: L2 row %0d is %h, expected %h", victim, held, r,
                     u_l2.read_row(row_addr)[63:0], model_row.exists(row_addr) ? model_row[row_addr][63:0] : 64'd0);
          end
        end
        if (wrong_rows.size() > 0)
          section_fail($sformatf("victim %h, L2 held %0d cycles after %0d beats: rows %s written back wrong", victim,
                                 VICTIM_HOLD, held, cycle_list(wrong_rows)));
      end
    end
    if (unheld > 0) section_fail($sformatf("%0d misses wrote no victim back to hold", unheld));
    flush_check();
    section_close();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    gen = new(64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'd1);
    u_l2.rng = next_random(gen.state ^ 64'h0F0F_1234_5678_9ABC);
    if (test_name != "power_on") power_on_reset();
    case (test_name)
      "workload": test_workload();
      "miss": test_miss();
      "xlat": test_xlat();
      "unmapped": test_unmapped();
      "commands": test_commands();
      "regs": test_regs();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      "power_on": test_power_on();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
