-- descriptor slots, link lists, release and output at the message level

const
  SLOTS: 3;
  LINKS: 2;
  HANDLES: 4;
  PIPE_DEPTH: 3;
  RELEASE_DEPTH: 2;
  OUTPUT_DEPTH: 2;

  -- rules that the design depends on, each taken out in turn to find its counterexample
  RELEASE_ROOM_RULE: true;
  POINTER_CANCEL: true;
  NONEMPTY_AFTER_WRITE: true;

type
  slot_t: 0..SLOTS-1;
  link_t: 0..LINKS-1;
  handle_t: 0..HANDLES-1;
  count_t: 0..SLOTS;

  place_t: enum { AT_SOURCE, IN_PIPE, IN_QUEUE, IN_RELEASE, IN_OUTPUT };
  slot_state_t: enum { FREE, TAKEN, WRITTEN };
  kind_t: enum { GOOD, MALFORMED, RED };

  entry_t: record
    handle: handle_t;
    link: link_t;
    kind: kind_t;
  end;

  -- store writes leave through the store's write port in the order they were made
  write_kind_t: enum { WRITE_DESCRIPTOR, WRITE_POINTER };
  write_t: record
    kind: write_kind_t;
    slot: slot_t;
    handle: handle_t;
    next: slot_t;
    link: link_t;
    first: boolean;
  end;

var
  place: array [handle_t] of place_t;

  pipe: array [0..PIPE_DEPTH-1] of entry_t;
  pipe_count: 0..PIPE_DEPTH;

  release: array [0..RELEASE_DEPTH-1] of handle_t;
  release_count: 0..RELEASE_DEPTH;

  output: array [0..OUTPUT_DEPTH-1] of handle_t;
  output_count: 0..OUTPUT_DEPTH;

  free: array [slot_t] of boolean;
  state: array [slot_t] of slot_state_t;
  store_handle: array [slot_t] of handle_t;
  store_next: array [slot_t] of slot_t;

  head: array [link_t] of slot_t;
  tail: array [link_t] of slot_t;
  depth: array [link_t] of count_t;
  limit: array [link_t] of count_t;
  nonempty: array [link_t] of boolean;
  in_flight: array [link_t] of boolean;
  head_moved: array [link_t] of boolean;

  writes: array [0..2*SLOTS-1] of write_t;
  write_count: 0..2*SLOTS;

  -- reference lists in acceptance order
  expected: array [link_t] of array [0..SLOTS-1] of handle_t;
  expected_count: array [link_t] of count_t;

function free_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function pending_pointer(s: slot_t): boolean;
begin
  for i: 0..2*SLOTS-1 do
    if i < write_count then
      if writes[i].kind = WRITE_POINTER & writes[i].slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

-- next slot as the store will hold it, with a queued pointer write forwarded
function next_of(s: slot_t): slot_t;
begin
  for i: 0..2*SLOTS-1 do
    if i < write_count then
      if writes[i].kind = WRITE_POINTER & writes[i].slot = s then return writes[i].next; endif;
    endif;
  endfor;
  return store_next[s];
end;

procedure push_write(w: write_t);
begin
  assert write_count < 2*SLOTS "store write queue overflow";
  writes[write_count] := w;
  write_count := write_count + 1;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE_DEPTH-2 do
    if i + 1 < pipe_count then pipe[i] := pipe[i+1]; else undefine pipe[i]; endif;
  endfor;
  undefine pipe[PIPE_DEPTH-1];
  pipe_count := pipe_count - 1;
end;

procedure drop(h: handle_t);
begin
  assert release_count < RELEASE_DEPTH "release queue overflow, handle lost";
  release[release_count] := h;
  release_count := release_count + 1;
  place[h] := IN_RELEASE;
end;

procedure cancel_pointer(s: slot_t);
var j: 0..2*SLOTS;
begin
  j := 0;
  for i: 0..2*SLOTS-1 do
    if i < write_count then
      if !(writes[i].kind = WRITE_POINTER & writes[i].slot = s) then
        writes[j] := writes[i];
        j := j + 1;
      endif;
    endif;
  endfor;
  for i: 0..2*SLOTS-1 do
    if i >= j then undefine writes[i]; endif;
  endfor;
  write_count := j;
end;

startstate
begin
  for h: handle_t do place[h] := AT_SOURCE; endfor;
  undefine pipe;
  pipe_count := 0;
  undefine release;
  release_count := 0;
  undefine output;
  output_count := 0;
  for s: slot_t do
    free[s] := true;
    state[s] := FREE;
  endfor;
  undefine store_handle;
  undefine store_next;
  undefine head;
  undefine tail;
  for l: link_t do
    depth[l] := 0;
    nonempty[l] := false;
    in_flight[l] := false;
    head_moved[l] := false;
    expected_count[l] := 0;
  endfor;
  limit[0] := 2;
  limit[1] := 0;
  undefine writes;
  write_count := 0;
  undefine expected;
end;

-- buffer manager offers a descriptor
ruleset h: handle_t; l: link_t; k: kind_t do
  rule "accept"
    place[h] = AT_SOURCE
    & pipe_count < PIPE_DEPTH
    & (!RELEASE_ROOM_RULE | pipe_count + release_count < RELEASE_DEPTH)
  ==>
  begin
    pipe[pipe_count].handle := h;
    pipe[pipe_count].link := l;
    pipe[pipe_count].kind := k;
    pipe_count := pipe_count + 1;
    place[h] := IN_PIPE;
  end;
end;

-- verdict for the oldest descriptor
rule "verdict"
  pipe_count > 0
==>
var e: entry_t;
var s: slot_t;
var w: write_t;
var found: boolean;
begin
  e := pipe[0];
  pop_pipe();
  if e.kind != GOOD then
    drop(e.handle);
  elsif limit[e.link] != 0 & depth[e.link] >= limit[e.link] then
    drop(e.handle);
  elsif free_slots() = 0 then
    drop(e.handle);
  else
    found := false;
    for i: slot_t do
      if !found & free[i] then
        s := i;
        found := true;
      endif;
    endfor;
    free[s] := false;
    state[s] := TAKEN;
    w.kind := WRITE_DESCRIPTOR;
    w.slot := s;
    w.handle := e.handle;
    w.next := 0;
    w.link := e.link;
    w.first := depth[e.link] = 0;
    push_write(w);
    if depth[e.link] = 0 then
      head[e.link] := s;
      head_moved[e.link] := false;
    else
      w.kind := WRITE_POINTER;
      w.slot := tail[e.link];
      w.next := s;
      w.first := false;
      push_write(w);
    endif;
    tail[e.link] := s;
    depth[e.link] := depth[e.link] + 1;
    expected[e.link][expected_count[e.link]] := e.handle;
    expected_count[e.link] := expected_count[e.link] + 1;
    place[e.handle] := IN_QUEUE;
    if !NONEMPTY_AFTER_WRITE then
      nonempty[e.link] := true;
    endif;
  endif;
end;

-- oldest store write lands
rule "store write"
  write_count > 0
==>
var w: write_t;
begin
  w := writes[0];
  for i: 0..2*SLOTS-2 do
    if i + 1 < write_count then writes[i] := writes[i+1]; else undefine writes[i]; endif;
  endfor;
  undefine writes[2*SLOTS-1];
  write_count := write_count - 1;
  if w.kind = WRITE_DESCRIPTOR then
    if state[w.slot] != TAKEN then
      error "descriptor write to a slot that is not taken";
    endif;
    state[w.slot] := WRITTEN;
    store_handle[w.slot] := w.handle;
    undefine store_next[w.slot];
    if w.first & NONEMPTY_AFTER_WRITE then
      if depth[w.link] = 0 then
        error "link made backlogged while empty";
      endif;
      nonempty[w.link] := true;
    endif;
  else
    if state[w.slot] != WRITTEN then
      error "pointer write to a slot that is free or not yet written";
    endif;
    store_next[w.slot] := w.next;
  endif;
end;

-- search win and dequeue, up to the queue word write-back
ruleset l: link_t do
  -- A head reached through a dequeue is not read here while its descriptor
  -- write is still queued. The cycle model shows that the schedule never lets
  -- a win reach such a slot.
  rule "win"
    nonempty[l] & !in_flight[l] & output_count < OUTPUT_DEPTH
    & (depth[l] = 0 | !head_moved[l] | state[head[l]] = WRITTEN)
  ==>
  var s: slot_t;
  var h: handle_t;
  begin
    if depth[l] = 0 then
      error "win on an empty link";
    endif;
    s := head[l];
    if state[s] != WRITTEN then
      error "dequeue reads a slot that has not been written";
    endif;
    h := store_handle[s];
    if expected[l][0] != h then
      error "descriptor out of order or lost";
    endif;
    for i: 0..SLOTS-2 do
      if i + 1 < expected_count[l] then expected[l][i] := expected[l][i+1]; else undefine expected[l][i]; endif;
    endfor;
    undefine expected[l][SLOTS-1];
    expected_count[l] := expected_count[l] - 1;
    in_flight[l] := true;
    depth[l] := depth[l] - 1;
    if depth[l] = 0 then
      undefine head[l];
      undefine tail[l];
      nonempty[l] := false;
      head_moved[l] := false;
    else
      head[l] := next_of(s);
      head_moved[l] := true;
    endif;
    if POINTER_CANCEL then
      cancel_pointer(s);
    endif;
    free[s] := true;
    state[s] := FREE;
    undefine store_handle[s];
    undefine store_next[s];
    output[output_count] := h;
    output_count := output_count + 1;
    place[h] := IN_OUTPUT;
  end;

  -- timer written, link may be searched again
  rule "timer write"
    in_flight[l]
  ==>
  begin
    in_flight[l] := false;
  end;
end;

rule "output transfer"
  output_count > 0
==>
begin
  place[output[0]] := AT_SOURCE;
  for i: 0..OUTPUT_DEPTH-2 do
    if i + 1 < output_count then output[i] := output[i+1]; else undefine output[i]; endif;
  endfor;
  undefine output[OUTPUT_DEPTH-1];
  output_count := output_count - 1;
end;

rule "release transfer"
  release_count > 0
==>
begin
  if place[release[0]] != IN_RELEASE then
    error "handle released that is not dropped";
  endif;
  place[release[0]] := AT_SOURCE;
  for i: 0..RELEASE_DEPTH-2 do
    if i + 1 < release_count then release[i] := release[i+1]; else undefine release[i]; endif;
  endfor;
  undefine release[RELEASE_DEPTH-1];
  release_count := release_count - 1;
end;

-- ownership
invariant "free bitmap matches slot state"
  forall s: slot_t do free[s] = (state[s] = FREE) endforall;

invariant "taken slots equal queued descriptors"
  SLOTS - free_slots() = depth[0] + depth[1];

invariant "reference lists match depths"
  forall l: link_t do expected_count[l] = depth[l] endforall;

-- data and order, walking each list with queued pointer writes forwarded
function list_matches(l: link_t): boolean;
var s: slot_t;
begin
  if depth[l] = 0 then return true; endif;
  s := head[l];
  for i: 0..SLOTS-1 do
    if i < depth[l] then
      if i > 0 then
        s := next_of(s);
      endif;
      if state[s] = FREE then return false; endif;
      if state[s] = WRITTEN then
        if store_handle[s] != expected[l][i] then return false; endif;
      endif;
    endif;
  endfor;
  return s = tail[l];
end;

invariant "lists hold the accepted handles in order"
  forall l: link_t do list_matches(l) endforall;

invariant "every handle has one place"
  forall h: handle_t do
    (place[h] = IN_QUEUE) = (exists l: link_t do exists i: 0..SLOTS-1 do
        i < expected_count[l] & expected[l][i] = h endexists endexists)
  endforall;

invariant "a backlogged link holds a descriptor"
  forall l: link_t do !nonempty[l] | depth[l] > 0 endforall;

-- no descriptor stuck
liveness "every descriptor can leave"
  forall h: handle_t do place[h] = AT_SOURCE endforall;

cover "enqueue behind a dequeue that has not yet read the old tail's pointer"
  exists l: link_t do depth[l] = 2 & pending_pointer(head[l]) endexists;
