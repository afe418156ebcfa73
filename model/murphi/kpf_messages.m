-- Aflao-KPF ordering messages
--
-- Sizes: 2 queues, 2 keys, 2 window entries, 2 fence rows, one cache set of
-- 2 ways, 2 fetch tags, 2 held descriptors per queue, one SGE per send.
-- A run accepts at most 5 descriptors, of them at most 2 LOCAL_INVs, and at
-- most 1 flush, so memory versions stay below 4 and every path ends. A flush bumps every key's version, standing for a key table
-- that software changed before it issued the flush.
-- Left out: doorbells, slot disable, register writes, translation, resets,
-- and the cycle timing (see kpf_pipeline.m).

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
  BQLEN: 4;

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
  bpos_t: 0..BQLEN-1;
  bcount_t: 0..BQLEN;

  desc_kind_t: enum { D_SEND, D_INV };
  desc_t: record
    kind: desc_kind_t;
    key: key_t;
    row: row_t;
    entry: entry_t;
    need: ver_t;
  end;

  entry_state_t: enum { E_FREE, E_WAIT, E_LOOKUP, E_LK_SENT, E_FETCH, E_FETCHING, E_READY };
  entry_rec_t: record
    st: entry_state_t;
    key: key_t;
    open: boolean;
    row: row_t;
    refs: refs_t;
    ver: ver_t;
  end;

  row_state_t: enum { R_FREE, R_HELD, R_DROP };
  row_rec_t: record
    st: row_state_t;
    key: key_t;
    queue: queue_t;
    age: row_t;
  end;

  way_rec_t: record
    valid: boolean;
    key: key_t;
    ver: ver_t;
  end;

  msg_kind_t: enum { M_LOOKUP, M_INV, M_FILL };
  msg_t: record
    kind: msg_kind_t;
    entry: entry_t;
    key: key_t;
    ver: ver_t;
    stale: boolean;
  end;

  lk_result_t: record
    valid: boolean;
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

var
  queue: array[queue_t] of array[pos_t] of desc_t;
  count: array[queue_t] of count_t;
  entries: array[entry_t] of entry_rec_t;
  rows: array[row_t] of row_rec_t;
  ways: array[way_t] of way_rec_t;
  bank_q: array[bpos_t] of msg_t;
  bank_n: bcount_t;
  lk_result: array[entry_t] of lk_result_t;
  tags: array[tag_t] of tag_rec_t;
  mem_req: array[tag_t] of mem_req_t;
  mem: array[key_t] of ver_t;
  floor: array[queue_t] of array[key_t] of ver_t;
  sweeping: boolean;
  desc_left: 0..DESC_BUDGET;
  inv_left: 0..INV_BUDGET;
  flush_left: 0..FLUSH_BUDGET;

-- bank channel
procedure bank_push(kind: msg_kind_t; e: entry_t; k: key_t; v: ver_t);
begin
  assert bank_n < BQLEN "bank channel overflow";
  bank_q[bank_n].kind := kind;
  if kind = M_LOOKUP then
    bank_q[bank_n].entry := e;
  end;
  bank_q[bank_n].key := k;
  if kind = M_FILL then
    bank_q[bank_n].ver := v;
    bank_q[bank_n].stale := false;
  end;
  bank_n := bank_n + 1;
end;

procedure bank_pop();
begin
  for i: bpos_t do
    if i + 1 < bank_n then
      bank_q[i] := bank_q[i + 1];
    end;
  end;
  bank_n := bank_n - 1;
  undefine bank_q[bank_n];
end;

procedure free_entry(e: entry_t);
begin
  assert entries[e].refs = 0 "entry freed with a binder";
  assert entries[e].st = E_READY "entry freed without its context";
  assert !lk_result[e].valid "entry freed with a lookup result pending";
  for t: tag_t do
    assert !(tags[t].busy & tags[t].entry = e) "entry freed with a fetch outstanding";
  end;
  for i: bpos_t do
    assert !(i < bank_n & bank_q[i].kind = M_LOOKUP & bank_q[i].entry = e)
      "entry freed with a lookup outstanding";
  end;
  undefine entries[e];
  entries[e].st := E_FREE;
end;

-- youngest fence row of (key, queue), or -1
function own_row(k: key_t; q: queue_t): -1..NR-1;
var best: -1..NR-1;
begin
  best := -1;
  for r: row_t do
    if rows[r].st != R_FREE & rows[r].key = k & rows[r].queue = q then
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
    if rows[r].st != R_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure mark_stale(all_keys: boolean; k: key_t);
begin
  for t: tag_t do
    if tags[t].busy & (all_keys | tags[t].key = k) then
      tags[t].stale := true;
    end;
  end;
  for i: bpos_t do
    if i < bank_n & bank_q[i].kind = M_FILL & (all_keys | bank_q[i].key = k) then
      bank_q[i].stale := true;
    end;
  end;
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
    undefine lk_result[e];
    lk_result[e].valid := false;
  end;
  undefine rows;
  for r: row_t do
    rows[r].st := R_FREE;
  end;
  undefine ways;
  for w: way_t do
    ways[w].valid := false;
  end;
  undefine bank_q;
  bank_n := 0;
  undefine tags;
  undefine mem_req;
  for t: tag_t do
    tags[t].busy := false;
    mem_req[t].valid := false;
  end;
  for k: key_t do
    mem[k] := 0;
  end;
  sweeping := false;
  desc_left := DESC_BUDGET;
  inv_left := INV_BUDGET;
  flush_left := FLUSH_BUDGET;
end;

-- accept a send
ruleset q: queue_t; k: key_t do
  rule "accept send"
    count[q] < QLEN & desc_left > 0 & !sweeping & (match(k, q) != -1 | free_entry_id() != -1)
  ==>
  var e: -1..NE-1;
      r: -1..NR-1;
  begin
    e := match(k, q);
    r := own_row(k, q);
    if e = -1 then
      e := free_entry_id();
      entries[e].key := k;
      entries[e].open := true;
      entries[e].refs := 0;
      if r = -1 then
        entries[e].st := E_LOOKUP;
      else
        entries[e].st := E_WAIT;
        entries[e].row := r;
      end;
    end;
    entries[e].refs := entries[e].refs + 1;
    queue[q][count[q]].kind := D_SEND;
    queue[q][count[q]].key := k;
    queue[q][count[q]].entry := e;
    queue[q][count[q]].need := floor[q][k];
    count[q] := count[q] + 1;
    desc_left := desc_left - 1;
  end;
end;

-- accept a LOCAL_INV
ruleset q: queue_t; k: key_t do
  rule "accept local_inv"
    count[q] < QLEN & desc_left > 0 & !sweeping & inv_left > 0 & rows_used() < NR
  ==>
  var n: 0..NR;
  begin
    n := rows_used();
    for r: row_t do
      if rows[r].st = R_FREE & n != NR then
        rows[r].st := R_HELD;
        rows[r].key := k;
        rows[r].queue := q;
        rows[r].age := n;
        queue[q][count[q]].kind := D_INV;
        queue[q][count[q]].key := k;
        queue[q][count[q]].row := r;
        n := NR;
      end;
    end;
    count[q] := count[q] + 1;
    desc_left := desc_left - 1;
    inv_left := inv_left - 1;
  end;
end;

-- accept a flush
rule "accept flush"
  flush_left > 0 & !sweeping
==>
begin
  flush_left := flush_left - 1;
  for k: key_t do
    mem[k] := mem[k] + 1;
    for q: queue_t do
      floor[q][k] := mem[k];
    end;
  end;
  for e: entry_t do
    if entries[e].st != E_FREE then
      entries[e].open := false;
    end;
  end;
  mark_stale(true, 0);
  sweeping := true;
end;

rule "sweep done"
  sweeping
==>
begin
  undefine ways;
  for w: way_t do
    ways[w].valid := false;
  end;
  sweeping := false;
end;

-- lookup grant
ruleset e: entry_t do
  rule "lookup grant"
    entries[e].st = E_LOOKUP & !sweeping & bank_n < BQLEN
  ==>
  begin
    bank_push(M_LOOKUP, e, entries[e].key, 0);
    entries[e].st := E_LK_SENT;
  end;
end;

-- bank serves a lookup
rule "bank lookup"
  bank_n > 0 & bank_q[0].kind = M_LOOKUP
==>
var e: entry_t;
begin
  e := bank_q[0].entry;
  assert !lk_result[e].valid "second lookup result for one entry";
  lk_result[e].valid := true;
  lk_result[e].hit := false;
  for w: way_t do
    if ways[w].valid & ways[w].key = bank_q[0].key then
      lk_result[e].hit := true;
      lk_result[e].ver := ways[w].ver;
    end;
  end;
  bank_pop();
end;

-- bank serves an invalidate
rule "bank invalidate"
  bank_n > 0 & bank_q[0].kind = M_INV
==>
begin
  for w: way_t do
    if ways[w].valid & ways[w].key = bank_q[0].key then
      undefine ways[w];
      ways[w].valid := false;
    end;
  end;
  bank_pop();
end;

-- bank serves a cache fill, victim free when the key is absent
ruleset w: way_t do
  rule "bank fill"
    bank_n > 0 & bank_q[0].kind = M_FILL &
    (exists x: way_t do ways[x].valid & ways[x].key = bank_q[0].key endexists
       -> ways[w].valid & ways[w].key = bank_q[0].key)
  ==>
  begin
    if !bank_q[0].stale then
      ways[w].valid := true;
      ways[w].key := bank_q[0].key;
      ways[w].ver := bank_q[0].ver;
    end;
    bank_pop();
  end;
end;

-- entry takes its lookup result
ruleset e: entry_t do
  rule "lookup result"
    lk_result[e].valid
  ==>
  begin
    assert entries[e].st = E_LK_SENT "unexpected lookup result";
    if lk_result[e].hit then
      entries[e].st := E_READY;
      entries[e].ver := lk_result[e].ver;
    else
      entries[e].st := E_FETCH;
    end;
    undefine lk_result[e];
    lk_result[e].valid := false;
    if entries[e].st = E_READY & entries[e].refs = 0 then
      free_entry(e);
    end;
  end;
end;

-- fetch issue
ruleset e: entry_t; t: tag_t do
  rule "fetch issue"
    entries[e].st = E_FETCH & !tags[t].busy
  ==>
  begin
    assert !mem_req[t].valid "fetch tag reused before its response";
    tags[t].busy := true;
    tags[t].entry := e;
    tags[t].key := entries[e].key;
    tags[t].stale := false;
    mem_req[t].valid := true;
    mem_req[t].ver := mem[entries[e].key];
    entries[e].st := E_FETCHING;
  end;
end;

-- memory response, any order; fills the entry, then the cache unless stale
ruleset t: tag_t do
  rule "fetch response"
    mem_req[t].valid & bank_n < BQLEN
  ==>
  var e: entry_t;
  begin
    assert tags[t].busy "response for a free tag";
    e := tags[t].entry;
    assert entries[e].st = E_FETCHING "unexpected fill";
    entries[e].st := E_READY;
    entries[e].ver := mem_req[t].ver;
    if !tags[t].stale then
      bank_push(M_FILL, 0, tags[t].key, mem_req[t].ver);
    end;
    undefine tags[t];
    tags[t].busy := false;
    undefine mem_req[t];
    mem_req[t].valid := false;
    if entries[e].refs = 0 then
      free_entry(e);
    end;
  end;
end;

-- release a send
ruleset q: queue_t; p: pos_t do
  rule "release send"
    p < count[q] & queue[q][p].kind = D_SEND & p = 0 &
    entries[queue[q][p].entry].st = E_READY
  ==>
  var e: entry_t;
  begin
    assert p = 0 "release out of order";
    e := queue[q][p].entry;
    assert entries[e].ver >= queue[q][p].need "descriptor reads a context older than its fence or flush";
    entries[e].refs := entries[e].refs - 1;
    if entries[e].refs = 0 then
      free_entry(e);
    end;
    for i: pos_t do
      if i + 1 < count[q] then
        queue[q][i] := queue[q][i + 1];
      end;
    end;
    count[q] := count[q] - 1;
    undefine queue[q][count[q]];
  end;
end;

-- release a LOCAL_INV; the engine changes memory at this transfer
ruleset q: queue_t do
  rule "release local_inv"
    count[q] > 0 & queue[q][0].kind = D_INV
  ==>
  var k: key_t;
  begin
    k := queue[q][0].key;
    rows[queue[q][0].row].st := R_DROP;
    mem[k] := mem[k] + 1;
    floor[q][k] := mem[k];
    for i: pos_t do
      if i + 1 < count[q] then
        queue[q][i] := queue[q][i + 1];
        if queue[q][i].kind = D_SEND & queue[q][i].key = k then
          queue[q][i].need := mem[k];
        end;
      end;
    end;
    count[q] := count[q] - 1;
    undefine queue[q][count[q]];
  end;
end;

-- fence drop, one edge after the release
ruleset r: row_t do
  rule "fence drop"
    rows[r].st = R_DROP & bank_n < BQLEN
  ==>
  var k: key_t;
  begin
    k := rows[r].key;
    for e: entry_t do
      if entries[e].st != E_FREE & entries[e].st != E_WAIT & entries[e].key = k then
        entries[e].open := false;
      end;
    end;
    for e: entry_t do
      if entries[e].st = E_WAIT & entries[e].row = r then
        entries[e].st := E_LOOKUP;
        undefine entries[e].row;
      end;
    end;
    bank_push(M_INV, 0, k, 0);
    mark_stale(false, k);
    for x: row_t do
      if rows[x].st != R_FREE & rows[x].age > rows[r].age then
        rows[x].age := rows[x].age - 1;
      end;
    end;
    undefine rows[r];
    rows[r].st := R_FREE;
  end;
end;

-- one open entry per key outside the fences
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

invariant "entry with no binder holds a fetch or lookup"
  forall e: entry_t do
    (entries[e].st != E_FREE & entries[e].refs = 0) -> entries[e].st != E_READY
  end;

-- end of a run
-- Every other rule makes progress, so with stuck detection a state with no
-- enabled rule and a descriptor still held is reported as a deadlock.
rule "run done"
  desc_left = 0 & forall q: queue_t do count[q] = 0 end
==>
begin
end;
