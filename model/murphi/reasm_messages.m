-- Reassembly message model

const
  PORTS: 2;
  SLOTS: 3;
  FLOWS: 1;
  FRAMES: 3;
  FRAGS: 2;
  SEQ: 8;
  RING_DEPTH: 2;
  RELEASE_DEPTH: 1;

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  flow_t: 0..FLOWS-1;
  frame_t: 0..FRAMES-1;
  index_t: 0..FRAGS-1;
  seq_t: 0..SEQ-1;
  length_t: 0..FRAGS;
  closed_t: -1..FRAMES-1;

  fragment_t: record
    flow: flow_t;
    frame: frame_t;
    index: index_t;
    last: boolean;
  end;

  tag_state_t: enum { T_FREE, T_NEW, T_LIVE, T_PARKED, T_OUT, T_DEAD };
  end_t: enum { E_GOOD, E_POISON, E_ABORT };
  send_t: enum { S_WAIT, S_SENT, S_LOST };
  verdict_t: enum { V_DUPLICATE, V_CURRENT, V_PARK, V_RESYNC };

  -- slot tag, bank content and read mark
  tag_t: record
    state: tag_state_t;
    fresh: boolean;
    lost: boolean;
    fragment: fragment_t;
    seq: seq_t;
    head: boolean;
    ended: boolean;
    bad: boolean;
    ring_valid: boolean;
    ring: frame_t;
    data_valid: boolean;
    data: fragment_t;
    read: boolean;
  end;

  -- flow record as kept in the flow RAM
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
    ring: frame_t;
  end;

  -- write context of one port
  context_t: record
    active: boolean;
    admitted: boolean;
    slot: slot_t;
    fragment: fragment_t;
  end;

  ring_entry_t: record
    discard: boolean;
    slot: slot_t;
    ring: frame_t;
  end;

  release_entry_t: record
    error_record: boolean;
    slot: slot_t;
    flow: flow_t;
    ring: frame_t;
  end;

  -- what the DMA side has seen of a flow
  observer_t: record
    open: boolean;
    frame: frame_t;
    next: index_t;
    closed: closed_t;
    frames_done: 0..FRAMES;
  end;

var
  tag: array[slot_t] of tag_t;
  flow_record: array[flow_t] of record_t;
  context: array[port_t] of context_t;
  ring_queue: array[0..RING_DEPTH-1] of ring_entry_t;
  ring_count: 0..RING_DEPTH;
  release_queue: array[0..RELEASE_DEPTH-1] of release_entry_t;
  release_count: 0..RELEASE_DEPTH;
  started: array[flow_t] of 0..FRAMES;
  frame_length: array[flow_t] of array[frame_t] of length_t;
  sent: array[flow_t] of array[frame_t] of array[index_t] of send_t;
  fault_left: 0..1;
  lossy: boolean;
  lost: array[flow_t] of boolean;
  link_generation: boolean;
  observer: array[flow_t] of observer_t;

-- sequence helpers

function seq_of(frame: frame_t): seq_t;
begin
  -- frame 0 carries the highest number, so the sequence wraps inside the model
  return (frame + SEQ - 1) % SEQ;
end;

function distance(a: seq_t; b: seq_t): seq_t;
begin
  return (a + SEQ - b) % SEQ;
end;

function seq_plus_one(a: seq_t): seq_t;
begin
  return (a + 1) % SEQ;
end;

function any_bit(var bits: array[index_t] of boolean): boolean;
begin
  return exists i: index_t do bits[i] end;
end;

function record_idle(f: flow_t): boolean;
begin
  return !flow_record[f].synced
    | (flow_record[f].exp_index = 0
       & !any_bit(flow_record[f].current)
       & !any_bit(flow_record[f].next)
       & !flow_record[f].parked);
end;

function record_pending(f: flow_t): boolean;
begin
  return flow_record[f].synced & !record_idle(f);
end;

-- tag helpers

procedure free_tag(s: slot_t);
begin
  undefine tag[s];
  tag[s].state := T_FREE;
end;

procedure make_head(s: slot_t);
begin
  tag[s].head := true;
end;

-- successor within a frame, applied to live tags only
procedure search_successor(f: flow_t; seq: seq_t; index: index_t; ring: frame_t);
begin
  for s: slot_t do
    if tag[s].state = T_LIVE & tag[s].fragment.flow = f & tag[s].seq = seq & tag[s].fragment.index = index then
      make_head(s);
      tag[s].ring_valid := true;
      tag[s].ring := ring;
    endif;
  end;
end;

-- end of a frame: drop what is left of it, start the parked fragments again
procedure end_frame(f: flow_t; seq: seq_t);
begin
  for s: slot_t do
    if tag[s].state = T_LIVE & tag[s].fragment.flow = f & tag[s].seq = seq then
      tag[s].state := T_DEAD;
      tag[s].head := false;
      lossy := true;
    endif;
    if tag[s].state = T_PARKED & tag[s].fragment.flow = f then
      if tag[s].seq = seq_plus_one(seq) then
        tag[s].state := T_LIVE;
        tag[s].head := (tag[s].fragment.index = 0);
      else
        tag[s].state := T_NEW;
        tag[s].fresh := false;
      endif;
    endif;
  end;
end;

-- arrival of a fragment header on a port
procedure deliver(p: port_t; f: flow_t; frame: frame_t; i: index_t);
var found: boolean;
begin
  context[p].active := true;
  context[p].fragment.flow := f;
  context[p].fragment.frame := frame;
  context[p].fragment.index := i;
  context[p].fragment.last := (i = frame_length[f][frame] - 1);

  -- take the lowest free slot
  found := false;
  for s: slot_t do
    if !found & tag[s].state = T_FREE then
      found := true;
      context[p].admitted := true;
      context[p].slot := s;
      tag[s].state := T_NEW;
      tag[s].fresh := true;
      tag[s].lost := lost[f];
      tag[s].fragment := context[p].fragment;
      tag[s].seq := seq_of(frame);
      tag[s].head := false;
      tag[s].ended := false;
      tag[s].bad := false;
      tag[s].ring_valid := false;
      undefine tag[s].ring;
      tag[s].data_valid := false;
      undefine tag[s].data;
      tag[s].read := false;
    endif;
  end;
  if found then
    lost[f] := false;
  else
    context[p].admitted := false;
    lossy := true;
    lost[f] := true;
  endif;

  -- queue for the ring of an index-0 fragment
  if i = 0 then
    ring_queue[ring_count].discard := !found;
    if found then
      ring_queue[ring_count].slot := context[p].slot;
    endif;
    ring_queue[ring_count].ring := frame;
    ring_count := ring_count + 1;
  endif;
end;

-- payload into the slot of the port
procedure write_payload(p: port_t);
begin
  if context[p].admitted then
    tag[context[p].slot].data_valid := true;
    tag[context[p].slot].data := context[p].fragment;
  endif;
end;

-- end of a fragment on a port
procedure finish(p: port_t; kind: end_t);
var s: slot_t;
begin
  if context[p].admitted then
    s := context[p].slot;
    assert tag[s].state = T_NEW | tag[s].state = T_LIVE | tag[s].state = T_PARKED | tag[s].state = T_DEAD
      "end of a fragment in a slot the port does not own";
    assert tag[s].fragment = context[p].fragment "slot holds another fragment at its end";
    assert !tag[s].ended "second end of a fragment";
    tag[s].ended := true;
    if kind != E_GOOD & tag[s].state != T_DEAD then
      tag[s].bad := true;
      lossy := true;
    endif;
  endif;
  undefine context[p];
  context[p].active := false;
end;

-- start access
procedure start_access(s: slot_t);
var f: flow_t;
    seq: seq_t;
    i: index_t;
    d: seq_t;
    n: seq_t;
    verdict: verdict_t;
begin
  f := tag[s].fragment.flow;
  seq := tag[s].seq;
  i := tag[s].fragment.index;
  alias r: flow_record[f] do

    -- a fresh start after a header of its flow found no slot stops an open record
    if tag[s].fresh & tag[s].lost & record_pending(f) then
      r.overrun := true;
    endif;

    -- A long discard run since the record opened could hold a run past the window to
    -- any start, so every fresh start of the open record is refused. A fresh start that
    -- finds the record idle keeps the count.
    if tag[s].fresh & record_pending(f) & r.generation != link_generation then
      r.overrun := true;
    endif;
    if tag[s].fresh & !record_pending(f) then
      r.generation := link_generation;
    endif;

    -- classify against the sequence window
    if i = FRAGS - 1 & !tag[s].fragment.last then
      verdict := V_DUPLICATE;
    elsif !r.synced then
      verdict := V_RESYNC;
    else
      d := distance(seq, r.exp_seq);
      n := distance(seq, r.newest);
      if tag[s].fresh & r.overrun then
        verdict := V_DUPLICATE;
      elsif d = 0 then
        verdict := V_CURRENT;
      elsif d < SEQ / 2 then
        verdict := V_PARK;
        if d = 1 & r.next[i] then
          verdict := V_DUPLICATE;
        endif;
      else
        verdict := V_DUPLICATE;
        -- 1 to 3 frames past the newest frame, so the sender has run past the window
        if n != 0 & n < SEQ / 2 then
          r.overrun := true;
        endif;
      endif;
    endif;
    if verdict = V_CURRENT & (i < r.exp_index | r.current[i]) then
      verdict := V_DUPLICATE;
    endif;

    -- update the record and the tag
    tag[s].fresh := false;
    tag[s].lost := false;
    switch verdict
    case V_DUPLICATE:
      tag[s].state := T_DEAD;
    case V_RESYNC:
      r.synced := true;
      r.exp_seq := seq;
      r.newest := seq;
      r.overrun := false;
      r.exp_index := 0;
      for k: index_t do
        r.current[k] := (k = i);
      end;
      r.parked := false;
      undefine r.ring;
      tag[s].state := T_LIVE;
      tag[s].head := (i = 0);
    case V_CURRENT:
      r.current[i] := true;
      if n != 0 & n <= SEQ / 2 then
        r.newest := seq;
      endif;
      tag[s].state := T_LIVE;
      if i = r.exp_index then
        make_head(s);
        if i != 0 then
          tag[s].ring_valid := true;
          tag[s].ring := r.ring;
        endif;
      endif;
    case V_PARK:
      if n != 0 & n <= SEQ / 2 then
        r.newest := seq;
      endif;
      if distance(seq, r.exp_seq) = 1 then
        r.next[i] := true;
      else
        r.parked := true;
      endif;
      tag[s].state := T_PARKED;
    endswitch;
  end;
end;

-- closing access of a dropped fragment
procedure drop_access(s: slot_t);
var f: flow_t;
    d: seq_t;
begin
  f := tag[s].fragment.flow;
  alias r: flow_record[f] do
    d := distance(tag[s].seq, r.exp_seq);
    if d = 0 then
      r.current[tag[s].fragment.index] := false;
    endif;
  end;
  tag[s].state := T_DEAD;
  tag[s].head := false;
end;

-- closing access of a released fragment
procedure release_access(s: slot_t);
var f: flow_t;
    seq: seq_t;
    i: index_t;
begin
  f := tag[s].fragment.flow;
  seq := tag[s].seq;
  i := tag[s].fragment.index;
  alias r: flow_record[f] do
    assert r.synced & r.exp_seq = seq & r.exp_index = i "released fragment is not the expected one";
    assert r.current[i] "released fragment has no fragment bit";
    if tag[s].fragment.last then
      -- a frame end that leaves nothing parked ends an overrun
      if !any_bit(r.next) & !r.parked then
        r.overrun := false;
      endif;
      r.exp_seq := seq_plus_one(seq);
      r.exp_index := 0;
      for k: index_t do
        r.current[k] := r.next[k];
        r.next[k] := false;
      end;
      r.parked := false;
      undefine r.ring;
    else
      r.exp_index := i + 1;
      r.current[i] := false;
      if i = 0 then
        r.ring := tag[s].ring;
      endif;
    endif;
  end;

  tag[s].state := T_OUT;
  tag[s].head := false;
  release_queue[release_count].error_record := false;
  release_queue[release_count].slot := s;
  release_queue[release_count].flow := f;
  release_queue[release_count].ring := tag[s].ring;
  release_count := release_count + 1;

  if tag[s].fragment.last then
    end_frame(f, seq);
  else
    search_successor(f, seq, i + 1, tag[s].ring);
  endif;
end;

-- ageing access that abandons the current frame
procedure abandon_access(f: flow_t);
var seq: seq_t;
begin
  alias r: flow_record[f] do
    seq := r.exp_seq;
    if r.exp_index != 0 then
      release_queue[release_count].error_record := true;
      release_queue[release_count].flow := f;
      release_queue[release_count].ring := r.ring;
      release_count := release_count + 1;
    endif;
    if !any_bit(r.next) & !r.parked then
      r.overrun := false;
    endif;
    r.exp_seq := seq_plus_one(seq);
    r.exp_index := 0;
    for k: index_t do
      r.current[k] := r.next[k];
      r.next[k] := false;
    end;
    r.parked := false;
    undefine r.ring;
  end;
  lossy := true;
  end_frame(f, seq);
end;

-- output side checks
procedure observe_fragment(s: slot_t; ring: frame_t);
var f: flow_t;
begin
  f := tag[s].fragment.flow;
  assert tag[s].state = T_OUT "released slot is not held for output";
  assert tag[s].data_valid & tag[s].data = tag[s].fragment "released data is not the fragment's";
  assert ring = tag[s].fragment.frame "fragment released on the ring of another frame";
  alias o: observer[f] do
    if o.open then
      assert tag[s].fragment.frame = o.frame & tag[s].fragment.index = o.next "fragment spliced into another frame or out of order";
    else
      assert tag[s].fragment.index = 0 & tag[s].fragment.frame > o.closed "frame starts without its first fragment or out of order";
    endif;
    if tag[s].fragment.last then
      o.open := false;
      o.closed := tag[s].fragment.frame;
      o.frames_done := o.frames_done + 1;
      undefine o.frame;
      undefine o.next;
    else
      o.open := true;
      o.frame := tag[s].fragment.frame;
      o.next := tag[s].fragment.index + 1;
    endif;
  end;
  tag[s].read := true;
end;

procedure observe_error(f: flow_t; ring: frame_t);
begin
  alias o: observer[f] do
    assert o.open "error record for a frame of which nothing went out";
    assert ring = o.frame "error record on the ring of another frame";
    o.open := false;
    o.closed := o.frame;
    undefine o.frame;
    undefine o.next;
  end;
end;

startstate
begin
  for s: slot_t do
    free_tag(s);
  end;
  for f: flow_t do
    flow_record[f].synced := false;
    flow_record[f].exp_seq := 0;
    flow_record[f].exp_index := 0;
    for k: index_t do
      flow_record[f].current[k] := false;
      flow_record[f].next[k] := false;
    end;
    flow_record[f].parked := false;
    undefine flow_record[f].newest;
    flow_record[f].overrun := false;
    flow_record[f].generation := false;
    undefine flow_record[f].ring;
    lost[f] := false;
    started[f] := 0;
    for frame: frame_t do
      frame_length[f][frame] := 0;
      for k: index_t do
        sent[f][frame][k] := S_WAIT;
      end;
    end;
    observer[f].open := false;
    observer[f].closed := -1;
    observer[f].frames_done := 0;
    undefine observer[f].frame;
    undefine observer[f].next;
  end;
  for p: port_t do
    undefine context[p];
    context[p].active := false;
  end;
  undefine ring_queue;
  ring_count := 0;
  undefine release_queue;
  release_count := 0;
  fault_left := 1;
  lossy := false;
  link_generation := false;
end;

-- Sender: frames in order, at most two of a flow in flight. The first frame
-- after the flow clear goes alone, because its first header sets the sequence.
function frame_complete(f: flow_t; frame: frame_t): boolean;
begin
  return forall k: index_t do k >= frame_length[f][frame] | sent[f][frame][k] != S_WAIT end;
end;

function may_start_frame(f: flow_t): boolean;
begin
  return started[f] < FRAMES
    & (started[f] = 0 | frame_complete(f, 0))
    & (started[f] < 2 | frame_complete(f, started[f] - 2));
end;

-- Headers are at least four cycles apart and a start access waits at most
-- two, so every start is taken before the next header.
function no_start_waiting(): boolean;
begin
  return forall s: slot_t do !(tag[s].state = T_NEW & tag[s].fresh) end;
end;

ruleset p: port_t; f: flow_t; n: 1..FRAGS; i: index_t do
  rule "first fragment of a new frame arrives"
    !context[p].active & no_start_waiting() & may_start_frame(f) & i < n
    & (i != 0 | ring_count < RING_DEPTH)
  ==>
  begin
    frame_length[f][started[f]] := n;
    sent[f][started[f]][i] := S_SENT;
    deliver(p, f, started[f], i);
    started[f] := started[f] + 1;
  end;
end;

ruleset p: port_t; f: flow_t; frame: frame_t; i: index_t do
  rule "fragment arrives"
    !context[p].active & no_start_waiting() & frame < started[f] & i < frame_length[f][frame]
    & sent[f][frame][i] = S_WAIT & (i != 0 | ring_count < RING_DEPTH)
  ==>
  begin
    sent[f][frame][i] := S_SENT;
    deliver(p, f, frame, i);
  end;

  rule "duplicate arrives"
    fault_left > 0 & !context[p].active & no_start_waiting() & frame < started[f]
    & started[f] <= frame + 2
    & i < frame_length[f][frame] & sent[f][frame][i] = S_SENT & (i != 0 | ring_count < RING_DEPTH)
  ==>
  begin
    fault_left := 0;
    deliver(p, f, frame, i);
  end;
end;

ruleset f: flow_t; frame: frame_t; i: index_t do
  rule "fragment lost"
    fault_left > 0 & frame < started[f] & i < frame_length[f][frame] & sent[f][frame][i] = S_WAIT
  ==>
  begin
    fault_left := 0;
    sent[f][frame][i] := S_LOST;
    lossy := true;
  end;
end;

ruleset f: flow_t; n: 1..FRAGS; i: index_t do
  rule "first fragment of a new frame lost"
    fault_left > 0 & may_start_frame(f) & i < n
  ==>
  begin
    fault_left := 0;
    frame_length[f][started[f]] := n;
    sent[f][started[f]][i] := S_LOST;
    started[f] := started[f] + 1;
    lossy := true;
  end;
end;

-- The ports discard enough fragments of other flows to hide a window of
-- frames. A fragment behind the newest frame may then be one of a later frame,
-- so the flows of the model may lose frames too.
rule "a long discard run on another flow"
  fault_left > 0
==>
begin
  fault_left := 0;
  link_generation := !link_generation;
  lossy := true;
end;

-- payload and end of a fragment
ruleset p: port_t do
  rule "last payload beat"
    context[p].active
  ==>
  begin
    write_payload(p);
    finish(p, E_GOOD);
  end;

  rule "poisoned last beat"
    fault_left > 0 & context[p].active & context[p].admitted
  ==>
  begin
    fault_left := 0;
    write_payload(p);
    finish(p, E_POISON);
  end;

  rule "abort beat"
    fault_left > 0 & context[p].active & context[p].admitted
  ==>
  begin
    fault_left := 0;
    finish(p, E_ABORT);
  end;
end;

-- ring lookup results, in order of index-0 headers
rule "ring arrives"
  ring_count > 0
==>
begin
  if !ring_queue[0].discard then
    alias t: tag[ring_queue[0].slot] do
      assert t.state != T_FREE "ring for a free slot";
      assert t.fragment.index = 0 & !t.ring_valid "ring for a slot that is not waiting for one";
      assert t.fragment.frame = ring_queue[0].ring "ring of another fragment";
      t.ring_valid := true;
      t.ring := ring_queue[0].ring;
    end;
  endif;
  for k: 0..RING_DEPTH-2 do
    ring_queue[k] := ring_queue[k + 1];
  end;
  undefine ring_queue[RING_DEPTH - 1];
  ring_count := ring_count - 1;
end;

-- flow accesses
ruleset s: slot_t do
  rule "start access"
    tag[s].state = T_NEW & (tag[s].fresh | no_start_waiting())
  ==>
  begin
    start_access(s);
  end;

  rule "drop access"
    tag[s].state = T_LIVE & tag[s].ended & tag[s].bad
  ==>
  begin
    drop_access(s);
  end;

  rule "release access"
    tag[s].state = T_LIVE & tag[s].ended & !tag[s].bad & tag[s].head & tag[s].ring_valid
    & release_count < RELEASE_DEPTH
  ==>
  begin
    release_access(s);
  end;

  rule "free dropped slot"
    tag[s].state = T_DEAD & tag[s].ended & (tag[s].fragment.index != 0 | tag[s].ring_valid)
  ==>
  begin
    free_tag(s);
  end;

end;

-- ageing at any time once the expected fragment is missing
ruleset f: flow_t do
  rule "ageing access"
    record_pending(f) & !flow_record[f].current[flow_record[f].exp_index]
    & (flow_record[f].exp_index = 0 | release_count < RELEASE_DEPTH)
  ==>
  begin
    abandon_access(f);
  end;
end;

-- output engine
rule "output takes a release"
  release_count > 0
==>
begin
  if release_queue[0].error_record then
    observe_error(release_queue[0].flow, release_queue[0].ring);
  else
    observe_fragment(release_queue[0].slot, release_queue[0].ring);
    free_tag(release_queue[0].slot);
  endif;
  for k: 0..RELEASE_DEPTH-1 do
    if k < RELEASE_DEPTH - 1 then
      release_queue[k] := release_queue[k + 1];
    endif;
  end;
  undefine release_queue[RELEASE_DEPTH - 1];
  release_count := release_count - 1;
end;

-- ownership
invariant "a slot has one writer"
  forall p: port_t do forall q: port_t do
    (p != q & context[p].active & context[q].active & context[p].admitted & context[q].admitted)
      -> context[p].slot != context[q].slot
  end end;

invariant "a written slot is held"
  forall p: port_t do
    (context[p].active & context[p].admitted)
      -> (tag[context[p].slot].state != T_FREE & tag[context[p].slot].state != T_OUT
          & tag[context[p].slot].fragment = context[p].fragment)
  end;

invariant "a queued ring belongs to a held slot"
  forall k: 0..RING_DEPTH-1 do
    (k < ring_count & !ring_queue[k].discard)
      -> (tag[ring_queue[k].slot].state != T_FREE & !tag[ring_queue[k].slot].ring_valid)
  end;

invariant "a queued release belongs to a held slot"
  forall k: 0..RELEASE_DEPTH-1 do
    (k < release_count & !release_queue[k].error_record)
      -> (tag[release_queue[k].slot].state = T_OUT & !tag[release_queue[k].slot].read)
  end;

-- flow record against the tags
invariant "fragment bits match live tags"
  forall f: flow_t do forall i: index_t do
    flow_record[f].synced ->
      (flow_record[f].current[i] =
         exists s: slot_t do tag[s].state = T_LIVE & tag[s].fragment.flow = f
           & tag[s].seq = flow_record[f].exp_seq & tag[s].fragment.index = i end)
  end end;

-- The sender keeps two frames in flight and copies only those, so the
-- newest frame stays in the window, and only a loss can make the flow overrun.
invariant "the newest frame is in the window and only a loss sets overrun"
  forall f: flow_t do
    flow_record[f].synced ->
      ((!flow_record[f].overrun | lossy)
       & (distance(flow_record[f].newest, flow_record[f].exp_seq) < SEQ / 2
          | distance(flow_record[f].newest, flow_record[f].exp_seq) = SEQ - 1))
  end;

invariant "every live tag is in the current frame"
  forall s: slot_t do
    tag[s].state = T_LIVE ->
      (flow_record[tag[s].fragment.flow].synced
       & tag[s].seq = flow_record[tag[s].fragment.flow].exp_seq)
  end;

invariant "a parked tag is known to its flow"
  forall s: slot_t do
    tag[s].state = T_PARKED ->
      (distance(tag[s].seq, flow_record[tag[s].fragment.flow].exp_seq) = 1
         ? flow_record[tag[s].fragment.flow].next[tag[s].fragment.index]
         : flow_record[tag[s].fragment.flow].parked)
  end;

invariant "next bits match parked tags of the next frame"
  forall f: flow_t do forall i: index_t do
    flow_record[f].synced ->
      (flow_record[f].next[i] =
         exists s: slot_t do tag[s].state = T_PARKED & tag[s].fragment.flow = f
           & distance(tag[s].seq, flow_record[f].exp_seq) = 1 & tag[s].fragment.index = i end)
  end end;

invariant "the expected fragment is the head"
  forall s: slot_t do
    tag[s].state = T_LIVE ->
      (tag[s].head =
        (tag[s].seq = flow_record[tag[s].fragment.flow].exp_seq
         & tag[s].fragment.index = flow_record[tag[s].fragment.flow].exp_index))
  end;

invariant "a head carries its ring unless it is first"
  forall s: slot_t do
    (tag[s].state = T_LIVE & tag[s].head & tag[s].fragment.index != 0) -> tag[s].ring_valid
  end;

-- nothing is lost on a clean link
invariant "a clean run delivers every frame"
  (!lossy & ring_count = 0 & release_count = 0
   & (forall f: flow_t do started[f] = FRAMES
        & forall frame: frame_t do frame_complete(f, frame) end end)
   & (forall p: port_t do !context[p].active end)
   & (forall s: slot_t do tag[s].state = T_FREE end))
  -> forall f: flow_t do observer[f].frames_done = FRAMES end;

-- The deadlock check counts a state with no move as an error, so the quiet
-- link at the end of a run is given one.
rule "link stays quiet"
  (forall s: slot_t do tag[s].state = T_FREE end)
  & ring_count = 0 & release_count = 0
  & (forall p: port_t do !context[p].active end)
  & (forall f: flow_t do started[f] = FRAMES & !record_pending(f)
       & forall frame: frame_t do frame_complete(f, frame) end end)
==>
begin
end;

-- no deadlock
liveness "every slot drains"
  (forall s: slot_t do tag[s].state = T_FREE end)
  & ring_count = 0 & release_count = 0
  & (forall p: port_t do !context[p].active end);

-- cases that must be reached
cover "a fragment two frames ahead is parked"
  exists s: slot_t do
    tag[s].state = T_PARKED
    & distance(tag[s].seq, flow_record[tag[s].fragment.flow].exp_seq) = 2
  end;

cover "a fragment with good beats is dropped"
  exists s: slot_t do tag[s].state = T_DEAD & !tag[s].bad end;

cover "ageing sends an error record"
  release_count > 0 & release_queue[0].error_record;

cover "a header finds no free slot"
  exists p: port_t do context[p].active & !context[p].admitted end;

cover "a parked fragment is started again"
  exists s: slot_t do tag[s].state = T_NEW & !tag[s].fresh end;

cover "a fresh start after a header that found no slot meets an open record"
  exists s: slot_t do
    tag[s].state = T_NEW & tag[s].fresh & tag[s].lost & record_pending(tag[s].fragment.flow)
  end;

cover "the overrun bit is set"
  exists f: flow_t do flow_record[f].overrun end;

cover "a fresh start behind the newest frame meets an open record after a long link loss"
  exists s: slot_t do
    tag[s].state = T_NEW & tag[s].fresh & record_pending(tag[s].fragment.flow)
    & flow_record[tag[s].fragment.flow].generation != link_generation
    & distance(tag[s].seq, flow_record[tag[s].fragment.flow].newest) >= SEQ / 2
  end;
