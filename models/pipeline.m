-- table pipelines, one rule firing per clock cycle

const
  FLOWS: 2;
  LINKS: 2;
  SLOTS: 2;
  VERSIONS: 4;
  BUCKET_VERSIONS: 2;
  SEQUENCES: 3;

  -- rules that the design depends on, each taken out in turn to find its counterexample
  RED_FORWARD: true;
  BYTE_LANES: true;
  PROFILE_WAIT: true;
  BUCKET_WAIT: true;
  WRITEBACK_LATE: true;
  IN_FLIGHT: true;
  QUEUE_SNOOP: true;
  AHEAD_COUNT: true;
  NEXT_FORWARD: true;

type
  flow_t: 0..FLOWS-1;
  link_t: 0..LINKS-1;
  slot_t: 0..SLOTS-1;
  version_t: 0..VERSIONS-1;
  bucket_version_t: 0..BUCKET_VERSIONS-1;
  sequence_t: 0..SEQUENCES-1;
  depth_t: 0..SLOTS;
  part_t: enum { METER, BUCKET, QUEUE };
  source_t: enum { FROM_READ, FROM_NEAR, FROM_FAR };

  word_t: record
    head: slot_t;
    tail: slot_t;
    depth: depth_t;
  end;

  handle_t: record
    link: link_t;
    sequence: sequence_t;
  end;

  enqueue_t: record
    valid: boolean;
    flow: flow_t;
    link: link_t;
    -- meter
    meter_version: version_t;
    meter_profile: 0..1;
    meter_bad: boolean;
    expected_profile: 0..1;
    stamp_source: source_t;
    level_source: source_t;
    early_version: version_t;
    level_version: version_t;
    red: boolean;
    -- link bucket
    limit: 0..1;
    limit_bad: boolean;
    expected_limit: 0..1;
    -- link queue
    queue: word_t;
    queue_bad: boolean;
    admitted: boolean;
    slot: slot_t;
    handle: handle_t;
  end;

  dequeue_t: record
    valid: boolean;
    link: link_t;
    bucket_version: bucket_version_t;
    bucket_bad: boolean;
    limit: 0..1;
    queue: word_t;
    queue_bad: boolean;
    head: slot_t;
    handle: handle_t;
    next: slot_t;
    next_known: boolean;
    store_bad: boolean;
    forwarded: boolean;
    forwarded_next: slot_t;
  end;

  request_t: record
    valid: boolean;
    index: 0..1;
  end;

var
  -- each table is checked from its own start state, so the parts add and do not multiply
  part: part_t;
  phase_a: boolean;
  hold: boolean;

  enq: array [1..9] of enqueue_t;
  deq: array [1..8] of dequeue_t;

  -- flow meter table
  fm_version: array [flow_t] of version_t;
  fm_profile: array [flow_t] of 0..1;
  fm_request: request_t;

  -- link bucket table
  lb_version: array [link_t] of bucket_version_t;
  lb_limit: array [link_t] of 0..1;
  lb_request: request_t;

  -- link queue table, descriptor store and free slots
  lq: array [link_t] of word_t;
  ds_handle: array [slot_t] of handle_t;
  ds_next: array [slot_t] of slot_t;
  free: array [slot_t] of boolean;
  free_seen: array [slot_t] of boolean;

  nonempty: array [link_t] of boolean;
  in_flight: array [link_t] of boolean;
  candidate: array [link_t] of boolean;

  -- reference: software's last writes, and the tables as if every request ran alone
  ref_profile: array [flow_t] of 0..1;
  ref_limit: array [link_t] of 0..1;
  ref_meter: array [flow_t] of version_t;
  ref_bucket: array [link_t] of bucket_version_t;
  ref_word: array [link_t] of word_t;
  ref_count: array [link_t] of depth_t;
  ref_next: array [slot_t] of slot_t;
  ref_admitted: array [link_t] of sequence_t;
  ref_sent: array [link_t] of sequence_t;

function next_version(v: version_t): version_t;
begin
  if v = VERSIONS-1 then return 0; else return v + 1; endif;
end;

function next_bucket_version(v: bucket_version_t): bucket_version_t;
begin
  if v = BUCKET_VERSIONS-1 then return 0; else return v + 1; endif;
end;

function next_sequence(v: sequence_t): sequence_t;
begin
  if v = SEQUENCES-1 then return 0; else return v + 1; endif;
end;

-- levels that a metered descriptor hands on: debited unless red
function output_version(e: enqueue_t): version_t;
begin
  if e.red then return e.level_version; else return next_version(e.level_version); endif;
end;

function taken_slots(): depth_t;
var n: depth_t;
begin
  n := 0;
  for s: slot_t do
    if !free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

function same_word(a: word_t; b: word_t): boolean;
begin
  if a.depth != b.depth then return false; endif;
  if a.depth = 0 then return true; endif;
  return a.head = b.head & a.tail = b.tail;
end;

procedure copy_word(var target: word_t; source: word_t);
begin
  target.depth := source.depth;
  if source.depth > 0 then
    target.head := source.head;
    target.tail := source.tail;
  else
    undefine target.head;
    undefine target.tail;
  endif;
end;

procedure clear_enqueue(var e: enqueue_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_dequeue(var d: dequeue_t);
begin
  undefine d;
  d.valid := false;
end;

ruleset start: part_t do
startstate
begin
  part := start;
  phase_a := true;
  hold := false;
  for i: 1..9 do clear_enqueue(enq[i]); endfor;
  for i: 1..8 do clear_dequeue(deq[i]); endfor;
  for f: flow_t do
    fm_version[f] := 0;
    fm_profile[f] := 0;
    ref_profile[f] := 0;
    ref_meter[f] := 0;
  endfor;
  undefine fm_request;
  fm_request.valid := false;
  undefine lb_request;
  lb_request.valid := false;
  for l: link_t do
    lb_version[l] := 0;
    lb_limit[l] := 0;
    ref_limit[l] := 0;
    ref_bucket[l] := 0;
    lq[l].depth := 0;
    undefine lq[l].head;
    undefine lq[l].tail;
    ref_word[l].depth := 0;
    undefine ref_word[l].head;
    undefine ref_word[l].tail;
    ref_count[l] := 0;
    nonempty[l] := false;
    in_flight[l] := false;
    candidate[l] := false;
    ref_admitted[l] := 0;
    ref_sent[l] := 0;
  endfor;
  -- the queue part runs link 0 with a depth limit of one and link 1 without one
  if start = QUEUE then
    lb_limit[0] := 1;
    ref_limit[0] := 1;
  endif;
  undefine ds_handle;
  undefine ds_next;
  undefine ref_next;
  for s: slot_t do
    free[s] := true;
    free_seen[s] := true;
  endfor;
end;
end;

-- One firing is one cycle. accept is a flow (meter part) or a link (other parts),
-- or none at 2. win is a link, or none at LINKS. request starts a configuration
-- write of that flow's profile or link's depth limit, or none at 2. red is the
-- meter's color of the descriptor in cycle 6.
ruleset accept: 0..2; win: 0..LINKS; request: 0..2; red: boolean do
rule "cycle"
  (phase_a | accept = 2 & win = LINKS)
  & (!hold | accept = 2)
  & (part != METER | win = LINKS)
  & (win = LINKS | candidate[win])
  & (part != QUEUE | request = 2)
  & (request = 2 | part = METER & !fm_request.valid | part = BUCKET & !lb_request.valid)
  & (part = METER & enq[6].valid | !red)
==>
var e: enqueue_t;
var d: dequeue_t;
var w: word_t;
var s: slot_t;
var found: boolean;
var fm_write: boolean;
var fm_write_flow: flow_t;
var fm_config: boolean;
var lb_write: boolean;
var lb_write_link: link_t;
var lb_config: boolean;
var writeback: 5..6;
var lq_write: boolean;
var lq_write_link: link_t;
var lq_write_word: word_t;
var ds_descriptor: boolean;
var ds_pointer: boolean;
var ds_pointer_slot: slot_t;
var freed: boolean;
var freed_slot: slot_t;
var allocated: boolean;
var allocated_slot: slot_t;
var new_enq: enqueue_t;
var new_deq: dequeue_t;
var next_hold: boolean;
begin
  clear_enqueue(new_enq);
  clear_dequeue(new_deq);
  fm_write := false;
  fm_config := false;
  lb_write := false;
  lb_config := false;
  lq_write := false;
  ds_descriptor := false;
  ds_pointer := false;
  freed := false;
  allocated := false;
  next_hold := false;

  -- a profile write goes out in phase b unless it meets the read of its row
  if part = METER & !phase_a & fm_request.valid then
    if PROFILE_WAIT & enq[1].valid & enq[1].flow = fm_request.index then
      next_hold := true;
    else
      fm_write := true;
      fm_config := true;
      fm_write_flow := fm_request.index;
    endif;
  endif;
  if part = METER & phase_a & enq[6].valid & !red then
    fm_write := true;
    fm_write_flow := enq[6].flow;
  endif;

  -- a link write goes out in phase b unless it meets the enqueue read of its link
  if part = BUCKET & !phase_a & lb_request.valid then
    if BUCKET_WAIT & enq[1].valid & enq[1].link = lb_request.index then
      next_hold := true;
    else
      lb_write := true;
      lb_config := true;
      lb_write_link := lb_request.index;
    endif;
  endif;

  -- empty time written back in cycle 6, phase a, or in cycle 5 without the rule
  if WRITEBACK_LATE then
    writeback := 6;
  else
    writeback := 5;
  endif;
  if part = BUCKET & deq[writeback].valid then
    if lb_write then
      error "two writes on the bucket table's write port in one cycle";
    endif;
    lb_write := true;
    lb_write_link := deq[writeback].link;
  endif;

  -- queue word writes: enqueue in cycle 8, dequeue in cycle 3
  if part = QUEUE & phase_a & enq[8].valid & enq[8].admitted then
    e := enq[8];
    lq_write := true;
    lq_write_link := e.link;
    if e.queue.depth = 0 then
      lq_write_word.head := e.slot;
    else
      lq_write_word.head := e.queue.head;
      ds_pointer := true;
      ds_pointer_slot := e.queue.tail;
    endif;
    lq_write_word.tail := e.slot;
    lq_write_word.depth := e.queue.depth + 1;
    if !same_word(e.queue, ref_word[e.link]) then
      error "enqueue writes a queue word built on a stale one";
    endif;
    if ds_pointer then
      ref_next[e.queue.tail] := e.slot;
    endif;
  endif;
  if part = QUEUE & !phase_a & deq[3].valid then
    d := deq[3];
    if d.queue_bad then
      error "dequeue uses a queue word read while its row was written";
    endif;
    if !same_word(d.queue, ref_word[d.link]) then
      error "dequeue writes a queue word built on a stale one";
    endif;
    lq_write := true;
    lq_write_link := d.link;
    lq_write_word.depth := d.queue.depth - 1;
    if lq_write_word.depth = 0 then
      undefine lq_write_word.head;
      undefine lq_write_word.tail;
    else
      lq_write_word.tail := d.queue.tail;
      if d.forwarded then
        lq_write_word.head := d.forwarded_next;
      elsif d.next_known then
        lq_write_word.head := d.next;
      else
        error "dequeue follows a pointer that has not been written";
      endif;
      if lq_write_word.head != ref_next[d.head] then
        error "dequeue follows a stale pointer";
      endif;
    endif;
    freed := true;
    freed_slot := d.head;
  endif;
  if part = QUEUE & !phase_a & enq[7].valid & enq[7].admitted then
    ds_descriptor := true;
  endif;

  -- enqueue cycle 1: reads on the read ports
  if enq[1].valid then
    e := enq[1];
    if part = METER then
      e.meter_bad := fm_write & fm_write_flow = e.flow;
      if !e.meter_bad then
        e.meter_version := fm_version[e.flow];
        e.meter_profile := fm_profile[e.flow];
      endif;
      e.expected_profile := ref_profile[e.flow];
    elsif part = BUCKET then
      e.limit_bad := lb_write & lb_write_link = e.link;
      if !e.limit_bad then
        e.limit := lb_limit[e.link];
      endif;
      e.expected_limit := ref_limit[e.link];
    else
      e.queue_bad := lq_write & lq_write_link = e.link;
      if !e.queue_bad then copy_word(e.queue, lq[e.link]); endif;
    endif;
    enq[1] := e;
  endif;

  -- enqueue cycle 2: read data checked
  if part = METER & enq[2].valid then
    if enq[2].meter_bad then
      error "meter read used while its row was written";
    endif;
    if enq[2].meter_profile != enq[2].expected_profile then
      error "meter read returned a profile other than the last one written";
    endif;
  endif;
  if part = BUCKET & enq[2].valid then
    if enq[2].limit_bad then
      error "depth limit read used while its row was written";
    endif;
    if enq[2].limit != enq[2].expected_limit then
      error "depth limit other than the last one written";
    endif;
  endif;

  -- enqueue cycle 3: time from two or four ahead
  if part = METER & enq[3].valid then
    e := enq[3];
    if enq[5].valid & enq[5].flow = e.flow then
      e.stamp_source := FROM_NEAR;
    elsif enq[7].valid & enq[7].flow = e.flow then
      e.stamp_source := FROM_FAR;
    else
      e.stamp_source := FROM_READ;
    endif;
    enq[3] := e;
  endif;

  -- enqueue cycle 5: levels from two or four ahead
  if part = METER & enq[5].valid then
    e := enq[5];
    if enq[7].valid & enq[7].flow = e.flow & (RED_FORWARD | !enq[7].red) then
      e.level_source := FROM_NEAR;
      e.level_version := output_version(enq[7]);
    elsif enq[9].valid & enq[9].flow = e.flow & (RED_FORWARD | !enq[9].red) then
      e.level_source := FROM_FAR;
      e.level_version := output_version(enq[9]);
    else
      e.level_source := FROM_READ;
      e.level_version := e.meter_version;
    endif;
    if e.level_source != e.stamp_source then
      error "meter time and levels come from different descriptors";
    endif;
    if e.level_version != ref_meter[e.flow] then
      error "meter levels are not those left by the previous descriptor of the flow";
    endif;
    undefine e.meter_version;
    undefine e.meter_bad;
    undefine e.meter_profile;
    undefine e.stamp_source;
    undefine e.level_source;
    enq[5] := e;
  endif;

  -- enqueue cycle 6: color, admission and free slot
  if enq[6].valid then
    e := enq[6];
    e.red := red;
    if part = METER & !red then
      ref_meter[e.flow] := next_version(e.level_version);
    endif;
    if part = QUEUE then
      -- the descriptor two ahead writes its queue word in this cycle
      w := e.queue;
      if AHEAD_COUNT & enq[8].valid & enq[8].admitted & enq[8].link = e.link then
        w.depth := w.depth + 1;
      endif;
      if w.depth != ref_count[e.link] then
        error "admission sees a depth other than the descriptors admitted and not yet sent";
      endif;
      found := false;
      for i: slot_t do
        if !found & free_seen[i] then
          s := i;
          found := true;
        endif;
      endfor;
      e.admitted := !(lb_limit[e.link] = 1 & w.depth >= 1) & found;
      if e.admitted then
        if !free[s] then
          error "slot allocated twice";
        endif;
        allocated := true;
        allocated_slot := s;
        e.slot := s;
        e.handle.link := e.link;
        e.handle.sequence := ref_admitted[e.link];
        ref_admitted[e.link] := next_sequence(ref_admitted[e.link]);
        ref_count[e.link] := ref_count[e.link] + 1;
      endif;
    endif;
    undefine e.limit;
    undefine e.limit_bad;
    undefine e.expected_limit;
    enq[6] := e;
  endif;

  -- dequeue cycle 0: reads of the won link
  if phase_a & win < LINKS then
    new_deq.valid := true;
    new_deq.link := win;
    if part = BUCKET then
      new_deq.bucket_bad := lb_write & lb_write_link = win;
      if !new_deq.bucket_bad then
        new_deq.bucket_version := lb_version[win];
        new_deq.limit := lb_limit[win];
      endif;
    elsif part = QUEUE then
      new_deq.queue_bad := lq_write & lq_write_link = win;
      if !new_deq.queue_bad then copy_word(new_deq.queue, lq[win]); endif;
    endif;
    in_flight[win] := true;
  endif;

  -- dequeue cycle 1: bucket word checked, or head read from the store
  if part = BUCKET & deq[1].valid then
    if deq[1].bucket_bad then
      error "dequeue uses a bucket word read while its row was written";
    endif;
    if deq[1].bucket_version != ref_bucket[deq[1].link] then
      error "dequeue reads a bucket word before the last write-back landed";
    endif;
    if deq[1].limit != ref_limit[deq[1].link] then
      error "dequeue reads a link setting other than the last one written";
    endif;
    undefine deq[1].bucket_bad;
  endif;
  if part = QUEUE & deq[1].valid then
    d := deq[1];
    if d.queue_bad then
      error "dequeue uses a queue word read while its row was written";
    endif;
    if d.queue.depth = 0 then
      error "dequeue of an empty link";
    endif;
    d.head := d.queue.head;
    d.store_bad := ds_descriptor & enq[7].slot = d.head;
    if !d.store_bad then
      if isundefined(ds_handle[d.head].sequence) then
        error "dequeue reads a slot that has not been written";
      endif;
      d.handle := ds_handle[d.head];
      d.next_known := !isundefined(ds_next[d.head]);
      if d.next_known then d.next := ds_next[d.head]; endif;
    endif;
    d.forwarded := false;
    deq[1] := d;
  endif;

  -- dequeue cycle 2: descriptor checked, pointer written in this cycle forwarded
  if part = QUEUE & deq[2].valid then
    d := deq[2];
    if d.store_bad then
      error "dequeue uses a store word read while its row was written";
    endif;
    if d.handle.link != d.link | d.handle.sequence != ref_sent[d.link] then
      error "descriptor sent out of order, twice or from another link";
    endif;
    if NEXT_FORWARD & ds_pointer & ds_pointer_slot = d.head then
      d.forwarded := true;
      d.forwarded_next := enq[8].slot;
    endif;
    undefine d.handle;
    deq[2] := d;
  endif;

  -- dequeue cycle 3: queue word written, slot freed
  if part = QUEUE & deq[3].valid then
    ref_sent[deq[3].link] := next_sequence(ref_sent[deq[3].link]);
    ref_count[deq[3].link] := ref_count[deq[3].link] - 1;
    undefine ref_next[deq[3].head];
  endif;

  -- bucket write-back of the state bytes
  if part = BUCKET & deq[writeback].valid then
    ref_bucket[deq[writeback].link] := next_bucket_version(ref_bucket[deq[writeback].link]);
  endif;

  -- writes land at the end of the cycle
  if fm_write then
    if fm_config then
      fm_profile[fm_write_flow] := 1 - fm_profile[fm_write_flow];
      ref_profile[fm_write_flow] := fm_profile[fm_write_flow];
      undefine fm_request;
      fm_request.valid := false;
    else
      fm_version[fm_write_flow] := next_version(enq[6].level_version);
      if !BYTE_LANES then
        fm_profile[fm_write_flow] := enq[6].expected_profile;
      endif;
    endif;
  endif;
  if lb_write then
    if lb_config then
      lb_limit[lb_write_link] := 1 - lb_limit[lb_write_link];
      ref_limit[lb_write_link] := lb_limit[lb_write_link];
      undefine lb_request;
      lb_request.valid := false;
    else
      lb_version[lb_write_link] := next_bucket_version(deq[writeback].bucket_version);
      if !BYTE_LANES then
        lb_limit[lb_write_link] := deq[writeback].limit;
      endif;
    endif;
  endif;
  if lq_write then
    copy_word(lq[lq_write_link], lq_write_word);
    copy_word(ref_word[lq_write_link], lq_write_word);
    nonempty[lq_write_link] := lq_write_word.depth != 0;
  endif;
  if ds_descriptor then
    if free[enq[7].slot] then
      error "descriptor write to a free slot";
    endif;
    ds_handle[enq[7].slot] := enq[7].handle;
    undefine ds_next[enq[7].slot];
    undefine enq[7].handle;
  endif;
  if ds_pointer then
    if free[ds_pointer_slot] then
      error "pointer write to a free slot";
    endif;
    ds_next[ds_pointer_slot] := enq[8].slot;
  endif;

  -- every queue word write is offered to the requests of its link in flight
  if lq_write then
    for i: 1..7 do
      if enq[i].valid & enq[i].link = lq_write_link & (QUEUE_SNOOP | i < 2) then
        copy_word(enq[i].queue, lq_write_word);
        enq[i].queue_bad := false;
      endif;
    endfor;
    if new_deq.valid & new_deq.link = lq_write_link then
      copy_word(new_deq.queue, lq_write_word);
      new_deq.queue_bad := false;
    endif;
    if deq[2].valid & deq[2].link = lq_write_link & QUEUE_SNOOP then
      copy_word(deq[2].queue, lq_write_word);
    endif;
  endif;

  -- free slots, and the registered copy that admission sees
  free_seen := free;
  if allocated then free[allocated_slot] := false; endif;
  if freed then
    free[freed_slot] := true;
    undefine ds_handle[freed_slot];
    undefine ds_next[freed_slot];
  endif;

  -- timer written in cycle 7 and compared in cycle 8, then searched
  for l: link_t do
    if deq[8].valid & deq[8].link = l then
      in_flight[l] := false;
    endif;
    candidate[l] := (nonempty[l] | part = BUCKET) & (!in_flight[l] | !IN_FLIGHT);
  endfor;

  -- configuration requests from the bus
  if request < 2 then
    if part = METER then
      fm_request.valid := true;
      fm_request.index := request;
    else
      lb_request.valid := true;
      lb_request.index := request;
    endif;
  endif;

  -- pipelines advance
  for i: 2..9 do
    enq[11 - i] := enq[10 - i];
  endfor;
  for i: 2..8 do
    deq[10 - i] := deq[9 - i];
  endfor;
  if accept < 2 then
    new_enq.valid := true;
    if part = METER then
      new_enq.flow := accept;
      new_enq.link := 0;
    else
      new_enq.flow := 0;
      new_enq.link := accept;
    endif;
  endif;
  enq[1] := new_enq;
  deq[1] := new_deq;
  for i: 1..9 do
    if !enq[i].valid then clear_enqueue(enq[i]); endif;
  endfor;
  for i: 1..8 do
    if !deq[i].valid then clear_dequeue(deq[i]); endif;
  endfor;
  if part = METER then
    undefine enq[7].expected_profile;
  else
    clear_enqueue(enq[9]);
    undefine enq[7].red;
  endif;
  hold := next_hold;
  phase_a := !phase_a;
end;
end;

invariant "configuration never undone by traffic"
  forall f: flow_t do fm_profile[f] = ref_profile[f] endforall
  & forall l: link_t do lb_limit[l] = ref_limit[l] endforall;

invariant "taken slots equal queued descriptors"
  part != QUEUE | taken_slots() = ref_count[0] + ref_count[1];

invariant "a backlogged link holds a descriptor"
  forall l: link_t do !nonempty[l] | ref_count[l] > 0 endforall;

-- no request waits for ever and no descriptor is left behind
liveness "every table can go idle"
  !fm_request.valid & !lb_request.valid & forall l: link_t do ref_count[l] = 0 endforall;

cover "meter levels from two ahead"
  part = METER & enq[7].valid & enq[5].valid & enq[5].flow = enq[7].flow;

cover "meter levels from four ahead past another flow"
  part = METER & enq[9].valid & enq[5].valid & enq[5].flow = enq[9].flow
  & enq[7].valid & enq[7].flow != enq[5].flow;

cover "meter levels from a red descriptor"
  part = METER & enq[7].valid & enq[7].red & enq[5].valid & enq[5].flow = enq[7].flow;

cover "profile write held back by a read of its flow"
  part = METER & hold;

cover "link write held back by a read of its link"
  part = BUCKET & hold;

cover "empty time written back beside the win of another link"
  part = BUCKET & deq[7].valid & deq[1].valid;

cover "enqueue and dequeue write one link in consecutive cycles"
  part = QUEUE & enq[8].valid & enq[8].admitted & deq[4].valid & deq[4].link = enq[8].link;

cover "dequeue takes the next pointer written in its cycle 2"
  part = QUEUE & deq[3].valid & deq[3].forwarded;

cover "pool full"
  part = QUEUE & enq[7].valid & !enq[7].admitted & enq[7].link = 1;
