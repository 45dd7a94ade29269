const
  ENTRIES: 3;
  STREAMS: 2;
  BUDGET: 3;
  MAX_LEN: 3;
  MAX_REISSUES: 2;
  ERROR_BUDGET: 3;
  STALL_LIMIT: 1;

  -- rule switches, each false only in the runs that reproduce a case
  ONE_PLACE_STREAM_TABLE: true;
  CANCEL_YOUNGER: true;
  RETIRE_AT_DECODE: true;
  REWIND_SUCCESSOR: true;
  CLEAR_CANDIDATE_ON_CANCEL: true;
  REISSUE_AFTER_WRITE: true;

type
  entry_t: 0..ENTRIES-1;
  link_t: 0..ENTRIES;
  stream_t: 0..STREAMS-1;
  stream_link_t: 0..STREAMS;
  request_t: 0..BUDGET-1;
  request_count_t: 0..BUDGET;
  beat_t: 0..MAX_LEN-1;
  count_t: 0..MAX_LEN;
  length_t: 1..MAX_LEN;
  attempt_t: 0..MAX_REISSUES;

  tag_r: record
    request: request_t;
    attempt: attempt_t;
  end;

  entry_r: record
    valid: boolean;
    request: request_t;
    stream: stream_t;
    len: length_t;
    next: link_t;
    attempt: attempt_t;
    waiting: boolean;
    arrived: count_t;
    received: count_t;
    released: count_t;
  end;

  input_r: record
    valid: boolean;
    entry: entry_t;
    beat: beat_t;
    tag: tag_r;
  end;

  stage_r: record
    valid: boolean;
    cancel: boolean;
    entry: entry_t;
    stream: stream_t;
    request: request_t;
    beat: beat_t;
    last: boolean;
    slverr: boolean;
    data: tag_r;
  end;

  request_r: record
    entry: entry_t;
    stream: stream_t;
    len: length_t;
    attempt: attempt_t;
    delivered: count_t;
  end;

var
  entry: array [entry_t] of entry_r;
  rob: array [entry_t] of array [beat_t] of tag_r;
  head: array [stream_t] of link_t;
  tail: array [stream_t] of link_t;
  candidate: link_t;
  input: input_r;
  stage_a: stage_r;
  stage_c: stage_r;
  stage_d: stage_r;
  stage_o: stage_r;
  request: array [request_t] of request_r;
  requests_used: request_count_t;
  errors_used: 0..ERROR_BUDGET;
  stall: 0..STALL_LIMIT;

-- guards

function arrival_ok(a: link_t): boolean;
begin
  if a = ENTRIES then return true; endif;
  return entry[a].valid & entry[a].arrived < entry[a].len;
end;

function free_entry(): link_t;
begin
  for e: entry_t do
    if !entry[e].valid then return e; endif;
  end;
  return ENTRIES;
end;

function pickable(e: entry_t): boolean;
begin
  return entry[e].valid
         & head[entry[e].stream] = e
         & e != candidate
         & !entry[e].waiting
         & entry[e].released < entry[e].received;
end;

function pick_ok(p: link_t): boolean;
begin
  if p = ENTRIES then
    return !exists e: entry_t do pickable(e) end;
  endif;
  return pickable(p);
end;

-- output check

function oldest_open(s: stream_t): request_count_t;
begin
  for t: request_t do
    if t < requests_used then
      if request[t].stream = s & request[t].delivered < request[t].len then return t; endif;
    endif;
  end;
  return BUDGET;
end;

procedure deliver(beat: stage_r);
var t: request_t;
begin
  t := beat.request;
  assert oldest_open(beat.stream) = t "beat released out of stream order";
  assert request[t].delivered = beat.beat "beat released twice or lost";
  if !beat.slverr then
    assert beat.data.request = t & beat.data.attempt = request[t].attempt
      "released beat is not from the latest attempt";
  endif;
  request[t].delivered := request[t].delivered + 1;
end;

function ready_work(): boolean;
var t: request_count_t;
var e: entry_t;
begin
  for s: stream_t do
    t := oldest_open(s);
    if t != BUDGET then
      e := request[t].entry;
      if entry[e].valid & entry[e].request = t then
        if !entry[e].waiting & entry[e].released < entry[e].received then return true; endif;
      endif;
    endif;
  end;
  return false;
end;

procedure clear_stage(var stage: stage_r);
begin
  undefine stage;
  stage.valid := false;
end;

function same_stream(stage: stage_r; s: stream_t): boolean;
begin
  return stage.valid & !stage.cancel & stage.stream = s;
end;

startstate
begin
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
  end;
  undefine rob;
  for s: stream_t do
    head[s] := ENTRIES;
    tail[s] := ENTRIES;
  end;
  candidate := ENTRIES;
  undefine input;
  input.valid := false;
  clear_stage(stage_a);
  clear_stage(stage_c);
  clear_stage(stage_d);
  clear_stage(stage_o);
  undefine request;
  requests_used := 0;
  errors_used := 0;
  stall := 0;
end;

ruleset uncorrectable: boolean; arrive: link_t; allocation: 0..STREAMS*MAX_LEN; pick: link_t do
  rule "cycle"
    (!uncorrectable | stage_c.valid & !stage_c.cancel & errors_used < ERROR_BUDGET)
    & arrival_ok(arrive)
    & (allocation = 0 | requests_used < BUDGET & free_entry() != ENTRIES)
    & pick_ok(pick)
  ==>
  var fail: boolean;
  var fail_entry: entry_t;
  var fail_beat: beat_t;
  var fail_stream: stream_t;
  var retire: link_t;
  var launch: boolean;
  var launch_entry: entry_t;
  var launch_beat: beat_t;
  var next_a: stage_r;
  var next_c: stage_r;
  var next_d: stage_r;
  var next_input: input_r;
  var next_candidate: link_t;
  var released: array [entry_t] of count_t;
  var received_next: count_t;
  var new_entry: link_t;
  var successor: link_t;
  var x: entry_t;
  var alloc: stream_link_t;
  var len: length_t;
  begin
    alloc := STREAMS;
    len := 1;
    if allocation != 0 then
      alloc := (allocation - 1) / MAX_LEN;
      len := (allocation - 1) % MAX_LEN + 1;
    endif;

    -- a ready beat is launched within STALL_LIMIT cycles
    if ready_work() & !(candidate != ENTRIES & !entry[candidate].waiting & entry[candidate].released < entry[candidate].received) then
      assert stall < STALL_LIMIT "ready beat not launched";
      stall := stall + 1;
    else
      stall := 0;
    endif;

    -- rvalid at the master
    if stage_o.valid then deliver(stage_o); endif;

    -- decode and correct
    fail := false;
    retire := ENTRIES;
    clear_stage(next_d);
    if stage_c.valid & !stage_c.cancel then
      x := stage_c.entry;
      assert entry[x].valid & entry[x].request = stage_c.request "decoded beat of a retired entry";
      if uncorrectable then
        errors_used := errors_used + 1;
      endif;
      if uncorrectable & entry[x].attempt < MAX_REISSUES then
        fail := true;
        fail_entry := x;
        fail_beat := stage_c.beat;
        fail_stream := stage_c.stream;
      else
        next_d := stage_c;
        next_d.slverr := uncorrectable;
        cover uncorrectable "beat released SLVERR after two reissues";
        if stage_c.last & RETIRE_AT_DECODE then retire := x; endif;
      endif;
    endif;

    for e: entry_t do
      if entry[e].valid then released[e] := entry[e].released; else undefine released[e]; endif;
    end;

    -- launch from the candidate's own counter
    launch := false;
    if candidate != ENTRIES then
      assert entry[candidate].valid "candidate is a free entry";
      if !entry[candidate].waiting & entry[candidate].released < entry[candidate].received then
        launch := true;
        launch_entry := candidate;
        launch_beat := entry[candidate].released;
        cover entry[candidate].attempt > 0 & launch_beat > 0 "release resumes mid-burst after a reissue";
        released[candidate] := released[candidate] + 1;
        if launch_beat = entry[candidate].len - 1 & !RETIRE_AT_DECODE then retire := candidate; endif;
      endif;
    endif;
    clear_stage(next_a);
    if launch then
      next_a.valid := true;
      next_a.cancel := false;
      next_a.entry := launch_entry;
      next_a.stream := entry[launch_entry].stream;
      next_a.request := entry[launch_entry].request;
      next_a.beat := launch_beat;
      next_a.last := launch_beat = entry[launch_entry].len - 1;
      next_a.slverr := false;
    endif;

    -- reorder buffer read
    next_c := stage_a;
    if stage_a.valid then
      next_c.data := rob[stage_a.entry][stage_a.beat];
    endif;

    -- cancel younger beats of the failing stream and rewind their entries
    if fail then
      assert !entry[fail_entry].waiting "second failure while a reissue is pending";
      released[fail_entry] := fail_beat;
      if CANCEL_YOUNGER then
        if same_stream(next_c, fail_stream) then
          next_c.cancel := true;
          cover next_c.entry = fail_entry "younger beat of the failing entry cancelled";
          cover next_c.entry != fail_entry "beat of the successor cancelled";
          if next_c.beat < released[next_c.entry] & (REWIND_SUCCESSOR | next_c.entry = fail_entry) then
            released[next_c.entry] := next_c.beat;
          endif;
        endif;
        if same_stream(next_a, fail_stream) then
          next_a.cancel := true;
          if next_a.beat < released[next_a.entry] & (REWIND_SUCCESSOR | next_a.entry = fail_entry) then
            released[next_a.entry] := next_a.beat;
          endif;
        endif;
      endif;
    endif;

    -- a beat is never read in the cycle in which it is written
    if next_c.valid & !next_c.cancel & input.valid then
      assert !(input.entry = next_c.entry & input.beat = next_c.beat) "beat read in the cycle in which it is written";
    endif;

    -- next candidate: stream on, successor, pick, idle bypass
    next_candidate := ENTRIES;
    if candidate != ENTRIES then
      received_next := entry[candidate].received;
      if input.valid & input.entry = candidate then received_next := received_next + 1; endif;
      if released[candidate] < entry[candidate].len then
        if released[candidate] < received_next & !entry[candidate].waiting then
          next_candidate := candidate;
        endif;
      elsif launch & entry[candidate].next != ENTRIES then
        successor := entry[candidate].next;
        received_next := entry[successor].received;
        if input.valid & input.entry = successor then received_next := received_next + 1; endif;
        if entry[successor].released < received_next then
          next_candidate := successor;
          cover true "successor streams behind its predecessor";
        endif;
      endif;
    endif;
    if next_candidate = ENTRIES & pick != ENTRIES then
      next_candidate := pick;
    endif;
    if next_candidate = ENTRIES & input.valid then
      x := input.entry;
      if head[entry[x].stream] = x & !entry[x].waiting & input.beat = entry[x].released & x != candidate then
        next_candidate := x;
        cover true "idle bypass";
      endif;
    endif;
    if fail & CANCEL_YOUNGER & CLEAR_CANDIDATE_ON_CANCEL & next_candidate != ENTRIES then
      if entry[next_candidate].stream = fail_stream then next_candidate := ENTRIES; endif;
    endif;

    -- reorder buffer write
    if input.valid then
      x := input.entry;
      assert entry[x].valid & input.tag.request = entry[x].request & input.tag.attempt = entry[x].attempt
        "beat written for a stale attempt";
      assert input.beat = entry[x].received "beats of a burst written out of order";
      rob[x][input.beat] := input.tag;
      entry[x].received := entry[x].received + 1;
    endif;

    -- downstream beat accepted into the input register
    undefine next_input;
    next_input.valid := false;
    if arrive != ENTRIES then
      next_input.valid := true;
      next_input.entry := arrive;
      next_input.beat := entry[arrive].arrived;
      next_input.tag.request := entry[arrive].request;
      next_input.tag.attempt := entry[arrive].attempt;
      entry[arrive].arrived := entry[arrive].arrived + 1;
    endif;

    -- reissue once the previous attempt is written
    for e: entry_t do
      if entry[e].valid then
        if entry[e].waiting & (REISSUE_AFTER_WRITE & entry[e].received = entry[e].len
                                 | !REISSUE_AFTER_WRITE & entry[e].arrived = entry[e].len) then
          entry[e].attempt := entry[e].attempt + 1;
          request[entry[e].request].attempt := entry[e].attempt;
          entry[e].arrived := 0;
          entry[e].received := 0;
          entry[e].waiting := false;
        endif;
      endif;
    end;

    for e: entry_t do
      if entry[e].valid then entry[e].released := released[e]; endif;
    end;
    if fail then
      entry[fail_entry].waiting := true;
    endif;

    -- stream table, written in one place
    new_entry := ENTRIES;
    if alloc != STREAMS then
      new_entry := free_entry();
    endif;
    for s: stream_t do
      if retire != ENTRIES & entry[retire].stream = s then
        assert head[s] = retire "retire of an entry that is not head";
        successor := entry[retire].next;
        cover alloc = s & tail[s] = retire "link behind a tail that retires in the same cycle";
        if alloc = s & tail[s] = retire & ONE_PLACE_STREAM_TABLE then
          successor := new_entry;
        endif;
        head[s] := successor;
        if tail[s] = retire then
          if alloc = s then tail[s] := new_entry; else tail[s] := ENTRIES; endif;
        elsif alloc = s then
          entry[tail[s]].next := new_entry;
          tail[s] := new_entry;
        endif;
      elsif alloc = s then
        if tail[s] = ENTRIES then
          head[s] := new_entry;
        else
          entry[tail[s]].next := new_entry;
        endif;
        tail[s] := new_entry;
      endif;
    end;

    if retire != ENTRIES then
      undefine entry[retire];
      entry[retire].valid := false;
      undefine rob[retire];
    endif;

    if new_entry != ENTRIES then
      cover stage_d.valid & stage_d.entry = new_entry | stage_o.valid & stage_o.entry = new_entry
        "entry reallocated while its last beat is in the pipe";
      entry[new_entry].valid := true;
      entry[new_entry].request := requests_used;
      entry[new_entry].stream := alloc;
      entry[new_entry].len := len;
      entry[new_entry].next := ENTRIES;
      entry[new_entry].attempt := 0;
      entry[new_entry].waiting := false;
      entry[new_entry].arrived := 0;
      entry[new_entry].received := 0;
      entry[new_entry].released := 0;
      request[requests_used].entry := new_entry;
      request[requests_used].stream := alloc;
      request[requests_used].len := len;
      request[requests_used].attempt := 0;
      request[requests_used].delivered := 0;
      requests_used := requests_used + 1;
    endif;

    -- pipeline registers
    stage_o := stage_d;
    stage_d := next_d;
    stage_c := next_c;
    stage_a := next_a;
    input := next_input;
    candidate := next_candidate;
  end;
end;

-- invariants

function chain_ok(s: stream_t): boolean;
var x: link_t;
var n: 0..ENTRIES + 1;
var members: 0..ENTRIES;
begin
  members := 0;
  for e: entry_t do
    if entry[e].valid then
      if entry[e].stream = s then members := members + 1; endif;
    endif;
  end;
  if head[s] = ENTRIES | tail[s] = ENTRIES then
    return head[s] = tail[s] & members = 0;
  endif;
  x := head[s];
  n := 1;
  while x != tail[s] & n <= ENTRIES do
    if !entry[x].valid then return false; endif;
    x := entry[x].next;
    if x = ENTRIES then return false; endif;
    n := n + 1;
  end;
  return n = members & entry[tail[s]].valid & entry[tail[s]].next = ENTRIES;
end;

invariant "stream table lists every entry of its stream"
  forall s: stream_t do chain_ok(s) end;
