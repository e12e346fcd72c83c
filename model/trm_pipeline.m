-- contexts are (way, set) with ctx = 2 * way + set; as at 512 contexts the
-- bank is the way, so both sets of a way share a bank and inserts meet lookups
const
  DOMAINS: 2;
  CONTEXTS: 4;
  SETS: 2;
  GROUPS: 2;
  GROUP_SIZE: 2;
  GENERATIONS: 2;
  SLOTS: 2;
  ORDER_SLOTS: 2;
  ORDERED_QUOTA: 2;
  UNORDERED_QUOTA: 1;
  QUEUE_DEPTH: 2;
  INSERTS: 2;
  CHUNK_PIECES: 2;
  MAX_PIECES: 2;
  SHAPES: 2;
  -- two holding entries, so that one domain can be granted back to back
  HOLD_DEPTH: 2;
  UNORDERED_HOLD_DEPTH: 1;
  FABRIC_CHOICES: 5;
  ITEMS: 2;
  OVERTAKE_LIMIT: 1;
  ORDERED_DOMAIN: 0;
  -- only context 0, the first offered and the most reused, sends duplicates;
  -- with every context doing so the run takes too long
  DUPLICATED_CONTEXT: 0;

type
  domain_t: 0..DOMAINS-1;
  context_t: 0..CONTEXTS-1;
  way_t: 0..1;
  group_t: 0..GROUPS-1;
  generation_t: 0..GENERATIONS-1;
  shape_t: 0..SHAPES-1;
  offset_t: 0..MAX_PIECES;
  position_t: 0..MAX_PIECES+1;
  chunk_t: 0..1;
  chunks_t: 0..1;
  item_index_t: 0..ITEMS-1;
  item_count_t: 0..ITEMS;
  overtake_t: 0..OVERTAKE_LIMIT+1;

  -- table word; current is seen only by the checks and is cleared in every
  -- copy of the word when its context is granted again
  word_t: record
    gen: generation_t;
    domain: domain_t;
    shape: shape_t;
    current: boolean;
  end;

  offer_t: record
    valid: boolean;
    ctx: context_t;
  end;

  group_pick_t: record
    valid: boolean;
    group: group_t;
  end;

  -- request stage R2 (grant_valid)
  granted_t: record
    valid: boolean;
    ctx: context_t;
    word: word_t;
  end;

  insert_t: record
    ctx: context_t;
    word: word_t;
  end;

  registered_t: record
    valid: boolean;
    ctx: context_t;
    word: word_t;
  end;

  -- completion in C2 with the bank word and sent bit read in C1, and what
  -- only the checks see
  completion_t: record
    valid: boolean;
    ctx: context_t;
    gen: generation_t;
    offset: offset_t;
    genuine: boolean;
    sent: boolean;
    bank_word: word_t;
  end;

  -- lookup result in C3
  result_t: record
    valid: boolean;
    hit: boolean;
    ctx: context_t;
    word: word_t;
    offset: offset_t;
    genuine: boolean;
    origin: context_t;
  end;

  context_state_t: enum { CTX_FREE, CTX_LIVE, CTX_ENDED };

  item_kind_t: enum { ITEM_PIECE, ITEM_SLOT };

  -- a slot is held by the item that it becomes; slots have no other identity
  -- in the model because a freed slot is reused at the earliest a cycle later
  item_t: record
    kind: item_kind_t;
    ready: boolean;
    chunk: chunk_t;
    offset: offset_t;
    high: position_t;
  end;

  -- completion-side state of a context, loaded at grant
  context_rec_t: record
    state: context_state_t;
    sent: boolean;
    domain: domain_t;
    shape: shape_t;
    next: offset_t;
    reserved: chunks_t;
    items: array [item_index_t] of item_t;
    count: item_count_t;
  end;

  fabric_rec_t: record
    active: boolean;
    gen: generation_t;
    next: offset_t;
  end;

  duplicate_t: record
    valid: boolean;
    ctx: context_t;
    gen: generation_t;
  end;

var
  -- request side
  holding: array [domain_t] of 0..HOLD_DEPTH;
  outstanding: array [domain_t] of 0..ORDERED_QUOTA;
  round_robin: domain_t;
  generation: generation_t;
  group_pick: group_pick_t;
  pick: offer_t;
  offer: offer_t;
  r2: granted_t;
  inserts: array [0..INSERTS-1] of insert_t;
  insert_count: 0..INSERTS;
  table: array [context_t] of word_t;
  registered: registered_t;
  slot_hold: boolean;

  -- completion side
  c2: completion_t;
  c3: result_t;
  ctx: array [context_t] of context_rec_t;
  queue: array [0..QUEUE_DEPTH-1] of context_t;
  queue_count: 0..QUEUE_DEPTH;

  -- fabric, host and checks
  fabric: array [context_t] of fabric_rec_t;
  duplicate: duplicate_t;
  host_next: array [context_t] of position_t;
  overtakes: overtake_t;

function way_of(c: context_t): way_t;
begin
  return c / SETS;
end;

function ordered(d: domain_t): boolean;
begin
  return d = ORDERED_DOMAIN;
end;

-- the unordered domain has a quota of one, so a second holding entry would
-- never let it be granted back to back
function hold_depth(d: domain_t): 0..HOLD_DEPTH;
begin
  if ordered(d) then return HOLD_DEPTH; else return UNORDERED_HOLD_DEPTH; endif;
end;

function quota(d: domain_t): 0..ORDERED_QUOTA;
begin
  if ordered(d) then return ORDERED_QUOTA; else return UNORDERED_QUOTA; endif;
end;

-- ordered requests are one piece at a chunk end and unordered ones a whole
-- chunk, so that ordered requests bypass or take their reserved slot and
-- unordered ones open slots
function domain_shape(d: domain_t): shape_t;
begin
  if ordered(d) then return 0; else return 1; endif;
end;

function shape_start(s: shape_t): offset_t;
begin
  if s = 0 then return 1; else return 0; endif;
end;

function shape_length(s: shape_t): offset_t;
begin
  return s + 1;
end;

-- every offered shape spans one chunk
function shape_chunks(s: shape_t): chunks_t;
begin
  return 1;
end;

function busy(c: context_t): boolean;
begin
  return ctx[c].state != CTX_FREE;
end;

-- slot accounting as registered at the start of the cycle
function slots_used(ordered_only: boolean): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for c: context_t do
    if busy(c) & (!ordered_only | ordered(ctx[c].domain)) then
      for i: item_index_t do
        if i < ctx[c].count then
          if ctx[c].items[i].kind = ITEM_SLOT then n := n + 1; endif;
        endif;
      end;
    endif;
  end;
  return n;
end;

function slots_reserved(): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if busy(c) then n := n + ctx[c].reserved; endif;
  end;
  return n;
end;

function slots_free(): 0..SLOTS;
begin
  assert slots_used(false) + slots_reserved() <= SLOTS "slot pool overbooked";
  return SLOTS - slots_used(false) - slots_reserved();
end;

-- chunks reserved by the ordered grant of the previous cycle (P)
function pending_reservation(): chunks_t;
begin
  if r2.valid then
    if ordered(r2.word.domain) then return shape_chunks(r2.word.shape); endif;
  endif;
  return 0;
end;

function slot_test(s: shape_t): boolean;
var p: chunks_t;
begin
  p := pending_reservation();
  return shape_chunks(s) + p + 1 <= slots_free()
         & slots_reserved() + slots_used(true) + p + shape_chunks(s) <= ORDER_SLOTS;
end;

-- queue room allows for the push of the previous cycle's grant
function queue_room(): boolean;
begin
  if r2.valid then
    if ordered(r2.word.domain) then return queue_count + 1 < QUEUE_DEPTH; endif;
  endif;
  return queue_count < QUEUE_DEPTH;
end;

function insert_room(): boolean;
begin
  if r2.valid then return insert_count + 1 < INSERTS; endif;
  return insert_count < INSERTS;
end;

function is_head(c: context_t): boolean;
begin
  return queue_count > 0 & queue[0] = c;
end;

function eligible(d: domain_t): boolean;
begin
  return holding[d] > 0 & outstanding[d] < quota(d) & offer.valid & insert_room()
         & (!ordered(d) | slot_test(domain_shape(d)) & queue_room());
end;

-- contexts on offer and the pick in flight count as reserved in both search stages
function reserved_in_search(c: context_t): boolean;
begin
  return busy(c) | offer.valid & offer.ctx = c | pick.valid & pick.ctx = c;
end;

function egress_ready(c: context_t): boolean;
begin
  if !busy(c) | ctx[c].count = 0 then return false; endif;
  if ordered(ctx[c].domain) & !is_head(c) then return false; endif;
  return ctx[c].items[0].ready;
end;

-- output sequencer picks the lowest ready context
function egress_pick(): 0..CONTEXTS;
begin
  for c: context_t do
    if egress_ready(c) then return c + 1; endif;
  end;
  return 0;
end;

procedure push_item(c: context_t; kind: item_kind_t; ready: boolean; chunk: chunk_t; offset: offset_t);
begin
  alias x: ctx[c] do
    assert x.count < ITEMS "release items overflow";
    x.items[x.count].kind := kind;
    x.items[x.count].ready := ready;
    x.items[x.count].offset := offset;
    if kind = ITEM_SLOT then
      x.items[x.count].chunk := chunk;
      x.items[x.count].high := offset + 1;
    endif;
    x.count := x.count + 1;
  end;
end;

procedure open_slot(c: context_t; chunk: chunk_t; offset: offset_t; full: boolean);
begin
  assert slots_used(false) < SLOTS "no free slot";
  push_item(c, ITEM_SLOT, full, chunk, offset);
end;

-- C4 placement of a one-piece completion, on the slot state registered at
-- the start of the cycle
procedure place(c: context_t; shape: shape_t; offset: offset_t;
                free: 0..SLOTS; pending: chunks_t; hold: boolean; head: boolean;
                var allocated: boolean);
var start: position_t;
    low: position_t;
    chunk: chunk_t;
    clip_low: position_t;
    clip_high: position_t;
    stop: position_t;
begin
  allocated := false;
  alias x: ctx[c] do
    start := shape_start(shape);
    stop := start + shape_length(shape);
    low := start + offset;
    chunk := low / CHUNK_PIECES;
    clip_low := chunk * CHUNK_PIECES;
    if clip_low < start then clip_low := start; endif;
    clip_high := (chunk + 1) * CHUNK_PIECES;
    if clip_high > stop then clip_high := stop; endif;

    -- bypass
    if (low = clip_low & low + 1 = clip_high | low + 1 = stop)
       & x.count = 0 & (!ordered(x.domain) | head) then
      push_item(c, ITEM_PIECE, true, 0, offset);
      if ordered(x.domain) then
        assert x.reserved > 0 "ordered chunk without a reservation";
        x.reserved := x.reserved - 1;
      endif;
      return;
    endif;

    -- merge into the open slot of this chunk
    if x.count > 0 then
      if x.items[x.count - 1].kind = ITEM_SLOT then
        alias y: x.items[x.count - 1] do
          if !y.ready & y.chunk = chunk then
            assert y.high = offset "merge leaves a gap";
            y.high := offset + 1;
            if low + 1 = clip_high then y.ready := true; endif;
            return;
          endif;
        end;
      endif;
    endif;

    -- new slot, or unmerged behind the earlier items
    if ordered(x.domain) then
      assert x.reserved > 0 "ordered chunk without a reservation";
      x.reserved := x.reserved - 1;
      open_slot(c, chunk, offset, low + 1 = clip_high);
    elsif free >= pending + 1 & !hold then
      allocated := true;
      open_slot(c, chunk, offset, low + 1 = clip_high);
    else
      push_item(c, ITEM_PIECE, true, 0, offset);
    endif;
  end;
end;

procedure release(c: context_t);
var d: domain_t;
begin
  switch ctx[c].state
  case CTX_ENDED:
    d := ctx[c].domain;
    assert ctx[c].count = 0 "release with items waiting";
    assert outstanding[d] > 0 "release below zero outstanding";
    outstanding[d] := outstanding[d] - 1;
    if ordered(d) then
      assert is_head(c) "ordered release not at the queue head";
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; endif;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    endif;
    assert host_next[c] = shape_length(ctx[c].shape) "request released before its last byte";
    undefine host_next[c];
    undefine ctx[c];
    ctx[c].state := CTX_FREE;
    ctx[c].count := 0;

    -- the bank keeps the key of a released context
    undefine table[c].domain;
    undefine table[c].shape;
  else
    error "release of a context that has not ended";
  endswitch;
end;

-- a grant makes every copy of the context's old word stale
procedure retire_word(c: context_t);
begin
  if !isundefined(table[c].current) then table[c].current := false; endif;
  for i: 0..INSERTS-1 do
    if i < insert_count then
      if inserts[i].ctx = c then inserts[i].word.current := false; endif;
    endif;
  end;
  if registered.valid then
    if registered.ctx = c then registered.word.current := false; endif;
  endif;
  if c3.valid then
    if c3.hit & c3.ctx = c then c3.word.current := false; endif;
  endif;
  if c2.valid then
    if c2.ctx = c & !isundefined(c2.bank_word.current) then
      c2.bank_word.current := false;
    endif;
  endif;
end;

-- one clock edge: o is 0 or one more than the domain that the translation
-- unit offers a request for, and f the completion offered by the fabric
procedure clock(o: 0..DOMAINS; f: 0..FABRIC_CHOICES);
var
  free: 0..SLOTS;
  pending: chunks_t;
  hold: boolean;
  starving: boolean;
  old_r2: granted_t;
  old_c2: completion_t;
  old_c3: result_t;
  result: result_t;
  final_ctx: context_t;
  final_now: boolean;
  buffered: boolean;
  lc: context_t;
  granted: boolean;
  grant_domain: domain_t;
  grant_ctx: context_t;
  next_offer: offer_t;
  next_pick: offer_t;
  next_group: group_pick_t;
  allocated: boolean;
  last: boolean;
  e: 0..CONTEXTS;
  offset: offset_t;
  pieces: offset_t;
  reading: boolean;
  d: domain_t;
  c: context_t;
begin
  -- a hit must be the live request's own completion, rewritten with its own entry
  if c3.valid then
    if c3.hit then
      assert c3.genuine & c3.ctx = c3.origin "completion matched a context that is not its request's";
      assert c3.word.current "completion rewritten with the entry of another request";
    else
      assert !c3.genuine "completion of a live request missed";
    endif;
  endif;

  -- values registered at the start of the cycle
  free := slots_free();
  pending := pending_reservation();
  hold := slot_hold;
  starving := holding[ORDERED_DOMAIN] > 0 & !slot_test(domain_shape(ORDERED_DOMAIN));
  old_r2 := r2;
  old_c2 := c2;
  old_c3 := c3;
  e := egress_pick();

  -- R1: grant loop, round robin over eligible domains
  granted := false;
  for step: 0..DOMAINS-1 do
    d := (round_robin + step) % DOMAINS;
    if !granted & eligible(d) then
      granted := true;
      grant_domain := d;
      grant_ctx := offer.ctx;
    endif;
  end;

  -- free-context search: group pick, then context pick, then the offer
  next_offer := offer;
  next_pick := pick;
  next_group := group_pick;
  if !offer.valid | granted then
    next_offer := pick;
    undefine next_pick;
    next_pick.valid := false;
    if group_pick.valid then
      for i: 0..GROUP_SIZE-1 do
        c := group_pick.group * GROUP_SIZE + i;
        if !next_pick.valid & !reserved_in_search(c) then
          next_pick.valid := true;
          next_pick.ctx := c;
        endif;
      end;
    endif;
    undefine next_group;
    next_group.valid := false;
    for g: group_t do
      if !next_group.valid & exists i: 0..GROUP_SIZE-1 do !reserved_in_search(g * GROUP_SIZE + i) end then
        next_group.valid := true;
        next_group.group := g;
      endif;
    end;
  endif;

  -- C2: registered entry for a repeated tag, else the newest insert of the
  -- context, else the bank word; a final completion in C3 forces a miss
  final_now := false;
  if old_c3.valid & old_c3.hit then
    if old_c3.offset + 1 = shape_length(old_c3.word.shape) then
      final_now := true;
      final_ctx := old_c3.ctx;
    endif;
  endif;
  undefine result;
  result.valid := old_c2.valid;
  if old_c2.valid then
    lc := old_c2.ctx;
    result.hit := false;
    result.ctx := lc;
    result.offset := old_c2.offset;
    result.genuine := old_c2.genuine;
    result.origin := lc;
    if registered.valid & registered.ctx = lc & registered.word.gen = old_c2.gen
       & !(final_now & final_ctx = lc) then
      result.hit := true;
      result.word := registered.word;
    elsif ctx[lc].state = CTX_LIVE & old_c2.sent & !(final_now & final_ctx = lc) then
      buffered := false;
      for i: 0..INSERTS-1 do
        if i < insert_count then
          if inserts[i].ctx = lc then
            buffered := true;
            result.hit := inserts[i].word.gen = old_c2.gen;
            result.word := inserts[i].word;
          endif;
        endif;
      end;
      if !buffered & !isundefined(old_c2.bank_word.gen) then
        result.hit := old_c2.bank_word.gen = old_c2.gen;
        result.word := old_c2.bank_word;
      endif;
      if !result.hit then undefine result.word; endif;
    endif;
  endif;

  -- C3 and C4: final test and placement
  allocated := false;
  if old_c3.valid & old_c3.hit then
    alias x: ctx[old_c3.ctx] do
      switch x.state
      case CTX_LIVE:
        assert old_c3.offset = x.next "fabric completions out of address order";
        place(old_c3.ctx, old_c3.word.shape, old_c3.offset, free, pending, hold,
              is_head(old_c3.ctx), allocated);
        x.next := old_c3.offset + 1;
        if final_now then
          x.state := CTX_ENDED;
        endif;
      else
        error "completion hit a context that is not live";
      endswitch;
    end;
  endif;
  if allocated & starving then
    assert overtakes < OVERTAKE_LIMIT "ordered request starved of slots";
    overtakes := overtakes + 1;
  endif;

  -- registered entry follows the last hit and drops at its final completion
  if old_c2.valid then
    undefine registered;
    registered.valid := result.hit;
    if result.hit then
      registered.ctx := result.ctx;
      registered.word := result.word;
    endif;
  endif;
  if final_now & registered.valid then
    if registered.ctx = final_ctx then
      undefine registered;
      registered.valid := false;
    endif;
  endif;
  c3 := result;

  -- C6 and C7: output select, slot read, host port and context release
  if e > 0 then
    c := e - 1;
    alias x: ctx[c] do
      last := x.state = CTX_ENDED & x.count = 1;
      offset := x.items[0].offset;
      pieces := 1;
      if x.items[0].kind = ITEM_SLOT then
        pieces := x.items[0].high - x.items[0].offset;
      endif;
      if ordered(x.domain) then
        assert is_head(c) "ordered completion ahead of an earlier request";
      endif;
      assert offset >= host_next[c] "bytes delivered twice";
      assert offset = host_next[c] "bytes out of address order";
      host_next[c] := offset + pieces;
      for i: 0..ITEMS-2 do
        if i + 1 < x.count then x.items[i] := x.items[i + 1]; endif;
      end;
      undefine x.items[x.count - 1];
      x.count := x.count - 1;
    end;
    if last then
      release(c);
    endif;
  endif;

  -- C0 and C1: fabric completion, bank read and sent bit
  undefine c2;
  c2.valid := false;
  reading := false;
  if f > 0 then
    if f <= CONTEXTS then
      c := f - 1;
      c2.gen := fabric[c].gen;
      c2.offset := fabric[c].next;
      c2.genuine := true;
      if fabric[c].next + 1 = shape_length(ctx[c].shape) then
        if c = DUPLICATED_CONTEXT then
          duplicate.valid := true;
          duplicate.ctx := c;
          duplicate.gen := fabric[c].gen;
        endif;
        undefine fabric[c];
        fabric[c].active := false;
      else
        fabric[c].next := fabric[c].next + 1;
      endif;
    else
      -- copy of the last final completion
      c := duplicate.ctx;
      c2.gen := duplicate.gen;
      c2.offset := 0;
      c2.genuine := false;
      undefine duplicate;
      duplicate.valid := false;
    endif;
    reading := true;
    c2.valid := true;
    c2.ctx := c;
    c2.sent := busy(c) & ctx[c].sent;
    c2.bank_word := table[c];
  endif;

  -- insert buffer: the head is written when the lookup leaves its bank free
  if insert_count > 0 then
    if !(reading & way_of(c2.ctx) = way_of(inserts[0].ctx)) then
      table[inserts[0].ctx] := inserts[0].word;
      for i: 0..INSERTS-2 do
        if i + 1 < insert_count then inserts[i] := inserts[i + 1]; endif;
      end;
      undefine inserts[insert_count - 1];
      insert_count := insert_count - 1;
    endif;
  endif;

  -- R2 and R3: insert, fabric request, slot reservation and queue push
  if old_r2.valid then
    assert insert_count < INSERTS "insert buffer overflow";
    inserts[insert_count].ctx := old_r2.ctx;
    inserts[insert_count].word := old_r2.word;
    insert_count := insert_count + 1;
    assert !fabric[old_r2.ctx].active "two requests in the fabric on one context";
    fabric[old_r2.ctx].active := true;
    fabric[old_r2.ctx].gen := old_r2.word.gen;
    fabric[old_r2.ctx].next := 0;
    ctx[old_r2.ctx].sent := true;

    -- a duplicate of a tag that is out again cannot be told from a completion
    if duplicate.valid then
      if duplicate.ctx = old_r2.ctx & duplicate.gen = old_r2.word.gen then
        undefine duplicate;
        duplicate.valid := false;
      endif;
    endif;
    if ordered(old_r2.word.domain) then
      ctx[old_r2.ctx].reserved := shape_chunks(old_r2.word.shape);
      assert queue_count < QUEUE_DEPTH "order queue overflow";
      queue[queue_count] := old_r2.ctx;
      queue_count := queue_count + 1;
    endif;
  endif;

  -- R1: grant
  undefine r2;
  r2.valid := false;
  if granted then
    switch ctx[grant_ctx].state
    case CTX_FREE:
      retire_word(grant_ctx);
      ctx[grant_ctx].state := CTX_LIVE;
      ctx[grant_ctx].sent := false;
      ctx[grant_ctx].domain := grant_domain;
      ctx[grant_ctx].shape := domain_shape(grant_domain);
      ctx[grant_ctx].next := 0;
      ctx[grant_ctx].reserved := 0;
      ctx[grant_ctx].count := 0;
      host_next[grant_ctx] := 0;
    else
      error "grant of a busy context";
    endswitch;
    r2.valid := true;
    r2.ctx := grant_ctx;
    r2.word.gen := generation;
    r2.word.domain := grant_domain;
    r2.word.shape := domain_shape(grant_domain);
    r2.word.current := true;
    generation := (generation + 1) % GENERATIONS;
    outstanding[grant_domain] := outstanding[grant_domain] + 1;
    holding[grant_domain] := holding[grant_domain] - 1;
    round_robin := (grant_domain + 1) % DOMAINS;
  endif;

  -- slot starvation: a refused ordered request holds new slot openings
  if granted & ordered(grant_domain) then
    slot_hold := false;
    overtakes := 0;
  elsif starving then
    slot_hold := true;
  else
    overtakes := 0;
  endif;

  offer := next_offer;
  pick := next_pick;
  group_pick := next_group;

  -- translation unit, against the ready registered at the start of the cycle
  if o > 0 then
    holding[o - 1] := holding[o - 1] + 1;
  endif;
end;

startstate "reset"
  undefine r2;
  undefine inserts;
  undefine table;
  undefine registered;
  undefine c2;
  undefine c3;
  undefine ctx;
  undefine queue;
  undefine fabric;
  undefine duplicate;
  undefine host_next;
  undefine offer;
  undefine pick;
  undefine group_pick;
  for d: domain_t do
    holding[d] := 0;
    outstanding[d] := 0;
  end;
  round_robin := 0;
  generation := 0;
  group_pick.valid := false;
  pick.valid := false;
  offer.valid := false;
  r2.valid := false;
  insert_count := 0;
  registered.valid := false;
  slot_hold := false;
  c2.valid := false;
  c3.valid := false;
  for c: context_t do
    ctx[c].state := CTX_FREE;
    ctx[c].count := 0;
    fabric[c].active := false;
  end;
  queue_count := 0;
  duplicate.valid := false;
  overtakes := 0;
end;

-- f is 0 for no completion, 1 to CONTEXTS for the next piece of that
-- context's request, and CONTEXTS + 1 for the duplicate
ruleset o: 0..DOMAINS; f: 0..FABRIC_CHOICES do
rule "clock"
  (o = 0 | holding[o - 1] < hold_depth(o - 1))
  & (f = 0 | f <= CONTEXTS & fabric[f - 1].active | f > CONTEXTS & duplicate.valid)
==>
begin
  clock(o, f);
end;
end;

function busy_count(d: domain_t): 0..CONTEXTS;
var n: 0..CONTEXTS;
begin
  n := 0;
  for c: context_t do
    if busy(c) then
      if ctx[c].domain = d then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- deadlock: a busy context waits only for the fabric, for its own
-- completions in flight or for the host port (behind its queue head)
invariant "every busy context can progress"
  forall c: context_t do
    !busy(c)
    | fabric[c].active
    | r2.valid & r2.ctx = c
    | c2.valid & c2.genuine & c2.ctx = c
    | c3.valid & c3.genuine & c3.origin = c
    | ctx[c].count > 0 & ctx[c].items[0].ready
  end;

invariant "an idle core grants every request"
  exists c: context_t do busy(c) end | r2.valid
  | holding[ORDERED_DOMAIN] = 0 | slot_test(domain_shape(ORDERED_DOMAIN)) & queue_room();

invariant "outstanding counts match the busy contexts"
  forall d: domain_t do outstanding[d] = busy_count(d) end;

invariant "a context is offered once"
  !(offer.valid & pick.valid & offer.ctx = pick.ctx)
  & !(offer.valid & busy(offer.ctx))
  & !(pick.valid & busy(pick.ctx));
