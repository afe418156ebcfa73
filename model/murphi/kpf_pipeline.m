-- Aflao-KPF window, bank and fill pipeline
--
-- One rule is one core_clk edge. Sizes: 2 queues, 2 keys, 2 window entries,
-- 2 fence rows, one cache set of 2 ways, 2 fetch tags with 2 response buffer
-- places, 2 held descriptors per queue, one SGE per send.
-- A run accepts at most 5 descriptors, of them at most 2
-- LOCAL_INVs, and at most 1 flush, so every path ends in an idle state.
-- Left out: doorbells, slot disable, register writes, translation, resets,
-- the hold buffer and the release stages P6 to P10, which are taken as a
-- free delay between readiness and the dout_ handshake.
-- The data macro read of P3 is folded into the tag read of P2. This is safe
-- because a fill write, the only data write, never falls in the cycle after
-- a lookup grant (fills keep lookups out of the bank).

const
  NQ: 2;
  NK: 2;
  NE: 2;
  NWAY: 2;
  NT: 2;
  NR: 2;
  QLEN: 2;
  DESC_BUDGET: 5;
  INV_BUDGET: 2;
  FLUSH_BUDGET: 1;
  VMAX: 3;

type
  queue_t: 0..NQ-1;
  key_t: 0..NK-1;
  entry_t: 0..NE-1;
  way_t: 0..NWAY-1;
  tag_t: 0..NT-1;
  row_t: 0..NR-1;
  ver_t: 0..VMAX;
  refs_t: 0..NQ*QLEN;
  pos_t: 0..QLEN-1;
  count_t: 0..QLEN;
  inv_pos_t: 0..NR-1;
  inv_count_t: 0..NR;

  desc_kind_t: enum { D_SEND, D_INV };
  desc_t: record
    kind: desc_kind_t;
    key: key_t;
    row: row_t;
    entry: entry_t;
    need: ver_t;
  end;

  entry_state_t: enum { E_FREE, E_WAIT, E_LKREQ, E_LKBUSY, E_FREQ, E_FBUSY, E_READY };
  entry_rec_t: record
    st: entry_state_t;
    key: key_t;
    open: boolean;
    row: row_t;
    refs: refs_t;
    ver: ver_t;
  end;

  row_rec_t: record
    used: boolean;
    key: key_t;
    queue: queue_t;
    age: row_t;
  end;

  way_rec_t: record
    valid: boolean;
    key: key_t;
    ver: ver_t;
  end;
  set_t: array[way_t] of way_rec_t;

  stage_t: record
    valid: boolean;
    entry: entry_t;
    hit: boolean;
    ver: ver_t;
  end;

  tag_rec_t: record
    busy: boolean;
    entry: entry_t;
    key: key_t;
    stale: boolean;
  end;

  mem_req_t: record
    valid: boolean;
    ver: ver_t;
  end;

  rb_state_t: enum { B_FREE, B_ENTRY, B_CACHE, B_WRITE };
  rb_rec_t: record
    st: rb_state_t;
    entry: entry_t;
    key: key_t;
    ver: ver_t;
    stale: boolean;
  end;

  item_t: 0..1 + 2 * NQ * NK;
  pick_t: 0..2;
  op_t: enum { OP_NONE, OP_LOOKUP, OP_FILL_READ, OP_FILL_WRITE, OP_INV_READ, OP_INV_WRITE, OP_SWEEP };
  in_t: enum { IN_NONE, IN_SEND, IN_INV, IN_FLUSH };

var
  queue: array[queue_t] of array[pos_t] of desc_t;
  count: array[queue_t] of count_t;
  entries: array[entry_t] of entry_rec_t;
  rows: array[row_t] of row_rec_t;

  -- tag set and bank pipeline
  ways: set_t;
  lk3: stage_t;
  lk4: stage_t;
  lk5: stage_t;
  fill_busy: boolean;
  fill_rb: tag_t;
  fill_copy: set_t;
  inv_q: array[inv_pos_t] of key_t;
  inv_n: inv_count_t;
  inv_read_done: boolean;
  inv_copy: set_t;
  sweep_busy: boolean;

  -- fetch tracker, response buffer, memory
  tags: array[tag_t] of tag_rec_t;
  mem_req: array[tag_t] of mem_req_t;
  rb: array[tag_t] of rb_rec_t;
  mem: array[key_t] of ver_t;

  -- fence drop and invalidate registers
  drop_valid: boolean;
  drop_row: row_t;
  mark_valid: boolean;
  mark_key: key_t;

  floor: array[queue_t] of array[key_t] of ver_t;
  desc_left: 0..DESC_BUDGET;
  inv_left: 0..INV_BUDGET;
  flush_left: 0..FLUSH_BUDGET;
  done: boolean;

-- youngest fence row of (key, queue), or -1
function own_row(k: key_t; q: queue_t): -1..NR-1;
var best: -1..NR-1;
begin
  best := -1;
  for r: row_t do
    if rows[r].used & rows[r].key = k & rows[r].queue = q then
      if best = -1 then
        best := r;
      elsif rows[r].age > rows[best].age then
        best := r;
      end;
    end;
  end;
  return best;
end;

-- entry a new binder of (key, queue) takes, or -1 for a new entry
function match(k: key_t; q: queue_t): -1..NE-1;
var r: -1..NR-1;
begin
  r := own_row(k, q);
  for e: entry_t do
    if entries[e].st != E_FREE & entries[e].key = k & entries[e].open then
      if r = -1 & entries[e].st != E_WAIT then
        return e;
      elsif r != -1 & entries[e].st = E_WAIT then
        if entries[e].row = r then
          return e;
        end;
      end;
    end;
  end;
  return -1;
end;

function free_entry_id(): -1..NE-1;
begin
  for e: entry_t do
    if entries[e].st = E_FREE then
      return e;
    end;
  end;
  return -1;
end;

function rows_used(): 0..NR;
var n: 0..NR;
begin
  n := 0;
  for r: row_t do
    if rows[r].used then
      n := n + 1;
    end;
  end;
  return n;
end;

function lookup_pending(): boolean;
begin
  return exists e: entry_t do entries[e].st = E_LKREQ endexists;
end;

function fill_pending(): boolean;
begin
  return exists b: tag_t do rb[b].st = B_CACHE endexists;
end;

-- bank operations that may start this cycle, ahead of lookups
-- A fill or an invalidate keeps the bank from its set read to its write,
-- because a tag write between them would be undone by the write-back of the
-- ways it read.
function can_op(op: op_t): boolean;
begin
  switch op
  case OP_FILL_WRITE:
    return fill_busy & !(inv_n > 0 & inv_read_done);
  case OP_INV_WRITE:
    return inv_n > 0 & inv_read_done & !fill_busy;
  case OP_FILL_READ:
    return !fill_busy & fill_pending() & !(inv_n > 0 & inv_read_done);
  case OP_INV_READ:
    return inv_n > 0 & !inv_read_done & !fill_busy;
  case OP_SWEEP:
    return sweep_busy & !fill_busy & !(inv_n > 0 & inv_read_done);
  else
    return false;
  end;
end;

function win_ready(kind: in_t; q: queue_t; k: key_t): boolean;
begin
  if kind != IN_NONE & (drop_valid | sweep_busy) then
    return false;
  end;
  switch kind
  case IN_SEND:
    return desc_left > 0 & count[q] < QLEN & (match(k, q) != -1 | free_entry_id() != -1);
  case IN_INV:
    return desc_left > 0 & inv_left > 0 & count[q] < QLEN & rows_used() < NR;
  case IN_FLUSH:
    return flush_left > 0;
  else
    return true;
  end;
end;

function releasable(q: queue_t): boolean;
begin
  if count[q] = 0 then
    return false;
  elsif queue[q][0].kind = D_SEND then
    return entries[queue[q][0].entry].st = E_READY;
  else
    return true;
  end;
end;

procedure mark_stale(all_keys: boolean; k: key_t);
begin
  for t: tag_t do
    if tags[t].busy & (all_keys | tags[t].key = k) then
      tags[t].stale := true;
    end;
  end;
  for b: tag_t do
    if rb[b].st != B_FREE & (all_keys | rb[b].key = k) then
      rb[b].stale := true;
    end;
  end;
end;

procedure free_entry(e: entry_t);
begin
  assert entries[e].refs = 0 "entry freed with a binder";
  assert entries[e].st = E_READY "entry freed without its context";
  assert !(lk3.valid & lk3.entry = e) & !(lk4.valid & lk4.entry = e) & !(lk5.valid & lk5.entry = e)
    "entry freed with a lookup outstanding";
  for t: tag_t do
    assert !(tags[t].busy & tags[t].entry = e) "entry freed with a fetch outstanding";
    assert !(rb[t].st = B_ENTRY & rb[t].entry = e) "entry freed with a fill pending";
  end;
  undefine entries[e];
  entries[e].st := E_FREE;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

startstate
begin
  undefine queue;
  for q: queue_t do
    count[q] := 0;
    for k: key_t do
      floor[q][k] := 0;
    end;
  end;
  undefine entries;
  for e: entry_t do
    entries[e].st := E_FREE;
  end;
  undefine rows;
  for r: row_t do
    rows[r].used := false;
  end;
  undefine ways;
  for w: way_t do
    ways[w].valid := false;
  end;
  clear_stage(lk3);
  clear_stage(lk4);
  clear_stage(lk5);
  fill_busy := false;
  undefine fill_rb;
  undefine fill_copy;
  undefine inv_q;
  inv_n := 0;
  inv_read_done := false;
  undefine inv_copy;
  sweep_busy := false;
  undefine tags;
  undefine mem_req;
  undefine rb;
  for t: tag_t do
    tags[t].busy := false;
    mem_req[t].valid := false;
    rb[t].st := B_FREE;
  end;
  for k: key_t do
    mem[k] := 0;
  end;
  drop_valid := false;
  undefine drop_row;
  mark_valid := false;
  undefine mark_key;
  desc_left := DESC_BUDGET;
  inv_left := INV_BUDGET;
  flush_left := FLUSH_BUDGET;
  done := false;
end;

-- the P1 item: none, flush, then send and LOCAL_INV for each queue and key
function item_kind(item: item_t): in_t;
begin
  if item = 0 then
    return IN_NONE;
  elsif item = 1 then
    return IN_FLUSH;
  elsif item < 2 + NQ * NK then
    return IN_SEND;
  else
    return IN_INV;
  end;
end;

function item_queue(item: item_t): queue_t;
begin
  if item < 2 then
    return 0;
  end;
  return ((item - 2) % (NQ * NK)) / NK;
end;

function item_key(item: item_t): key_t;
begin
  if item < 2 then
    return 0;
  end;
  return (item - 2) % NK;
end;

-- the pick-th bank operation waiting ahead of lookups, or OP_NONE
function bank_op(pick: pick_t): op_t;
var n: 0..3;
begin
  n := 0;
  for op: op_t do
    if op != OP_NONE & op != OP_LOOKUP & can_op(op) then
      if n = pick then
        return op;
      end;
      n := n + 1;
    end;
  end;
  return OP_NONE;
end;

-- one core_clk edge
-- item: the P1 item; rel: queue released on dout_ (NQ for none); rsp: tag
-- answered by memory (NT for none); pick: which waiting bank operation
-- starts when more than one waits.
ruleset item: item_t; rel: 0..NQ; rsp: 0..NT; pick: pick_t do
  rule "clock"
    win_ready(item_kind(item), item_queue(item), item_key(item)) &
    (rel = NQ | releasable(rel)) &
    (rsp = NT | mem_req[rsp].valid) &
    (pick = 0 | bank_op(pick) != OP_NONE)
  ==>
  var grant: -1..NE-1;
      fetch: -1..NE-1;
      free_tag: -1..NT-1;
      entry_fill: -1..NT-1;
      was_drop: boolean;
      drop_r: row_t;
      was_mark: boolean;
      mark_k: key_t;
      e: -1..NE-1;
      r: -1..NR-1;
      n: 0..NR;
      k: key_t;
      d: desc_t;
      used: 0..NT;
      slot: -1..NT-1;
      way: -1..NWAY-1;
      lookup: stage_t;
      op: op_t;
      in_kind: in_t;
      in_q: queue_t;
      in_k: key_t;
  begin
    op := bank_op(pick);
    in_kind := item_kind(item);
    in_q := item_queue(item);
    in_k := item_key(item);

    -- decide from the registered state
    grant := -1;
    if op = OP_NONE & !sweep_busy & inv_n = 0 then
      for x: entry_t do
        if grant = -1 & entries[x].st = E_LKREQ then
          grant := x;
        end;
      end;
    end;
    used := 0;
    free_tag := -1;
    for t: tag_t do
      if tags[t].busy | rb[t].st != B_FREE then
        used := used + 1;
      elsif free_tag = -1 then
        free_tag := t;
      end;
    end;
    fetch := -1;
    if used < NT then
      for x: entry_t do
        if fetch = -1 & entries[x].st = E_FREQ then
          fetch := x;
        end;
      end;
    end;
    entry_fill := -1;
    for b: tag_t do
      if entry_fill = -1 & rb[b].st = B_ENTRY then
        entry_fill := b;
      end;
    end;
    was_drop := drop_valid;
    if was_drop then
      drop_r := drop_row;
    end;
    was_mark := mark_valid;
    if was_mark then
      mark_k := mark_key;
    end;

    -- return lookups at P5
    if lk5.valid then
      e := lk5.entry;
      assert entries[e].st = E_LKBUSY "unexpected lookup return";
      if lk5.hit then
        entries[e].st := E_READY;
        entries[e].ver := lk5.ver;
      else
        entries[e].st := E_FREQ;
      end;
    end;
    lk5 := lk4;
    lk4 := lk3;
    clear_stage(lk3);

    -- run the bank operation
    switch op
    case OP_NONE:
      if grant != -1 then
        lookup.valid := true;
        lookup.entry := grant;
        lookup.hit := false;
        for w: way_t do
          if ways[w].valid & ways[w].key = entries[grant].key then
            lookup.hit := true;
            lookup.ver := ways[w].ver;
          end;
        end;
        if !lookup.hit then
          undefine lookup.ver;
        end;
        lk3 := lookup;
        entries[grant].st := E_LKBUSY;
      end;
    case OP_FILL_READ:
      for b: tag_t do
        if !fill_busy & rb[b].st = B_CACHE then
          fill_busy := true;
          fill_rb := b;
          fill_copy := ways;
          rb[b].st := B_WRITE;
        end;
      end;
    case OP_FILL_WRITE:
      if !rb[fill_rb].stale then
        k := rb[fill_rb].key;
        way := -1;
        for w: way_t do
          if fill_copy[w].valid & fill_copy[w].key = k then
            way := w;
          end;
        end;
        for w: way_t do
          if way = -1 & !fill_copy[w].valid then
            way := w;
          end;
        end;
        assert way != -1 "no victim way";
        ways := fill_copy;
        ways[way].valid := true;
        ways[way].key := k;
        ways[way].ver := rb[fill_rb].ver;
      end;
      undefine rb[fill_rb];
      rb[fill_rb].st := B_FREE;
      fill_busy := false;
      undefine fill_rb;
      undefine fill_copy;
    case OP_INV_READ:
      inv_copy := ways;
      inv_read_done := true;
    case OP_INV_WRITE:
      for w: way_t do
        if inv_copy[w].valid & inv_copy[w].key = inv_q[0] then
          undefine inv_copy[w];
          inv_copy[w].valid := false;
        end;
      end;
      ways := inv_copy;
      undefine inv_copy;
      inv_read_done := false;
      if inv_n = 2 then
        inv_q[0] := inv_q[1];
      end;
      inv_n := inv_n - 1;
      undefine inv_q[inv_n];
    case OP_SWEEP:
      undefine ways;
      for w: way_t do
        ways[w].valid := false;
      end;
      sweep_busy := false;
    end;

    -- fill the entry from the response buffer
    if entry_fill != -1 then
      e := rb[entry_fill].entry;
      assert entries[e].st = E_FBUSY "unexpected fill";
      entries[e].st := E_READY;
      entries[e].ver := rb[entry_fill].ver;
      if rb[entry_fill].stale then
        undefine rb[entry_fill];
        rb[entry_fill].st := B_FREE;
      else
        rb[entry_fill].st := B_CACHE;
        undefine rb[entry_fill].entry;
      end;
    end;

    -- issue a fetch
    if fetch != -1 then
      assert free_tag != -1 "no tag for a granted fetch";
      assert !mem_req[free_tag].valid "fetch tag reused before its response";
      tags[free_tag].busy := true;
      tags[free_tag].entry := fetch;
      tags[free_tag].key := entries[fetch].key;
      tags[free_tag].stale := false;
      mem_req[free_tag].valid := true;
      mem_req[free_tag].ver := mem[entries[fetch].key];
      entries[fetch].st := E_FBUSY;
    end;

    -- take a memory response into the response buffer
    if rsp != NT then
      assert tags[rsp].busy "response for a free tag";
      slot := -1;
      for b: tag_t do
        if slot = -1 & rb[b].st = B_FREE then
          slot := b;
        end;
      end;
      assert slot != -1 "response buffer overflow";
      rb[slot].st := B_ENTRY;
      rb[slot].entry := tags[rsp].entry;
      rb[slot].key := tags[rsp].key;
      rb[slot].ver := mem_req[rsp].ver;
      rb[slot].stale := tags[rsp].stale;
      undefine tags[rsp];
      tags[rsp].busy := false;
      undefine mem_req[rsp];
      mem_req[rsp].valid := false;
    end;

    -- mark stale in the cycle the invalidate is presented
    if was_mark then
      mark_stale(false, mark_k);
      undefine mark_key;
      mark_valid := false;
    end;

    -- accept the P1 item
    switch in_kind
    case IN_SEND:
      e := match(in_k, in_q);
      r := own_row(in_k, in_q);
      if e = -1 then
        e := free_entry_id();
        entries[e].key := in_k;
        entries[e].open := true;
        entries[e].refs := 0;
        if r = -1 then
          entries[e].st := E_LKREQ;
        else
          entries[e].st := E_WAIT;
          entries[e].row := r;
        end;
      end;
      entries[e].refs := entries[e].refs + 1;
      d.kind := D_SEND;
      d.key := in_k;
      undefine d.row;
      d.entry := e;
      d.need := floor[in_q][in_k];
      queue[in_q][count[in_q]] := d;
      count[in_q] := count[in_q] + 1;
      desc_left := desc_left - 1;
    case IN_INV:
      n := rows_used();
      r := -1;
      for x: row_t do
        if r = -1 & !rows[x].used then
          r := x;
        end;
      end;
      rows[r].used := true;
      rows[r].key := in_k;
      rows[r].queue := in_q;
      rows[r].age := n;
      d.kind := D_INV;
      d.key := in_k;
      d.row := r;
      undefine d.entry;
      undefine d.need;
      queue[in_q][count[in_q]] := d;
      count[in_q] := count[in_q] + 1;
      desc_left := desc_left - 1;
      inv_left := inv_left - 1;
    case IN_FLUSH:
      flush_left := flush_left - 1;
      for x: key_t do
        mem[x] := mem[x] + 1;
        for q: queue_t do
          floor[q][x] := mem[x];
        end;
      end;
      for x: entry_t do
        if entries[x].st != E_FREE then
          entries[x].open := false;
        end;
      end;
      mark_stale(true, 0);
      sweep_busy := true;
    end;

    -- release on dout_
    if rel != NQ then
      d := queue[rel][0];
      for i: pos_t do
        if i + 1 < count[rel] then
          queue[rel][i] := queue[rel][i + 1];
        end;
      end;
      count[rel] := count[rel] - 1;
      undefine queue[rel][count[rel]];
      if d.kind = D_SEND then
        e := d.entry;
        assert entries[e].ver >= d.need "descriptor reads a context older than its fence or flush";
        entries[e].refs := entries[e].refs - 1;
        if entries[e].refs = 0 then
          free_entry(e);
        end;
      else
        k := d.key;
        mem[k] := mem[k] + 1;
        floor[rel][k] := mem[k];
        for i: pos_t do
          if i < count[rel] then
            if queue[rel][i].kind = D_SEND & queue[rel][i].key = k then
              queue[rel][i].need := mem[k];
            end;
          end;
        end;
        drop_valid := true;
        drop_row := d.row;
      end;
    end;

    -- drop the fence row released one edge ago
    if was_drop then
      k := rows[drop_r].key;
      for x: entry_t do
        if entries[x].st != E_FREE & entries[x].st != E_WAIT & entries[x].key = k then
          entries[x].open := false;
        end;
      end;
      for x: entry_t do
        if entries[x].st = E_WAIT & entries[x].row = drop_r then
          entries[x].st := E_LKREQ;
          undefine entries[x].row;
        end;
      end;
      for x: row_t do
        if rows[x].used & rows[x].age > rows[drop_r].age then
          rows[x].age := rows[x].age - 1;
        end;
      end;
      undefine rows[drop_r];
      rows[drop_r].used := false;
      assert inv_n < NR "invalidate queue overflow";
      inv_q[inv_n] := k;
      inv_n := inv_n + 1;
      mark_valid := true;
      mark_key := k;
      if !(rel != NQ & d.kind = D_INV) then
        drop_valid := false;
        undefine drop_row;
      end;
    end;
  end;
end;

-- end of a run
-- Idle cycles repeat the state, so with stuttering detection a state whose
-- every edge leaves it unchanged while a descriptor is held is a deadlock.
rule "run done"
  desc_left = 0 & flush_left = 0 & !sweep_busy &
  forall q: queue_t do count[q] = 0 end
==>
begin
  done := !done;
end;

invariant "one open entry per key"
  forall k: key_t do
    forall a: entry_t do
      forall b: entry_t do
        (a != b & entries[a].st != E_FREE & entries[b].st != E_FREE &
         entries[a].st != E_WAIT & entries[b].st != E_WAIT &
         entries[a].open & entries[b].open & entries[a].key = k)
        -> entries[b].key != k
      end
    end
  end;

invariant "a key in one way only"
  ways[0].valid & ways[1].valid -> ways[0].key != ways[1].key;
