-- In-flight table protocol of the dedup byte-verify engine at the level of its messages.

const
  WRITES: 4;
  LANES: 2;
  WAYS: 2;
  TAGS: 4;
  STALE_ACKS: true;                  -- acknowledges owed from before rst_n are sent after it, not dropped

type
  WriteId: 0..WRITES-1;
  LaneId: 0..LANES-1;
  WayId: 0..WAYS-1;
  Epoch: 0..1;
  Tag: scalarset(TAGS);
  Count: 0..WRITES;
  Slot: 0..LANES;
  Fp: enum { FP_A, FP_B, FP_C };
  Fmt: enum { RAW, LZ4 };
  Kind: enum { MATCH, UNIQUE, MISMATCH };

  Address: record                    -- what a stored copy holds
    fp: Fp;
    fmt: Fmt;
  end;

  WritePhase: enum {
    W_NEW,                           -- notice not yet sent
    W_QUEUED,                        -- notice accepted, not routed
    W_LANE,                          -- holds a lane
    W_RECORDED,                      -- final record received, acknowledge owed
    W_STALE,                         -- as W_RECORDED, but the record came before rst_n
    W_DONE
  };

  Write: record
    fp: Fp;
    hit: boolean;
    notice_fmt: Fmt;
    epoch: Epoch;                    -- 1: sent again after rst_n
    tag: Tag;
    phase: WritePhase;
    way: WayId;
    kind: Kind;
    ack_addr: Address;
  end;

  EntryState: enum { EMPTY, OWNED, OWNERLESS };

  Entry: record
    state: EntryState;
    fp: Fp;
    owner: Tag;
    count: Count;
    head: LaneId;                    -- oldest waiter, undefined when the list is empty
  end;

  LanePhase: enum { L_FREE, L_WAIT, L_STAGED, L_LOADED, L_READOUT };

  Lane: record
    phase: LanePhase;
    write: WriteId;
    way: WayId;
    check: boolean;                  -- copy checked against the write's own notice
    stage_ref: Address;
    copy: Address;
  end;

  Stage: record
    tag: Tag;
    ref: Address;
    old: boolean;                    -- started before rst_n
  end;

var
  writes: array [WriteId] of Write;
  table: array [WayId] of Entry;
  lanes: array [LaneId] of Lane;
  stages: array [0..LANES-1] of Stage;   -- STAGE records received, copies not yet started
  stage_count: Slot;
  copy_busy: boolean;                -- a copy is on the stream
  copy: Stage;
  tag_seen: array [Tag] of boolean;  -- carried by a notice that the table took since rst_n
  reset_allowed: boolean;
  reset_done: boolean;

-- HELPERS
function tag_of(w: WriteId): Tag;
begin
  return writes[w].tag;
end;

-- A tag is free again once its acknowledge has been sent, or once its write is lost at rst_n and no
-- copy carrying it is left on the stream.
function tag_busy(t: Tag): boolean;
begin
  for w: WriteId do
    switch writes[w].phase
    case W_QUEUED, W_LANE, W_RECORDED, W_STALE:
      if writes[w].tag = t then
        return true;
      end;
    else
    end;
  end;
  for i: 0..LANES-1 do
    if i < stage_count then
      if stages[i].tag = t then
        return true;
      end;
    end;
  end;
  return copy_busy & copy.tag = t;
end;

procedure finish(w: WriteId);
begin
  writes[w].phase := W_DONE;
  undefine writes[w].tag;
  undefine writes[w].way;
  undefine writes[w].ack_addr;
  undefine writes[w].kind;
end;

procedure lose(w: WriteId);
begin
  writes[w].epoch := 1;
  writes[w].phase := W_NEW;
  undefine writes[w].tag;
  undefine writes[w].way;
  undefine writes[w].kind;
  undefine writes[w].ack_addr;
end;

function live(w: WriteId): boolean;
begin
  return writes[w].phase = W_LANE | writes[w].phase = W_RECORDED;
end;

function lane_of(w: WriteId): Slot;
begin
  for k: LaneId do
    if lanes[k].phase != L_FREE & lanes[k].write = w then
      return k;
    end;
  end;
  return LANES;
end;

function oldest_queued(): WriteId;
begin
  for w: WriteId do
    if writes[w].phase = W_QUEUED then
      return w;
    end;
  end;
  error "no queued notice";
end;

function free_lane(): Slot;
begin
  for k: LaneId do
    if lanes[k].phase = L_FREE then
      return k;
    end;
  end;
  return LANES;
end;

function entry_of(f: Fp): Slot;
begin
  for e: WayId do
    if table[e].state != EMPTY & table[e].fp = f then
      return e;
    end;
  end;
  return WAYS;
end;

function empty_way(): Slot;
begin
  for e: WayId do
    if table[e].state = EMPTY then
      return e;
    end;
  end;
  return WAYS;
end;

procedure free_lane_state(k: LaneId);
begin
  undefine lanes[k];
  lanes[k].phase := L_FREE;
end;

procedure retire(e: WayId);
begin
  undefine table[e];
  table[e].state := EMPTY;
end;

procedure send_stage(w: WriteId; ref: Address);
begin
  assert stage_count < LANES "STAGE records beyond one per lane";
  stages[stage_count].tag := tag_of(w);
  stages[stage_count].ref := ref;
  stages[stage_count].old := false;
  stage_count := stage_count + 1;
end;

-- Final records of one fingerprint leave in arrival order, which is write order within an epoch.
procedure final_record(w: WriteId; k: Kind);
begin
  for v: WriteId do
    if v < w & writes[v].fp = writes[w].fp & writes[v].epoch = writes[w].epoch then
      assert writes[v].phase != W_NEW & writes[v].phase != W_QUEUED & writes[v].phase != W_LANE
        "order: a final record leaves ahead of an earlier write of its fingerprint";
    end;
  end;
  writes[w].phase := W_RECORDED;
  writes[w].kind := k;
end;

-- A lane's final record may leave when no older write of its entry still waits for its own.
function final_blocked(k: LaneId): boolean;
var w: WriteId;
begin
  w := lanes[k].write;
  for m: LaneId do
    if m != k & lanes[m].phase != L_FREE & lanes[m].phase != L_READOUT & lanes[m].way = lanes[k].way
       & lanes[m].write < w then
      return true;
    end;
  end;
  return false;
end;

function released(w: WriteId): boolean;
var k: Slot;
begin
  k := lane_of(w);
  if k = LANES then
    return true;
  end;
  return lanes[k].phase != L_WAIT;
end;

function counted(e: WayId): Count;
var n: Count;
begin
  n := 0;
  for w: WriteId do
    if live(w) then
      if writes[w].way = e then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function all_done(): boolean;
begin
  return (forall w: WriteId do writes[w].phase = W_DONE end)
       & (forall k: LaneId do lanes[k].phase = L_FREE end)
       & (forall e: WayId do table[e].state = EMPTY end)
       & stage_count = 0 & !copy_busy;
end;

-- START
-- Fingerprints are drawn up to renaming: write 0 has A, and each later write has a name already
-- used or the next unused one.
ruleset f1: 0..1; f2: 0..2; f3: 0..2; hits: 0..15; formats: 0..15; r: boolean do
startstate "writes"
var names: 1..3;
    pick: 0..2;
begin
  names := 1;
  for w: WriteId do
    undefine writes[w];
    writes[w].phase := W_NEW;
    writes[w].epoch := 0;
    pick := (w = 1) ? f1 : ((w = 2) ? f2 : ((w = 3) ? f3 : 0));
    if pick >= names then
      pick := names;
      if names < 3 then names := names + 1; end;
    end;
    writes[w].fp := (pick = 0) ? FP_A : ((pick = 1) ? FP_B : FP_C);
    writes[w].hit := ((hits >> w) & 1) = 1;
    writes[w].notice_fmt := (writes[w].hit & ((formats >> w) & 1) = 1) ? LZ4 : RAW;
  end;
  for e: WayId do
    retire(e);
  end;
  for k: LaneId do
    free_lane_state(k);
  end;
  undefine stages;
  stage_count := 0;
  copy_busy := false;
  undefine copy;
  for t: Tag do
    tag_seen[t] := false;
  end;
  reset_allowed := r;
  reset_done := false;
end;
end;

-- NOTICES
-- Firmware may give a notice any free tag, one used before included.
ruleset t: Tag do
rule "notice"
  (exists w: WriteId do writes[w].phase = W_NEW end) & !tag_busy(t)
==>
begin
  for w: WriteId do
    if writes[w].phase = W_NEW then
      writes[w].phase := W_QUEUED;
      writes[w].tag := t;
      return;
    end;
  end;
end;
end;

-- The table looks the oldest notice up and acts on the result in one operation. A notice that
-- needs a lane or a way and cannot have one changes nothing.
rule "route"
  exists w: WriteId do writes[w].phase = W_QUEUED end
==>
var w: WriteId;
    e: Slot;
    k: Slot;
    ref: Address;
begin
  w := oldest_queued();
  e := entry_of(writes[w].fp);
  k := free_lane();
  if e != WAYS then
    if k = LANES then return; end;
    lanes[k].phase := L_WAIT;
    lanes[k].write := w;
    lanes[k].way := e;
    lanes[k].check := false;
    if isundefined(table[e].head) then
      table[e].head := k;
    end;
    table[e].count := table[e].count + 1;
    writes[w].phase := W_LANE;
    writes[w].way := e;
    tag_seen[tag_of(w)] := true;
  elsif writes[w].hit then
    e := empty_way();
    if e = WAYS | k = LANES then return; end;
    table[e].state := OWNED;
    table[e].fp := writes[w].fp;
    table[e].owner := tag_of(w);
    table[e].count := 1;
    ref.fp := writes[w].fp;
    ref.fmt := writes[w].notice_fmt;
    lanes[k].phase := L_STAGED;
    lanes[k].write := w;
    lanes[k].way := e;
    lanes[k].check := true;
    lanes[k].stage_ref := ref;
    writes[w].phase := W_LANE;
    writes[w].way := e;
    tag_seen[tag_of(w)] := true;
    send_stage(w, ref);
  else
    e := empty_way();
    if e = WAYS then return; end;
    table[e].state := OWNED;
    table[e].fp := writes[w].fp;
    table[e].owner := tag_of(w);
    table[e].count := 1;
    writes[w].way := e;
    tag_seen[tag_of(w)] := true;
    final_record(w, UNIQUE);
  end;
end;

-- COPIES
-- Firmware sends copies in the order of the STAGE records.
rule "copy starts"
  !copy_busy & stage_count > 0
==>
begin
  copy := stages[0];
  for i: 0..LANES-2 do
    stages[i] := stages[i + 1];
  end;
  undefine stages[stage_count - 1];
  stage_count := stage_count - 1;
  copy_busy := true;
end;

rule "copy arrives"
  copy_busy
==>
var found: boolean;
    w: WriteId;
begin
  found := false;
  for k: LaneId do
    if !found & lanes[k].phase != L_FREE & tag_of(lanes[k].write) = copy.tag then
      found := true;
      assert lanes[k].phase = L_STAGED "a copy for a lane that did not ask for it";
      w := lanes[k].write;
      assert copy.ref.fp = writes[w].fp "data: a write judged against a copy of another fingerprint";
      assert !lanes[k].check | copy.ref = lanes[k].stage_ref "data: a first write's copy is not its notice's";
      lanes[k].copy := copy.ref;
      lanes[k].phase := L_LOADED;
    end;
  end;
  -- Only the tail of a copy from before rst_n may find no lane.
  assert found | copy.old "a copy that no lane holds";
  copy_busy := false;
  undefine copy;
end;

-- VERDICTS
-- A copy of the right data may still mismatch (a corrupt copy), so both verdicts are drawn.
ruleset k: LaneId; match: boolean do
rule "final record"
  lanes[k].phase = L_LOADED & !final_blocked(k)
==>
var w: WriteId;
begin
  w := lanes[k].write;
  if lanes[k].check then
    assert lanes[k].copy.fmt = writes[w].notice_fmt "format: a first write's copy disagrees with its notice";
  end;
  if match then
    final_record(w, MATCH);
    writes[w].ack_addr := lanes[k].copy;
    free_lane_state(k);
  else
    final_record(w, MISMATCH);
    lanes[k].phase := L_READOUT;
  end;
end;
end;

ruleset k: LaneId do
rule "readout ends"
  lanes[k].phase = L_READOUT
==>
begin
  free_lane_state(k);
end;
end;

-- COMMIT ACKNOWLEDGE
-- Firmware acknowledges final records in any order. UNIQUE and MISMATCH chunks are stored anew,
-- in either format.
ruleset w: WriteId; fmt: Fmt do
rule "acknowledge"
  (writes[w].phase = W_RECORDED | writes[w].phase = W_STALE)
  & lane_of(w) = LANES
  & (writes[w].kind != MATCH | fmt = RAW)
==>
var e: WayId;
    address: Address;
    t: Tag;
    owner_ack: boolean;
    head: LaneId;
    first: boolean;
begin
  e := writes[w].way;
  t := tag_of(w);
  if writes[w].kind = MATCH then
    address := writes[w].ack_addr;
  else
    address.fp := writes[w].fp;
    address.fmt := fmt;
  end;

  -- stale: entry empty or tag unseen since rst_n
  if table[e].state = EMPTY then
    assert writes[w].phase = W_STALE "deadlock: a live write's entry retired before its acknowledge";
    finish(w);
    return;
  end;
  if !tag_seen[t] then
    assert writes[w].phase = W_STALE "deadlock: a live write's acknowledge dropped as stale";
    finish(w);
    return;
  end;
  assert writes[w].phase = W_RECORDED & table[e].fp = writes[w].fp
    "ownership: an acknowledge applied to an entry that its write never joined";

  owner_ack := table[e].state = OWNED & table[e].owner = t | table[e].state = OWNERLESS;
  assert table[e].count > 0 "ownership: count of writes not yet acknowledged below zero";
  table[e].count := table[e].count - 1;
  if owner_ack & !isundefined(table[e].head) then
    head := table[e].head;
    table[e].owner := tag_of(lanes[head].write);
    table[e].state := OWNED;
    undefine table[e].head;
    for k: LaneId do
      if lanes[k].phase = L_WAIT & lanes[k].way = e then
        lanes[k].phase := L_STAGED;
        lanes[k].stage_ref := address;
        send_stage(lanes[k].write, address);
      end;
    end;
  elsif table[e].count = 0 then
    retire(e);
  elsif owner_ack then
    table[e].state := OWNERLESS;
  end;

  finish(w);
end;
end;

-- MAIN RESET
-- Everything in the main domain is cleared. Writes without a final record, or still in a lane, are sent
-- again under any free tag, and copies not yet started for them are dropped; a copy on the stream is drained.
rule "rst_n"
  reset_allowed & !reset_done
==>
begin
  for w: WriteId do
    switch writes[w].phase
    case W_NEW:
      writes[w].epoch := 1;
    case W_QUEUED, W_LANE:
      lose(w);
    case W_RECORDED:
      if lane_of(w) != LANES then
        lose(w);
      elsif STALE_ACKS then
        writes[w].phase := W_STALE;
      else
        finish(w);
      end;
    else
    end;
  end;
  for e: WayId do
    retire(e);
  end;
  for k: LaneId do
    free_lane_state(k);
  end;
  undefine stages;
  stage_count := 0;
  if copy_busy then
    copy.old := true;
  end;
  for t: Tag do
    tag_seen[t] := false;
  end;
  reset_done := true;
end;

-- Stuck checking needs a move out of the final state.
rule "all done"
  all_done()
==>
begin
end;

-- PROPERTIES
invariant "ownership: one entry per fingerprint in flight"
  forall e: WayId do forall d: WayId do
    e = d | table[e].state = EMPTY | table[d].state = EMPTY | table[e].fp != table[d].fp
  end end;

invariant "ownership: an entry counts exactly its writes not yet acknowledged"
  forall e: WayId do
    table[e].state = EMPTY | table[e].count = counted(e)
  end;

invariant "ownership: every write in flight is counted by an entry of its fingerprint"
  forall w: WriteId do
    !live(w) | (table[writes[w].way].state != EMPTY & table[writes[w].way].fp = writes[w].fp)
  end;

invariant "ownership: an owned entry's owner is a released write of it, acknowledge not yet sent"
  forall e: WayId do
    table[e].state != OWNED
    | exists w: WriteId do
        live(w) & writes[w].tag = table[e].owner & writes[w].way = e & released(w)
      end
  end;

invariant "ownership: an ownerless entry keeps a released write whose acknowledge can release"
  forall e: WayId do
    table[e].state != OWNERLESS
    | exists w: WriteId do live(w) & writes[w].way = e & released(w) end
  end;

liveness "deadlock: every write gets its verdict and acknowledge, every lane and entry frees"
  all_done();
