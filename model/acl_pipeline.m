-- ============================================================================
-- acl_pipeline.m
-- Cycle model of the update engine pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and delays
-- ----------------------------------------------------------------------------
const
  SLICES        : 2;
  BITS          : 2;
  SLOTS         : 4;
  ENTRIES       : 2;
  STAGES        : 4;
  TABLE_STAGE   : 3;
  SLICE_FIRST   : 2;
  OUTPUT_LAG    : 2;
  SLOT_PERIOD   : 2;
  COMMAND_DELAY : 1;
  DONE_DELAY    : 2;
  RESET_DELAY   : 2;
  RESET_HOLD    : 5;
  QUEUE_DEPTH   : 1;
  RULE_SLOTS    : 2;

  -- Broken variants: 0 none, 1 marks cleared from the late busy level,
  -- 2 no-change commit marks the slices, 3 switch not marked,
  -- 4 reset hold shorter than the reset and done paths,
  -- 5 commands write the live half
  FAULT         : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  SliceId     : 0..SLICES-1;
  BitId       : 0..BITS-1;
  SlotId      : 0..SLOTS-1;
  EntryId     : 0..ENTRIES-1;
  HalfId      : 0..1;
  Span        : 1..3;
  SpanOrNone  : 0..3;
  Pieces      : 1..2;
  Result      : 0..SLOTS;
  Phase       : 0..SLOT_PERIOD-1;
  Count       : 0..QUEUE_DEPTH;
  HoldCount   : 0..RESET_HOLD;

  SlotState   : enum { FREE, PENDING_ADD, LIVE, PENDING_DELETE };
  Opcode      : enum { OP_INSERT, OP_DELETE, OP_COMMIT };
  BeatKind    : enum { B_NONE, B_LOOKUP, B_CONFIG, B_RESET };
  EngineMode  : enum { E_IDLE, E_CLEAR, E_SET, E_UNSET, E_COPY };
  Access      : enum { A_READ, A_WRITE };
  UpdateOp    : enum { U_SET, U_CLEAR };
  StageKind   : enum { S_EMPTY, S_KEY, S_SLOT };

  Packet      : record
    op     : Opcode;
    first  : SlotId;
    pieces : Pieces;
    span   : Span;
  end;

  Half        : array [BitId] of boolean;
  Word        : array [HalfId] of Half;
  Table       : array [EntryId] of Word;

  Engine      : record
    mode   : EngineMode;
    bit    : BitId;
    span   : Span;
    entry  : EntryId;
    access : Access;
    data   : Word;
  end;

  Command     : record
    valid : boolean;
    op    : UpdateOp;
    bit   : BitId;
    span  : Span;
  end;

  StageRecord : record
    kind  : StageKind;
    token : boolean;
    stale : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- key pipeline from decode to the table stage
  stage          : array [0..STAGES-1] of StageRecord;

  -- rule manager
  queue          : array [0..QUEUE_DEPTH-1] of Packet;
  queued         : Count;
  slot_state     : array [SlotId] of SlotState;
  slot_first     : array [SlotId] of SlotId;
  slot_pieces    : array [SlotId] of Pieces;
  slot_span      : array [SlotId] of Span;
  pending        : array [SlotId] of Command;
  mark           : array [SliceId] of boolean;
  init           : boolean;
  dirty          : boolean;
  phase          : Phase;
  hold           : HoldCount;
  resets_left    : 0..1;

  -- ports between the top and the slices
  reset_pipe     : array [0..RESET_DELAY-1] of boolean;
  command_pipe   : array [SliceId] of array [0..COMMAND_DELAY-1] of Command;
  done_pipe      : array [SliceId] of array [0..DONE_DELAY-1] of boolean;
  busy_pipe      : array [SliceId] of array [0..DONE_DELAY-1] of boolean;

  -- slices
  engine         : array [SliceId] of Engine;
  epoch          : array [SliceId] of HalfId;
  tables         : array [SliceId] of Table;

  -- reference
  committed      : array [SlotId] of SpanOrNone;
  next_committed : array [SlotId] of SpanOrNone;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
-- A span is a mask over the two entries, bit e set when entry e is covered
function in_span(c : SpanOrNone; e : EntryId) : boolean;
begin
  return ((c / (e + 1)) % 2) = 1;
end;

function any_mark() : boolean;
begin
  for k : SliceId do
    if mark[k] then return true; end;
  end;
  return false;
end;

function any_pending() : boolean;
begin
  for s : SlotId do
    if pending[s].valid then return true; end;
  end;
  return false;
end;

function slice_pending(k : SliceId) : boolean;
begin
  for b : BitId do
    if pending[k * BITS + b].valid then return true; end;
  end;
  return false;
end;

-- Slots held by rules, and by an insert still in the queue
function slots_in_use() : 0..SLOTS+2;
var
  n              : 0..SLOTS+2;
begin
  n := 0;
  for s : SlotId do
    if slot_state[s] != FREE then n := n + 1; end;
  end;
  if queued > 0 then
    if queue[0].op = OP_INSERT then n := n + queue[0].pieces; end;
  end;
  return n;
end;

function work_pending() : boolean;
begin
  return queued > 0 | any_mark() | any_pending();
end;

function slot_edge() : boolean;
begin
  return hold = 0 & !init & phase = 0 & work_pending();
end;

function in_ready() : boolean;
begin
  return hold = 0 & !init & queued < QUEUE_DEPTH & !slot_edge();
end;

function expected(e : EntryId) : Result;
begin
  for s : SlotId do
    if in_span(committed[s], e) then return s; end;
  end;
  return SLOTS;
end;

function lookup(e : EntryId) : Result;
begin
  for k : SliceId do
    for b : BitId do
      if tables[k][e][epoch[k]][b] then return k * BITS + b; end;
    end;
  end;
  return SLOTS;
end;

-- Span of a slot once the next commit has acted
function pending_view(s : SlotId) : SpanOrNone;
begin
  if slot_state[s] = PENDING_ADD | slot_state[s] = LIVE then
    return slot_span[s];
  end;
  return 0;
end;

function live_view(s : SlotId) : SpanOrNone;
begin
  if slot_state[s] = LIVE | slot_state[s] = PENDING_DELETE then
    return slot_span[s];
  end;
  return 0;
end;

function first_entry(c : Span) : EntryId;
begin
  return in_span(c, 0) ? 0 : 1;
end;

procedure empty_stage(var r : StageRecord);
begin
  undefine r;
  r.kind := S_EMPTY;
end;

procedure empty_command(var c : Command);
begin
  undefine c;
  c.valid := false;
end;

procedure free_slot(s : SlotId);
begin
  slot_state[s] := FREE;
  undefine slot_first[s];
  undefine slot_pieces[s];
  undefine slot_span[s];
end;

procedure queue_command(s : SlotId; op : UpdateOp; c : Span);
begin
  pending[s].valid := true;
  pending[s].op    := op;
  pending[s].bit   := s % BITS;
  pending[s].span := c;
end;

procedure pop_queue();
var
  i              : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < QUEUE_DEPTH - 1 do
    queue[i] := queue[i + 1];
    i := i + 1;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;
end;

-- ----------------------------------------------------------------------------
-- Rule manager: carry out the head of the queue in an update slot
-- ----------------------------------------------------------------------------
procedure carry_out(var r : StageRecord);
var
  ok             : boolean;
  s              : SlotId;
  pieces         : Pieces;
begin
  alias p : queue[0] do

  -- insert
  if p.op = OP_INSERT then
    ok := p.first + p.pieces <= SLOTS;
    if ok then
      for i : 0..1 do
        if i < p.pieces then
          if slot_state[p.first + i] != FREE then ok := false; end;
        end;
      end;
    end;
    if ok then
      for i : 0..1 do
        if i < p.pieces then
          s := p.first + i;
          slot_state[s]  := PENDING_ADD;
          slot_first[s]  := p.first;
          slot_pieces[s] := p.pieces;
          slot_span[s]  := p.span;
          queue_command(s, U_SET, p.span);
        end;
      end;
      dirty := true;
    end;
    pop_queue();

  -- delete, which names the first slot of a rule
  elsif p.op = OP_DELETE then
    s  := p.first;
    ok := slot_state[s] = PENDING_ADD | slot_state[s] = LIVE;
    if ok then
      ok := slot_first[s] = s;
    end;
    if ok then
      pieces := slot_pieces[s];
      for i : 0..1 do
        if i < pieces then
          alias t : s + i do
          queue_command(t, U_CLEAR, slot_span[t]);
          if slot_state[t] = LIVE then
            slot_state[t] := PENDING_DELETE;
          else
            free_slot(t);
          end;
          end;
        end;
      end;
      dirty := true;
    end;
    pop_queue();

  -- commit with no change since the last changing commit
  elsif !dirty then
    if FAULT = 2 then
      for k : SliceId do
        mark[k] := true;
      end;
    end;
    pop_queue();

  -- commit, once every slice has finished earlier work
  elsif !any_mark() then
    assert isundefined(next_committed[0]) "two switches in flight, beyond the model";
    for t : SlotId do
      next_committed[t] := pending_view(t);
      if slot_state[t] = PENDING_ADD then
        slot_state[t] := LIVE;
      elsif slot_state[t] = PENDING_DELETE then
        free_slot(t);
      end;
    end;
    if FAULT != 3 then
      for k : SliceId do
        mark[k] := true;
      end;
    end;
    dirty   := false;
    r.token := true;
    pop_queue();
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Slice engine: one update slot at the table stage
-- ----------------------------------------------------------------------------
procedure engine_slot(k : SliceId);
var
  live           : HalfId;
  shadow         : HalfId;
begin
  alias g : engine[k] do
  live   := epoch[k];
  shadow := 1 - epoch[k];

  if g.access = A_READ then
    g.data   := tables[k][g.entry];
    g.access := A_WRITE;
  else
    if g.mode = E_COPY then
      tables[k][g.entry][live]   := g.data[live];
      tables[k][g.entry][shadow] := g.data[live];
    else
      tables[k][g.entry] := g.data;
      if FAULT = 5 then
        tables[k][g.entry][live][g.bit] := (g.mode = E_SET);
      else
        tables[k][g.entry][shadow][g.bit] := (g.mode = E_SET);
      end;
    end;
    undefine g.data;
    g.access := A_READ;

    if g.mode = E_COPY & g.entry < ENTRIES - 1 then
      g.entry := g.entry + 1;
    elsif g.mode != E_COPY & g.entry < ENTRIES - 1 & in_span(g.span, ENTRIES - 1) then
      g.entry := ENTRIES - 1;
    else
      undefine g;
      g.mode := E_IDLE;
    end;
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle of the whole block
-- ----------------------------------------------------------------------------
procedure cycle(kind : BeatKind; packet : Packet);
var
  edge           : boolean;
  reset_now      : boolean;
  slice_reset    : boolean;
  was_idle       : array [SliceId] of boolean;
  arriving       : array [SliceId] of Command;
  done_seen      : array [SliceId] of boolean;
  busy_seen      : array [SliceId] of boolean;
  done_out       : array [SliceId] of boolean;
  issued         : array [SliceId] of Command;
  first          : StageRecord;
  i              : 0..STAGES;
begin
  -- sample the registers
  edge := kind != B_RESET & slot_edge();
  if kind = B_RESET then
    hold        := (FAULT = 4) ? 1 : RESET_HOLD;
    resets_left := 0;
  end;
  reset_now   := hold > 0;
  slice_reset := reset_pipe[RESET_DELAY-1];
  for k : SliceId do
    was_idle[k]  := engine[k].mode = E_IDLE;
    arriving[k]  := command_pipe[k][COMMAND_DELAY-1];
    done_seen[k] := done_pipe[k][DONE_DELAY-1];
    busy_seen[k] := (FAULT = 1) ? busy_pipe[k][DONE_DELAY-1] : true;
    done_out[k]  := false;
    empty_command(issued[k]);
  end;
  empty_stage(first);

  -- slices
  if slice_reset then
    for k : SliceId do
      undefine engine[k];
      engine[k].mode  := E_CLEAR;
      engine[k].entry := 0;
      epoch[k]        := 0;
    end;
  else
    for k : SliceId do
      if engine[k].mode = E_CLEAR then
        assert stage[TABLE_STAGE].kind = S_EMPTY "slot or key reached a slice that is clearing";
        for h : HalfId do
          for b : BitId do
            tables[k][engine[k].entry][h][b] := false;
          end;
        end;
        if engine[k].entry = ENTRIES - 1 then
          undefine engine[k];
          engine[k].mode := E_IDLE;
          done_out[k]    := true;
        else
          engine[k].entry := engine[k].entry + 1;
        end;
      elsif stage[TABLE_STAGE].kind = S_SLOT then
        if stage[TABLE_STAGE].token then
          assert was_idle[k] "commit switch reached a busy engine";
          epoch[k]          := 1 - epoch[k];
          engine[k].mode    := E_COPY;
          engine[k].entry   := 0;
          engine[k].access  := A_READ;
        elsif !was_idle[k] then
          engine_slot(k);
          done_out[k] := engine[k].mode = E_IDLE;
        end;
      end;

      if arriving[k].valid then
        assert was_idle[k] & engine[k].mode = E_IDLE "command reached a busy engine";
        engine[k].mode   := (arriving[k].op = U_SET) ? E_SET : E_UNSET;
        engine[k].bit    := arriving[k].bit;
        engine[k].span  := arriving[k].span;
        engine[k].entry  := first_entry(arriving[k].span);
        engine[k].access := A_READ;
      end;
    end;

    -- every key value at once, against the rules of the last switch
    alias r : stage[TABLE_STAGE] do
    if r.kind = S_KEY & r.stale then
      assert hold > OUTPUT_LAG "result of a key taken before rst_n leaves after it";
    elsif r.kind = S_KEY then
      for e : EntryId do
        assert lookup(e) = expected(e) "lookup result differs from the committed rules";
      end;
    elsif r.kind = S_SLOT & r.token & !r.stale then
      committed := next_committed;
      undefine next_committed;
    end;
    end;
  end;

  -- rule manager
  if reset_now then
    for i : 0..QUEUE_DEPTH-1 do
      undefine queue[i];
    end;
    queued := 0;
    for s : SlotId do
      free_slot(s);
      empty_command(pending[s]);
    end;
    for k : SliceId do
      mark[k] := true;
    end;
    init    := true;
    dirty   := false;
    phase   := 0;
    for s : SlotId do
      committed[s] := 0;
    end;
    undefine next_committed;
  else
    -- done pulses clear the marks
    for k : SliceId do
      if FAULT = 1 then
        if !busy_seen[k] then
          mark[k] := false;
        end;
      elsif done_seen[k] then
        assert mark[k] "done pulse with no command or switch outstanding";
        mark[k] := false;
      end;
    end;
    if init & !any_mark() then
      init := false;
    end;

    -- update slot
    if edge then
      first.kind  := S_SLOT;
      first.token := false;
      first.stale := false;
      if queued > 0 & !any_pending() then
        carry_out(first);
      end;
    end;

    -- commands go out as soon as their slice is unmarked
    for k : SliceId do
      if !mark[k] then
        for b : BitId do
          if !issued[k].valid & pending[k * BITS + b].valid then
            issued[k] := pending[k * BITS + b];
            empty_command(pending[k * BITS + b]);
            mark[k] := true;
          end;
        end;
      end;
    end;

    -- accepted beat
    if kind = B_LOOKUP then
      first.kind  := S_KEY;
      first.stale := false;
    elsif kind = B_CONFIG then
      queue[queued] := packet;
      queued        := queued + 1;
    end;

    phase := (phase + 1) % SLOT_PERIOD;
  end;

  -- shift the key pipeline
  i := STAGES - 1;
  while i > 0 do
    stage[i] := stage[i - 1];
    i := i - 1;
  end;
  stage[0] := first;
  if reset_now then
    for j : 0..SLICE_FIRST-1 do
      empty_stage(stage[j]);
    end;
    for j : SLICE_FIRST..STAGES-1 do
      if stage[j].kind != S_EMPTY then
        stage[j].stale := true;
      end;
    end;
  end;
  if slice_reset then
    for j : SLICE_FIRST..STAGES-1 do
      empty_stage(stage[j]);
    end;
  end;

  -- shift the port registers
  for k : SliceId do
    i := COMMAND_DELAY - 1;
    while i > 0 do
      command_pipe[k][i] := command_pipe[k][i - 1];
      i := i - 1;
    end;
    command_pipe[k][0] := issued[k];
    if slice_reset then
      empty_command(command_pipe[k][COMMAND_DELAY-1]);
    end;

    i := DONE_DELAY - 1;
    while i > 0 do
      done_pipe[k][i] := done_pipe[k][i - 1] & !reset_now;
      i := i - 1;
    end;
    done_pipe[k][0] := done_out[k] & !slice_reset;

    if FAULT = 1 then
      i := DONE_DELAY - 1;
      while i > 0 do
        busy_pipe[k][i] := busy_pipe[k][i - 1] | reset_now;
        i := i - 1;
      end;
      busy_pipe[k][0] := slice_reset | engine[k].mode != E_IDLE;
    end;
  end;

  i := RESET_DELAY - 1;
  while i > 0 do
    reset_pipe[i] := reset_pipe[i - 1];
    i := i - 1;
  end;
  reset_pipe[0] := reset_now;

  if hold > 0 then
    hold := hold - 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start: rst_n has just risen
-- ----------------------------------------------------------------------------
startstate "after rst_n"
begin
  for i : 0..STAGES-1 do
    empty_stage(stage[i]);
  end;
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  end;
  queued := 0;
  for s : SlotId do
    free_slot(s);
    empty_command(pending[s]);
    committed[s] := 0;
  end;
  undefine next_committed;
  for k : SliceId do
    mark[k] := true;
    undefine engine[k];
    engine[k].mode  := E_CLEAR;
    engine[k].entry := 0;
    epoch[k]        := 0;
    undefine tables[k];
    for i : 0..COMMAND_DELAY-1 do
      empty_command(command_pipe[k][i]);
    end;
    for i : 0..DONE_DELAY-1 do
      done_pipe[k][i] := false;
      if FAULT = 1 then
        busy_pipe[k][i] := true;
      else
        undefine busy_pipe[k][i];
      end;
    end;
  end;
  for i : 0..RESET_DELAY-1 do
    reset_pipe[i] := true;
  end;
  init        := true;
  dirty       := false;
  phase       := 0;
  hold        := RESET_HOLD;
  resets_left := 1;
end;

-- ----------------------------------------------------------------------------
-- Beats offered at the ingress
-- ----------------------------------------------------------------------------
rule "no beat"
  true
==>
var
  packet         : Packet;
begin
  clear packet;
  cycle(B_NONE, packet);
end;

rule "lookup"
  in_ready()
==>
var
  packet         : Packet;
begin
  clear packet;
  cycle(B_LOOKUP, packet);
end;

ruleset s : SlotId; n : Pieces; c : Span do
  rule "insert"
    in_ready() & c != 2 & slots_in_use() + n <= RULE_SLOTS
  ==>
  var
    packet : Packet;
  begin
    packet.op     := OP_INSERT;
    packet.first  := s;
    packet.pieces := n;
    packet.span  := c;
    cycle(B_CONFIG, packet);
  end;
end;

ruleset s : SlotId do
  rule "delete"
    in_ready()
  ==>
  var
    packet : Packet;
  begin
    clear packet;
    packet.op    := OP_DELETE;
    packet.first := s;
    cycle(B_CONFIG, packet);
  end;
end;

rule "commit"
  in_ready()
==>
var
  packet         : Packet;
begin
  clear packet;
  packet.op := OP_COMMIT;
  cycle(B_CONFIG, packet);
end;

rule "rst_n pulse"
  resets_left > 0 & hold = 0
==>
var
  packet         : Packet;
begin
  clear packet;
  cycle(B_RESET, packet);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Idle slice tables hold exactly the live and pending rules
invariant "tables match the slot states"
  forall k : SliceId do
    (hold = 0 & !init & !reset_pipe[RESET_DELAY-1] & !mark[k] & !slice_pending(k)
     & engine[k].mode = E_IDLE & !command_pipe[k][COMMAND_DELAY-1].valid)
    ->
    forall b : BitId do
      forall e : EntryId do
        tables[k][e][epoch[k]][b] = in_span(live_view(k * BITS + b), e)
        & tables[k][e][1 - epoch[k]][b] = in_span(pending_view(k * BITS + b), e)
      end
    end
  end;

-- Every slot of a rule names the same first slot and piece count
invariant "rule pieces agree"
  forall s : SlotId do
    slot_state[s] != FREE ->
      (slot_first[s] <= s & s < slot_first[s] + slot_pieces[s]
       & slot_state[slot_first[s]] != FREE
       & slot_pieces[slot_first[s]] = slot_pieces[s])
  end;

liveness "every packet is carried out and every slice goes idle"
  hold = 0 & !init & queued = 0 & !any_pending() & !any_mark();
