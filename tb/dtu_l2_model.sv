`timescale 1ns / 1ps

module dtu_l2_model
  import dtu_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [63:0]  cycle,
  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [39:0]  rd_req_addr,
  input  logic [2:0]   rd_req_len,
  input  logic [2:0]   rd_req_id,
  output logic         rd_rsp_valid,
  input  logic         rd_rsp_ready,
  output logic [255:0] rd_rsp_data,
  output logic [2:0]   rd_rsp_id,
  output logic         rd_rsp_last,
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [39:0]  wr_addr,
  input  logic [255:0] wr_data,
  input  logic [31:0]  wr_strb,
  input  logic         wr_last
);

  // KNOBS
  int rd_req_ready_pct = 100;
  int rsp_latency_min = 4;
  int rsp_latency_max = 12;
  int rsp_gap_pct = 0;
  int wr_ready_pct = 100;
  int wr_first_stall = 0;
  bit wr_hold = 1'b0;
  bit wr_hold_last = 1'b0;                 // hold the eighth beat of every burst
  longint wr_hold_at = -1;                 // hold once this many beats have been taken
  bit walk_hold = 1'b0;
  bit fill_hold = 1'b0;
  bit drain_late = 1'b0;                   // held too long to finish a core reset's drain
  int wr_burst_take = -1;                  // beats of every burst taken before ready is held low
  bit power_on = 1'b1;
  logic [63:0] rng = 64'h5DEE_CE66_D1CE_F00D;

  // MEMORY AND MAPPING VIEW
  // Rows that were never written read as the default contents.
  class memory;
    logic [255:0] rows [logic [34:0]];

    function logic [255:0] read(logic [34:0] row_addr);
      if (rows.exists(row_addr)) return rows[row_addr];
      return default_row(row_addr);
    endfunction

    function void write(logic [34:0] row_addr, logic [255:0] row);
      rows[row_addr] = row;
    endfunction

    function void write_bytes(logic [34:0] row_addr, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] row;
      row = read(row_addr);
      for (int b = 0; b < 32; b++) if (strobe[b]) row[8*b +: 8] = data[8*b +: 8];
      rows[row_addr] = row;
    endfunction

    function logic [2047:0] read_tile(logic [34:0] row_addr);
      logic [2047:0] tile;
      for (int r = 0; r < 8; r++) tile[256*r +: 256] = read(row_addr + 35'(r));
      return tile;
    endfunction
  endclass

  memory store;
  bit live_ppn [logic [23:0]];
  bit known_ppn [logic [23:0]];
  logic [31:0] pt_bases [$];

  // LOGS
  fill_record_t fill_log [$];
  burst_record_t burst_log [$];
  read_record_t read_log [$];
  logic [31:0] offer_log [$];
  longint walks_seen = 0;
  longint fills_seen = 0;
  longint beats_seen = 0;
  longint bursts_seen = 0;
  longint last_beat_cycle = 0;
  int wb_count [logic [31:0]];
  int errors = 0;

  // READS IN FLIGHT
  bit          rd_active [5];
  logic [39:0] rd_addr [5];
  int          rd_beats [5];
  int          rd_sent [5];
  int          rd_epoch [5];                // core resets seen before the request was taken
  longint      rd_due [5];
  logic [2047:0] rd_tile [5];
  bit          rsp_busy = 1'b0;
  int          rsp_current = 0;

  // WRITE BURST
  bit          wb_open = 1'b0;
  logic [31:0] wb_ptile = 32'd0;
  int          wb_beat = 0;
  bit          wb_zero = 1'b0;
  bit          wb_all_full = 1'b1;
  logic [63:0] wb_first_cycle = 64'd0;
  logic [31:0] wb_min = 32'd0;
  logic [31:0] wb_max = 32'd0;
  bit          offer_seen = 1'b0;
  int          offer_age = 0;

  // RESET TRACKING
  bit          rst_seen = 1'b0;
  longint      fall_cycle = 0;
  longint      high_cycles = 0;
  int          epoch = 0;

  // DRAIN
  // The synchroniser and the drain's 256 cycles come before the cut, by which the L2 must have finished.
  localparam int DRAIN_CUT = DRAIN_CYCLES + 2;
  bit          drain_judged = 1'b1;
  bit          drain_left = 1'b0;
  string       drain_text = "";
  logic [255:0] wb_undo [logic [34:0]];    // rows as they were before the open burst

  // RETIRED FRAMES
  // Frames whose mapping an acknowledged invalidate has dropped. No write beat may reach them afterwards.
  bit          retired_ppn [logic [23:0]];

  // HANDSHAKE STABILITY
  bit          rd_pending = 1'b0;
  logic [45:0] rd_pending_payload = 46'd0;
  bit          wr_pending = 1'b0;
  logic [328:0] wr_pending_payload = 329'd0;
  bit          rd_valid_seen = 1'b0;
  bit          wr_valid_seen = 1'b0;

  initial begin
    store = new;
    rd_req_ready = 1'b1;
    rd_rsp_valid = 1'b0;
    rd_rsp_data = 256'd0;
    rd_rsp_id = 3'd0;
    rd_rsp_last = 1'b0;
    wr_ready = 1'b1;
    for (int i = 0; i < 5; i++) begin
      rd_active[i] = 1'b0;
      rd_addr[i] = 40'd0;
      rd_beats[i] = 0;
      rd_sent[i] = 0;
      rd_due[i] = 0;
    end
  end

  function automatic void fail(string text);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d L2: %s", cycle, text);
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    rng = next_random(rng);
    return (limit == 0) ? 0 : int'(rng[40:9] % limit);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // MEMORY ACCESS
  function automatic logic [255:0] read_row(logic [34:0] row_addr);
    return store.read(row_addr);
  endfunction

  function automatic void write_row(logic [34:0] row_addr, logic [255:0] row);
    store.write(row_addr, row);
  endfunction

  function automatic logic [31:0] read_pte(logic [31:0] base, logic [13:0] vpage);
    logic [39:0] byte_addr;
    logic [255:0] row;
    byte_addr = {base, 8'd0} + {24'd0, vpage, 2'd0};
    row = read_row(byte_addr[39:5]);
    return row[32*byte_addr[4:2] +: 32];
  endfunction

  function automatic void write_pte(logic [31:0] base, logic [13:0] vpage, logic [31:0] entry);
    logic [39:0] byte_addr;
    logic [255:0] row;
    byte_addr = {base, 8'd0} + {24'd0, vpage, 2'd0};
    row = read_row(byte_addr[39:5]);
    row[32*byte_addr[4:2] +: 32] = entry;
    store.write(byte_addr[39:5], row);
  endfunction

  function automatic bit read_outstanding();
    for (int i = 0; i < 5; i++) if (rd_active[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit fill_outstanding(logic [31:0] ptile);
    for (int i = 0; i < 4; i++) if (rd_active[i] && rd_addr[i][39:8] == ptile) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit pt_base_allowed(logic [39:0] addr);
    foreach (pt_bases[k]) begin
      logic [39:0] low;
      low = {pt_bases[k], 8'd0};
      if (addr >= low && addr < low + 40'h1_0000) return 1'b1;
    end
    return 1'b0;
  endfunction

  // READ REQUEST
  function automatic void accept_read(logic [39:0] addr, logic [2:0] len, logic [2:0] id);
    read_record_t record;
    if (id > 3'd4) begin
      fail($sformatf("read request with id %0d", id));
      return;
    end
    if (rd_active[id]) fail($sformatf("second read outstanding for id %0d", id));
    if (addr[4:0] != 5'd0) fail($sformatf("read address %h not 32-byte aligned", addr));
    if (id == 3'd4) begin
      if (len != 3'd0) fail($sformatf("page walk with len %0d", len));
      if (!pt_base_allowed(addr)) fail($sformatf("page walk at %h outside the page table", addr));
      walks_seen++;
    end else begin
      if (len != 3'd7) fail($sformatf("fill for slice %0d with len %0d", id, len));
      if (addr[7:0] != 8'd0) fail($sformatf("fill address %h not tile aligned", addr));
      if (slice_of(addr[15:8]) != int'(id)) fail($sformatf("fill of tile %h issued with id %0d", addr[15:8], id));
      if (!live_ppn.exists(addr[39:16])) fail($sformatf("fill of physical page %h that no current mapping names", addr[39:16]));
      if (wb_open && wb_ptile == addr[39:8]) fail($sformatf("fill of tile %h while its write-back burst is open", addr[39:8]));
      if (wr_valid && !wb_open && wr_addr[39:8] == addr[39:8]) fail($sformatf("fill of tile %h while its write-back is offered", addr[39:8]));
      fills_seen++;
    end
    rd_active[id] = 1'b1;
    rd_addr[id] = addr;
    rd_epoch[id] = epoch;
    rd_beats[id] = int'(len) + 1;
    rd_sent[id] = 0;
    rd_due[id] = longint'(cycle) + rsp_latency_min + rand_below(rsp_latency_max - rsp_latency_min + 1);
    rd_tile[id] = store.read_tile(addr[39:5]);
    if (id != 3'd4) begin
      fill_record_t fill;
      fill.cycle = cycle;
      fill.ptile = addr[39:8];
      fill.rows = rd_tile[id];
      fill_log.push_back(fill);
    end
    record.cycle = cycle;
    record.id = id;
    record.addr = addr;
    read_log.push_back(record);
  endfunction

  // WRITE BEAT
  function automatic void accept_write(logic [39:0] addr, logic [255:0] data, logic [31:0] strb, logic last);
    beats_seen++;
    last_beat_cycle = cycle;
    if (addr[4:0] != 5'd0) fail($sformatf("write address %h not 32-byte aligned", addr));
    if (!wb_open) begin
      if (addr[7:0] != 8'd0) fail($sformatf("write burst starts at %h, not at row 0", addr));
      if (addr[39:16] <= 24'd1 || !known_ppn.exists(addr[39:16]))
        fail($sformatf("write-back to physical page %h that no mapping names", addr[39:16]));
      if (fill_outstanding(addr[39:8])) fail($sformatf("write-back of tile %h while its fill is outstanding", addr[39:8]));
      if (retired_ppn.exists(addr[39:16]))
        fail($sformatf("write burst to tile %h after the invalidate of its mapping was acknowledged", addr[39:8]));
      wb_open = 1'b1;
      wb_ptile = addr[39:8];
      wb_beat = 0;
      wb_zero = 1'b0;
      wb_all_full = 1'b1;
      wb_first_cycle = cycle;
      wb_min = data[31:0];
      wb_max = data[31:0];
      wb_undo.delete();
    end else if (addr[39:8] != wb_ptile || int'(addr[7:5]) != wb_beat) begin
      fail($sformatf("write beat %0d of tile %h has address %h", wb_beat, wb_ptile, addr));
    end else if (retired_ppn.exists(addr[39:16])) begin
      fail($sformatf("write beat %0d of tile %h after the invalidate of its mapping was acknowledged", wb_beat,
                     wb_ptile));
    end
    // Every beat writes a whole row, in operation and in a core reset alike.
    if (strb == 32'd0) begin
      fail($sformatf("zero-strobe write beat at %h", addr));
      wb_zero = 1'b1;
      wb_all_full = 1'b0;
    end else if (strb != 32'hFFFF_FFFF) begin
      fail($sformatf("write beat at %h with strobe %h", addr, strb));
      wb_all_full = 1'b0;
    end else if (wb_zero) begin
      fail($sformatf("full-strobe write beat at %h after zero-strobe beats", addr));
    end
    if (last != (wb_beat == 7)) fail($sformatf("write beat %0d of tile %h with last %0b", wb_beat, wb_ptile, last));
    if (!wb_undo.exists(addr[39:5])) wb_undo[addr[39:5]] = store.read(addr[39:5]);
    store.write_bytes(addr[39:5], data, strb);
    for (int k = 0; k < 8; k++) begin
      if (order_less(data[32*k +: 32], wb_min)) wb_min = data[32*k +: 32];
      if (order_less(wb_max, data[32*k +: 32])) wb_max = data[32*k +: 32];
    end
    wb_beat++;
    if (last || wb_beat == 8) begin
      burst_record_t burst;
      burst.first_cycle = wb_first_cycle;
      burst.last_cycle = cycle;
      burst.ptile = wb_ptile;
      burst.min_depth = wb_min;
      burst.max_depth = wb_max;
      burst.full = wb_all_full;
      burst_log.push_back(burst);
      bursts_seen++;
      if (wb_all_full) begin
        if (wb_count.exists(wb_ptile)) wb_count[wb_ptile]++;
        else wb_count[wb_ptile] = 1;
      end
      wb_open = 1'b0;
      wb_undo.delete();
    end
  endfunction

  // OPEN BURST AT A CORE RESET
  // The unit leaves a burst open when core_rst_n falls, so the L2 drops its beats and restores the rows.
  function automatic void drop_burst();
    if (!wb_open) return;
    foreach (wb_undo[row_addr]) store.write(row_addr, wb_undo[row_addr]);
    wb_undo.delete();
    wb_open = 1'b0;
  endfunction

  // ACKNOWLEDGED INVALIDATE
  // The bench calls this when reg_ack of an invalidate rises. A burst to the frame still open then would end in the
  // frame after the acknowledge.
  function automatic void retire_frame(logic [23:0] ppn);
    retired_ppn[ppn] = 1'b1;
    if (wb_open && wb_ptile[31:8] == ppn)
      fail($sformatf("invalidate acknowledged while the write burst of tile %h is open after %0d beats", wb_ptile,
                     wb_beat));
  endfunction

  function automatic void retire_live();
    foreach (live_ppn[ppn]) retire_frame(ppn);
  endfunction

  // DRAIN END
  // At the cut the L2 must hold no read. The unit withdraws requests and beats at the fall, so none can be left
  // untaken, and the open burst has been dropped. One that has not finished drops its reads, as the core drops them
  // at the cut.
  function automatic void judge_drain();
    string left;
    left = "";
    if (rd_req_valid) left = {left, $sformatf(", read request %h untaken", rd_req_addr)};
    for (int i = 0; i < 5; i++)
      if (rd_active[i]) left = {left, $sformatf(", read of id %0d at %h answered %0d of %0d beats", i, rd_addr[i],
                                                rd_sent[i], rd_beats[i])};
    if (wb_open) left = {left, $sformatf(", write burst of tile %h open after %0d beats", wb_ptile, wb_beat)};
    else if (wr_valid) left = {left, $sformatf(", write beat at %h untaken", wr_addr)};
    drain_left = (left != "");
    drain_text = drain_left ? left.substr(2, left.len() - 1) : "";
    if (drain_left && !drain_late) fail($sformatf("core reset drain not finished at its cut: %s", drain_text));
    if (drain_left) begin
      for (int i = 0; i < 5; i++) rd_active[i] = 1'b0;
      rsp_busy = 1'b0;
      drop_burst();
    end
    drain_judged = 1'b1;
  endfunction

  // CHANNELS
  always @(posedge clk) begin
    bit rd_fire;
    bit wr_fire;
    bit rsp_fire;
    bit in_reset;
    longint since;
    rd_fire = rd_req_valid && rd_req_ready;
    wr_fire = wr_valid && wr_ready;
    rsp_fire = rd_rsp_valid && rd_rsp_ready;

    // reset edges
    if (rst_n) high_cycles++;
    else high_cycles = 0;
    if (!rst_n && (rst_seen || cycle == 0)) begin
      fall_cycle = cycle;
      drain_judged = power_on;
      drain_left = 1'b0;
      drain_text = "";
      epoch++;
      drop_burst();
    end
    since = longint'(cycle) - fall_cycle;
    // The edge that first sees the reset low may fall together with it, so the ports are judged from the next one.
    in_reset = !rst_n && since > 0;
    rst_seen = rst_n;

    if (power_on) begin
      rd_req_ready <= 1'b1;
      wr_ready <= 1'b1;
      rd_rsp_valid <= 1'b0;
      rsp_busy = 1'b0;
      for (int i = 0; i < 5; i++) rd_active[i] = 1'b0;
      wb_open = 1'b0;
      wb_undo.delete();
      offer_seen = 1'b0;
      rd_pending = 1'b0;
      wr_pending = 1'b0;
      drain_judged = 1'b1;
    end else begin
      // In operation a request or beat stays offered and unchanged until it is taken. The fall of core_rst_n
      // withdraws it without a transfer.
      if (rd_pending && rst_n && high_cycles > 1) begin
        if (!rd_req_valid) fail("read request withdrawn before transfer");
        else if ({rd_req_addr, rd_req_len, rd_req_id} != rd_pending_payload) fail("read request changed before transfer");
      end
      if (wr_pending && rst_n && high_cycles > 1) begin
        if (!wr_valid) fail("write beat withdrawn before transfer");
        else if ({wr_addr, wr_data, wr_strb, wr_last} != wr_pending_payload) fail("write beat changed before transfer");
      end
      rd_pending = rd_req_valid && !rd_req_ready;
      rd_pending_payload = {rd_req_addr, rd_req_len, rd_req_id};
      wr_pending = wr_valid && !wr_ready;
      wr_pending_payload = {wr_addr, wr_data, wr_strb, wr_last};

      // nothing offered while the core is in reset
      if (in_reset) begin
        if (rd_req_valid && !rd_valid_seen)
          fail($sformatf("read request %h raised %0d cycles into core reset", rd_req_addr, since));
        else if (rd_req_valid)
          fail($sformatf("read request %h still valid %0d cycles into core reset", rd_req_addr, since));
        if (wr_valid && !wr_valid_seen)
          fail($sformatf("write beat to %h raised %0d cycles into core reset", wr_addr, since));
        else if (wr_valid)
          fail($sformatf("write beat to %h still valid %0d cycles into core reset", wr_addr, since));
      end

      // read requests
      if (rd_fire && in_reset) fail($sformatf("read request %h taken during core reset", rd_req_addr));
      else if (rd_fire) accept_read(rd_req_addr, rd_req_len, rd_req_id);

      // read responses
      if (high_cycles >= 8 && !rd_rsp_ready) fail("l2_rd_rsp_ready low while the core is out of reset");
      if (!rst_n && rd_rsp_valid && !rd_rsp_ready && since > 3 && since < DRAIN_CUT)
        fail("read response not accepted while draining");
      if (rsp_fire) begin
        if (rst_n && rd_epoch[rsp_current] != epoch)
          fail($sformatf("response of read id %0d at %h, taken before the core reset, arrived after it", rsp_current,
                         rd_addr[rsp_current]));
        rd_sent[rsp_current]++;
        if (rd_sent[rsp_current] == rd_beats[rsp_current]) rd_active[rsp_current] = 1'b0;
        rsp_busy = 1'b0;
      end

      // write beats
      if (wr_fire && in_reset) fail($sformatf("write beat to %h taken during core reset", wr_addr));
      else if (wr_fire) accept_write(wr_addr, wr_data, wr_strb, wr_last);

      // drain end, at the cut or at the end of a reset too short to reach it
      if (!drain_judged && (rst_n || since >= DRAIN_CUT)) judge_drain();

      // next response beat
      if (!rsp_busy && !chance(rsp_gap_pct)) begin
        int candidates [$];
        candidates.delete();
        for (int i = 0; i < 5; i++) begin
          bit held;
          held = (i == 4) ? walk_hold : fill_hold;
          if (rd_active[i] && longint'(cycle) >= rd_due[i] && !held) candidates.push_back(i);
        end
        if (candidates.size() > 0) begin
          rsp_current = candidates[rand_below(candidates.size())];
          rsp_busy = 1'b1;
        end
      end
      if (rsp_busy) begin
        rd_rsp_valid <= 1'b1;
        rd_rsp_id <= 3'(rsp_current);
        rd_rsp_data <= rd_tile[rsp_current][256*rd_sent[rsp_current] +: 256];
        rd_rsp_last <= (rd_sent[rsp_current] + 1 == rd_beats[rsp_current]);
      end else begin
        rd_rsp_valid <= 1'b0;
        rd_rsp_last <= 1'b0;
      end

      // write offers
      if (wr_valid && !wr_fire && !wb_open && !offer_seen) begin
        offer_seen = 1'b1;
        offer_age = 0;
        offer_log.push_back(wr_addr[39:8]);
      end
      if (wr_fire || !wr_valid) offer_seen = 1'b0;
      if (offer_seen) offer_age++;

      // ready for the next edge
      rd_req_ready <= chance(rd_req_ready_pct);
      if (wr_hold || (wr_hold_last && wb_open && wb_beat == 7) || beats_seen == wr_hold_at
          || (wr_burst_take >= 0 && wb_open && wb_beat >= wr_burst_take)) wr_ready <= 1'b0;
      else if (wr_first_stall > 0 && !wb_open)
        wr_ready <= offer_seen && offer_age >= wr_first_stall && chance(wr_ready_pct);
      else wr_ready <= chance(wr_ready_pct);
    end
    rd_valid_seen = rd_req_valid;
    wr_valid_seen = wr_valid;
  end

endmodule
