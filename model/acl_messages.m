-- ============================================================================
-- acl_messages.m
-- Message model of the update and commit protocol
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------
const
  SLICES        : 2;
  SLOTS         : 2;
  QUEUE_DEPTH   : 1;
  PIPE_DEPTH    : 2;
  COMMAND_DEPTH : 1;
  OUTSTANDING   : 3;

  -- Broken variants: 0 none, 1 marks cleared from the late busy level,
  -- 2 no-change commit marks the slices, 3 switch not marked,
  -- 4 BIST started without draining keys and commands,
  -- 5 BIST waits for commands that are no longer sent
  FAULT         : 0;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------
type
  SliceId      : 0..SLICES-1;
  SlotId       : 0..SLOTS-1;
  Pieces       : 1..2;
  Order        : 0..OUTSTANDING;
  QueueCount   : 0..QUEUE_DEPTH;
  PipeCount    : 0..PIPE_DEPTH;
  CommandCount : 0..COMMAND_DEPTH;
  DoneCount    : 0..2;
  Result       : 0..SLOTS;

  SlotState    : enum { FREE, PENDING_ADD, LIVE, PENDING_DELETE };
  Opcode       : enum { OP_INSERT, OP_DELETE, OP_COMMIT };
  EngineMode   : enum { E_CLEAR, E_IDLE, E_SET, E_UNSET, E_COPY, E_BIST, E_BIST_DONE };
  ItemKind     : enum { I_KEY, I_ANSWER, I_SWITCH };
  UpdateOp     : enum { U_SET, U_CLEAR };

  Packet       : record
    op     : Opcode;
    first  : SlotId;
    pieces : Pieces;
  end;

  -- Keys and update slots in the key pipeline, in order
  Item         : record
    kind   : ItemKind;
    order  : Order;
    passed : array [SliceId] of boolean;
    hit    : array [SliceId] of boolean;
    rules  : array [SlotId] of boolean;
  end;

  Engine       : record
    mode  : EngineMode;
    epoch : 0..1;
    half  : array [0..1] of boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------
var
  -- ingress and rule manager
  queue          : array [0..QUEUE_DEPTH-1] of Packet;
  queued         : QueueCount;
  accepted       : Order;
  slot_state     : array [SlotId] of SlotState;
  slot_first     : array [SlotId] of SlotId;
  slot_pieces    : array [SlotId] of Pieces;
  pending        : array [SlotId] of boolean;
  pending_op     : array [SlotId] of UpdateOp;
  mark           : array [SliceId] of boolean;
  busy_seen      : array [SliceId] of boolean;
  init           : boolean;
  dirty          : boolean;
  bist_request   : boolean;
  bist_sent      : boolean;

  -- messages
  pipe           : array [0..PIPE_DEPTH-1] of Item;
  piped          : PipeCount;
  commands       : array [SliceId] of array [0..COMMAND_DEPTH-1] of UpdateOp;
  command_count  : array [SliceId] of CommandCount;
  done           : array [SliceId] of DoneCount;
  bist_start     : array [SliceId] of boolean;

  -- slices, one rule bit each
  engine         : array [SliceId] of Engine;

  -- reference, as seen at the output
  committed      : array [SlotId] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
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
    if pending[s] then return true; end;
  end;
  return false;
end;

function in_ready() : boolean;
begin
  return !init & !bist_request & queued < QUEUE_DEPTH;
end;

-- First item that slice k has not yet seen, PIPE_DEPTH when none
function next_item(k : SliceId) : PipeCount;
begin
  for i : 0..PIPE_DEPTH-1 do
    if i < piped then
      if !pipe[i].passed[k] then return i; end;
    end;
  end;
  return PIPE_DEPTH;
end;

function key_ahead_of(k : SliceId) : boolean;
begin
  for i : 0..PIPE_DEPTH-1 do
    if i < piped then
      if pipe[i].kind = I_KEY & !pipe[i].passed[k] then
        return true;
      end;
    end;
  end;
  return false;
end;

function keys_before_slices() : boolean;
begin
  for k : SliceId do
    if key_ahead_of(k) then return true; end;
  end;
  return false;
end;

function expected() : Result;
begin
  for s : SlotId do
    if committed[s] then return s; end;
  end;
  return SLOTS;
end;

function pending_view(s : SlotId) : boolean;
begin
  return slot_state[s] = PENDING_ADD | slot_state[s] = LIVE;
end;

procedure free_slot(s : SlotId);
begin
  slot_state[s] := FREE;
  undefine slot_first[s];
  undefine slot_pieces[s];
end;

procedure push_item(kind : ItemKind; order : Order);
begin
  undefine pipe[piped];
  pipe[piped].kind  := kind;
  if kind != I_KEY then
    pipe[piped].order := order;
  end;
  for k : SliceId do
    pipe[piped].passed[k] := false;
  end;
  piped := piped + 1;
end;

procedure pop_queue();
var
  i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i < QUEUE_DEPTH - 1 do
    queue[i] := queue[i + 1];
    i := i + 1;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queued := queued - 1;
end;

procedure pop_item();
var
  i : 0..PIPE_DEPTH;
begin
  i := 0;
  while i < PIPE_DEPTH - 1 do
    pipe[i] := pipe[i + 1];
    i := i + 1;
  end;
  undefine pipe[PIPE_DEPTH-1];
  piped := piped - 1;
end;

-- Answers are numbered from the oldest one outstanding, so the
-- numbers shift down by one whenever an answer leaves.
procedure answer_left();
begin
  for i : 0..PIPE_DEPTH-1 do
    if i < piped then
      if pipe[i].kind != I_KEY then
        pipe[i].order := pipe[i].order - 1;
      end;
    end;
  end;
  accepted := accepted - 1;
end;

procedure mark_all();
begin
  for k : SliceId do
    mark[k] := true;
  end;
end;

procedure start_state();
begin
  for i : 0..QUEUE_DEPTH-1 do
    undefine queue[i];
  end;
  queued   := 0;
  accepted := 0;
  for s : SlotId do
    free_slot(s);
    pending[s] := false;
    undefine pending_op[s];
    committed[s] := false;
  end;
  for i : 0..PIPE_DEPTH-1 do
    undefine pipe[i];
  end;
  piped := 0;
  for k : SliceId do
    mark[k] := true;
    if FAULT = 1 then
      busy_seen[k] := true;
    else
      undefine busy_seen[k];
    end;
    undefine commands[k];
    command_count[k] := 0;
    done[k]          := 0;
    bist_start[k]    := false;
    undefine engine[k];
    engine[k].mode   := E_CLEAR;
  end;
  init         := true;
  dirty        := false;
  bist_request := false;
  bist_sent    := false;
end;

startstate "after rst_n"
begin
  start_state();
end;

-- ----------------------------------------------------------------------------
-- Ingress
-- ----------------------------------------------------------------------------
ruleset s : SlotId; n : Pieces do
  rule "offer insert"
    in_ready()
  ==>
  begin
    queue[queued].op     := OP_INSERT;
    queue[queued].first  := s;
    queue[queued].pieces := n;
    queued   := queued + 1;
    accepted := accepted + 1;
  end;
end;

ruleset s : SlotId do
  rule "offer delete"
    in_ready()
  ==>
  begin
    queue[queued].op    := OP_DELETE;
    queue[queued].first := s;
    undefine queue[queued].pieces;
    queued   := queued + 1;
    accepted := accepted + 1;
  end;
end;

rule "offer commit"
  in_ready()
==>
begin
  undefine queue[queued];
  queue[queued].op := OP_COMMIT;
  queued   := queued + 1;
  accepted := accepted + 1;
end;

rule "offer lookup"
  in_ready() & piped < PIPE_DEPTH
==>
begin
  push_item(I_KEY, 0);
end;

rule "request BIST"
  !bist_request
==>
begin
  bist_request := true;
end;

-- ----------------------------------------------------------------------------
-- Rule manager
-- ----------------------------------------------------------------------------
rule "clearing after reset ends"
  init & !any_mark()
==>
begin
  init := false;
end;

rule "carry out insert"
  !init & !bist_request & queued > 0 & !any_pending() & piped < PIPE_DEPTH
  & queue[0].op = OP_INSERT
==>
var
  ok : boolean;
begin
  alias p : queue[0] do
  ok := p.first + p.pieces <= SLOTS;
  if ok then
    for s : SlotId do
      if s >= p.first & s < p.first + p.pieces & slot_state[s] != FREE then
        ok := false;
      end;
    end;
  end;
  if ok then
    for s : SlotId do
      if s >= p.first & s < p.first + p.pieces then
        slot_state[s]  := PENDING_ADD;
        slot_first[s]  := p.first;
        slot_pieces[s] := p.pieces;
        pending[s]     := true;
        pending_op[s]  := U_SET;
      end;
    end;
    dirty := true;
  end;
  end;
  push_item(I_ANSWER, accepted - queued);
  pop_queue();
end;

rule "carry out delete"
  !init & !bist_request & queued > 0 & !any_pending() & piped < PIPE_DEPTH
  & queue[0].op = OP_DELETE
==>
var
  first  : SlotId;
  pieces : Pieces;
begin
  first := queue[0].first;
  if (slot_state[first] = PENDING_ADD | slot_state[first] = LIVE) then
    if slot_first[first] = first then
      pieces := slot_pieces[first];
      for s : SlotId do
        if s >= first & s < first + pieces then
          pending[s]    := true;
          pending_op[s] := U_CLEAR;
          if slot_state[s] = LIVE then
            slot_state[s] := PENDING_DELETE;
          else
            free_slot(s);
          end;
        end;
      end;
      dirty := true;
    end;
  end;
  push_item(I_ANSWER, accepted - queued);
  pop_queue();
end;

rule "answer commit with no change"
  !init & !bist_request & queued > 0 & !any_pending() & piped < PIPE_DEPTH
  & queue[0].op = OP_COMMIT & !dirty
==>
begin
  if FAULT = 2 then
    mark_all();
  end;
  push_item(I_ANSWER, accepted - queued);
  pop_queue();
end;

rule "send commit switch"
  !init & !bist_request & queued > 0 & !any_pending() & piped < PIPE_DEPTH
  & queue[0].op = OP_COMMIT & dirty & !any_mark()
==>
begin
  push_item(I_SWITCH, accepted - queued);
  for s : SlotId do
    pipe[piped - 1].rules[s] := pending_view(s);
    if slot_state[s] = PENDING_ADD then
      slot_state[s] := LIVE;
    elsif slot_state[s] = PENDING_DELETE then
      free_slot(s);
    end;
  end;
  if FAULT != 3 then
    mark_all();
  end;
  dirty := false;
  pop_queue();
end;

ruleset k : SliceId do
  rule "send command"
    !init & !bist_request & !mark[k] & pending[k]
  ==>
  begin
    assert command_count[k] < COMMAND_DEPTH "command sent before the last one was taken";
    commands[k][command_count[k]] := pending_op[k];
    command_count[k] := command_count[k] + 1;
    pending[k] := false;
    undefine pending_op[k];
    mark[k] := true;
  end;

  rule "receive done"
    done[k] > 0
  ==>
  begin
    done[k] := done[k] - 1;
    if FAULT != 1 then
      assert mark[k] "done pulse with no command or switch outstanding";
      mark[k] := false;
    end;
  end;

  rule "sample busy"
    FAULT = 1
  ==>
  begin
    busy_seen[k] := engine[k].mode != E_IDLE;
  end;

  rule "clear mark from busy"
    FAULT = 1 & mark[k] & !busy_seen[k]
  ==>
  begin
    mark[k] := false;
  end;
end;

-- Commands not yet sent are dropped, because BIST overwrites the tables
-- and rst_n must follow it. Waiting for them would hang.
rule "send BIST start"
  bist_request & !bist_sent
  & (FAULT = 4 | (!init & !any_mark() & !keys_before_slices()
                  & (FAULT != 5 | !any_pending())))
==>
begin
  for s : SlotId do
    pending[s] := false;
    undefine pending_op[s];
  end;
  for k : SliceId do
    bist_start[k] := true;
  end;
  bist_sent := true;
end;

-- ----------------------------------------------------------------------------
-- Slices
-- ----------------------------------------------------------------------------
ruleset k : SliceId do
  rule "clear tables"
    engine[k].mode = E_CLEAR
  ==>
  begin
    engine[k].mode    := E_IDLE;
    engine[k].epoch   := 0;
    engine[k].half[0] := false;
    engine[k].half[1] := false;
    done[k] := done[k] + 1;
  end;

  rule "take command"
    command_count[k] > 0
  ==>
  begin
    assert engine[k].mode = E_IDLE "command reached a busy engine";
    engine[k].mode := (commands[k][0] = U_SET) ? E_SET : E_UNSET;
    undefine commands[k][0];
    command_count[k] := command_count[k] - 1;
  end;

  rule "finish command"
    engine[k].mode = E_SET | engine[k].mode = E_UNSET
  ==>
  begin
    engine[k].half[1 - engine[k].epoch] := engine[k].mode = E_SET;
    engine[k].mode := E_IDLE;
    done[k] := done[k] + 1;
  end;

  rule "finish copy"
    engine[k].mode = E_COPY
  ==>
  begin
    engine[k].half[1 - engine[k].epoch] := engine[k].half[engine[k].epoch];
    engine[k].mode := E_IDLE;
    done[k] := done[k] + 1;
  end;

  rule "pipeline item reaches slice"
    next_item(k) < PIPE_DEPTH
  ==>
  begin
    alias r : pipe[next_item(k)] do
    if r.kind = I_KEY then
      assert engine[k].mode != E_CLEAR & engine[k].mode != E_BIST & engine[k].mode != E_BIST_DONE
        "key reached tables that are not ready";
      r.hit[k] := engine[k].half[engine[k].epoch];
    elsif r.kind = I_SWITCH then
      assert engine[k].mode = E_IDLE "commit switch reached a busy engine";
      engine[k].epoch := 1 - engine[k].epoch;
      engine[k].mode  := E_COPY;
    end;
    r.passed[k] := true;
    end;
  end;

  rule "start BIST"
    bist_start[k]
  ==>
  begin
    assert engine[k].mode = E_IDLE "BIST start reached a busy engine";
    assert !key_ahead_of(k) "BIST start overtook an accepted key";
    bist_start[k] := false;
    engine[k].mode := E_BIST;
  end;

  rule "finish BIST"
    engine[k].mode = E_BIST
  ==>
  begin
    undefine engine[k];
    engine[k].mode := E_BIST_DONE;
  end;
end;

-- ----------------------------------------------------------------------------
-- Result stream and reset
-- ----------------------------------------------------------------------------
rule "result leaves"
  piped > 0 & pipe[0].passed[0] & pipe[0].passed[1]
==>
var
  result : Result;
begin
  alias r : pipe[0] do
  if r.kind = I_KEY then
    result := r.hit[0] ? 0 : (r.hit[1] ? 1 : SLOTS);
    assert result = expected() "lookup result differs from the committed rules";
  else
    assert r.order = 0 "answer out of order";
    if r.kind = I_SWITCH then
      committed := r.rules;
    end;
  end;
  end;
  if pipe[0].kind = I_KEY then
    pop_item();
  else
    pop_item();
    answer_left();
  end;
end;

rule "rst_n after BIST"
  engine[0].mode = E_BIST_DONE & engine[1].mode = E_BIST_DONE
==>
begin
  start_state();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- Idle slices hold the live rules in the live half and the next ones in the shadow
invariant "tables match the slot states"
  forall k : SliceId do
    (!init & !bist_request & !mark[k] & !pending[k] & command_count[k] = 0
     & engine[k].mode = E_IDLE)
    ->
    (engine[k].half[1 - engine[k].epoch] = pending_view(k)
     & engine[k].half[engine[k].epoch] = (slot_state[k] = LIVE | slot_state[k] = PENDING_DELETE))
  end;

invariant "at most one command in flight to a slice"
  forall k : SliceId do
    command_count[k] + ((engine[k].mode = E_SET | engine[k].mode = E_UNSET) ? 1 : 0) <= 1
  end;

liveness "every packet is answered and every slice goes idle"
  queued = 0 & accepted = 0 & !any_pending() & !any_mark() & !init;
