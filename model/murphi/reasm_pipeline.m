-- Flow-state pipeline model

const
  SLOTS: 3;
  FLOWS: 2;
  FRAGS: 2;
  SEQ: 4;
  POOL: 4;
  RING_DEPTH: 2;
  -- cycles from one header to the next, and from a header to its last payload beat
  HEADER_GAP: 4;
  MIN_PAYLOAD: 3;
  -- cycles allowed to drain every slot once the link is quiet
  DRAIN_LIMIT: 48;

type
  slot_t: 0..SLOTS-1;
  flow_t: 0..FLOWS-1;
  index_t: 0..FRAGS-1;
  seq_t: 0..SEQ-1;
  ring_t: 0..2;
  port_t: 0..1;
  entry_t: 0..POOL-1;
  choice_t: 0..POOL;
  gap_t: 0..HEADER_GAP-1;
  age_t: 0..MIN_PAYLOAD;

  end_t: enum { E_NONE, E_GOOD, E_ABORT };
  kind_t: enum { K_START, K_DROP, K_RELEASE, K_AGE };
  verdict_t: enum { V_DUPLICATE, V_CURRENT, V_PARK, V_RESYNC };
  tag_state_t: enum { T_FREE, T_NEW, T_LIVE, T_PARKED, T_OUT, T_DEAD };

  record_t: record
    synced: boolean;
    exp_seq: seq_t;
    exp_index: index_t;
    current: array[index_t] of boolean;
    next: array[index_t] of boolean;
    parked: boolean;
    newest: seq_t;
    overrun: boolean;
    generation: boolean;
    ring: ring_t;
  end;

  tag_t: record
    state: tag_state_t;
    fresh: boolean;
    lost: boolean;
    entry: entry_t;
    head: boolean;
    ended: boolean;
    bad: boolean;
    ring_valid: boolean;
    ring: ring_t;
  end;

  -- access in the update stage
  access_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    flow: flow_t;
    entry: entry_t;
    expired: boolean;
    forward: boolean;
    fresh: boolean;
    lost: boolean;
  end;

  pick_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    flow: flow_t;
    expired: boolean;
    fresh: boolean;
  end;

  -- write-back register, written to the RAM in the cycle after the update
  writeback_t: record
    valid: boolean;
    flow: flow_t;
    data: record_t;
  end;

  -- tag command, applied in the cycle after the update
  command_t: record
    valid: boolean;
    kind: kind_t;
    slot: slot_t;
    flow: flow_t;
    seq: seq_t;
    index: index_t;
    last: boolean;
    verdict: verdict_t;
    head: boolean;
    ring: ring_t;
    stale: boolean;
    error_record: boolean;
  end;

  context_t: record
    active: boolean;
    admitted: boolean;
    slot: slot_t;
    entry: entry_t;
    age: age_t;
  end;

  ring_entry_t: record
    discard: boolean;
    slot: slot_t;
    ring: ring_t;
    fresh: boolean;
  end;

  release_entry_t: record
    error_record: boolean;
    slot: slot_t;
  end;

var
  ram: array[flow_t] of record_t;
  ram_out: record_t;
  reference: array[flow_t] of record_t;
  pick: pick_t;
  update: access_t;
  writeback: writeback_t;
  command: command_t;
  tag: array[slot_t] of tag_t;
  context: array[port_t] of context_t;
  ring_queue: array[0..RING_DEPTH-1] of ring_entry_t;
  ring_count: 0..RING_DEPTH;
  release: release_entry_t;
  release_full: boolean;
  sent: array[entry_t] of boolean;
  lost: array[flow_t] of boolean;
  gap: gap_t;
  abort_left: 0..1;
  link_generation: boolean;
  scan: flow_t;
  drain: 0..DRAIN_LIMIT;

-- Fragments offered: flow 0 sends a two-fragment frame and then a one-fragment
-- frame, flow 1 sends one one-fragment frame.
function entry_flow(e: entry_t): flow_t;
begin
  if e = 3 then return 1; else return 0; endif;
end;

function entry_seq(e: entry_t): seq_t;
begin
  if e = 2 then return 1; else return 0; endif;
end;

function entry_index(e: entry_t): index_t;
begin
  if e = 1 then return 1; else return 0; endif;
end;

function entry_last(e: entry_t): boolean;
begin
  return e != 0;
end;

function entry_ring(e: entry_t): ring_t;
begin
  if e = 2 then return 1; elsif e = 3 then return 2; else return 0; endif;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function record_idle(var r: record_t): boolean;
begin
  return !r.synced | (r.exp_index = 0 & !r.current[0] & !r.current[1] & !r.next[0] & !r.next[1] & !r.parked);
end;

function record_pending(var r: record_t): boolean;
begin
  return r.synced & !record_idle(r);
end;

-- record update of one access, shared by the pipeline and the reference
procedure update_record(var r: record_t; var c: command_t; kind: kind_t; slot: slot_t; e: entry_t;
                        f: flow_t; expired: boolean; tag_ring: ring_t; fresh: boolean;
                        tag_lost: boolean; generation: boolean);
var d: seq_t;
    n: seq_t;
    i: index_t;
    lost_open: boolean;
    link_open: boolean;
    window_clear: boolean;
begin
  c.valid := true;
  c.kind := kind;
  c.slot := slot;
  c.flow := f;
  c.seq := entry_seq(e);
  c.index := entry_index(e);
  c.last := entry_last(e);
  c.verdict := V_DUPLICATE;
  c.head := false;
  c.ring := 0;
  c.stale := false;
  c.error_record := false;
  i := entry_index(e);
  d := distance(entry_seq(e), r.exp_seq);
  n := distance(entry_seq(e), r.newest);
  lost_open := fresh & tag_lost & record_pending(r);
  -- a long link loss since the record opened could hold a run past the window to any
  -- start, so every fresh start of the open record is refused
  link_open := fresh & record_pending(r) & r.generation != generation;
  window_clear := !r.next[0] & !r.next[1] & !r.parked;

  switch kind
  case K_START:
    if lost_open | link_open then
      r.overrun := true;
    endif;
    if fresh & !record_pending(r) then
      r.generation := generation;
    endif;
    if i = FRAGS - 1 & !entry_last(e) then
      c.verdict := V_DUPLICATE;
    elsif !r.synced then
      c.verdict := V_RESYNC;
    elsif fresh & r.overrun then
      c.verdict := V_DUPLICATE;
    elsif d = 0 then
      c.verdict := V_CURRENT;
    elsif d < SEQ / 2 then
      c.verdict := V_PARK;
      if d = 1 & r.next[i] then
        c.verdict := V_DUPLICATE;
      endif;
    else
      c.verdict := V_DUPLICATE;
      if n != 0 & n < SEQ / 2 then
        r.overrun := true;
      endif;
    endif;
    if c.verdict = V_CURRENT & (i < r.exp_index | r.current[i]) then
      c.verdict := V_DUPLICATE;
    endif;
    switch c.verdict
    case V_RESYNC:
      r.synced := true;
      r.exp_seq := entry_seq(e);
      r.newest := entry_seq(e);
      r.overrun := false;
      r.exp_index := 0;
      for k: index_t do
        r.current[k] := (k = i);
      end;
      r.parked := false;
      r.ring := 0;
      c.head := (i = 0);
    case V_CURRENT:
      r.current[i] := true;
      if n != 0 & n <= SEQ / 2 then
        r.newest := entry_seq(e);
      endif;
      c.head := (i = r.exp_index);
      c.ring := r.ring;
    case V_PARK:
      if n != 0 & n <= SEQ / 2 then
        r.newest := entry_seq(e);
      endif;
      if d = 1 then
        r.next[i] := true;
      else
        r.parked := true;
      endif;
    else
    endswitch;

  case K_DROP:
    if d = 0 then
      r.current[i] := false;
    endif;

  case K_RELEASE:
    if entry_last(e) then
      r.exp_seq := (entry_seq(e) + 1) % SEQ;
      r.exp_index := 0;
      for k: index_t do
        r.current[k] := r.next[k];
        r.next[k] := false;
      end;
      r.parked := false;
      r.overrun := r.overrun & !window_clear;
      r.ring := 0;
    else
      r.exp_index := i + 1;
      r.current[i] := false;
      if i = 0 then
        r.ring := tag_ring;
      endif;
    endif;

  case K_AGE:
    c.seq := r.exp_seq;
    c.stale := expired & record_pending(r) & !r.current[r.exp_index];
    if c.stale then
      c.error_record := (r.exp_index != 0);
      c.ring := r.ring;
      r.exp_seq := (r.exp_seq + 1) % SEQ;
      r.exp_index := 0;
      for k: index_t do
        r.current[k] := r.next[k];
        r.next[k] := false;
      end;
      r.parked := false;
      r.overrun := r.overrun & !window_clear;
      r.ring := 0;
    endif;
  endswitch;
end;

-- Pick, one cycle ahead of the issue: the fresh start first, then the
-- lowest slot with any access to make, then ageing.
function busy(s: slot_t): boolean;
begin
  return (pick.valid & pick.kind != K_AGE & pick.slot = s)
       | (update.valid & update.kind != K_AGE & update.slot = s)
       | (command.valid & command.kind != K_AGE & command.slot = s);
end;

function release_room(): boolean;
begin
  return !release_full
    & !(pick.valid & (pick.kind = K_RELEASE | pick.kind = K_AGE))
    & !(update.valid & (update.kind = K_RELEASE | update.kind = K_AGE))
    & !(command.valid & (command.kind = K_RELEASE | command.kind = K_AGE));
end;

function start_ready(s: slot_t): boolean;
begin
  return tag[s].state = T_NEW;
end;

function drop_ready(s: slot_t): boolean;
begin
  return tag[s].state = T_LIVE & tag[s].ended & tag[s].bad;
end;

function release_ready(s: slot_t): boolean;
begin
  return tag[s].state = T_LIVE & tag[s].ended & !tag[s].bad & tag[s].head & tag[s].ring_valid;
end;

procedure choose(var a: pick_t; ageing: boolean; expired: boolean);
var found: boolean;
begin
  undefine a;
  a.valid := false;
  if update.valid then
    return;
  endif;
  found := false;
  for s: slot_t do
    if !found & tag[s].state = T_NEW & tag[s].fresh & !busy(s) then
      found := true;
      a.kind := K_START;
      a.slot := s;
      a.fresh := true;
    endif;
  end;
  for s: slot_t do
    if !found & !busy(s) & !(tag[s].state = T_NEW & tag[s].fresh) then
      if start_ready(s) then
        found := true;
        a.kind := K_START;
        a.slot := s;
      elsif drop_ready(s) then
        found := true;
        a.kind := K_DROP;
        a.slot := s;
      elsif release_ready(s) & release_room() then
        found := true;
        a.kind := K_RELEASE;
        a.slot := s;
      endif;
    endif;
  end;
  if found then
    a.valid := true;
    if a.kind != K_START | !tag[a.slot].fresh then
      a.fresh := false;
    endif;
  elsif ageing & release_room() then
    a.valid := true;
    a.kind := K_AGE;
    a.flow := scan;
    a.expired := expired;
  endif;
end;

-- The issue takes every pick. A drop whose fragment a sweep killed in the
-- cycle of the pick still goes and must change nothing; a start or a
-- release cannot lose its slot in between, which the assertions check.
procedure issue(var a: access_t);
begin
  undefine a;
  a.valid := false;
  if pick.valid then
    a.valid := true;
    a.kind := pick.kind;
    a.expired := false;
    a.fresh := false;
    a.lost := false;
    if pick.kind = K_AGE then
      a.flow := pick.flow;
      a.expired := pick.expired;
      a.slot := 0;
      a.entry := 0;
    else
      a.fresh := pick.fresh;
      a.lost := pick.fresh & tag[pick.slot].lost;
      assert pick.kind != K_START | start_ready(pick.slot) "a picked start lost its slot before the issue";
      assert pick.kind != K_RELEASE | release_ready(pick.slot) "a picked release lost its slot before the issue";
      a.slot := pick.slot;
      a.entry := tag[pick.slot].entry;
      a.flow := entry_flow(a.entry);
    endif;
  endif;

  -- compare with the access now in the update stage, which writes back next
  if a.valid then
    a.forward := update.valid & update.flow = a.flow;
  endif;
end;

startstate
begin
  for f: flow_t do
    ram[f].synced := false;
    ram[f].exp_seq := 0;
    ram[f].exp_index := 0;
    for k: index_t do
      ram[f].current[k] := false;
      ram[f].next[k] := false;
    end;
    ram[f].parked := false;
    ram[f].newest := 0;
    ram[f].overrun := false;
    ram[f].generation := false;
    ram[f].ring := 0;
    reference[f] := ram[f];
    lost[f] := false;
  end;
  undefine ram_out;
  undefine pick;
  pick.valid := false;
  undefine update;
  update.valid := false;
  undefine writeback;
  writeback.valid := false;
  undefine command;
  command.valid := false;
  for s: slot_t do
    undefine tag[s];
    tag[s].state := T_FREE;
  end;
  for p: port_t do
    undefine context[p];
    context[p].active := false;
  end;
  undefine ring_queue;
  ring_count := 0;
  undefine release;
  release_full := false;
  for e: entry_t do
    sent[e] := false;
  end;
  gap := HEADER_GAP - 1;
  abort_left := 1;
  link_generation := false;
  scan := 0;
  drain := 0;
end;

function quiet(): boolean;
begin
  return (forall e: entry_t do sent[e] end) & !context[0].active & !context[1].active;
end;

function drained(): boolean;
begin
  return (forall s: slot_t do tag[s].state = T_FREE end)
    & ring_count = 0 & !release_full
    & (forall f: flow_t do !record_pending(reference[f]) end);
end;

-- Ageing takes idle issue cycles for the flows in turn, and the limit may
-- have passed at any time.
ruleset header: choice_t; end0: end_t; end1: end_t; ring_in: boolean; take: boolean;
        ageing: boolean; expired: boolean do
  rule "clock"
    -- headers at least four cycles apart, two fragments in flight at most
    (header = POOL | (!sent[header] & gap = HEADER_GAP - 1
       & (!context[0].active | !context[1].active)
       & (entry_index(header) != 0 | ring_count < RING_DEPTH)))
    & (end0 = E_NONE | (context[0].active & (end0 = E_ABORT | context[0].age = MIN_PAYLOAD)))
    & (end1 = E_NONE | (context[1].active & (end1 = E_ABORT | context[1].age = MIN_PAYLOAD)))
    & (abort_left = 1 | (end0 != E_ABORT & end1 != E_ABORT))
    & !(end0 = E_ABORT & end1 = E_ABORT)
    & (!ring_in | (ring_count > 0 & !ring_queue[0].fresh))
    & (!take | release_full)
    & (ageing | !expired)
    -- once the link is quiet the neighbours answer at once and every limit has passed
    & (!quiet() | ((ring_in = (ring_count > 0 & !ring_queue[0].fresh)) & take = release_full
                   & ageing & expired))
  ==>
  var next_pick: pick_t;
      next_update: access_t;
      next_writeback: writeback_t;
      next_command: command_t;
      next_ram_out: record_t;
      next_tag: array[slot_t] of tag_t;
      data: record_t;
      check: command_t;
      ends: array[port_t] of end_t;
      found: boolean;
      p: port_t;
      s: slot_t;
  begin
    ends[0] := end0;
    ends[1] := end1;
    next_tag := tag;
    undefine next_ram_out;

    -- pick, issue and the RAM port
    choose(next_pick, ageing, expired);
    if next_pick.valid & next_pick.kind = K_AGE then
      scan := (scan + 1) % FLOWS;
    endif;
    issue(next_update);
    assert !(writeback.valid & next_update.valid) "two RAM accesses in one cycle";
    if next_update.valid then
      next_ram_out := ram[next_update.flow];
    endif;
    if writeback.valid then
      ram[writeback.flow] := writeback.data;
    endif;

    -- update stage against the reference record
    undefine next_writeback;
    next_writeback.valid := false;
    undefine next_command;
    next_command.valid := false;
    if update.valid then
      if update.forward then
        data := writeback.data;
      else
        data := ram_out;
      endif;
      assert data = reference[update.flow] "update stage read a stale record";
      update_record(data, next_command, update.kind, update.slot, update.entry, update.flow,
                    update.expired, tag[update.slot].ring, update.fresh, update.lost, link_generation);
      update_record(reference[update.flow], check, update.kind, update.slot, update.entry,
                    update.flow, update.expired, tag[update.slot].ring, update.fresh, update.lost,
                    link_generation);
      next_writeback.valid := true;
      next_writeback.flow := update.flow;
      next_writeback.data := data;
    endif;

    -- tag command of the access updated in the cycle before
    if command.valid then
      switch command.kind
      case K_START:
        switch command.verdict
        case V_DUPLICATE:
          next_tag[command.slot].state := T_DEAD;
        case V_PARK:
          next_tag[command.slot].state := T_PARKED;
        else
          next_tag[command.slot].state := T_LIVE;
          next_tag[command.slot].head := command.head;
          if command.head & command.index != 0 then
            next_tag[command.slot].ring_valid := true;
            next_tag[command.slot].ring := command.ring;
          endif;
        endswitch;
        next_tag[command.slot].fresh := false;
        next_tag[command.slot].lost := false;
      case K_DROP:
        if tag[command.slot].state = T_LIVE then
          next_tag[command.slot].state := T_DEAD;
          next_tag[command.slot].head := false;
        endif;
      case K_RELEASE:
        assert tag[command.slot].state = T_LIVE & tag[command.slot].head "release of a fragment that is not the head";
        next_tag[command.slot].state := T_OUT;
        next_tag[command.slot].head := false;
        release.error_record := false;
        release.slot := command.slot;
        release_full := true;
      case K_AGE:
        if command.error_record then
          release.error_record := true;
          undefine release.slot;
          release_full := true;
        endif;
      endswitch;

      -- successor, leftovers of an ended frame, parked fragments
      for q: slot_t do
        if tag[q].state = T_LIVE & entry_flow(tag[q].entry) = command.flow
           & (command.kind = K_AGE | q != command.slot) then
          if command.kind = K_RELEASE & !command.last
             & entry_seq(tag[q].entry) = command.seq & entry_index(tag[q].entry) = command.index + 1 then
            next_tag[q].head := true;
            next_tag[q].ring_valid := true;
            next_tag[q].ring := tag[command.slot].ring;
          endif;
          if ((command.kind = K_RELEASE & command.last) | (command.kind = K_AGE & command.stale))
             & entry_seq(tag[q].entry) = command.seq then
            next_tag[q].state := T_DEAD;
            next_tag[q].head := false;
          endif;
        endif;
        if tag[q].state = T_PARKED & entry_flow(tag[q].entry) = command.flow
           & ((command.kind = K_RELEASE & command.last) | (command.kind = K_AGE & command.stale)) then
          if entry_seq(tag[q].entry) = (command.seq + 1) % SEQ then
            next_tag[q].state := T_LIVE;
            next_tag[q].head := (entry_index(tag[q].entry) = 0);
          else
            next_tag[q].state := T_NEW;
          endif;
        endif;
      end;
    endif;

    -- ends of fragments
    for p: port_t do
      if ends[p] != E_NONE then
        if context[p].admitted then
          s := context[p].slot;
          next_tag[s].ended := true;
          if ends[p] = E_ABORT then
            next_tag[s].bad := true;
          endif;
        endif;
        undefine context[p];
        context[p].active := false;
        -- The abort beat stands for a discard run long enough to hide a window of
        -- frames, so that the link loss count reaches the records.
        if ends[p] = E_ABORT then
          abort_left := 0;
          link_generation := !link_generation;
        endif;
      elsif context[p].active & context[p].age < MIN_PAYLOAD then
        context[p].age := context[p].age + 1;
      endif;
    end;

    -- ring lookup result
    if ring_in then
      if !ring_queue[0].discard then
        assert tag[ring_queue[0].slot].state != T_FREE "ring for a free slot";
        next_tag[ring_queue[0].slot].ring_valid := true;
        next_tag[ring_queue[0].slot].ring := ring_queue[0].ring;
      endif;
      ring_queue[0] := ring_queue[1];
      undefine ring_queue[1];
      ring_count := ring_count - 1;
    endif;
    for k: 0..RING_DEPTH-1 do
      if k < ring_count then
        ring_queue[k].fresh := false;
      endif;
    end;

    -- output takes the release and frees its slot
    if take then
      if !release.error_record then
        assert tag[release.slot].state = T_OUT "output frees a slot that is not released";
        undefine next_tag[release.slot];
        next_tag[release.slot].state := T_FREE;
      endif;
      undefine release;
      release_full := false;
    endif;

    -- free dropped slots
    for q: slot_t do
      if tag[q].state = T_DEAD & tag[q].ended & (entry_index(tag[q].entry) != 0 | tag[q].ring_valid)
         & next_tag[q].state = T_DEAD then
        undefine next_tag[q];
        next_tag[q].state := T_FREE;
      endif;
    end;

    -- header: lowest free slot, then a port
    if gap < HEADER_GAP - 1 then
      gap := gap + 1;
    endif;
    if header < POOL then
      sent[header] := true;
      gap := 0;
      if context[0].active then p := 1; else p := 0; endif;
      context[p].active := true;
      context[p].entry := header;
      context[p].age := 0;
      found := false;
      for q: slot_t do
        if !found & tag[q].state = T_FREE then
          found := true;
          context[p].admitted := true;
          context[p].slot := q;
          next_tag[q].state := T_NEW;
          next_tag[q].fresh := true;
          next_tag[q].lost := lost[entry_flow(header)];
          next_tag[q].entry := header;
          next_tag[q].head := false;
          next_tag[q].ended := false;
          next_tag[q].bad := false;
          next_tag[q].ring_valid := false;
          undefine next_tag[q].ring;
        endif;
      end;
      if found then
        lost[entry_flow(header)] := false;
      else
        context[p].admitted := false;
        lost[entry_flow(header)] := true;
      endif;
      if entry_index(header) = 0 then
        ring_queue[ring_count].discard := !found;
        if found then
          ring_queue[ring_count].slot := context[p].slot;
        endif;
        ring_queue[ring_count].ring := entry_ring(header);
        ring_queue[ring_count].fresh := true;
        ring_count := ring_count + 1;
      endif;
    endif;

    if quiet() & !drained() then
      assert drain < DRAIN_LIMIT "slots still held long after the link went quiet";
      drain := drain + 1;
    endif;

    -- registers
    tag := next_tag;
    pick := next_pick;
    update := next_update;
    writeback := next_writeback;
    command := next_command;
    ram_out := next_ram_out;
  end;
end;

invariant "RAM and write-back agree with the reference"
  forall f: flow_t do
    (writeback.valid & writeback.flow = f) | ram[f] = reference[f]
  end
  & (writeback.valid -> writeback.data = reference[writeback.flow]);

invariant "one fresh start waits at a time"
  forall s: slot_t do forall q: slot_t do
    (s != q & tag[s].state = T_NEW & tag[s].fresh & !busy(s))
      -> !(tag[q].state = T_NEW & tag[q].fresh & !busy(q))
  end end;

invariant "one head per flow"
  forall s: slot_t do forall q: slot_t do
    (s != q & tag[s].state = T_LIVE & tag[q].state = T_LIVE & tag[s].head & tag[q].head)
      -> entry_flow(tag[s].entry) != entry_flow(tag[q].entry)
  end end;

invariant "a released fragment was the expected one"
  !(update.valid & update.kind = K_RELEASE)
  | (reference[update.flow].synced
     & reference[update.flow].exp_seq = entry_seq(update.entry)
     & reference[update.flow].exp_index = entry_index(update.entry)
     & reference[update.flow].current[entry_index(update.entry)]);

-- cases of the design review, and the bypasses, must be reached
cover "fragment 1 starts first and is still open when fragment 0 is released"
  exists s: slot_t do exists q: slot_t do
    tag[s].state = T_LIVE & tag[s].entry = 1 & !tag[s].ended
    & tag[q].state = T_OUT & tag[q].entry = 0
  end end;

cover "fragment 1 reads the record after fragment 0 ended but before its ring"
  exists s: slot_t do
    tag[s].state != T_FREE & tag[s].entry = 0 & tag[s].ended & !tag[s].ring_valid
    & update.valid & update.kind = K_START & update.entry = 1
  end;

cover "an update takes the record from the write-back register"
  update.valid & update.forward;

cover "a parked fragment goes live at the end of its frame's predecessor"
  command.valid & command.kind = K_RELEASE & command.last
  & exists s: slot_t do tag[s].state = T_PARKED end;

cover "an ageing access sends an error record"
  release_full & release.error_record;

cover "a fresh start meets an open record after a link loss"
  update.valid & update.kind = K_START & update.fresh
  & record_pending(reference[update.flow])
  & reference[update.flow].generation != link_generation;
