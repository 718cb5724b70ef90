-- In-flight table pipeline of the dedup byte-verify engine, L0 to L4, one rule per clock cycle.

const
  WRITES: 3;
  LANES: 2;
  WAYS: 2;
  TAGS: 3;
  STALE_ACKS: true;                  -- acknowledges owed from before rst_n are sent after it, not dropped

type
  WriteId: 0..WRITES-1;
  LaneId: 0..LANES-1;
  WayId: 0..WAYS-1;
  Epoch: 0..1;
  Tag: scalarset(TAGS);
  Count: 0..WRITES;
  AckSlot: 0..2;
  Fp: enum { FP_A, FP_B };

  WritePhase: enum {
    W_NEW,                           -- notice not yet sent
    W_QUEUED,                        -- notice accepted, not routed
    W_LANE,                          -- holds a lane, final record not yet sent
    W_RECORDED,                      -- final record sent, acknowledge owed
    W_ACKING,                        -- acknowledge accepted at the port, not yet applied
    W_STALE,                         -- final record sent before rst_n, acknowledge owed
    W_DONE
  };

  Write: record
    fp: Fp;
    hit: boolean;
    epoch: Epoch;                    -- 1: sent again after rst_n
    tag: Tag;                        -- given before the notice is offered
    phase: WritePhase;
    way: WayId;
  end;

  EntryState: enum { EMPTY, OWNED, OWNERLESS };

  Meta: record                       -- meta word: owner, state, count, waiter head
    state: EntryState;
    owner: Tag;
    count: Count;
    head: LaneId;                    -- undefined: waiter list empty
  end;

  OpKind: enum { OP_NOTICE, OP_ACK };

  Op: record
    kind: OpKind;
    write: WriteId;                  -- notice: the write; acknowledge: the acknowledged write
    tag: Tag;
    way: WayId;                      -- acknowledge: the entry's way
    read: array [WayId] of Meta;     -- meta read at L1
    read_fp: array [WayId] of Fp;    -- fingerprint ways read at L1
  end;

  -- decision registered at the end of L3
  Decision: record
    route: boolean;
    alloc: boolean;
    lane: LaneId;
    stage: boolean;
    unique: boolean;
    waiter: boolean;
    way: WayId;
    ack: boolean;
    release: array [LaneId] of boolean;
    write: boolean;                  -- L4 write slot used
    fp_write: boolean;
    meta: Meta;
    read: Meta;                      -- what L1 read of the written way
  end;

  AckMsg: record
    write: WriteId;
    tag: Tag;
    way: WayId;
  end;

  LaneState: record
    busy: boolean;                   -- steering
    tag: Tag;
    write: WriteId;
    waiting: boolean;                -- table: waiter membership
    entry: WayId;
    final_pending: boolean;          -- records
    stage_pending: boolean;
    copy_asked: boolean;             -- STAGE record sent, so the copy can arrive
    verdict: boolean;                -- lane verdict offered
    match: boolean;
    reading: boolean;
    finish: boolean;                 -- one-cycle finish pulse
  end;

var
  writes: array [WriteId] of Write;
  fp_table: array [WayId] of Fp;     -- undefined until first written
  meta_table: array [WayId] of Meta;
  lanes: array [LaneId] of LaneState;
  older: array [LaneId] of array [LaneId] of boolean;   -- older[m][k]: lane m's write is older
  stage: array [1..3] of Op;         -- L1 to L3, undefined when empty
  stage_valid: array [1..4] of boolean;
  l4: Decision;                      -- L4, undefined when empty
  l4_ack: boolean;
  ntc_busy: boolean;
  ack_busy: boolean;
  lane_free_l3: array [LaneId] of boolean;
  clearing: boolean;
  unique_valid: boolean;
  unique_write: WriteId;
  acks: array [AckSlot] of AckMsg;   -- intake: main register then skid
  ack_count: AckSlot;
  tag_seen: array [Tag] of boolean;  -- carried by a notice that the table took since rst_n
  reset_allowed: boolean;
  reset_done: boolean;

-- HELPERS
function tag_of(w: WriteId): Tag;
begin
  return writes[w].tag;
end;

-- A tag is free again once its acknowledge has been accepted at the port, or once its write is lost
-- at rst_n.
function tag_busy(t: Tag): boolean;
begin
  return exists w: WriteId do
    writes[w].phase != W_DONE & writes[w].phase != W_ACKING & !isundefined(writes[w].tag)
    & writes[w].tag = t
  end;
end;

function next_new(): 0..WRITES;
begin
  for w: WriteId do
    if writes[w].phase = W_NEW then
      return w;
    end;
  end;
  return WRITES;
end;

function untagged(): boolean;
var w: 0..WRITES;
begin
  w := next_new();
  if w = WRITES then
    return false;
  end;
  return isundefined(writes[w].tag);
end;

procedure lose(w: WriteId);
begin
  writes[w].epoch := 1;
  writes[w].phase := W_NEW;
  undefine writes[w].tag;
  undefine writes[w].way;
end;

procedure finish(w: WriteId);
begin
  writes[w].phase := W_DONE;
  undefine writes[w].tag;
  undefine writes[w].way;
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

function in_lane(w: WriteId): boolean;
begin
  return exists k: LaneId do lanes[k].busy & lanes[k].write = w end;
end;

function live(w: WriteId): boolean;
begin
  return writes[w].phase = W_LANE | writes[w].phase = W_RECORDED | writes[w].phase = W_ACKING;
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

function waiting_lane(w: WriteId): boolean;
begin
  return exists k: LaneId do lanes[k].busy & lanes[k].write = w & lanes[k].waiting end;
end;

-- Final records of one fingerprint leave in arrival order, which is write order within an epoch.
procedure check_order(w: WriteId);
begin
  for v: WriteId do
    if v < w & writes[v].fp = writes[w].fp & writes[v].epoch = writes[w].epoch then
      assert writes[v].phase != W_NEW & writes[v].phase != W_QUEUED & writes[v].phase != W_LANE
        "order: a final record leaves ahead of an earlier write of its fingerprint";
    end;
  end;
end;

-- Age bits of a free lane have no effect, and a new write in the lane sets them afresh.
procedure clear_lane(k: LaneId);
begin
  undefine lanes[k];
  for j: LaneId do
    older[j][k] := false;
    older[k][j] := false;
  end;
  lanes[k].busy := false;
  lanes[k].waiting := false;
  lanes[k].final_pending := false;
  lanes[k].stage_pending := false;
  lanes[k].reading := false;
  lanes[k].finish := false;
  lanes[k].verdict := false;
end;

procedure clear_engine();
begin
  for e: WayId do
    undefine meta_table[e];
    meta_table[e].state := EMPTY;
    undefine fp_table[e];
  end;
  for k: LaneId do
    clear_lane(k);
    lane_free_l3[k] := false;
    for m: LaneId do
      older[m][k] := false;
    end;
  end;
  undefine stage;
  for s: 1..4 do
    stage_valid[s] := false;
  end;
  undefine l4;
  l4_ack := false;
  ntc_busy := false;
  ack_busy := false;
  unique_valid := false;
  undefine unique_write;
  undefine acks;
  ack_count := 0;
end;

function in_pipeline(kind: OpKind): 0..4;
var n: 0..4;
begin
  n := 0;
  for s: 1..3 do
    if stage_valid[s] then
      if stage[s].kind = kind then
        n := n + 1;
      end;
    end;
  end;
  if stage_valid[4] & (l4_ack = (kind = OP_ACK)) then
    n := n + 1;
  end;
  return n;
end;

function in_intake(w: WriteId): boolean;
begin
  for i: 0..1 do
    if i < ack_count then
      if acks[i].write = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_done(): boolean;
begin
  return (forall w: WriteId do writes[w].phase = W_DONE end)
       & (forall k: LaneId do !lanes[k].busy end)
       & (forall e: WayId do meta_table[e].state = EMPTY end)
       & !stage_valid[1] & !stage_valid[2] & !stage_valid[3] & !stage_valid[4] & !clearing;
end;

-- START
-- Write 0 has fingerprint A; the others A or B. Both are in the one set.
ruleset fps: 0..3; hits: 0..7; r: boolean do
startstate "writes"
begin
  for w: WriteId do
    undefine writes[w];
    writes[w].fp := (w > 0 & ((fps >> (w - 1)) & 1) = 1) ? FP_B : FP_A;
    writes[w].hit := ((hits >> w) & 1) = 1;
    writes[w].epoch := 0;
    writes[w].phase := W_NEW;
  end;
  clear_engine();
  for t: Tag do
    tag_seen[t] := false;
  end;
  clearing := false;
  reset_allowed := r;
  reset_done := false;
end;
end;

-- TAGS
-- Firmware gives the next notice any free tag, one used before included.
ruleset t: Tag do
rule "tag"
  untagged() & !tag_busy(t)
==>
begin
  writes[next_new()].tag := t;
end;
end;

-- CLOCK
-- One rule fires per cycle. Its parameters are what the neighbours do in that cycle: a notice
-- offered, an acknowledge offered, one lane event (a verdict, or the end of a readout), and whether
-- the record port has room.
ruleset offer_notice: boolean; offer_ack: 0..WRITES; event: 0..LANES; mismatch: boolean; room: boolean do
rule "clk"
  !all_done()
==>
var
  l4_write: boolean;
  slot_free: boolean;
  ack_first: boolean;
  ack_go: boolean;
  ntc_valid: boolean;
  ntc_go: boolean;
  issue: Op;
  issued: boolean;
  lane_free: array [LaneId] of boolean;
  decision: Decision;
  decided: boolean;
  op: Op;
  in_flight: boolean;
  match_way: WayId;
  has_way: boolean;
  empty_way: WayId;
  has_lane: boolean;
  free_lane: LaneId;
  need_lane: boolean;
  ntc_ok: boolean;
  way: WayId;
  m: Meta;
  owner_ack: boolean;
  release_all: boolean;
  count: 0..WRITES;
  final_ready: array [LaneId] of boolean;
  blocked: boolean;
  pick_unique: boolean;
  pick_stage: boolean;
  pick_final: boolean;
  stage_lane: LaneId;
  final_lane: LaneId;
  found: boolean;
  take: array [LaneId] of boolean;
  next_older: array [LaneId] of array [LaneId] of boolean;
  w: WriteId;
begin
  -- TABLE CLEAR
  if clearing then
    clearing := false;
    return;
  end;

  -- ISSUE AT L0
  l4_write := stage_valid[4] & l4.write;
  slot_free := !l4_write;
  ack_first := ack_count > 0 & !ack_busy;
  -- one set: a notice and an acknowledge in flight always share it
  ack_go := slot_free & ack_first & !ntc_busy;
  ntc_valid := exists v: WriteId do writes[v].phase = W_QUEUED end;
  ntc_go := slot_free & !ack_go & ntc_valid & !unique_valid & !ntc_busy & !ack_busy;
  issued := ack_go | ntc_go;
  undefine issue;
  if ack_go then
    issue.kind := OP_ACK;
    issue.write := acks[0].write;
    issue.tag := acks[0].tag;
    issue.way := acks[0].way;
  elsif ntc_go then
    issue.kind := OP_NOTICE;
    issue.write := oldest_queued();
    issue.tag := tag_of(issue.write);
  end;
  if issued then
    for e: WayId do
      issue.read[e] := meta_table[e];
      if !isundefined(fp_table[e]) then
        issue.read_fp[e] := fp_table[e];
      end;
    end;
  end;

  -- LANE FREE
  for k: LaneId do
    lane_free[k] := !lanes[k].busy | lanes[k].finish;
  end;

  -- DECISION AT L3
  decided := stage_valid[3];
  undefine decision;
  if decided then
    op := stage[3];
    for k: LaneId do
      decision.release[k] := false;
    end;
    decision.route := false;
    decision.alloc := false;
    decision.stage := false;
    decision.unique := false;
    decision.waiter := false;
    decision.ack := false;
    decision.fp_write := false;
    decision.write := false;
    if op.kind = OP_NOTICE then
      in_flight := false;
      has_way := false;
      for e: WayId do
        if op.read[e].state != EMPTY & !in_flight then
          if !isundefined(op.read_fp[e]) & op.read_fp[e] = writes[op.write].fp then
          in_flight := true;
          match_way := e;
          end;
        end;
        if op.read[e].state = EMPTY & !has_way then
          has_way := true;
          empty_way := e;
        end;
      end;
      has_lane := false;
      for k: LaneId do
        if lane_free_l3[k] & !has_lane then
          has_lane := true;
          free_lane := k;
        end;
      end;
      need_lane := in_flight | writes[op.write].hit;
      ntc_ok := (in_flight | has_way) & (!need_lane | has_lane);
      if ntc_ok then
        decision.route := true;
        decision.alloc := need_lane;
        if need_lane then decision.lane := free_lane; end;
        decision.stage := !in_flight & writes[op.write].hit;
        decision.unique := !in_flight & !writes[op.write].hit;
        decision.waiter := in_flight;
        decision.write := true;
        decision.fp_write := !in_flight;
        if in_flight then
          way := match_way;
          m := op.read[way];
          if isundefined(m.head) then
            m.head := free_lane;
          end;
          m.count := m.count + 1;
        else
          way := empty_way;
          undefine m;
          m.state := OWNED;
          m.owner := op.tag;
          m.count := 1;
        end;
        decision.way := way;
        decision.meta := m;
        decision.read := op.read[way];
      end;
    else
      decision.ack := true;
      way := op.way;
      decision.way := way;
      m := op.read[way];
      if m.state != EMPTY & tag_seen[op.tag] then
        owner_ack := m.state = OWNED & m.owner = op.tag | m.state = OWNERLESS;
        assert m.count > 0 "ownership: count of writes not yet acknowledged below zero";
        count := m.count - 1;
        release_all := owner_ack & !isundefined(m.head);
        if release_all then
          for k: LaneId do
            decision.release[k] := lanes[k].waiting & lanes[k].entry = way;
          end;
          m.owner := lanes[m.head].tag;
          m.state := OWNED;
          undefine m.head;
          m.count := count;
        elsif count = 0 then
          undefine m;
          m.state := EMPTY;
        elsif owner_ack then
          m.state := OWNERLESS;
          m.count := count;
        else
          m.count := count;
        end;
        decision.write := true;
        decision.meta := m;
        decision.read := op.read[way];
      end;
    end;
  end;

  -- RECORD ARBITER
  for k: LaneId do
    final_ready[k] := false;
    if lanes[k].final_pending then
      blocked := false;
      for j: LaneId do
        if j != k & lanes[j].final_pending & older[j][k] then
          if lanes[j].entry = lanes[k].entry then
            blocked := true;
          end;
        end;
      end;
      final_ready[k] := lanes[k].verdict & !blocked;
    end;
  end;
  pick_unique := unique_valid;
  pick_stage := !unique_valid & exists k: LaneId do lanes[k].stage_pending end;
  pick_final := !unique_valid & !pick_stage & exists k: LaneId do final_ready[k] end;
  found := false;
  for k: LaneId do
    if lanes[k].stage_pending & !found then
      found := true;
      stage_lane := k;
    end;
  end;
  found := false;
  for k: LaneId do
    if final_ready[k] & !found then
      found := true;
      final_lane := k;
    end;
  end;

  -- REGISTER UPDATES AT THE CLOCK EDGE
  if decided & decision.route then
    tag_seen[op.tag] := true;
  end;

  -- records granted
  for k: LaneId do
    lanes[k].finish := false;
  end;
  if room & pick_unique then
    check_order(unique_write);
    writes[unique_write].phase := W_RECORDED;
    unique_valid := false;
    undefine unique_write;
  elsif room & pick_stage then
    lanes[stage_lane].stage_pending := false;
    lanes[stage_lane].copy_asked := true;
  elsif room & pick_final then
    w := lanes[final_lane].write;
    check_order(w);
    writes[w].phase := W_RECORDED;
    lanes[final_lane].final_pending := false;
    lanes[final_lane].verdict := false;
    if lanes[final_lane].match then
      lanes[final_lane].finish := true;
    else
      lanes[final_lane].reading := true;
    end;
  end;

  -- lane events
  if event != LANES then
    if lanes[event].reading then
      lanes[event].reading := false;
      lanes[event].finish := true;
    elsif lanes[event].busy & lanes[event].copy_asked & lanes[event].final_pending & !lanes[event].verdict then
      lanes[event].verdict := true;
      lanes[event].match := !mismatch;
    end;
  end;

  -- lanes freed by the finish pulse of the last cycle
  for k: LaneId do
    if lane_free[k] & lanes[k].busy & !(stage_valid[4] & l4.alloc & l4.lane = k) then
      w := lanes[k].write;
      clear_lane(k);
      lanes[k].finish := false;
    end;
  end;

  -- L4 effects: table write, waiters, lanes, records
  if stage_valid[4] then
    if l4.write then
      assert meta_table[l4.way] = l4.read "stale read: an operation wrote state that a later one had already read";
      meta_table[l4.way] := l4.meta;
      if l4.fp_write then
        fp_table[l4.way] := writes[oldest_queued()].fp;
      end;
    end;
    if l4_ack then
      w := acks[0].write;
      if l4.write then
        assert writes[w].phase = W_ACKING "ownership: an acknowledge applied to an entry that its write never joined";
      else
        assert writes[w].phase = W_STALE "deadlock: a live write's acknowledge dropped as stale";
      end;
      finish(w);
      for i: 0..0 do
        acks[i] := acks[i + 1];
      end;
      undefine acks[1];
      ack_count := ack_count - 1;
      for k: LaneId do
        if l4.release[k] then
          lanes[k].waiting := false;
          lanes[k].stage_pending := true;
        end;
      end;
    else
      w := oldest_queued();
      if l4.route then
        writes[w].way := l4.way;
        if l4.alloc then
          for j: LaneId do
            older[j][l4.lane] := j != l4.lane & lanes[j].final_pending;
            older[l4.lane][j] := false;
          end;
          lanes[l4.lane].busy := true;
          lanes[l4.lane].tag := tag_of(w);
          lanes[l4.lane].write := w;
          lanes[l4.lane].waiting := l4.waiter;
          lanes[l4.lane].entry := l4.way;
          lanes[l4.lane].final_pending := true;
          lanes[l4.lane].stage_pending := l4.stage;
          lanes[l4.lane].copy_asked := false;
          lanes[l4.lane].verdict := false;
          lanes[l4.lane].reading := false;
          writes[w].phase := W_LANE;
        end;
        if l4.unique then
          unique_valid := true;
          unique_write := w;
          writes[w].phase := W_LANE;
        end;
      end;
    end;
  end;

  -- PIPELINE
  if stage_valid[4] then
    ntc_busy := ntc_busy & l4_ack;
    ack_busy := ack_busy & !l4_ack;
  end;
  if ntc_go then ntc_busy := true; end;
  if ack_go then ack_busy := true; end;
  stage_valid[4] := decided;
  l4 := decision;
  l4_ack := decided & stage[3].kind = OP_ACK;
  if !decided then undefine l4; l4_ack := false; end;
  stage[3] := stage[2];
  stage_valid[3] := stage_valid[2];
  stage[2] := stage[1];
  stage_valid[2] := stage_valid[1];
  if issued then
    stage[1] := issue;
  else
    undefine stage[1];
  end;
  stage_valid[1] := issued;
  for k: LaneId do
    lane_free_l3[k] := lane_free[k];
  end;

  -- PORTS
  if offer_notice & next_new() != WRITES then
    w := next_new();
    if !isundefined(writes[w].tag) then
      writes[w].phase := W_QUEUED;
    end;
  end;
  if offer_ack != WRITES & ack_count < 2 then
    w := offer_ack;
    if (writes[w].phase = W_RECORDED | writes[w].phase = W_STALE) & !in_lane(w) & !in_intake(w) then
      acks[ack_count].write := w;
      acks[ack_count].tag := tag_of(w);
      acks[ack_count].way := writes[w].way;
      ack_count := ack_count + 1;
      if writes[w].phase = W_RECORDED then
        writes[w].phase := W_ACKING;
      end;
    end;
  end;
end;
end;

-- MAIN RESET
-- rst_n takes effect at a clock edge. Writes without a final record, or still in a lane, are sent again
-- under any free tag, and the table is cleared before any port is ready again.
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
      if in_lane(w) then
        lose(w);
      elsif STALE_ACKS then
        writes[w].phase := W_STALE;
      else
        finish(w);
      end;
    case W_ACKING:
      finish(w);
    else
    end;
  end;
  clear_engine();
  for t: Tag do
    tag_seen[t] := false;
  end;
  clearing := true;
  reset_done := true;
end;

rule "all done"
  all_done()
==>
begin
end;

-- PROPERTIES
invariant "ownership: an entry counts exactly its writes not yet acknowledged"
  forall e: WayId do
    meta_table[e].state = EMPTY | meta_table[e].count = counted(e)
  end;

invariant "ownership: one entry per fingerprint in flight"
  forall e: WayId do forall d: WayId do
    e = d | meta_table[e].state = EMPTY | meta_table[d].state = EMPTY | fp_table[e] != fp_table[d]
  end end;

invariant "ownership: every write in flight is counted by an entry of its fingerprint"
  forall w: WriteId do
    !live(w) | (meta_table[writes[w].way].state != EMPTY & fp_table[writes[w].way] = writes[w].fp)
  end;

invariant "ownership: an owned entry's owner is a released write of it, acknowledge not yet applied"
  forall e: WayId do
    meta_table[e].state != OWNED
    | exists w: WriteId do
        live(w) & writes[w].tag = meta_table[e].owner & writes[w].way = e & !waiting_lane(w)
      end
  end;

invariant "ownership: an ownerless entry keeps a released write whose acknowledge can release"
  forall e: WayId do
    meta_table[e].state != OWNERLESS
    | exists w: WriteId do live(w) & writes[w].way = e & !waiting_lane(w) end
  end;

invariant "interlock: at most one notice and one acknowledge in L1 to L4"
  in_pipeline(OP_NOTICE) <= 1 & in_pipeline(OP_ACK) <= 1;

liveness "deadlock: every write gets its verdict and acknowledge, every lane and entry frees"
  all_done();
