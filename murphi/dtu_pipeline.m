const
  ROWS: 2;
  CLEAR_DEPTH: 2;                -- depths 0.5, 0.7 and the clear depth 1.0, in order
  FAULT: 0;                -- 0 for the design, else the number of a broken variant

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Depth: 0..CLEAR_DEPTH;
  Page: enum { MAPPED, UNMAPPED };

  Packet: record
    valid: boolean;
    page: Page;
    row: Row;
    depth: Depth;          -- LESS against the stored depth, one covered sample
    old: Depth;            -- DATA and TEST: row as read and merged
    pass: boolean;         -- WR
    stored: Depth;         -- WR: row as it stands after this packet
  end;

  Write: record
    valid: boolean;
    row: Row;
    value: Depth;
  end;

  MissState: enum { M_NONE, M_DRAIN, M_VICTIM, M_XLAT, M_FILL };
  CommandState: enum { C_NONE, C_DRAIN, C_FLUSH };
  Command: enum { FLUSH, INVAL_ALL };

var
  -- PIPELINE
  queue: array [0..1] of Packet;   -- input skid buffer, entry 0 is the older
  frag_ready: boolean;
  tag: Packet;
  rd: Packet;
  data: Packet;
  test: Packet;
  wr: Packet;

  -- SLOT AND MACRO
  slot_valid: boolean;
  slot_page: Page;
  slot_dirty: boolean;
  macro: array [Row] of Depth;
  rdata: Depth;                    -- registered macro output
  last_write: Write;               -- write captured on the last edge

  -- MISS AND COMMAND
  miss: MissState;
  count: RowCount;
  answered: boolean;
  cmd: CommandState;
  cmd_op: Command;
  memory: array [Row] of Depth;    -- the mapped page in the L2

  -- REFERENCE
  expected: array [Row] of Depth;  -- the mapped page as it should stand

-- HELPERS

procedure clear_packet(var p: Packet);
begin
  undefine p;
  p.valid := false;
end;

function pipeline_empty(): boolean;
begin
  return !rd.valid & !data.valid & !test.valid & !wr.valid;
end;

function merge(w: Write; r: Row; value: Depth): Depth;
begin
  if w.valid & w.row = r then
    return w.value;
  end;
  return value;
end;

-- START

startstate
begin
  for i: 0..1 do
    clear_packet(queue[i]);
  end;
  frag_ready := false;
  clear_packet(tag);
  clear_packet(rd);
  clear_packet(data);
  clear_packet(test);
  clear_packet(wr);
  slot_valid := false;
  undefine slot_page;
  undefine slot_dirty;
  for r: Row do
    undefine macro[r];
    memory[r] := CLEAR_DEPTH;
    expected[r] := CLEAR_DEPTH;
  end;
  undefine rdata;
  undefine last_write;
  last_write.valid := false;
  miss := M_NONE;
  count := 0;
  answered := false;
  cmd := C_NONE;
  undefine cmd_op;
end;

-- ENVIRONMENT

rule "translation answer arrives"
  miss = M_XLAT & !answered
==>
begin
  answered := true;
end;

ruleset op: Command do
  rule "cmd_valid rises"
    cmd = C_NONE
  ==>
  begin
    cmd := C_DRAIN;
    cmd_op := op;
  end;
end;

-- CLOCK EDGE

ruleset offer: boolean; page: Page; row: Row; depth: 0..CLEAR_DEPTH-1 do
  rule "core_clk edge"
    offer | (page = MAPPED & row = 0 & depth = 0)
  ==>
  var
    next_queue: array [0..1] of Packet;
    next_tag: Packet;
    next_rd: Packet;
    next_data: Packet;
    next_test: Packet;
    next_wr: Packet;
    next_write: Write;
    next_rdata: Depth;
    old: Depth;
    tag_moves: boolean;
    accept: boolean;
    occupied: 0..2;
  begin
    clear_packet(next_rd);
    clear_packet(next_data);
    clear_packet(next_test);
    clear_packet(next_wr);
    undefine next_write;
    next_write.valid := false;
    undefine next_rdata;

    -- WR
    if wr.valid then
      if wr.pass & wr.page = MAPPED then
        next_write.valid := true;
        next_write.row := wr.row;
        next_write.value := wr.stored;
        slot_dirty := true;
      end;
    end;

    -- TEST
    if test.valid then
      old := test.old;
      if FAULT != 1 then
        old := merge(last_write, test.row, old);
        if wr.valid & wr.row = test.row then
          old := wr.stored;
        end;
      end;
      next_wr := test;
      next_wr.pass := test.depth < old;
      next_wr.stored := old;
      if next_wr.pass & (test.page = MAPPED | FAULT = 4) then
        next_wr.stored := test.depth;
      end;
      undefine next_wr.old;

      if test.page = MAPPED then
        assert next_wr.pass = (test.depth < expected[test.row]) "pass mask differs from the reference";
        if next_wr.pass then
          expected[test.row] := test.depth;
        end;
      else
        assert next_wr.pass = (test.depth < CLEAR_DEPTH) "pass mask on an unmapped page differs from the clear depth test";
      end;
    end;

    -- DATA
    if data.valid then
      next_test := data;
      next_test.old := rdata;
      if FAULT != 1 & FAULT != 2 then
        next_test.old := merge(last_write, data.row, rdata);
      end;
    end;

    -- RD
    if rd.valid then
      next_data := rd;
      next_rdata := macro[rd.row];
    end;

    -- TAG
    tag_moves := false;
    if tag.valid & miss = M_NONE then
      if slot_valid & slot_page = tag.page then
        next_rd := tag;
        tag_moves := true;
      else
        miss := M_DRAIN;
      end;
    end;

    -- MISS
    switch miss
    case M_DRAIN:
      if pipeline_empty() | FAULT = 3 then
        if slot_valid & slot_page = MAPPED & slot_dirty then
          miss := M_VICTIM;
          count := 0;
        else
          miss := M_XLAT;
        end;
        slot_valid := false;
        undefine slot_page;
        undefine slot_dirty;
      end;
    case M_VICTIM:
      if count > 0 then
        memory[count - 1] := rdata;
      end;
      if count < ROWS then
        next_rdata := macro[count];
        count := count + 1;
      else
        miss := M_XLAT;
        count := 0;
      end;
    case M_XLAT:
      if answered then
        answered := false;
        miss := M_FILL;
        count := 0;
      end;
    case M_FILL:
      next_write.valid := true;
      next_write.row := count;
      if tag.page = MAPPED then
        assert memory[count] = expected[count] "fill returns a row that lost a write";
        next_write.value := memory[count];
      else
        next_write.value := CLEAR_DEPTH;
      end;
      if count = ROWS - 1 then
        miss := M_NONE;
        count := 0;
        slot_valid := true;
        slot_page := tag.page;
        slot_dirty := false;
      else
        count := count + 1;
      end;
    else
    end;

    -- COMMAND
    switch cmd
    case C_DRAIN:
      if pipeline_empty() & !tag.valid & !queue[0].valid & miss = M_NONE then
        if cmd_op = FLUSH & slot_valid & slot_page = MAPPED & slot_dirty then
          cmd := C_FLUSH;
          count := 0;
        else
          if cmd_op = INVAL_ALL then
            -- dropped without write-back, so the L2 copy becomes the reference
            if slot_valid & slot_page = MAPPED & slot_dirty then
              expected := memory;
            end;
            slot_valid := false;
            undefine slot_page;
            undefine slot_dirty;
          end;
          cmd := C_NONE;
          undefine cmd_op;
        end;
      end;
    case C_FLUSH:
      if count > 0 then
        memory[count - 1] := rdata;
      end;
      if count < ROWS then
        next_rdata := macro[count];
        count := count + 1;
      else
        for r: Row do
          assert memory[r] = expected[r] "flush leaves the L2 without a write";
        end;
        slot_dirty := false;
        cmd := C_NONE;
        undefine cmd_op;
        count := 0;
      end;
    else
    end;

    -- INPUT
    next_tag := tag;
    next_queue := queue;
    if !tag.valid | tag_moves then
      next_tag := queue[0];
      next_queue[0] := queue[1];
      clear_packet(next_queue[1]);
    end;
    accept := offer & frag_ready & cmd = C_NONE;
    if accept then
      if next_queue[0].valid then
        assert !next_queue[1].valid "input skid buffer overflows";
        next_queue[1].valid := true;
        next_queue[1].page := page;
        next_queue[1].row := row;
        next_queue[1].depth := depth;
      else
        next_queue[0].valid := true;
        next_queue[0].page := page;
        next_queue[0].row := row;
        next_queue[0].depth := depth;
      end;
    end;
    occupied := 0;
    for i: 0..1 do
      if next_queue[i].valid then
        occupied := occupied + 1;
      end;
    end;

    -- EDGE
    if next_write.valid then
      macro[next_write.row] := next_write.value;
    end;
    queue := next_queue;
    frag_ready := occupied < 2;
    tag := next_tag;
    rd := next_rd;
    data := next_data;
    test := next_test;
    wr := next_wr;
    if isundefined(next_rdata) then
      undefine rdata;
    else
      rdata := next_rdata;
    end;
    last_write := next_write;
  end;
end;
