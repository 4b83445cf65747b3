-- one lane of one tile, its two bank copies and the drain, one rule firing per clock edge

const
  CELLS: 2;
  COPIES: 2;
  COUNT_MAX: 3;
  WINDOW: 3;
  QUEUE_DEPTH: 2;
  POISON: COUNT_MAX + 1;

type
  cell_t: 0..CELLS - 1;
  copy_t: 0..COPIES - 1;
  count_t: 0..COUNT_MAX;
  value_t: 0..POISON;
  select_t: 0..3;
  status_t: enum { FREE, ACCUM, DONE };

  -- valid marks a cell update, last the end of a subgrid (with or without an update)
  update_t: record
    valid: boolean;
    last: boolean;
    cell: cell_t;
    copy: copy_t;
    ordinal: 1..COUNT_MAX;
    select: select_t;
    data: value_t;
  end;

  sum_t: record
    valid: boolean;
    cell: cell_t;
    copy: copy_t;
    data: value_t;
  end;

  access_t: record
    valid: boolean;
    cell: cell_t;
    copy: copy_t;
  end;

  flag_t: record
    valid: boolean;
    copy: copy_t;
  end;

var
  -- tile pipeline
  issue: update_t;
  bank_read: update_t;
  capture: update_t;
  write_port: update_t;
  older: array [1..2] of sum_t;

  -- tile control
  current: copy_t;
  status: array [copy_t] of status_t;
  post: flag_t;

  -- drain queue and drain unit
  queue: array [0..QUEUE_DEPTH - 1] of copy_t;
  queue_count: 0..QUEUE_DEPTH;
  drain_active: boolean;
  drain_copy: copy_t;
  drain_next: 0..CELLS;
  drain_read: access_t;
  drain_zero: access_t;
  free: flag_t;

  -- bank contents and updates issued since the last clear
  bank: array [copy_t] of array [cell_t] of value_t;
  issued: array [copy_t] of array [cell_t] of count_t;

procedure empty_update(var stage: update_t);
begin
  stage.valid := false;
  stage.last := false;
  undefine stage.cell;
  undefine stage.copy;
  undefine stage.ordinal;
  undefine stage.select;
  undefine stage.data;
end;

procedure empty_sum(var stage: sum_t);
begin
  stage.valid := false;
  undefine stage.cell;
  undefine stage.copy;
  undefine stage.data;
end;

procedure empty_access(var stage: access_t);
begin
  stage.valid := false;
  undefine stage.cell;
  undefine stage.copy;
end;

procedure empty_flag(var flag: flag_t);
begin
  flag.valid := false;
  undefine flag.copy;
end;

function same_word(stage: update_t; cell: cell_t; copy: copy_t): boolean;
begin
  return stage.valid & stage.cell = cell & stage.copy = copy;
end;

function tile_holds(copy: copy_t): boolean;
begin
  return (issue.valid & issue.copy = copy)
       | (bank_read.valid & bank_read.copy = copy)
       | (capture.valid & capture.copy = copy)
       | (write_port.valid & write_port.copy = copy);
end;

function drain_holds(copy: copy_t): boolean;
begin
  return (drain_active & drain_copy = copy)
       | (drain_read.valid & drain_read.copy = copy)
       | (drain_zero.valid & drain_zero.copy = copy);
end;

-- the issue logic sees the free pulse in the cycle that it is high
function copy_open(copy: copy_t): boolean;
begin
  return status[copy] != DONE | (free.valid & free.copy = copy);
end;

function allowed(cell: 0..CELLS; last: boolean): boolean;
begin
  if cell = CELLS & !last then
    return true;
  end;
  if !copy_open(current) then
    return false;
  end;
  if cell < CELLS then
    return issued[current][cell] < COUNT_MAX;
  end;
  return true;
end;

procedure clock_edge(cell: 0..CELLS; last: boolean; go: boolean);
var
  read_value: value_t;
  drained: value_t;
  operand: value_t;
  next_issue: update_t;
  next_write: update_t;
  next_older: sum_t;
  next_read: access_t;
  next_free: flag_t;
  start_copy: copy_t;
  start: boolean;
  pop: boolean;
begin
  -- ports of each macro at this edge
  if issue.valid & drain_read.valid & issue.copy = drain_read.copy then
    error "tile and drain on one read port";
  end;
  if write_port.valid & drain_zero.valid & write_port.copy = drain_zero.copy then
    error "tile and drain on one write port";
  end;

  -- tile read sample
  if issue.valid then
    if same_word(write_port, issue.cell, issue.copy)
       | (drain_zero.valid & drain_zero.cell = issue.cell & drain_zero.copy = issue.copy) then
      read_value := POISON;
    else
      read_value := bank[issue.copy][issue.cell];
    end;
  end;

  -- drain read sample
  if drain_read.valid then
    if status[drain_read.copy] != DONE | tile_holds(drain_read.copy) then
      error "drain read of an unfinished copy";
    end;
    if same_word(write_port, drain_read.cell, drain_read.copy) then
      drained := POISON;
    else
      drained := bank[drain_read.copy][drain_read.cell];
    end;
    if drained != issued[drain_read.copy][drain_read.cell] then
      error "drained value differs from the updates issued";
    end;
  end;

  -- forwarding select and add
  next_write := capture;
  if capture.valid then
    switch capture.select
    case 0:
      operand := capture.data;
    case 1:
      operand := write_port.data;
    case 2:
      operand := older[1].data;
    case 3:
      operand := older[2].data;
    endswitch;
    if operand = POISON then
      error "undefined read data reached the sum";
    end;
    if operand + 1 != capture.ordinal then
      error "update lost or applied twice";
    end;
    next_write.data := operand + 1;
  end;
  undefine next_write.select;

  -- bank writes
  if write_port.valid then
    bank[write_port.copy][write_port.cell] := write_port.data;
  end;
  if drain_zero.valid then
    bank[drain_zero.copy][drain_zero.cell] := 0;
    issued[drain_zero.copy][drain_zero.cell] := 0;
  end;

  -- new issue and its registered select
  empty_update(next_issue);
  if cell < CELLS | last then
    if status[current] = FREE | (free.valid & free.copy = current) then
      for word: cell_t do
        if bank[current][word] != 0 | issued[current][word] != 0 then
          error "copy reused before its clear";
        end;
      end;
      if drain_holds(current) then
        error "copy reused before its clear";
      end;
    end;
    next_issue.copy := current;
    next_issue.last := last;
  end;
  if cell < CELLS then
    next_issue.valid := true;
    next_issue.cell := cell;
    issued[current][cell] := issued[current][cell] + 1;
    next_issue.ordinal := issued[current][cell];
    next_issue.select := 0;
    if WINDOW >= 3 & same_word(capture, cell, current) then
      next_issue.select := 3;
    end;
    if WINDOW >= 2 & same_word(bank_read, cell, current) then
      next_issue.select := 2;
    end;
    if WINDOW >= 1 & same_word(issue, cell, current) then
      next_issue.select := 1;
    end;
  end;

  -- free pulse reaches the tile
  if free.valid then
    if status[free.copy] != DONE then
      error "free for a copy that was not posted";
    end;
    status[free.copy] := FREE;
  end;

  -- copy swap
  if cell < CELLS | last then
    status[current] := ACCUM;
  end;
  if last then
    status[current] := DONE;
    current := 1 - current;
  end;

  -- free after the last zero write
  empty_flag(next_free);
  if drain_zero.valid & drain_zero.cell = CELLS - 1 then
    next_free.valid := true;
    next_free.copy := drain_zero.copy;
  end;

  -- drain unit
  start := false;
  pop := false;
  empty_access(next_read);
  if drain_active then
    if go & drain_next < CELLS then
      next_read.valid := true;
      next_read.cell := drain_next;
      next_read.copy := drain_copy;
      drain_next := drain_next + 1;
    end;
  elsif go & queue_count > 0 then
    start := true;
    pop := true;
    start_copy := queue[0];
  end;

  -- drain queue
  if pop then
    for entry: 0..QUEUE_DEPTH - 1 do
      if entry + 1 < queue_count then
        queue[entry] := queue[entry + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
  if post.valid then
    if queue_count = QUEUE_DEPTH then
      error "post lost, drain queue full";
    end;
    if drain_active & drain_copy = post.copy then
      error "copy posted twice";
    end;
    for entry: 0..QUEUE_DEPTH - 1 do
      if entry < queue_count then
        if queue[entry] = post.copy then
          error "copy posted twice";
        end;
      end;
    end;
    queue[queue_count] := post.copy;
    queue_count := queue_count + 1;
  end;

  -- post when the last write of a subgrid reaches the bank
  if write_port.last then
    post.valid := true;
    post.copy := write_port.copy;
  else
    empty_flag(post);
  end;

  -- drain registers
  if start then
    drain_active := true;
    drain_copy := start_copy;
    next_read.valid := true;
    next_read.cell := 0;
    next_read.copy := start_copy;
    drain_next := 1;
  end;
  if next_free.valid then
    drain_active := false;
    undefine drain_copy;
    undefine drain_next;
  end;
  drain_zero := drain_read;
  drain_read := next_read;
  free := next_free;

  -- pipeline shift
  if write_port.valid then
    next_older.valid := true;
    next_older.cell := write_port.cell;
    next_older.copy := write_port.copy;
    next_older.data := write_port.data;
  else
    empty_sum(next_older);
  end;
  older[2] := older[1];
  older[1] := next_older;
  write_port := next_write;
  if write_port.valid then
    undefine write_port.ordinal;
  end;
  capture := bank_read;
  bank_read := issue;
  if bank_read.valid then
    bank_read.data := read_value;
  end;
  issue := next_issue;
end;

ruleset cell: 0..CELLS do
  ruleset last: boolean do
    ruleset go: boolean do
      rule "clock edge"
        allowed(cell, last)
      ==>
      begin
        clock_edge(cell, last, go);
      end;
    end;
  end;
end;

startstate "after reset and bank clear"
begin
  empty_update(issue);
  empty_update(bank_read);
  empty_update(capture);
  empty_update(write_port);
  empty_sum(older[1]);
  empty_sum(older[2]);
  current := 0;
  for copy: copy_t do
    status[copy] := FREE;
    for word: cell_t do
      bank[copy][word] := 0;
      issued[copy][word] := 0;
    end;
  end;
  empty_flag(post);
  for entry: 0..QUEUE_DEPTH - 1 do
    undefine queue[entry];
  end;
  queue_count := 0;
  drain_active := false;
  undefine drain_copy;
  undefine drain_next;
  empty_access(drain_read);
  empty_access(drain_zero);
  empty_flag(free);
end;

invariant "a free copy is clear"
  forall copy: copy_t do
    status[copy] = FREE ->
      forall word: cell_t do
        bank[copy][word] = 0 & issued[copy][word] = 0
      end
  end;

invariant "stored values equal the updates issued once the pipeline is empty"
  (!issue.valid & !bank_read.valid & !capture.valid & !write_port.valid) ->
    forall copy: copy_t do
      forall word: cell_t do
        bank[copy][word] = issued[copy][word]
      end
    end;

liveness "the lane can return to idle"
  !issue.valid & !issue.last & !bank_read.valid & !bank_read.last
  & !capture.valid & !capture.last & !write_port.valid & !write_port.last
  & !post.valid & queue_count = 0 & !drain_active & !drain_read.valid
  & !drain_zero.valid & !free.valid
  & status[0] = FREE & status[1] = FREE;
