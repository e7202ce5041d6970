-- Slice and top messages

const
  CELLS: 3;
  CONTEXTS: 2;
  PAIRS: 2;
  MAX_CELLS: 3;
  CREDIT_MAX: 2;
  DESC_DEPTH: 2;
  DESC_CREDITS: 1;
  WALK_DEPTH: 2;
  CAPTURE_HEAD_LINK: 1;

type
  cell_t: scalarset(CELLS);
  cell_count_t: 0..CELLS;
  context_t: scalarset(CONTEXTS);

  -- Map slot: a context number, or 8'hFF for none
  map_entry_t: record
    none: boolean;
    context: context_t;
  end;

  pair_t: 0..PAIRS-1;
  priority_t: 0..1;
  index_t: 0..MAX_CELLS-1;
  length_t: 1..MAX_CELLS;
  close_t: enum { close_normal, close_trimmed, close_timed_out };
  owner_t: enum { owner_free, owner_context, owner_walk, owner_descriptor };

  -- Two packets of one pair are watched: mark 1 is sent before mark 2
  mark_t: 0..2;
  watch_t: enum { watch_unused, watch_live, watch_gone };

  -- Stored cell: the mark, and for a watched cell its index and the original length
  payload_t: record
    mark: mark_t;
    index: index_t;
    length: length_t;
  end;

  lane_cell_t: record
    pair: pair_t;
    first: boolean;
    last: boolean;
    payload: payload_t;
  end;

  descriptor_t: record
    head: cell_t;
    cells: length_t;
    close: close_t;
    pair: pair_t;
  end;

  walk_t: record
    cursor: cell_t;
    tail: cell_t;
    skip_head: boolean;
  end;

  context_entry_t: record
    head: cell_t;
    tail: cell_t;
    cells: length_t;
    pair: pair_t;
  end;

var
  -- link layer
  sender_credits: 0..CREDIT_MAX;
  sender: array[pair_t] of record
    sending: boolean;
    remaining: length_t;
    mark: mark_t;
    length: length_t;
  end;
  lane: array[0..CREDIT_MAX-1] of lane_cell_t;
  lane_count: 0..CREDIT_MAX;

  -- slice
  reservation: 0..CREDIT_MAX;
  cell_free: array[cell_t] of boolean;
  buffer: array[cell_t] of payload_t;
  link: array[cell_t] of cell_t;
  map: array[pair_t] of map_entry_t;
  context_free: array[context_t] of boolean;
  table: array[context_t] of context_entry_t;
  slice_queue: array[priority_t] of record
    entry: array[0..DESC_DEPTH-1] of descriptor_t;
    count: 0..DESC_DEPTH;
  end;
  desc_credit: array[priority_t] of 0..DESC_CREDITS;
  walk: array[0..WALK_DEPTH-1] of walk_t;
  walk_count: 0..WALK_DEPTH;

  -- top
  top_queue: array[priority_t] of record
    entry: array[0..DESC_CREDITS-1] of descriptor_t;
    count: 0..DESC_CREDITS;
  end;
  reader: record
    active: boolean;
    packet: descriptor_t;
    position: 0..MAX_CELLS;
    next: cell_t;
    mark: mark_t;
    length: length_t;
  end;

  -- checker
  owner: array[cell_t] of owner_t;
  owning_context: array[cell_t] of context_t;
  watch: array[1..2] of watch_t;
  watch_pair: pair_t;

-- Class map: pair 0 goes to the high queue, pair 1 to the low queue
function priority_of(pair: pair_t): priority_t;
begin
  return pair;
end;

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

function trusted(pair: pair_t): boolean;
begin
  if map[pair].none then
    return false;
  end;
  if context_free[map[pair].context] then
    return false;
  end;
  return table[map[pair].context].pair = pair;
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

procedure store(c: cell_t; payload: payload_t);
begin
  assert cell_free[c] & owner[c] = owner_free "stored cell has an owner";
  cell_free[c] := false;
  buffer[c] := payload;
  owner[c] := owner_descriptor;
end;

procedure store_in_chain(c: cell_t; payload: payload_t; ctx: context_t);
begin
  store(c, payload);
  owner[c] := owner_context;
  owning_context[c] := ctx;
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

-- Retire a watched packet and rename the newer mark so that mark 1 is the older
procedure retire(mark: mark_t);
begin
  assert watch[mark] = watch_live "watched packet retired twice";
  watch[mark] := watch_gone;
  if mark = 1 & watch[2] = watch_live then
    for c: cell_t do
      if !cell_free[c] & !isundefined(buffer[c].mark) then
        if buffer[c].mark = 2 then
          buffer[c].mark := 1;
        end;
      end;
    end;
    for l := 0 to CREDIT_MAX - 1 do
      if l < lane_count then
        if lane[l].payload.mark = 2 then
          lane[l].payload.mark := 1;
        end;
      end;
    end;
    for p: pair_t do
      if sender[p].sending then
        if sender[p].mark = 2 then
          sender[p].mark := 1;
        end;
      end;
    end;
    if reader.active & !isundefined(reader.mark) then
      if reader.mark = 2 then
        reader.mark := 1;
      end;
    end;
    watch[1] := watch_live;
    watch[2] := watch_unused;
  elsif watch[1] != watch_live & watch[2] != watch_live then
    watch[1] := watch_unused;
    watch[2] := watch_unused;
    undefine watch_pair;
  end;
end;

procedure release_context(ctx: context_t);
begin
  assert !context_free[ctx] "context released twice";
  context_free[ctx] := true;
  undefine table[ctx];
end;

procedure push_descriptor(head: cell_t; cells: length_t; close: close_t; pair: pair_t);
var q: priority_t;
begin
  q := priority_of(pair);
  assert slice_queue[q].count < DESC_DEPTH "descriptor queue overflow";
  alias d: slice_queue[q].entry[slice_queue[q].count] do
    d.head := head;
    if close = close_normal then
      d.cells := cells;
    else
      undefine d.cells;
    end;
    d.close := close;
    d.pair := pair;
  end;
  slice_queue[q].count := slice_queue[q].count + 1;
end;

procedure push_walk(cursor: cell_t; tail: cell_t; skip_head: boolean);
begin
  assert walk_count < WALK_DEPTH "walk queue overflow";
  walk[walk_count].cursor := cursor;
  walk[walk_count].tail := tail;
  walk[walk_count].skip_head := skip_head;
  walk_count := walk_count + 1;
end;

-- Hand cells of a context chain to a new owner, head first
procedure hand_over(ctx: context_t; skip_head: boolean; new_owner: owner_t);
var c: cell_t;
var n: 0..MAX_CELLS;
begin
  c := table[ctx].head;
  n := 0;
  while true do
    assert owner[c] = owner_context & owning_context[c] = ctx "chain cell not owned by its context";
    if !(skip_head & n = 0) then
      owner[c] := new_owner;
      undefine owning_context[c];
      if new_owner = owner_walk then
        undefine buffer[c];
      end;
    end;
    n := n + 1;
    if c = table[ctx].tail then
      assert n = table[ctx].cells "chain length differs from the context's count";
      return;
    end;
    assert n < table[ctx].cells "chain runs past the context's count";
    c := link[c];
  end;
end;

-- Close as trimmed or timed out: keep the header, free the payload by a walk
procedure cut(ctx: context_t; close: close_t);
var head: cell_t;
begin
  head := table[ctx].head;
  hand_over(ctx, true, owner_walk);
  owner[head] := owner_descriptor;
  undefine owning_context[head];
  if head != table[ctx].tail then
    push_walk(head, table[ctx].tail, true);
  end;
  push_descriptor(head, table[ctx].cells, close, table[ctx].pair);
  release_context(ctx);
end;

-- Discard an open packet: free all of its cells by a walk
procedure discard(ctx: context_t);
var mark: mark_t;
begin
  mark := buffer[table[ctx].head].mark;
  hand_over(ctx, false, owner_walk);
  if mark > 0 then
    retire(mark);
  end;
  push_walk(table[ctx].head, table[ctx].tail, false);
end;

ruleset garbage: context_t do
startstate
begin
  sender_credits := 0;
  for p: pair_t do
    sender[p].sending := false;
    undefine sender[p].remaining;
    undefine sender[p].mark;
    undefine sender[p].length;
  end;
  undefine lane;
  lane_count := 0;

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
    map[p].none := false;
    map[p].context := garbage;
  end;

  for c: context_t do
    context_free[c] := true;
  end;
  undefine table;

  for q: priority_t do
    undefine slice_queue[q].entry;
    slice_queue[q].count := 0;
    desc_credit[q] := DESC_CREDITS;
    undefine top_queue[q].entry;
    top_queue[q].count := 0;
  end;
  undefine walk;
  walk_count := 0;

  reader.active := false;
  undefine reader.packet;
  undefine reader.position;
  undefine reader.next;
  undefine reader.mark;
  undefine reader.length;

  watch[1] := watch_unused;
  watch[2] := watch_unused;
  undefine watch_pair;
end;
end;

-- Link layer

function mark_for(watched: boolean): mark_t;
begin
  if !watched then
    return 0;
  elsif watch[1] = watch_unused then
    return 1;
  else
    return 2;
  end;
end;

function can_watch(p: pair_t): boolean;
begin
  if watch[1] = watch_unused then
    return true;
  end;
  return watch[1] = watch_live & watch[2] = watch_unused & watch_pair = p;
end;

ruleset p: pair_t; length: length_t; watched: boolean do
  rule "link layer sends a first cell"
    sender_credits > 0 & (!watched | can_watch(p))
  ==>
  var mark: mark_t;
  begin
    mark := mark_for(watched);
    if mark > 0 then
      watch[mark] := watch_live;
      watch_pair := p;
    end;

    sender_credits := sender_credits - 1;
    alias cell: lane[lane_count] do
      cell.pair := p;
      cell.first := true;
      cell.last := length = 1;
      cell.payload.mark := mark;
      if mark > 0 then
        cell.payload.index := 0;
        cell.payload.length := length;
      end;
    end;
    lane_count := lane_count + 1;

    if length > 1 then
      sender[p].sending := true;
      sender[p].remaining := length - 1;
      sender[p].mark := mark;
      if mark > 0 then
        sender[p].length := length;
      else
        undefine sender[p].length;
      end;
    else
      sender[p].sending := false;
      undefine sender[p].remaining;
      undefine sender[p].mark;
      undefine sender[p].length;
    end;
  end;
end;

ruleset p: pair_t do
  rule "link layer sends a later cell"
    sender_credits > 0 & sender[p].sending
  ==>
  begin
    sender_credits := sender_credits - 1;
    alias cell: lane[lane_count] do
      cell.pair := p;
      cell.first := false;
      cell.last := sender[p].remaining = 1;
      cell.payload.mark := sender[p].mark;
      if sender[p].mark > 0 then
        cell.payload.index := sender[p].length - sender[p].remaining;
      end;
    end;
    lane_count := lane_count + 1;

    if sender[p].remaining = 1 then
      sender[p].sending := false;
      undefine sender[p].remaining;
      undefine sender[p].mark;
      undefine sender[p].length;
    else
      sender[p].remaining := sender[p].remaining - 1;
    end;
  end;
end;

-- Slice ingress and context

rule "slice returns a lane credit"
  reservation < free_cells()
  & reservation < DESC_DEPTH - slice_queue[0].count
  & reservation < DESC_DEPTH - slice_queue[1].count
  & reservation < WALK_DEPTH - walk_count
  & reservation < CREDIT_MAX
==>
begin
  assert sender_credits < CREDIT_MAX "link layer given a credit beyond its limit";
  reservation := reservation + 1;
  sender_credits := sender_credits + 1;
end;

-- The free lists hand out any free entry, which symmetry reduction relies on
ruleset below: boolean; b: cell_t; spare: context_t do
  rule "slice takes a cell"
    lane_count > 0
    & cell_free[b]
    & (context_free[spare] | forall x: context_t do !context_free[x] end)
  ==>
  var cell: lane_cell_t;
  var p: pair_t;
  var ctx: context_t;
  var open: boolean;
  var l: 0..CREDIT_MAX;
  begin
    cell := lane[0];
    lane_count := lane_count - 1;
    l := 1;
    while l <= lane_count do
      lane[l - 1] := lane[l];
      l := l + 1;
    end;
    undefine lane[lane_count];
    assert reservation > 0 "cell arrived without a credit";
    reservation := reservation - 1;

    p := cell.pair;
    open := trusted(p);
    if open then
      ctx := map[p].context;
    end;

    if cell.first then
      -- Discard the pair's open packet, keep its context for the new one
      if open then
        discard(ctx);
        if cell.payload.mark = 2 & watch[2] != watch_live then
          cell.payload.mark := 1;
        end;
      end;

      if cell.last then
        store(b, cell.payload);
        push_descriptor(b, 1, close_normal, p);
        if open then
          release_context(ctx);
        end;
      elsif below | (!open & !exists c: context_t do context_free[c] end) then
        store(b, cell.payload);
        push_descriptor(b, 1, close_trimmed, p);
        map[p].none := true;
        undefine map[p].context;
        if open then
          release_context(ctx);
        end;
      else
        if !open then
          ctx := spare;
          context_free[ctx] := false;
        end;
        store_in_chain(b, cell.payload, ctx);
        table[ctx].head := b;
        table[ctx].tail := b;
        table[ctx].cells := 1;
        table[ctx].pair := p;
        map[p].none := false;
        map[p].context := ctx;
      end;

    elsif !open then
      -- Orphan, dropped

    elsif below then
      cut(ctx, close_trimmed);

    else
      store_in_chain(b, cell.payload, ctx);
      link[table[ctx].tail] := b;
      table[ctx].tail := b;
      table[ctx].cells := table[ctx].cells + 1;
      if cell.last then
        hand_over(ctx, false, owner_descriptor);
        push_descriptor(table[ctx].head, table[ctx].cells, close_normal, p);
        release_context(ctx);
      end;
    end;
  end;
end;

ruleset ctx: context_t do
  rule "sweep times out a context"
    !context_free[ctx]
    & reservation < DESC_DEPTH - slice_queue[priority_of(table[ctx].pair)].count
    & reservation < WALK_DEPTH - walk_count
  ==>
  begin
    cut(ctx, close_timed_out);
  end;
end;

rule "walk frees one cell"
  walk_count > 0
==>
var c: cell_t;
var next: cell_t;
var i: 0..WALK_DEPTH;
begin
  alias w: walk[0] do
    if w.skip_head then
      assert !isundefined(link[w.cursor]) "walk reads a head link that was never written";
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
      next := link[c];
      free_cell(c);
      w.cursor := next;
    end;
  end;
end;

-- Descriptors and credits

ruleset q: priority_t do
  rule "slice sends a descriptor"
    slice_queue[q].count > 0 & desc_credit[q] > 0
  ==>
  var i: 0..DESC_DEPTH;
  begin
    assert top_queue[q].count < DESC_CREDITS "top takes a descriptor it has no room for";
    top_queue[q].entry[top_queue[q].count] := slice_queue[q].entry[0];
    top_queue[q].count := top_queue[q].count + 1;
    desc_credit[q] := desc_credit[q] - 1;
    slice_queue[q].count := slice_queue[q].count - 1;
    i := 1;
    while i <= slice_queue[q].count do
      slice_queue[q].entry[i - 1] := slice_queue[q].entry[i];
      i := i + 1;
    end;
    undefine slice_queue[q].entry[slice_queue[q].count];
  end;
end;

-- Top scheduler and reader

ruleset q: priority_t do
  rule "top starts a packet"
    !reader.active & top_queue[q].count > 0 & (q = 0 | top_queue[0].count = 0)
  ==>
  var i: 0..DESC_CREDITS;
  begin
    reader.active := true;
    reader.packet := top_queue[q].entry[0];
    reader.position := 0;
    top_queue[q].count := top_queue[q].count - 1;
    i := 1;
    while i <= top_queue[q].count do
      top_queue[q].entry[i - 1] := top_queue[q].entry[i];
      i := i + 1;
    end;
    undefine top_queue[q].entry[top_queue[q].count];
    assert desc_credit[q] < DESC_CREDITS "descriptor credit beyond the top's staging";
    desc_credit[q] := desc_credit[q] + 1;
  end;
end;

rule "top reads a cell"
  reader.active
==>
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
  data := buffer[c];

  if reader.packet.close = close_normal then
    cells := reader.packet.cells;
  else
    cells := 1;
  end;

  -- Check a watched packet against what the link layer sent
  if reader.position = 0 then
    reader.mark := data.mark;
    if data.mark > 0 then
      assert watch[data.mark] = watch_live "egress of a packet that was discarded or sent before";
      assert data.mark = 1 | watch[1] != watch_live "packet overtakes an older packet of its pair";
      assert reader.packet.pair = watch_pair "descriptor names another pair";
      assert data.index = 0 "egress packet starts with a later cell";
      reader.length := data.length;
    end;
  else
    assert data.mark = reader.mark "egress cell from another packet";
    if data.mark > 0 then
      assert data.index = reader.position "egress cell out of order";
    end;
  end;
  if reader.mark > 0 & reader.packet.close = close_normal & reader.position = cells - 1 then
    assert cells = reader.length "complete packet with a missing cell";
  end;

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
    reader.next := link[c];
  end;
  free_cell(c);
  reader.position := reader.position + 1;

  if reader.position = cells then
    if reader.mark > 0 then
      retire(reader.mark);
    end;
    reader.active := false;
    undefine reader.packet;
    undefine reader.position;
    undefine reader.next;
    undefine reader.mark;
    undefine reader.length;
  end;
end;

-- Properties

function cells_owned(ctx: context_t): cell_count_t;
var count: cell_count_t;
begin
  count := 0;
  for c: cell_t do
    if owner[c] = owner_context & owning_context[c] = ctx then
      count := count + 1;
    end;
  end;
  return count;
end;

invariant "free list and owner agree"
  forall c: cell_t do cell_free[c] = (owner[c] = owner_free) end;

invariant "context cells match its count"
  forall x: context_t do context_free[x] | table[x].cells = cells_owned(x) end;

invariant "no cell owned by a free context"
  forall c: cell_t do owner[c] != owner_context | !context_free[owning_context[c]] end;

invariant "reservation equals credits and cells on the lane"
  reservation = sender_credits + lane_count;

invariant "every reserved cell has a free cell, descriptor slot and walk entry"
  reservation <= free_cells()
  & forall q: priority_t do reservation <= DESC_DEPTH - slice_queue[q].count end
  & reservation <= WALK_DEPTH - walk_count;

invariant "descriptor credits are conserved"
  forall q: priority_t do desc_credit[q] + top_queue[q].count = DESC_CREDITS end;

liveness "slice drains"
  free_cells() = CELLS
  & walk_count = 0
  & !reader.active
  & sender_credits = CREDIT_MAX
  & forall x: context_t do context_free[x] end
  & forall q: priority_t do slice_queue[q].count = 0 & top_queue[q].count = 0 & desc_credit[q] = DESC_CREDITS end;
