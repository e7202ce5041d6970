-- Slice context pipeline, cycle by cycle

const
  CELLS: 3;
  CONTEXTS: 1;
  PAIRS: 2;
  MAX_CELLS: 3;
  CREDIT_MAX: 1;
  DESC_DEPTH: 1;
  WALK_DEPTH: 2;
  CAPTURE_HEAD_LINK: 1;
  DESCRIPTOR_AT_WRITE: 1;
  SWEEP_CHECKS_PIPELINE: 1;
  SWEEP_CHECKS_WRITE_BUFFER: 1;
  TRUST_CHECKS_PAIR: 1;
  TRUST_CHECKS_ALLOCATED: 1;
  SWEEP_RESERVES: 1;

type
  cell_t: scalarset(CELLS);
  cell_count_t: 0..CELLS;
  context_t: 0..CONTEXTS-1;
  sweep_target_t: 0..CONTEXTS;
  pair_t: 0..PAIRS-1;
  length_t: 1..MAX_CELLS;
  frame_t: 0..3;
  close_t: enum { close_normal, close_trimmed, close_timed_out };
  owner_t: enum { owner_free, owner_context, owner_walk, owner_descriptor };
  lane_t: enum { lane_idle, lane_word, lane_first, lane_later };
  slot_t: enum { slot_free, slot_top, slot_other };

  map_entry_t: record
    none: boolean;
    context: context_t;
  end;

  -- A stored cell carries its pair, which the top checks against the descriptor
  payload_t: record
    pair: pair_t;
  end;

  context_entry_t: record
    head: cell_t;
    tail: cell_t;
    cells: length_t;
    pair: pair_t;
  end;

  descriptor_t: record
    head: cell_t;
    cells: length_t;
    close: close_t;
    pair: pair_t;
    ready: boolean;
  end;

  walk_t: record
    cursor: cell_t;
    tail: cell_t;
    skip_head: boolean;
  end;

var
  frame: frame_t;

  -- inputs of the cycle
  choice: record
    lane: lane_t;
    pair: pair_t;
    length: length_t;
    sweep: sweep_target_t;
    slot: slot_t;
  end;

  -- link layer
  credits: 0..CREDIT_MAX;
  words_left: 0..3;
  sender: array[pair_t] of record
    sending: boolean;
    remaining: length_t;
  end;

  -- context pipeline, one header at a time
  op: record
    stage: 0..4;
    pair: pair_t;
    first: boolean;
    last: boolean;
    payload: payload_t;
    map: map_entry_t;
    row: context_entry_t;
    choosing: boolean;
    below: boolean;
    cell: cell_t;
    used: boolean;
    context: context_t;
    write_table: boolean;
    new_row: context_entry_t;
    write_map: boolean;
    new_map: map_entry_t;
  end;

  -- write buffer, written in slot 0
  write_buffer: record
    valid: boolean;
    newest: boolean;
    address: cell_t;
    payload: payload_t;
    context: context_t;
    linked: boolean;
    link_from: cell_t;
    closes: boolean;
  end;

  -- slice memories and lists
  reservation: 0..CREDIT_MAX;
  cell_free: array[cell_t] of boolean;
  buffer: array[cell_t] of payload_t;
  link: array[cell_t] of cell_t;
  map: array[pair_t] of map_entry_t;
  context_free: array[context_t] of boolean;
  table: array[context_t] of context_entry_t;
  queue: array[0..DESC_DEPTH-1] of descriptor_t;
  queue_count: 0..DESC_DEPTH;
  walk: array[0..WALK_DEPTH-1] of walk_t;
  walk_count: 0..WALK_DEPTH;

  -- sweep: table read in one cycle, decision in the next
  sweep: record
    valid: boolean;
    context: context_t;
    allocated: boolean;
    row: context_entry_t;
  end;

  -- top, reading one packet at a time
  reader: record
    active: boolean;
    packet: descriptor_t;
    position: 0..MAX_CELLS;
    next: cell_t;
  end;

  -- checker
  owner: array[cell_t] of owner_t;
  owning_context: array[cell_t] of context_t;

-- Helpers

function free_cells(): cell_count_t;
var count: cell_count_t;
begin
  count := 0;
  for c: cell_t do
    if cell_free[c] then
      count := count + 1;
    end;
  end;
  return count;
end;

function walk_needs(c: cell_t): boolean;
begin
  for w := 0 to WALK_DEPTH - 1 do
    if w < walk_count then
      if walk[w].skip_head & walk[w].cursor = c then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure free_cell(c: cell_t);
begin
  cell_free[c] := true;
  owner[c] := owner_free;
  undefine owning_context[c];
  undefine buffer[c];

  -- Keep the link entry while a walk still has to read it, as the RAM does
  if !walk_needs(c) then
    undefine link[c];
  end;
end;

procedure release_context(ctx: context_t);
begin
  assert !context_free[ctx] "context released twice";
  context_free[ctx] := true;
end;

procedure push_descriptor(head: cell_t; cells: length_t; close: close_t; pair: pair_t; ready: boolean);
begin
  assert queue_count < DESC_DEPTH "descriptor queue overflow";
  alias d: queue[queue_count] do
    d.head := head;
    if close = close_normal then
      d.cells := cells;
    else
      undefine d.cells;
    end;
    d.close := close;
    d.pair := pair;
    d.ready := ready;
  end;
  queue_count := queue_count + 1;
end;

procedure push_walk(cursor: cell_t; tail: cell_t; skip_head: boolean);
begin
  assert walk_count < WALK_DEPTH "walk queue overflow";
  walk[walk_count].cursor := cursor;
  walk[walk_count].tail := tail;
  walk[walk_count].skip_head := skip_head;
  walk_count := walk_count + 1;
end;

-- Hand the cells of a chain to a new owner, head first
procedure hand_over(row: context_entry_t; ctx: context_t; skip_head: boolean; new_owner: owner_t);
var c: cell_t;
var n: 0..MAX_CELLS;
begin
  c := row.head;
  n := 0;
  while true do
    assert owner[c] = owner_context & owning_context[c] = ctx "chain cell not owned by its context";
    if !(skip_head & n = 0) then
      owner[c] := new_owner;
      undefine owning_context[c];
    end;
    n := n + 1;
    if c = row.tail then
      assert n = row.cells "chain length differs from the context's count";
      return;
    end;
    assert n < row.cells "chain runs past the context's count";
    assert !isundefined(link[c]) "chain followed through a link that is not written";
    c := link[c];
  end;
end;

-- Close as trimmed or timed out: keep the header, free the payload by a walk
procedure cut(row: context_entry_t; ctx: context_t; close: close_t);
begin
  hand_over(row, ctx, true, owner_walk);
  owner[row.head] := owner_descriptor;
  undefine owning_context[row.head];
  if row.head != row.tail then
    push_walk(row.head, row.tail, true);
  end;
  push_descriptor(row.head, row.cells, close, row.pair, true);
  release_context(ctx);
end;

-- Walk: read one link entry and free one cell
procedure walk_step();
var c: cell_t;
var next: cell_t;
var i: 0..WALK_DEPTH;
begin
  alias w: walk[0] do
    if w.skip_head then
      assert !isundefined(link[w.cursor]) "walk reads a head link that is not written";
      w.cursor := link[w.cursor];
      w.skip_head := false;
    end;

    c := w.cursor;
    assert owner[c] = owner_walk "walk frees a cell it does not own";
    if c = w.tail then
      free_cell(c);
      walk_count := walk_count - 1;
      i := 1;
      while i <= walk_count do
        walk[i - 1] := walk[i];
        i := i + 1;
      end;
      undefine walk[walk_count];
    else
      assert !isundefined(link[c]) "walk reads a link that is not written";
      next := link[c];
      free_cell(c);
      w.cursor := next;
    end;
  end;
end;

-- Top read of one cell: check it against what was sent, then free it
procedure read_step();
var c: cell_t;
var cells: length_t;
var data: payload_t;
begin
  if reader.position = 0 then
    c := reader.packet.head;
  else
    c := reader.next;
  end;
  assert owner[c] = owner_descriptor "read of a cell that no descriptor owns";
  assert !isundefined(buffer[c].pair) "read of a cell before it is written";
  data := buffer[c];

  if reader.packet.close = close_normal then
    cells := reader.packet.cells;
  else
    cells := 1;
  end;

  assert data.pair = reader.packet.pair "egress cell from another pair";

  -- Capture the head's link for a walk that has not read it yet
  if CAPTURE_HEAD_LINK = 1 & reader.position = 0 then
    for w := 0 to WALK_DEPTH - 1 do
      if w < walk_count then
        if walk[w].skip_head & walk[w].cursor = c then
          walk[w].cursor := link[c];
          walk[w].skip_head := false;
        end;
      end;
    end;
  end;

  if reader.position < cells - 1 then
    assert !isundefined(link[c]) "reader follows a link that is not written";
    reader.next := link[c];
  end;
  free_cell(c);
  reader.position := reader.position + 1;

  if reader.position = cells then
    reader.active := false;
    undefine reader.packet;
    undefine reader.position;
    undefine reader.next;
  end;
end;

-- Slot 0: write the buffered cell and the link entry that points to it
procedure write_cell();
begin
  alias wb: write_buffer do
    assert !cell_free[wb.address] "write to a cell that was freed";
    if !isundefined(wb.context) then
      assert owner[wb.address] = owner_context & owning_context[wb.address] = wb.context
        "write to a cell its context no longer owns";
    else
      assert owner[wb.address] = owner_descriptor "write to a cell its descriptor no longer owns";
    end;
    buffer[wb.address] := wb.payload;

    if wb.linked then
      assert owner[wb.link_from] = owner[wb.address] "link written behind a cell of another owner";
      link[wb.link_from] := wb.address;
    end;

    -- The closing descriptor becomes visible to the top with its cell
    if wb.closes then
      for d := 0 to DESC_DEPTH - 1 do
        if d < queue_count then
          if !queue[d].ready then
            queue[d].ready := true;
          end;
        end;
      end;
    end;
  end;
  undefine write_buffer;
  write_buffer.valid := false;
end;

function trusted(): boolean;
begin
  if op.map.none then
    return false;
  end;
  if TRUST_CHECKS_ALLOCATED = 1 & context_free[op.map.context] then
    return false;
  end;
  if TRUST_CHECKS_PAIR = 0 then
    return true;
  end;

  -- A row never written since reset is taken as garbage that does not match
  if isundefined(op.row.pair) then
    return false;
  end;
  return op.row.pair = op.pair;
end;

-- Find-first over the free-context list
function take_context(): context_t;
begin
  for x: context_t do
    if context_free[x] then
      return x;
    end;
  end;
  error "no free context";
end;

-- Take a free cell for the header under update and queue its write
procedure take_cell(b: cell_t; chained: boolean; var ctx: context_t);
begin
  assert cell_free[b] & owner[b] = owner_free "allocated cell has an owner";
  assert !write_buffer.valid "write buffer overrun";
  cell_free[b] := false;
  if chained then
    owner[b] := owner_context;
    owning_context[b] := ctx;
  else
    owner[b] := owner_descriptor;
  end;
  write_buffer.valid := true;
  write_buffer.newest := true;
  write_buffer.address := b;
  write_buffer.payload := op.payload;
  if chained then
    write_buffer.context := ctx;
  else
    undefine write_buffer.context;
  end;
  write_buffer.linked := false;
  undefine write_buffer.link_from;
  write_buffer.closes := false;
end;

-- Stage 3: trust, watermark, allocation, close, discard and trim
procedure update();
var open: boolean;
var ctx: context_t;
var row: context_entry_t;
var b: cell_t;
var below: boolean;
begin
  b := op.cell;
  below := op.below;
  open := trusted();
  if open then
    ctx := op.map.context;
    row := op.row;
  end;
  reservation := reservation - 1;
  op.used := false;
  op.write_table := false;
  op.write_map := false;

  if op.first then
    -- Discard the pair's open packet, keep its context for the new one
    if open then
      op.used := true;
      op.context := ctx;
      hand_over(row, ctx, false, owner_walk);
      push_walk(row.head, row.tail, false);
    end;

    if op.last | below | (!open & forall x: context_t do !context_free[x] end) then
      take_cell(b, false, ctx);
      write_buffer.closes := DESCRIPTOR_AT_WRITE = 1;
      if op.last then
        push_descriptor(b, 1, close_normal, op.pair, DESCRIPTOR_AT_WRITE = 0);
      else
        push_descriptor(b, 1, close_trimmed, op.pair, DESCRIPTOR_AT_WRITE = 0);
        op.write_map := true;
        op.new_map.none := true;
      end;
      if open then
        release_context(ctx);
      end;
    else
      if !open then
        ctx := take_context();
        assert context_free[ctx] "allocated context has an owner";
        context_free[ctx] := false;
        op.used := true;
        op.context := ctx;
      end;
      take_cell(b, true, ctx);
      op.write_table := true;
      op.new_row.head := b;
      op.new_row.tail := b;
      op.new_row.cells := 1;
      op.new_row.pair := op.pair;
      op.write_map := true;
      op.new_map.none := false;
      op.new_map.context := ctx;
    end;

  elsif !open then
    -- Orphan, dropped

  elsif below then
    op.used := true;
    op.context := ctx;
    cut(row, ctx, close_trimmed);

  else
    op.used := true;
    op.context := ctx;
    take_cell(b, true, ctx);
    write_buffer.linked := true;
    write_buffer.link_from := row.tail;
    if op.last then
      hand_over(row, ctx, false, owner_descriptor);
      owner[b] := owner_descriptor;
      undefine owning_context[b];
      undefine write_buffer.context;
      write_buffer.closes := DESCRIPTOR_AT_WRITE = 1;
      push_descriptor(row.head, row.cells + 1, close_normal, op.pair, DESCRIPTOR_AT_WRITE = 0);
      release_context(ctx);
    else
      op.write_table := true;
      op.new_row := row;
      op.new_row.tail := b;
      op.new_row.cells := row.cells + 1;
    end;
  end;
end;

-- Sweep decision: close an aged context unless a cell of it is in flight
function sweep_races(): boolean;
begin
  if SWEEP_CHECKS_PIPELINE = 1 then
    if op.stage = 3 & !op.map.none then
      if op.map.context = sweep.context then
        return true;
      end;
    end;
    if op.stage = 4 & op.used then
      if op.context = sweep.context then
        return true;
      end;
    end;
  end;
  if SWEEP_CHECKS_WRITE_BUFFER = 1 & write_buffer.valid then
    if !isundefined(write_buffer.context) then
      if write_buffer.context = sweep.context then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Header word of a new cell on the lane
procedure header(p: pair_t; first: boolean; length: length_t);
begin
  assert credits > 0 "cell sent without a credit";
  assert op.stage = 0 "header arrives while the pipeline is busy";
  credits := credits - 1;
  words_left := 3;
  if write_buffer.valid then
    write_buffer.newest := false;
  end;

  op.stage := 1;
  op.pair := p;
  op.first := first;
  op.payload.pair := p;
  if first then
    op.last := length = 1;
    sender[p].sending := length > 1;
    if length > 1 then
      sender[p].remaining := length - 1;
    else
      undefine sender[p].remaining;
    end;
  else
    op.last := sender[p].remaining = 1;
    if sender[p].remaining = 1 then
      sender[p].sending := false;
      undefine sender[p].remaining;
    else
      sender[p].remaining := sender[p].remaining - 1;
    end;
  end;
end;

procedure cycle();
var table_busy: boolean;
var sampled: boolean;
var d: 0..DESC_DEPTH;
begin
  table_busy := op.stage = 2 | op.stage = 4;
  if choice.sweep < CONTEXTS then
    sampled := !context_free[choice.sweep];
  end;

  -- Use the buffer slot
  if frame = 0 then
    if write_buffer.valid & (!write_buffer.newest | words_left = 0) then
      write_cell();
    end;
  elsif choice.slot = slot_top then
    read_step();
  elsif choice.slot = slot_free & walk_count > 0 then
    walk_step();
  end;

  -- Decide the sweep read in the previous cycle
  if sweep.valid then
    if sweep.allocated & !sweep_races()
       & (SWEEP_RESERVES = 0
          | reservation < DESC_DEPTH - queue_count & reservation < WALK_DEPTH - walk_count) then
      cut(sweep.row, sweep.context, close_timed_out);
    end;
    undefine sweep;
    sweep.valid := false;
  end;

  -- Advance the context pipeline
  if op.stage = 4 then
    if op.write_table then
      table[op.context] := op.new_row;
    end;
    if op.write_map then
      map[op.pair] := op.new_map;
    end;
    undefine op;
    op.stage := 0;
    op.choosing := false;
  elsif op.stage = 3 then
    update();
    op.stage := 4;
  elsif op.stage = 2 then
    if !op.map.none then
      if !context_free[op.map.context] | !isundefined(table[op.map.context].pair) then
        op.row := table[op.map.context];
      end;
    end;
    op.stage := 3;
    op.choosing := true;
  elsif op.stage = 1 then
    op.map := map[op.pair];
    op.stage := 2;
  end;

  -- Take a lane word
  if choice.lane = lane_word then
    words_left := words_left - 1;
  elsif choice.lane = lane_first then
    header(choice.pair, true, choice.length);
  elsif choice.lane = lane_later then
    header(choice.pair, false, 1);
  end;

  -- Read one context for the sweep in a free table cycle
  if choice.sweep < CONTEXTS & !table_busy then
    sweep.valid := true;
    sweep.context := choice.sweep;
    sweep.allocated := sampled;
    if sampled then
      sweep.row := table[choice.sweep];
    end;
  end;

  -- Return a lane credit against the reservation
  if reservation < free_cells()
     & reservation < DESC_DEPTH - queue_count
     & reservation < WALK_DEPTH - walk_count
     & reservation < CREDIT_MAX then
    assert credits < CREDIT_MAX "link layer given a credit beyond its limit";
    reservation := reservation + 1;
    credits := credits + 1;
  end;

  -- Top takes the next descriptor once it has finished a packet
  if !reader.active & queue_count > 0 & queue[0].ready then
    reader.active := true;
    reader.packet := queue[0];
    reader.position := 0;
    queue_count := queue_count - 1;
    d := 1;
    while d <= queue_count do
      queue[d - 1] := queue[d];
      d := d + 1;
    end;
    undefine queue[queue_count];
  end;

  frame := (frame + 1) % 4;
  undefine choice;
end;

ruleset garbage: sweep_target_t do
startstate
begin
  frame := 0;
  undefine choice;
  credits := 0;
  words_left := 0;
  for p: pair_t do
    sender[p].sending := false;
    undefine sender[p].remaining;
  end;

  undefine op;
  op.stage := 0;
  op.choosing := false;
  undefine write_buffer;
  write_buffer.valid := false;

  reservation := 0;
  for c: cell_t do
    cell_free[c] := true;
    owner[c] := owner_free;
  end;
  undefine buffer;
  undefine link;
  undefine owning_context;

  -- Map RAM is not cleared at reset and holds a context number that looks valid
  for p: pair_t do
    map[p].none := garbage = CONTEXTS;
    if garbage < CONTEXTS then
      map[p].context := garbage;
    end;
  end;
  for c: context_t do
    context_free[c] := true;
  end;
  undefine table;
  undefine queue;
  queue_count := 0;
  undefine walk;
  walk_count := 0;

  undefine sweep;
  sweep.valid := false;
  undefine reader;
  reader.active := false;
end;
end;

-- Lane inputs: 0 idle, 1 a word, then headers of new packets by pair and length,
-- then headers of later cells by pair. Idle cycles inside a cell are
-- placed before its last word, because only the cycle in which a cell completes
-- matters to the slice.
const
  LANE_FIRST: 2;
  LANE_LATER: LANE_FIRST + PAIRS * MAX_CELLS;
  LANE_INPUTS: LANE_LATER + PAIRS;

type
  lane_input_t: 0..LANE_INPUTS-1;

procedure decode(input: lane_input_t);
var k: 0..LANE_INPUTS;
begin
  if input = 0 then
    choice.lane := lane_idle;
  elsif input = 1 then
    choice.lane := lane_word;
  elsif input < LANE_LATER then
    k := input - LANE_FIRST;
    choice.lane := lane_first;
    choice.pair := k / MAX_CELLS;
    choice.length := k % MAX_CELLS + 1;
  else
    choice.lane := lane_later;
    choice.pair := input - LANE_LATER;
  end;
end;

function lane_ok(input: lane_input_t): boolean;
begin
  if input = 0 then
    return words_left <= 1;
  elsif input = 1 then
    return words_left > 0;
  elsif words_left > 0 | credits = 0 then
    return false;
  elsif input < LANE_LATER then
    return true;
  else
    return sender[input - LANE_LATER].sending;
  end;
end;

function slot_ok(slot: slot_t): boolean;
begin
  switch slot
  case slot_free:
    return true;
  case slot_top:
    return frame != 0 & reader.active;
  case slot_other:
    return frame != 0;
  end;
end;

-- The sweep reads only allocated contexts, since other reads change nothing
function sweep_ok(target: sweep_target_t): boolean;
begin
  if target = CONTEXTS then
    return true;
  end;
  return !sweep.valid & !context_free[target];
end;

-- One rule per clock cycle
ruleset input: lane_input_t; target: sweep_target_t; slot: slot_t do
  rule "clock"
    !op.choosing & lane_ok(input) & slot_ok(slot) & sweep_ok(target)
  ==>
  begin
    decode(input);
    choice.sweep := target;
    choice.slot := slot;
    cycle();
  end;
end;

-- Pick the update's inputs at the start of its cycle: the watermark, and any
-- free cell, since the free-cell list may hand out any free entry
ruleset below: boolean; b: cell_t do
  rule "watermark and free cell"
    op.choosing & cell_free[b]
  ==>
  begin
    op.choosing := false;
    op.below := below;
    op.cell := b;
  end;
end;

-- Properties

invariant "free list and owner agree"
  forall c: cell_t do cell_free[c] = (owner[c] = owner_free) end;

invariant "no cell owned by a free context"
  forall c: cell_t do owner[c] != owner_context | !context_free[owning_context[c]] end;

invariant "reservation equals credits and cells before their update"
  reservation = credits + (op.stage >= 1 & op.stage <= 3 ? 1 : 0);

invariant "every reserved cell has a free cell, descriptor slot and walk entry"
  reservation <= free_cells()
  & reservation <= DESC_DEPTH - queue_count
  & reservation <= WALK_DEPTH - walk_count;

liveness "slice drains"
  free_cells() = CELLS
  & walk_count = 0
  & queue_count = 0
  & !reader.active
  & op.stage = 0
  & !write_buffer.valid
  & words_left = 0
  & credits = CREDIT_MAX
  & forall x: context_t do context_free[x] end;
