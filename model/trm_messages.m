-- a piece is one 64-byte row and a chunk is two pieces, so merging and
-- multi-chunk requests both occur at the smallest sizes
const
  DOMAINS: 2;
  CONTEXTS: 2;
  FUNCTIONS: 1;
  GENERATIONS: 2;
  SLOTS: 3;
  ORDER_SLOTS: 3;
  QUOTA: 2;
  QUEUE_DEPTH: 2;
  CHUNK_PIECES: 2;
  MAX_PIECES: 3;
  SHAPES: 3;
  ITEMS: 3;
  OVERTAKE_LIMIT: 1;

type
  domain_t: 0..DOMAINS-1;
  context_t: 0..CONTEXTS-1;
  function_t: 0..FUNCTIONS-1;
  generation_t: 0..GENERATIONS-1;
  shape_t: 0..SHAPES-1;
  offset_t: 0..MAX_PIECES;
  position_t: 0..MAX_PIECES+1;
  chunk_t: 0..1;
  chunks_t: 0..2;
  item_index_t: 0..ITEMS-1;
  item_count_t: 0..ITEMS;
  holder_t: 0..DOMAINS;
  overtake_t: 0..OVERTAKE_LIMIT+1;

  -- context table word
  entry_t: record
    func: function_t;
    gen: generation_t;
    domain: domain_t;
    ordered: boolean;
    shape: shape_t;
  end;

  item_kind_t: enum { ITEM_PIECE, ITEM_SLOT, ITEM_ERROR };

  -- release items of one context in address order, a slot being one of them
  item_t: record
    kind: item_kind_t;
    ready: boolean;
    chunk: chunk_t;
    offset: offset_t;
    pieces: offset_t;
  end;

  context_state_t: enum { CTX_FREE, CTX_LIVE, CTX_ENDED };

  context_rec_t: record
    state: context_state_t;
    word: entry_t;
    next: offset_t;
    reserved: chunks_t;
    items: array [item_index_t] of item_t;
    count: item_count_t;
  end;

  queue_t: record
    entries: array [0..QUEUE_DEPTH-1] of context_t;
    count: 0..QUEUE_DEPTH;
  end;

  holding_t: record
    valid: boolean;
    shape: shape_t;
  end;

  -- what the host has received of a request
  host_rec_t: record
    next: offset_t;
    errored: boolean;
  end;

  grant_order_t: record
    entries: array [0..QUOTA-1] of context_t;
    count: 0..QUOTA;
  end;

  fabric_state_t: enum { FAB_IDLE, FAB_ACTIVE, FAB_DONE };

  -- the request as the fabric holds it
  fabric_rec_t: record
    state: fabric_state_t;
    func: function_t;
    gen: generation_t;
    stale: boolean;
    next: offset_t;
    length: offset_t;
  end;

  message_t: record
    func: function_t;
    gen: generation_t;
    way: context_t;
    offset: offset_t;
    pieces: offset_t;
    failed: boolean;
    genuine: boolean;
    stale: boolean;
    duplicate: boolean;
  end;

var
  -- configuration
  order_en: array [domain_t] of boolean;
  func_map: array [domain_t] of function_t;

  -- core state
  holding: array [domain_t] of holding_t;
  outstanding: array [domain_t] of 0..QUOTA;
  generation: array [function_t] of generation_t;
  ctx: array [context_t] of context_rec_t;
  queue: array [domain_t] of queue_t;
  slot_hold: holder_t;
  slot_hold_last: domain_t;
  holdoff: boolean;
  reg_valid: boolean;
  reg_ctx: context_t;
  reg_func: function_t;
  reg_gen: generation_t;
  reg_current: boolean;

  -- fabric, host and checks
  fabric: array [context_t] of fabric_rec_t;
  host: array [context_t] of host_rec_t;
  grant_order: array [domain_t] of grant_order_t;
  waiting: array [domain_t] of boolean;
  overtakes: array [domain_t] of overtake_t;

-- request shapes: one piece at the chunk end, one whole chunk, a chunk and a half
function shape_start(s: shape_t): position_t;
begin
  if s = 0 then return 1; else return 0; endif;
end;

function shape_length(s: shape_t): offset_t;
begin
  return s + 1;
end;

function shape_chunks(s: shape_t): chunks_t;
begin
  return (shape_start(s) + shape_length(s) - 1) / CHUNK_PIECES + 1;
end;

function min_position(a: position_t; b: position_t): position_t;
begin
  if a < b then return a; else return b; endif;
end;

function max_position(a: position_t; b: position_t): position_t;
begin
  if a > b then return a; else return b; endif;
end;

-- slot accounting
function slots_used(ordered_only: boolean): 0..CONTEXTS*ITEMS;
var n: 0..CONTEXTS*ITEMS;
begin
  n := 0;
  for c: context_t do
    if ctx[c].state != CTX_FREE & (!ordered_only | ctx[c].word.ordered) then
      for i: item_index_t do
        if i < ctx[c].count then
          if ctx[c].items[i].kind = ITEM_SLOT then n := n + 1; endif;
        endif;
      end;
    endif;
  end;
  return n;
end;

function slots_reserved(): 0..CONTEXTS*2;
var n: 0..CONTEXTS*2;
begin
  n := 0;
  for c: context_t do
    if ctx[c].state != CTX_FREE then n := n + ctx[c].reserved; endif;
  end;
  return n;
end;

function slots_free(): 0..SLOTS;
begin
  assert slots_used(false) + slots_reserved() <= SLOTS "slot pool overbooked";
  return SLOTS - slots_used(false) - slots_reserved();
end;

function slot_test(s: shape_t): boolean;
begin
  return shape_chunks(s) + 1 <= slots_free()
         & slots_reserved() + slots_used(true) + shape_chunks(s) <= ORDER_SLOTS;
end;

function is_head(c: context_t): boolean;
begin
  return queue[ctx[c].word.domain].count > 0 & queue[ctx[c].word.domain].entries[0] = c;
end;

function busy_count(d: domain_t): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if ctx[c].state != CTX_FREE then
      if ctx[c].word.domain = d then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- starvation check
procedure count_overtake(taker: domain_t);
begin
  for d: domain_t do
    if d != taker & waiting[d] then
      assert overtakes[d] < OVERTAKE_LIMIT "ordered request starved of slots";
      overtakes[d] := overtakes[d] + 1;
    endif;
  end;
end;

-- slot_hold passes round robin among the domains refused for slots
procedure settle();
var d: domain_t;
begin
  for w: domain_t do
    waiting[w] := holding[w].valid & order_en[w] & !holdoff & !slot_test(holding[w].shape);
    if !waiting[w] then overtakes[w] := 0; endif;
  end;
  if slot_hold = 0 then
    for step: 1..DOMAINS do
      d := (slot_hold_last + step) % DOMAINS;
      if slot_hold = 0 & waiting[d] then
        slot_hold := d + 1;
        slot_hold_last := d;
      endif;
    end;
  endif;
end;

procedure push_item(c: context_t; kind: item_kind_t; ready: boolean; chunk: chunk_t;
                    offset: offset_t; pieces: offset_t);
begin
  alias x: ctx[c] do
    assert x.count < ITEMS "release items overflow";
    alias y: x.items[x.count] do
      y.kind := kind;
      y.ready := ready;
      if kind = ITEM_SLOT then y.chunk := chunk; endif;
      y.offset := offset;
      y.pieces := pieces;
    end;
    x.count := x.count + 1;
  end;
end;

-- one piece is the part of a completion inside one chunk
procedure place(c: context_t; low: position_t; high: position_t);
var chunk: chunk_t;
    start: position_t;
    stop: position_t;
    clip_low: position_t;
    clip_high: position_t;
    tail: item_index_t;
begin
  alias x: ctx[c] do
    start := shape_start(x.word.shape);
    stop := start + shape_length(x.word.shape);
    chunk := low / CHUNK_PIECES;
    clip_low := max_position(chunk * CHUNK_PIECES, start);
    clip_high := min_position((chunk + 1) * CHUNK_PIECES, stop);

    -- bypass
    if (low = clip_low & high = clip_high | high = stop)
       & x.count = 0 & (!x.word.ordered | is_head(c)) then
      push_item(c, ITEM_PIECE, true, chunk, low - start, high - low);
      if x.word.ordered then
        assert x.reserved > 0 "ordered chunk without a reservation";
        x.reserved := x.reserved - 1;
      endif;
      return;
    endif;

    -- merge into the open slot of this chunk
    if x.count > 0 then
      tail := x.count - 1;
      alias y: x.items[tail] do
        if y.kind = ITEM_SLOT & !y.ready & y.chunk = chunk then
          assert y.offset + y.pieces = low - start "merge leaves a gap";
          y.pieces := y.pieces + high - low;
          if high = clip_high then y.ready := true; endif;
          return;
        endif;
      end;
    endif;

    -- new slot, or unmerged behind the earlier items
    if x.word.ordered then
      assert x.reserved > 0 "ordered chunk without a reservation";
      x.reserved := x.reserved - 1;
      push_item(c, ITEM_SLOT, high = clip_high, chunk, low - start, high - low);
    elsif slots_free() >= 1 & slot_hold = 0 then
      count_overtake(x.word.domain);
      push_item(c, ITEM_SLOT, high = clip_high, chunk, low - start, high - low);
    else
      push_item(c, ITEM_PIECE, true, chunk, low - start, high - low);
    endif;
  end;
end;

procedure end_request(c: context_t);
begin
  ctx[c].state := CTX_ENDED;
  if reg_valid & reg_ctx = c then
    reg_valid := false;
    undefine reg_ctx;
    undefine reg_func;
    undefine reg_gen;
    undefine reg_current;
  endif;
end;

-- request done at the host port
procedure release(c: context_t);
var d: domain_t;
begin
  alias x: ctx[c] do
    switch x.state
    case CTX_ENDED:
      d := x.word.domain;
      assert outstanding[d] > 0 "release below zero outstanding";
      outstanding[d] := outstanding[d] - 1;
      if x.word.ordered then
        assert is_head(c) "ordered release not at the queue head";
        for i: 0..QUEUE_DEPTH-2 do
          if i + 1 < queue[d].count then queue[d].entries[i] := queue[d].entries[i + 1]; endif;
        end;
        undefine queue[d].entries[queue[d].count - 1];
        queue[d].count := queue[d].count - 1;
        assert grant_order[d].entries[0] = c "ordered request released out of grant order";
        for i: 0..QUOTA-2 do
          if i + 1 < grant_order[d].count then grant_order[d].entries[i] := grant_order[d].entries[i + 1]; endif;
        end;
        undefine grant_order[d].entries[grant_order[d].count - 1];
        grant_order[d].count := grant_order[d].count - 1;
      endif;
      assert host[c].errored | host[c].next = shape_length(x.word.shape) "request released before its last byte";
      undefine host[c];
      undefine x;
      x.state := CTX_FREE;
      x.count := 0;
    else
      error "release of a context that has not ended";
    endswitch;
  end;
end;

-- completion from the fabric
procedure receive(m: message_t);
var hit: boolean;
    low: position_t;
    high: position_t;
    cut: position_t;
    tail: item_index_t;
begin
  if holdoff then
    assert !m.genuine | m.stale | m.duplicate "live completion dropped in hold-off";
    return;
  endif;

  -- lookup: the registered entry for a repeated key, else the bank
  hit := false;
  if reg_valid & reg_ctx = m.way & reg_func = m.func & reg_gen = m.gen then
    assert reg_current "registered entry of an earlier request reused";
    hit := true;
  elsif ctx[m.way].state = CTX_LIVE then
    hit := ctx[m.way].word.func = m.func & ctx[m.way].word.gen = m.gen;
  endif;

  if !hit then
    assert !m.genuine | m.stale | m.duplicate "completion of a live request missed";
    reg_valid := false;
    undefine reg_ctx;
    undefine reg_func;
    undefine reg_gen;
    undefine reg_current;
    return;
  endif;

  reg_valid := true;
  reg_ctx := m.way;
  reg_func := m.func;
  reg_gen := m.gen;
  reg_current := true;

  assert m.genuine & !m.stale & !m.duplicate "completion matched the context of another request";

  alias x: ctx[m.way] do
    switch x.state
    case CTX_LIVE:
      assert m.offset = x.next "fabric completions out of address order";
      low := shape_start(x.word.shape) + m.offset;
      high := low + m.pieces;
      while low < high do
        cut := min_position(high, (low / CHUNK_PIECES + 1) * CHUNK_PIECES);
        place(m.way, low, cut);
        low := cut;
      end;
      x.next := m.offset + m.pieces;

      -- an error sends the bytes held so far, then itself
      if m.failed then
        if x.count > 0 then
          tail := x.count - 1;
          if x.items[tail].kind = ITEM_SLOT then x.items[tail].ready := true; endif;
        endif;
        push_item(m.way, ITEM_ERROR, true, 0, m.offset, 0);
        end_request(m.way);
      elsif x.next = shape_length(x.word.shape) then
        end_request(m.way);
      endif;
    else
      error "completion hit a context that is not live";
    endswitch;
  end;
end;

procedure core_reset();
begin
  undefine holding;
  undefine ctx;
  undefine queue;
  undefine reg_ctx;
  undefine reg_func;
  undefine reg_gen;
  undefine reg_current;
  undefine host;
  undefine grant_order;
  for d: domain_t do
    holding[d].valid := false;
    outstanding[d] := 0;
    queue[d].count := 0;
    grant_order[d].count := 0;
  end;
  for f: function_t do generation[f] := 0; end;
  for c: context_t do
    ctx[c].state := CTX_FREE;
    ctx[c].count := 0;
  end;
  slot_hold := 0;
  slot_hold_last := DOMAINS - 1;
  reg_valid := false;
end;

-- domain 0 is ordered and domain 1 either, and both use one function, so
-- that the tags of the two domains collide
ruleset ordered1: boolean do
startstate "configuration"
  order_en[0] := true;
  order_en[1] := ordered1;
  func_map[0] := 0;
  func_map[1] := 0;
  undefine fabric;
  for c: context_t do
    fabric[c].state := FAB_IDLE;
  end;
  core_reset();
  holdoff := false;
  for d: domain_t do
    waiting[d] := false;
    overtakes[d] := 0;
  end;
end;
end;

-- translation unit offers a request
ruleset d: domain_t; s: shape_t do
rule "request"
  !holding[d].valid
==>
begin
  holding[d].valid := true;
  holding[d].shape := s;
  settle();
end;
end;

-- grant to any free context, so that every search order is covered
ruleset d: domain_t; c: context_t do
rule "grant"
  holding[d].valid & !holdoff & outstanding[d] < QUOTA & ctx[c].state = CTX_FREE
  & (!order_en[d] | slot_test(holding[d].shape) & queue[d].count < QUEUE_DEPTH
                    & (slot_hold = 0 | slot_hold = d + 1))
==>
var f: function_t;
begin
  f := func_map[d];
  if fabric[c].state != FAB_IDLE then
    assert fabric[c].state = FAB_DONE "grant of a context with a request in the fabric";
  endif;

  switch ctx[c].state
  case CTX_FREE:
    ctx[c].state := CTX_LIVE;
    ctx[c].word.func := f;
    ctx[c].word.gen := generation[f];
    ctx[c].word.domain := d;
    ctx[c].word.ordered := order_en[d];
    ctx[c].word.shape := holding[d].shape;
    ctx[c].next := 0;
    ctx[c].reserved := 0;
  else
    error "grant of a busy context";
  endswitch;
  host[c].next := 0;
  host[c].errored := false;
  if reg_valid & reg_ctx = c then reg_current := false; endif;

  if order_en[d] then
    count_overtake(d);
    ctx[c].reserved := shape_chunks(holding[d].shape);
    queue[d].entries[queue[d].count] := c;
    queue[d].count := queue[d].count + 1;
    grant_order[d].entries[grant_order[d].count] := c;
    grant_order[d].count := grant_order[d].count + 1;
    if slot_hold = d + 1 then slot_hold := 0; endif;
  endif;
  waiting[d] := false;
  overtakes[d] := 0;

  -- request to the fabric with the new tag, which ends any duplicate of the old one
  undefine fabric[c];
  fabric[c].state := FAB_ACTIVE;
  fabric[c].func := f;
  fabric[c].gen := generation[f];
  fabric[c].stale := false;
  fabric[c].next := 0;
  fabric[c].length := shape_length(holding[d].shape);

  generation[f] := (generation[f] + 1) % GENERATIONS;
  outstanding[d] := outstanding[d] + 1;
  undefine holding[d];
  holding[d].valid := false;
  settle();
end;
end;

-- fabric returns pieces, or an error that ends the request
ruleset c: context_t; n: 0..MAX_PIECES; e: boolean do
rule "completion"
  fabric[c].state = FAB_ACTIVE & (e & n = 0 | !e & n > 0 & fabric[c].next + n <= fabric[c].length)
==>
var m: message_t;
begin
  m.func := fabric[c].func;
  m.gen := fabric[c].gen;
  m.way := c;
  m.offset := fabric[c].next;
  m.pieces := n;
  m.failed := e;
  m.genuine := true;
  m.stale := fabric[c].stale;
  m.duplicate := false;
  fabric[c].next := fabric[c].next + n;
  if e | fabric[c].next = fabric[c].length then
    fabric[c].state := FAB_DONE;
    undefine fabric[c].next;
    undefine fabric[c].length;
  endif;
  receive(m);
  settle();
end;
end;

-- a copy of the final completion, possible until the context is granted again
ruleset c: context_t do
rule "duplicate"
  fabric[c].state = FAB_DONE
==>
var m: message_t;
begin
  m.func := fabric[c].func;
  m.gen := fabric[c].gen;
  m.way := c;
  m.offset := 0;
  m.pieces := 1;
  m.failed := false;
  m.genuine := true;
  m.stale := fabric[c].stale;
  m.duplicate := true;
  undefine fabric[c];
  fabric[c].state := FAB_IDLE;
  receive(m);
  settle();
end;
end;

-- host port sends the first item of a context
ruleset c: context_t do
rule "host completion"
  ctx[c].count > 0 & ctx[c].items[0].ready & (!ctx[c].word.ordered | is_head(c))
==>
begin
  alias x: ctx[c] do
    switch x.state
    case CTX_LIVE, CTX_ENDED:
      if x.word.ordered then
        assert grant_order[x.word.domain].entries[0] = c "ordered completion ahead of an earlier request";
      endif;
      assert !host[c].errored "completion after the error completion";
      if x.items[0].kind = ITEM_ERROR then
        assert x.items[0].offset = host[c].next "error completion ahead of earlier bytes";
        host[c].errored := true;
      else
        assert x.items[0].offset >= host[c].next "bytes delivered twice";
        assert x.items[0].offset = host[c].next "bytes out of address order";
        host[c].next := x.items[0].offset + x.items[0].pieces;
      endif;
    else
      error "completion from a free context";
    endswitch;

    for i: 0..ITEMS-2 do
      if i + 1 < x.count then x.items[i] := x.items[i + 1]; endif;
    end;
    undefine x.items[x.count - 1];
    x.count := x.count - 1;
    if x.count = 0 & x.state = CTX_ENDED then
      release(c);
    endif;
  end;
  settle();
end;
end;

rule "core reset"
  true
==>
begin
  core_reset();
  holdoff := true;
  for c: context_t do
    if fabric[c].state != FAB_IDLE then fabric[c].stale := true; endif;
  end;
  settle();
end;

-- the hold-off covers the fabric port's completion timeout, after which no
-- completion of a request sent before the reset arrives
rule "hold-off ends"
  holdoff & forall c: context_t do fabric[c].state != FAB_ACTIVE end
==>
begin
  holdoff := false;
  undefine fabric;
  for c: context_t do fabric[c].state := FAB_IDLE; end;
  settle();
end;

invariant "outstanding counts match the busy contexts"
  forall d: domain_t do outstanding[d] = busy_count(d) end;

-- deadlock: a busy context waits only for the fabric or for the host port
-- (an ordered one behind its queue head), and an idle core grants any request
invariant "every busy context can progress"
  forall c: context_t do
    ctx[c].state = CTX_FREE | fabric[c].state = FAB_ACTIVE | ctx[c].count > 0 & ctx[c].items[0].ready
  end;

invariant "an idle core grants every request"
  holdoff | exists c: context_t do ctx[c].state != CTX_FREE end
  | forall d: domain_t do
      !holding[d].valid | !order_en[d] | slot_test(holding[d].shape) & queue[d].count < QUEUE_DEPTH
    end;
