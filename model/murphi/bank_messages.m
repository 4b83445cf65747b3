-- one tile, its bank switch, the drain queue and the drain unit, every message delayed arbitrarily

const
  CELLS: 2;
  COPIES: 2;
  COUNT_MAX: 3;
  PIPE_DEPTH: 4;
  DRAIN_DEPTH: 4;
  QUEUE_DEPTH: 2;

type
  cell_t: 0..CELLS - 1;
  copy_t: 0..COPIES - 1;
  count_t: 0..COUNT_MAX;
  view_t: enum { FREE, ACCUM, FLUSH, POSTED };

  access_t: record
    cell: cell_t;
    copy: copy_t;
  end;

  drain_op_t: record
    zero: boolean;
    cell: cell_t;
    copy: copy_t;
  end;

  wire_t: record
    valid: boolean;
    copy: copy_t;
  end;

var
  -- tile
  current: copy_t;
  view: array [copy_t] of view_t;

  -- tile accesses in flight to the bank switch, oldest first
  pipe: array [0..PIPE_DEPTH - 1] of access_t;
  pipe_count: 0..PIPE_DEPTH;

  -- post from tile to drain queue, free from drain unit to tile
  post_wire: wire_t;
  free_wire: wire_t;

  -- drain queue
  queue: array [0..QUEUE_DEPTH - 1] of copy_t;
  queue_count: 0..QUEUE_DEPTH;

  -- drain unit and its accesses in flight, oldest first
  drain_active: boolean;
  drain_copy: copy_t;
  drain_next: 0..CELLS;
  drain_ops: array [0..DRAIN_DEPTH - 1] of drain_op_t;
  drain_count: 0..DRAIN_DEPTH;

  -- bank contents and updates issued since the last clear
  bank: array [copy_t] of array [cell_t] of count_t;
  issued: array [copy_t] of array [cell_t] of count_t;

procedure empty_wire(var wire: wire_t);
begin
  wire.valid := false;
  undefine wire.copy;
end;

function tile_in_flight(copy: copy_t): boolean;
begin
  for entry: 0..PIPE_DEPTH - 1 do
    if entry < pipe_count then
      if pipe[entry].copy = copy then
        return true;
      end;
    end;
  end;
  return false;
end;

function queued(copy: copy_t): boolean;
begin
  for entry: 0..QUEUE_DEPTH - 1 do
    if entry < queue_count then
      if queue[entry] = copy then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure open_copy(copy: copy_t);
begin
  for word: cell_t do
    if bank[copy][word] != 0 then
      error "copy reused before its clear";
    end;
  end;
  if drain_active & drain_copy = copy then
    error "copy reused before its clear";
  end;
  view[copy] := ACCUM;
end;

-- tile

ruleset cell: cell_t do
  rule "tile issues an update"
    (view[current] = FREE | view[current] = ACCUM)
    & pipe_count < PIPE_DEPTH & issued[current][cell] < COUNT_MAX
  ==>
  begin
    if view[current] = FREE then
      open_copy(current);
    end;
    pipe[pipe_count].cell := cell;
    pipe[pipe_count].copy := current;
    pipe_count := pipe_count + 1;
    issued[current][cell] := issued[current][cell] + 1;
  end;
end;

rule "tile ends the subgrid"
  view[current] = FREE | view[current] = ACCUM
==>
begin
  if view[current] = FREE then
    open_copy(current);
  end;
  view[current] := FLUSH;
  current := 1 - current;
end;

-- the post register is taken within 8 cycles and a tile posts at most once in 16, so a tile never finds it full
ruleset copy: copy_t do
  rule "tile posts a finished copy"
    view[copy] = FLUSH & !tile_in_flight(copy) & !post_wire.valid
  ==>
  begin
    post_wire.valid := true;
    post_wire.copy := copy;
    view[copy] := POSTED;
  end;
end;

rule "tile takes free"
  free_wire.valid
==>
begin
  if view[free_wire.copy] != POSTED then
    error "free for a copy that was not posted";
  end;
  view[free_wire.copy] := FREE;
  empty_wire(free_wire);
end;

-- bank switch

rule "bank switch takes a tile access"
  pipe_count > 0
==>
begin
  alias access: pipe[0] do
    if drain_active & drain_copy = access.copy then
      error "tile access to a copy held by the drain";
    end;
    if bank[access.copy][access.cell] >= issued[access.copy][access.cell] then
      error "update applied twice";
    end;
    bank[access.copy][access.cell] := bank[access.copy][access.cell] + 1;
  end;
  for entry: 0..PIPE_DEPTH - 1 do
    if entry + 1 < pipe_count then
      pipe[entry] := pipe[entry + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
end;

rule "bank switch takes a drain access"
  drain_count > 0
==>
begin
  alias op: drain_ops[0] do
    if view[op.copy] != POSTED then
      error "drain access to a copy that is not posted";
    end;
    if tile_in_flight(op.copy) then
      error "drain access before the last tile write";
    end;
    if op.zero then
      bank[op.copy][op.cell] := 0;
      issued[op.copy][op.cell] := 0;
    elsif bank[op.copy][op.cell] != issued[op.copy][op.cell] then
      error "drained value differs from the updates issued";
    end;
  end;
  for entry: 0..DRAIN_DEPTH - 1 do
    if entry + 1 < drain_count then
      drain_ops[entry] := drain_ops[entry + 1];
    end;
  end;
  drain_count := drain_count - 1;
  undefine drain_ops[drain_count];
end;

-- drain queue

rule "drain queue takes a post"
  post_wire.valid
==>
begin
  if queue_count = QUEUE_DEPTH then
    error "post lost, drain queue full";
  end;
  if queued(post_wire.copy) | (drain_active & drain_copy = post_wire.copy) then
    error "copy posted twice";
  end;
  queue[queue_count] := post_wire.copy;
  queue_count := queue_count + 1;
  empty_wire(post_wire);
end;

-- drain unit

rule "drain starts the oldest entry"
  !drain_active & queue_count > 0
==>
begin
  drain_active := true;
  drain_copy := queue[0];
  drain_next := 0;
  for entry: 0..QUEUE_DEPTH - 1 do
    if entry + 1 < queue_count then
      queue[entry] := queue[entry + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "drain reads a cell and writes zero behind it"
  drain_active & drain_next < CELLS & drain_count + 2 <= DRAIN_DEPTH
==>
begin
  drain_ops[drain_count].zero := false;
  drain_ops[drain_count].cell := drain_next;
  drain_ops[drain_count].copy := drain_copy;
  drain_ops[drain_count + 1].zero := true;
  drain_ops[drain_count + 1].cell := drain_next;
  drain_ops[drain_count + 1].copy := drain_copy;
  drain_count := drain_count + 2;
  drain_next := drain_next + 1;
end;

rule "drain frees the copy after its last zero write"
  drain_active & drain_next = CELLS & drain_count = 0 & !free_wire.valid
==>
begin
  free_wire.valid := true;
  free_wire.copy := drain_copy;
  drain_active := false;
  undefine drain_copy;
  undefine drain_next;
end;

startstate "after reset and bank clear"
begin
  current := 0;
  for copy: copy_t do
    view[copy] := FREE;
    for word: cell_t do
      bank[copy][word] := 0;
      issued[copy][word] := 0;
    end;
  end;
  undefine pipe;
  pipe_count := 0;
  empty_wire(post_wire);
  empty_wire(free_wire);
  undefine queue;
  queue_count := 0;
  drain_active := false;
  undefine drain_copy;
  undefine drain_next;
  undefine drain_ops;
  drain_count := 0;
end;

invariant "tile and drain never hold one copy"
  drain_active -> (view[drain_copy] = POSTED & !tile_in_flight(drain_copy));

invariant "a free copy is clear"
  forall copy: copy_t do
    view[copy] = FREE ->
      forall word: cell_t do
        bank[copy][word] = 0 & issued[copy][word] = 0
      end
  end;

invariant "stored values equal the updates issued once no access is in flight"
  pipe_count = 0 ->
    forall copy: copy_t do
      forall word: cell_t do
        bank[copy][word] = issued[copy][word]
      end
    end;

liveness "the tile can return to idle"
  view[0] = FREE & view[1] = FREE & pipe_count = 0 & !post_wire.valid
  & !free_wire.valid & queue_count = 0 & !drain_active;
