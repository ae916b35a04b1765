const
  SLICES: 2;               -- tile t of every page belongs to slice t
  PAGES: 2;
  FRAMES: 2;
  WAYS: 2;
  BEATS: 2;                -- a tile transfer, cut from 8 (or 16) beats to 2
  VALUES: 2;               -- depths a packet can write
  REMAP: 1;                -- 0: a page is mapped once and never changed
  FLUSHES: 1;              -- 0: the host sends no FLUSH or CLEAR_RES
  FAULT: 0;                -- 0 for the design, else the number of a broken variant

type
  SliceId: scalarset(SLICES);
  Page: scalarset(PAGES);
  Frame: scalarset(FRAMES);
  Way: 0..WAYS-1;
  Beat: 0..BEATS-1;
  BeatCount: 0..BEATS;
  Depth: scalarset(VALUES);

  Mapping: record
    mapped: boolean;
    frame: Frame;          -- undefined when unmapped
    old: boolean;          -- the page table entry has changed since this was read
  end;

  Slot: record
    valid: boolean;
    page: Page;
    map: Mapping;
    data: Depth;           -- undefined on an unmapped page, which reads as the clear depth
    dirty: boolean;
  end;

  SliceCommand: enum { CMD_FLUSH, CMD_INVAL_PAGE, CMD_INVAL_ALL, CMD_FLUSH_INVAL };
  CommandState: enum { C_NONE, C_PENDING, C_RUN };
  TranslationState: enum { XS_NONE, XS_REQ, XS_GOT };
  FillState: enum { FS_NONE, FS_REQ };

  Slice: record
    slot: Slot;
    miss: boolean;
    miss_page: Page;
    xlat: TranslationState;
    xlat_result: Mapping;
    fill: FillState;
    fill_count: BeatCount;
    writeback: boolean;    -- victim or flushed tile not yet taken by the top
    wb_frame: Frame;
    wb_data: Depth;
    cmd: CommandState;
    cmd_op: SliceCommand;
    cmd_page: Page;
  end;

  Lane: record             -- write-back buffer of one slice in the top
    full: boolean;
    beats_out: BeatCount;
    frame: Frame;
    data: Depth;
  end;

  RequestState: enum { T_NONE, T_REQ, T_MISS, T_JOIN, T_RSP };
  Request: record
    state: RequestState;
    page: Page;
    result: Mapping;
  end;

  FillRequest: record
    pending: boolean;
    frame: Frame;
  end;

  -- Fill beats read the L2 as they are returned, which the read ordering allows.
  L2Read: record
    busy: boolean;
    frame: Frame;
    sent: BeatCount;
    pte: Mapping;
  end;

  Way_: record
    valid: boolean;
    page: Page;
    map: Mapping;
  end;

  WalkState: enum { W_IDLE, W_REQ, W_WAIT };
  Walker: record
    state: WalkState;
    page: Page;
    stale: boolean;
  end;

  Entry: record
    valid: boolean;
    frame: Frame;
  end;

  RegCommand: enum { R_IDLE, R_FLUSH, R_INVAL_PAGE, R_INVAL_ALL, R_CLEAR_RES };
  RegPhase: enum { P_START, P_SLICES, P_DRAIN };

var
  slices: array [SliceId] of Slice;
  lanes: array [SliceId] of Lane;
  requests: array [SliceId] of Request;
  fills: array [SliceId] of FillRequest;
  reads: array [SliceId] of L2Read;
  walk_read: L2Read;
  ways: array [Way] of Way_;
  walker: Walker;
  burst_open: boolean;
  burst_owner: SliceId;
  hold: boolean;
  reg: RegCommand;
  reg_phase: RegPhase;
  reg_page: Page;
  slice_done: array [SliceId] of boolean;
  page_table: array [Page] of Entry;
  memory: array [Frame] of array [SliceId] of array [Beat] of Depth;

  -- REFERENCE
  expected: array [Frame] of array [SliceId] of Depth;
  retired: array [Page] of boolean;   -- no copy of an older page table entry may remain
  previous: array [Page] of Entry;
  watch: array [Frame] of array [SliceId] of boolean;

-- HELPERS

function lanes_empty(): boolean;
begin
  return forall s: SliceId do !lanes[s].full end;
end;

-- Value the L2 will hold once every write-back taken by the top has been accepted.
function settled(f: Frame; t: SliceId): Depth;
begin
  if lanes[t].full & lanes[t].frame = f then
    return lanes[t].data;
  end;
  if exists b: Beat do memory[f][t][b] != memory[f][t][0] end then
    error "torn tile in the L2 without a write-back in flight";
  end;
  return memory[f][t][0];
end;

procedure drop_slot(s: SliceId);
begin
  if slices[s].slot.valid & slices[s].slot.map.mapped & slices[s].slot.dirty then
    expected[slices[s].slot.map.frame][s] := settled(slices[s].slot.map.frame, s);
  end;
  undefine slices[s].slot;
  slices[s].slot.valid := false;
end;

procedure access(s: SliceId; pass: boolean; w: Depth);
var f: Frame;
begin
  alias slot: slices[s].slot do
    if slot.map.mapped then
      f := slot.map.frame;
      assert slot.data = expected[f][s] "packet reads a stale depth";
      if pass then
        slot.data := w;
        slot.dirty := true;
        expected[f][s] := w;
        watch[f][s] := false;
      end;
    else
      assert !slot.dirty & isundefined(slot.data) "unmapped slot holds a written depth";
    end;
  end;
end;

procedure install(s: SliceId);
begin
  alias sl: slices[s] do
    sl.slot.valid := true;
    sl.slot.page := sl.miss_page;
    sl.slot.map := sl.xlat_result;
    if sl.slot.map.mapped then
      sl.slot.data := expected[sl.slot.map.frame][s];
    end;
    sl.slot.dirty := false;
    sl.miss := false;
    undefine sl.miss_page;
    sl.xlat := XS_NONE;
    undefine sl.xlat_result;
    sl.fill := FS_NONE;
    sl.fill_count := 0;
  end;
end;

procedure start_writeback(s: SliceId);
begin
  alias sl: slices[s] do
    sl.writeback := true;
    sl.wb_frame := sl.slot.map.frame;
    sl.wb_data := sl.slot.data;
    sl.slot.dirty := false;
  end;
end;

procedure mark_old(v: Page);
begin
  for s: SliceId do
    if slices[s].slot.valid & slices[s].slot.page = v then
      slices[s].slot.map.old := true;
    end;
    if slices[s].xlat = XS_GOT & slices[s].miss_page = v then
      slices[s].xlat_result.old := true;
    end;
    if requests[s].state = T_RSP & requests[s].page = v then
      requests[s].result.old := true;
    end;
  end;
  for w: Way do
    if ways[w].valid & ways[w].page = v then
      ways[w].map.old := true;
    end;
  end;
  if walker.state = W_WAIT & walker.page = v then
    walk_read.pte.old := true;
  end;
end;

procedure remove_way(w: Way);
begin
  undefine ways[w];
  ways[w].valid := false;
end;

procedure mark_stale(v: Page);
begin
  if walker.state != W_IDLE & walker.page = v then
    walker.stale := true;
  end;
end;

procedure join_walk(s: SliceId);
begin
  if walker.state = W_IDLE then
    walker.state := W_REQ;
    walker.page := requests[s].page;
    walker.stale := false;
  end;
  if walker.page = requests[s].page then
    requests[s].state := T_JOIN;
  end;
end;

-- START

ruleset d: Depth do startstate "reset"
begin
  for s: SliceId do
    undefine slices[s];
    slices[s].slot.valid := false;
    slices[s].miss := false;
    slices[s].xlat := XS_NONE;
    slices[s].fill := FS_NONE;
    slices[s].fill_count := 0;
    slices[s].writeback := false;
    slices[s].cmd := C_NONE;
    undefine lanes[s];
    lanes[s].full := false;
    undefine requests[s];
    requests[s].state := T_NONE;
    undefine fills[s];
    fills[s].pending := false;
    slice_done[s] := false;
  end;
  for s: SliceId do
    undefine reads[s];
    reads[s].busy := false;
  end;
  undefine walk_read;
  walk_read.busy := false;
  for w: Way do
    remove_way(w);
  end;
  undefine walker;
  walker.state := W_IDLE;
  burst_open := false;
  undefine burst_owner;
  hold := false;
  reg := R_IDLE;
  undefine reg_phase;
  undefine reg_page;

  -- every page unmapped, every frame at one depth
  for v: Page do
    undefine page_table[v];
    page_table[v].valid := false;
    retired[v] := true;
    undefine previous[v];
  end;
  for f: Frame do
    for t: SliceId do
      for b: Beat do
        memory[f][t][b] := d;
      end;
      expected[f][t] := d;
      watch[f][t] := false;
    end;
  end;
end; end;

-- RASTERIZER

ruleset s: SliceId; v: Page; pass: boolean; w: Depth do
  rule "packet hits"
    !slices[s].miss & slices[s].cmd = C_NONE & !hold
    & slices[s].slot.valid & slices[s].slot.page = v
  ==>
  begin
    access(s, pass, w);
  end;
end;

ruleset s: SliceId; v: Page do
  rule "packet misses"
    !slices[s].miss & slices[s].cmd = C_NONE & !hold
    & !(slices[s].slot.valid & slices[s].slot.page = v)
    & !slices[s].writeback
  ==>
  begin
    alias sl: slices[s] do
      if sl.slot.valid & sl.slot.map.mapped & sl.slot.dirty then
        start_writeback(s);
      end;
      undefine sl.slot;
      sl.slot.valid := false;
      sl.miss := true;
      sl.miss_page := v;
      sl.xlat := XS_REQ;
      requests[s].state := T_REQ;
      requests[s].page := v;
    end;
  end;
end;

-- SLICE

ruleset s: SliceId do
  rule "top takes a write-back from the slice"
    slices[s].writeback & !lanes[s].full
  ==>
  begin
    alias sl: slices[s]; lane: lanes[s] do
      lane.full := true;
      lane.beats_out := 0;
      lane.frame := sl.wb_frame;
      lane.data := sl.wb_data;
      sl.writeback := false;
      undefine sl.wb_frame;
      undefine sl.wb_data;
    end;
  end;

  -- The victim must have left the slot before the fill overwrites its rows.
  rule "slice requests a fill"
    slices[s].miss & slices[s].xlat = XS_GOT & slices[s].xlat_result.mapped
    & slices[s].fill = FS_NONE & !slices[s].writeback
  ==>
  begin
    slices[s].fill := FS_REQ;
    fills[s].pending := true;
    fills[s].frame := slices[s].xlat_result.frame;
  end;
end;

ruleset s: SliceId; pass: boolean; w: Depth do
  rule "slice completes a miss on an unmapped page"
    slices[s].miss & slices[s].xlat = XS_GOT & !slices[s].xlat_result.mapped
    & !slices[s].writeback
  ==>
  begin
    install(s);
    access(s, pass, w);
  end;

  rule "slice completes a fill"
    slices[s].miss & slices[s].fill = FS_REQ & slices[s].fill_count = BEATS
  ==>
  begin
    install(s);
    access(s, pass, w);
  end;
end;

-- SLICE COMMANDS

ruleset s: SliceId do
  rule "slice takes its command"
    slices[s].cmd = C_PENDING & (!slices[s].miss | FAULT = 4) & !slices[s].writeback
  ==>
  begin
    alias sl: slices[s] do
      switch sl.cmd_op
      case CMD_FLUSH:
        if sl.slot.valid & sl.slot.map.mapped & sl.slot.dirty then
          start_writeback(s);
        end;
      case CMD_INVAL_PAGE:
        if sl.slot.valid & sl.slot.page = sl.cmd_page then
          drop_slot(s);
        end;
      case CMD_INVAL_ALL:
        drop_slot(s);
      case CMD_FLUSH_INVAL:
        if sl.slot.valid & sl.slot.map.mapped & sl.slot.dirty then
          start_writeback(s);
        end;
        drop_slot(s);
      end;
      sl.cmd := C_RUN;
    end;
  end;

  rule "slice ends its command"
    slices[s].cmd = C_RUN & !slices[s].writeback
  ==>
  begin
    if reg = R_IDLE | reg_phase != P_SLICES | slice_done[s] then
      error "cmd_done that the top does not expect";
    end;
    slice_done[s] := true;
    slices[s].cmd := C_NONE;
    undefine slices[s].cmd_op;
    undefine slices[s].cmd_page;
  end;
end;

-- TRANSLATION

ruleset s: SliceId do
  rule "top looks up a translation request"
    requests[s].state = T_REQ
  ==>
  begin
    alias req: requests[s] do
      req.state := T_MISS;
      for w: Way do
        if ways[w].valid & ways[w].page = req.page then
          req.state := T_RSP;
          req.result := ways[w].map;
        end;
      end;
      if req.state = T_MISS then
        join_walk(s);
      end;
    end;
  end;

  -- A request that missed is not looked up again, so the walk fill checks the set.
  rule "top sends a missed request to the walker"
    requests[s].state = T_MISS & walker.state = W_IDLE
  ==>
  begin
    join_walk(s);
  end;

  rule "top answers a translation request"
    requests[s].state = T_RSP
  ==>
  begin
    alias sl: slices[s] do
      if !sl.miss | sl.xlat != XS_REQ | sl.miss_page != requests[s].page then
        error "translation response that the slice does not expect";
      end;
      sl.xlat := XS_GOT;
      sl.xlat_result := requests[s].result;
    end;
    undefine requests[s];
    requests[s].state := T_NONE;
  end;
end;

rule "L2 accepts the walk read"
  walker.state = W_REQ & !walk_read.busy
==>
begin
  alias rd: walk_read do
    rd.busy := true;
    rd.pte.mapped := page_table[walker.page].valid;
    if rd.pte.mapped then
      rd.pte.frame := page_table[walker.page].frame;
    end;
    rd.pte.old := false;
  end;
  walker.state := W_WAIT;
end;

ruleset w: Way do
  rule "L2 returns the walk beat"
    walk_read.busy
    & (walker.state = W_WAIT & !walker.stale
       -> (ways[w].valid -> forall x: Way do ways[x].valid end))
  ==>
  begin
    if walker.state != W_WAIT then
      error "walk response that the walker does not expect";
    end;
    if walker.stale & FAULT != 2 then
      walker.state := W_REQ;
      walker.stale := false;
    else
      if FAULT = 3 | !(exists x: Way do ways[x].valid & ways[x].page = walker.page end) then
        ways[w].valid := true;
        ways[w].page := walker.page;
        ways[w].map := walk_read.pte;
      end;
      for s: SliceId do
        if requests[s].state = T_JOIN & requests[s].page = walker.page then
          requests[s].state := T_RSP;
          requests[s].result := walk_read.pte;
        end;
      end;
      undefine walker;
      walker.state := W_IDLE;
    end;
    undefine walk_read;
    walk_read.busy := false;
  end;
end;

-- FILLS

ruleset s: SliceId do
  rule "L2 accepts a fill read"
    fills[s].pending & !reads[s].busy
    & (FAULT = 1 | !(lanes[s].full & lanes[s].frame = fills[s].frame))
  ==>
  begin
    reads[s].busy := true;
    reads[s].sent := 0;
    reads[s].frame := fills[s].frame;
    undefine fills[s];
    fills[s].pending := false;
  end;

  rule "L2 returns a fill beat"
    reads[s].busy
  ==>
  begin
    alias sl: slices[s]; rd: reads[s] do
      if !sl.miss | sl.fill != FS_REQ then
        error "fill beat that the slice does not expect";
      end;
      assert memory[rd.frame][s][rd.sent] = expected[rd.frame][s] "fill returns data older than the last write";
      sl.fill_count := sl.fill_count + 1;
      rd.sent := rd.sent + 1;
      if rd.sent = BEATS then
        undefine rd;
        rd.busy := false;
      end;
    end;
  end;

  -- Bursts of different lanes are never interleaved.
  rule "L2 accepts a write beat"
    lanes[s].full
    & (!burst_open | burst_owner = s)
  ==>
  begin
    alias lane: lanes[s] do
      memory[lane.frame][s][lane.beats_out] := lane.data;
      lane.beats_out := lane.beats_out + 1;
      burst_open := true;
      burst_owner := s;
      if lane.beats_out = BEATS then
        undefine lane;
        lane.full := false;
        burst_open := false;
        undefine burst_owner;
      end;
    end;
  end;
end;

-- HOST

-- A frame is given to a page only when no other page holds or still caches it.
ruleset v: Page; f: Frame do
  rule "host maps a page"
    reg = R_IDLE & retired[v]
    & (REMAP = 1 | !page_table[v].valid)
    & !(page_table[v].valid & page_table[v].frame = f)
    & forall u: Page do
        u != v ->
          !(page_table[u].valid & page_table[u].frame = f)
          & (!retired[u] -> !(previous[u].valid & previous[u].frame = f))
      end
  ==>
  begin
    previous[v] := page_table[v];
    page_table[v].valid := true;
    page_table[v].frame := f;
    retired[v] := false;
    mark_old(v);
  end;
end;

ruleset v: Page do
  rule "host unmaps a page"
    REMAP = 1 & reg = R_IDLE & retired[v] & page_table[v].valid
  ==>
  begin
    previous[v] := page_table[v];
    undefine page_table[v];
    page_table[v].valid := false;
    retired[v] := false;
    mark_old(v);
  end;
end;

ruleset v: Page do
  rule "host writes COMMAND INVAL_PAGE"
    reg = R_IDLE
  ==>
  begin
    reg := R_INVAL_PAGE;
    reg_page := v;
    reg_phase := P_START;
  end;
end;

rule "host writes COMMAND FLUSH"
  FLUSHES = 1 & reg = R_IDLE
==>
begin
  reg := R_FLUSH;
  reg_phase := P_START;
end;

rule "host writes COMMAND INVAL_ALL"
  reg = R_IDLE
==>
begin
  reg := R_INVAL_ALL;
  reg_phase := P_START;
end;

rule "host writes COMMAND CLEAR_RES"
  FLUSHES = 1 & reg = R_IDLE
==>
begin
  reg := R_CLEAR_RES;
  reg_phase := P_START;
end;

-- REGISTER COMMANDS

procedure order_slices(op: SliceCommand);
begin
  for s: SliceId do
    if slices[s].cmd != C_NONE then
      error "slice command while another is running";
    end;
    slices[s].cmd := C_PENDING;
    slices[s].cmd_op := op;
    if op = CMD_INVAL_PAGE then
      slices[s].cmd_page := reg_page;
    end;
    slice_done[s] := false;
  end;
end;

procedure acknowledge();
begin
  reg := R_IDLE;
  undefine reg_phase;
  undefine reg_page;
  for s: SliceId do
    slice_done[s] := false;
  end;
  for f: Frame do
    for t: SliceId do
      watch[f][t] := false;
    end;
  end;
end;

rule "top starts the command"
  reg != R_IDLE & reg_phase = P_START
==>
begin
  switch reg
  case R_FLUSH:
    for f: Frame do
      for t: SliceId do
        watch[f][t] := true;
      end;
    end;
    order_slices(CMD_FLUSH);
  case R_INVAL_PAGE:
    if FAULT != 5 then
      for w: Way do
        if ways[w].valid & ways[w].page = reg_page then
          remove_way(w);
        end;
      end;
    end;
    mark_stale(reg_page);
    order_slices(CMD_INVAL_PAGE);
  case R_INVAL_ALL:
    for w: Way do
      remove_way(w);
    end;
    if walker.state != W_IDLE then
      walker.stale := true;
    end;
    order_slices(CMD_INVAL_ALL);
  case R_CLEAR_RES:
    hold := true;
    order_slices(CMD_FLUSH_INVAL);
  end;
  reg_phase := P_SLICES;
end;

rule "every slice has answered"
  reg != R_IDLE & reg_phase = P_SLICES
  & forall s: SliceId do slice_done[s] end
==>
begin
  switch reg
  case R_FLUSH, R_CLEAR_RES:
    reg_phase := P_DRAIN;
  case R_INVAL_PAGE:
    retired[reg_page] := true;
    undefine previous[reg_page];
    acknowledge();
  case R_INVAL_ALL:
    for v: Page do
      retired[v] := true;
      undefine previous[v];
    end;
    acknowledge();
  end;
end;

rule "the L2 has accepted every write-back beat"
  reg != R_IDLE & reg_phase = P_DRAIN & (lanes_empty() | FAULT = 6)
==>
begin
  for f: Frame do
    for t: SliceId do
      if watch[f][t] | reg = R_CLEAR_RES then
        for b: Beat do
          assert memory[f][t][b] = expected[f][t] "command acknowledged before the L2 holds every write";
        end;
      end;
    end;
  end;
  if reg = R_CLEAR_RES then
    for s: SliceId do
      assert !slices[s].slot.valid "slice not empty after CLEAR_RES";
    end;
    hold := false;
  end;
  acknowledge();
end;

-- PROPERTIES

invariant "a page has at most one mapping way"
  forall x: Way do forall y: Way do
    (x != y & ways[x].valid & ways[y].valid) -> ways[x].page != ways[y].page
  end end;

invariant "no copy of a replaced page table entry after its invalidate"
  forall v: Page do
    retired[v] ->
      (forall s: SliceId do
         !(slices[s].slot.valid & slices[s].slot.page = v & slices[s].slot.map.old)
         & !(slices[s].xlat = XS_GOT & slices[s].miss_page = v & slices[s].xlat_result.old)
         & !(requests[s].state = T_RSP & requests[s].page = v & requests[s].result.old)
       end)
      & (forall w: Way do !(ways[w].valid & ways[w].page = v & ways[w].map.old) end)
      & !(walker.state = W_WAIT & walker.page = v & walk_read.pte.old & !walker.stale)
  end;

invariant "write bursts are not interleaved"
  forall s: SliceId do
    (lanes[s].full & lanes[s].beats_out > 0) -> (burst_open & burst_owner = s)
  end;

liveness "the unit can return to idle"
  reg = R_IDLE & walker.state = W_IDLE & lanes_empty()
  & forall s: SliceId do
      !slices[s].miss & slices[s].cmd = C_NONE & !slices[s].writeback
      & requests[s].state = T_NONE & !fills[s].pending & !reads[s].busy
    end;
