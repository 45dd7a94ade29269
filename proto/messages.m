const
  MASTERS: 2;
  IDS: 1;
  ENTRIES: 4;
  ISO_ENTRIES: 1;
  READ_RESERVE_ENTRIES: 2;
  MAX_REISSUES: 2;
  WFIFO_DEPTH: 2;

  -- traffic, overridden per run
  CONTROL_BUDGET: 2;
  DMA_BUDGET: 2;
  WRITES: true;
  DEVICE: true;
  MAX_READ_LEN: 2;
  MAX_WRITE_LEN: 2;
  ERROR_BUDGET: 3;
  FENCE_BUDGET: 1;
  OTHER_WRITES: 0;

  -- rule switches, each false only in the runs that reproduce a case
  HEAD_ORDERED_DEVICE: true;
  OVERLAP_ORDERED: true;
  READ_RESERVE: true;
  GENERAL_TURN: true;
  TURN_ROTATES: true;
  TURN_BELOW_LIMIT: true;
  FENCE_COMPLETES: true;
  PER_MASTER_AW_ORDER: true;
  FENCED_READ_WAITS: true;
  FENCED_WRITE_WAITS: true;

  MAX_LEN: 2;
  SLOTS: 4;
  NO_TXN: MASTERS * SLOTS;
  REQUESTERS: MASTERS * 2;
  MAX_VALUE: 8;

type
  master_t: 0..MASTERS-1;
  id_t: 0..IDS-1;
  entry_t: 0..ENTRIES-1;
  link_t: 0..ENTRIES;
  txn_t: 0..NO_TXN-1;
  txn_link_t: 0..NO_TXN;
  requester_t: 0..REQUESTERS-1;
  requester_link_t: 0..REQUESTERS;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  beat_t: 0..MAX_LEN-1;
  count_t: 0..MAX_LEN;
  length_t: 1..MAX_LEN;
  stream_t: 0..MASTERS*2*IDS-1;
  attempt_t: 0..MAX_REISSUES;
  value_t: 0..MAX_VALUE;
  queue_t: 0..ENTRIES-1;
  queue_count_t: 0..ENTRIES;
  fifo_t: 0..WFIFO_DEPTH-1;
  fifo_count_t: 0..WFIFO_DEPTH;
  location_t: enum { LOC_X, LOC_Y, LOC_DEVICE_A, LOC_DEVICE_B };
  phase_t: enum { IDLE, PRESENTED, OPEN, DONE };
  response_t: enum { OKAY, SLVERR };
  outcome_t: enum { CORRECTABLE, UNCORRECTABLE };

  transaction_r: record
    phase: phase_t;
    write: boolean;
    id: id_t;
    iso: boolean;
    location: location_t;
    len: length_t;
    waits: boolean;
    source: txn_t;
    entry: entry_t;
    beats: count_t;
    taken: count_t;
    serviced: boolean;
    passed: array [requester_t] of boolean;
  end;

  rob_beat_r: record
    txn: txn_t;
    attempt: attempt_t;
    value: value_t;
  end;

  entry_r: record
    valid: boolean;
    txn: txn_t;
    next: link_t;
    ordered: boolean;
    issued: boolean;
    waiting: boolean;
    attempt: attempt_t;
    received: count_t;
    released: count_t;
    bresp: boolean;
    rob: array [beat_t] of rob_beat_r;
  end;

  master_r: record
    created: slot_count_t;
    fenced: boolean;
    last_version: array [id_t] of value_t;
    last_device: array [id_t] of value_t;
    wfifo: array [fifo_t] of txn_t;
    wcount: fifo_count_t;
  end;

  downstream_read_r: record
    busy: boolean;
    txn: txn_t;
    attempt: attempt_t;
  end;

  downstream_write_r: record
    txn: txn_t;
    stream: stream_t;
    beats: count_t;
    strobed: boolean;
  end;

  steer_r: record
    txn: txn_t;
    sent: count_t;
  end;

var
  txn: array [txn_t] of transaction_r;
  master: array [master_t] of master_r;
  entry: array [entry_t] of entry_r;
  head: array [stream_t] of link_t;
  tail: array [stream_t] of link_t;
  steer: array [queue_t] of steer_r;
  steer_count: queue_count_t;
  dread: array [entry_t] of downstream_read_r;
  dwrite: array [queue_t] of downstream_write_r;
  dwrite_count: queue_count_t;
  b_held: boolean;
  b_index: queue_t;
  version: value_t;
  device_sequence: value_t;
  errors_used: 0..ERROR_BUDGET;
  fences_used: 0..FENCE_BUDGET;
  other_writes_used: 0..OTHER_WRITES;
  general_pointer: requester_t;

-- common functions

function owner(t: txn_t): master_t;
begin
  return t / SLOTS;
end;

function slot(t: txn_t): slot_t;
begin
  return t % SLOTS;
end;

function budget(m: master_t): slot_count_t;
begin
  if m = 0 then return CONTROL_BUDGET; endif;
  return DMA_BUDGET;
end;

function stream_of(t: txn_t): stream_t;
var direction: 0..1;
begin
  if txn[t].write then direction := 1; else direction := 0; endif;
  return (owner(t) * 2 + direction) * IDS + txn[t].id;
end;

function is_open(t: txn_t): boolean;
begin
  return txn[t].phase = PRESENTED | txn[t].phase = OPEN;
end;

function fenced(t: txn_t): boolean;
begin
  return master[owner(t)].fenced;
end;

function is_device(l: location_t): boolean;
begin
  return l = LOC_DEVICE_A | l = LOC_DEVICE_B;
end;

function is_head(e: entry_t): boolean;
begin
  return entry[e].valid & head[stream_of(entry[e].txn)] = e;
end;

function presented(m: master_t; write: boolean): boolean;
begin
  for s: slot_t do
    if txn[m * SLOTS + s].phase = PRESENTED then
      if txn[m * SLOTS + s].write = write then return true; endif;
    endif;
  end;
  return false;
end;

function latest_open_read(m: master_t): txn_link_t;
var t: txn_link_t;
begin
  t := NO_TXN;
  for s: slot_t do
    if is_open(m * SLOTS + s) then
      if !txn[m * SLOTS + s].write then t := m * SLOTS + s; endif;
    endif;
  end;
  return t;
end;

-- allocation

function free_general(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if e >= ISO_ENTRIES & !entry[e].valid then n := n + 1; endif;
  end;
  return n;
end;

function lowest_free(first: entry_t; last: entry_t): link_t;
begin
  for e := first to last do
    if !entry[e].valid then return e; endif;
  end;
  return ENTRIES;
end;

function general_writes(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if e >= ISO_ENTRIES & entry[e].valid then
      if txn[entry[e].txn].write then n := n + 1; endif;
    endif;
  end;
  return n;
end;

-- writes stay below the general pool less the read-only reserve
function write_below_limit(): boolean;
begin
  return !READ_RESERVE | general_writes() < ENTRIES - ISO_ENTRIES - READ_RESERVE_ENTRIES;
end;

function choose_entry(t: txn_t): link_t;
var e: link_t;
begin
  if txn[t].iso then
    e := lowest_free(0, ISO_ENTRIES - 1);
    if e != ENTRIES then return e; endif;
  endif;
  if txn[t].write & !write_below_limit() then return ENTRIES; endif;
  return lowest_free(ISO_ENTRIES, ENTRIES - 1);
end;

-- requesters as in the allocator: control AR, control AW, DMA AR, DMA AW
function requester(t: txn_t): requester_t;
begin
  if txn[t].write then return owner(t) * 2 + 1; endif;
  return owner(t) * 2;
end;

function waiting_request(r: requester_t): txn_link_t;
var t: txn_t;
begin
  for s: slot_t do
    t := (r / 2) * SLOTS + s;
    if txn[t].phase = PRESENTED & requester(t) = r then return t; endif;
  end;
  return NO_TXN;
end;

function wants_general(t: txn_t): boolean;
begin
  if txn[t].phase != PRESENTED then return false; endif;
  if txn[t].iso & lowest_free(0, ISO_ENTRIES - 1) != ENTRIES then return false; endif;
  return !txn[t].write | !TURN_BELOW_LIMIT | write_below_limit();
end;

-- the requester whose turn it is to take a general entry
function general_turn(): requester_link_t;
var r: requester_t;
var t: txn_link_t;
begin
  for k: requester_t do
    r := (general_pointer + k) % REQUESTERS;
    t := waiting_request(r);
    if t != NO_TXN then
      if wants_general(t) then return r; endif;
    endif;
  end;
  return REQUESTERS;
end;

function overlaps_earlier(t: txn_t): boolean;
begin
  for e: entry_t do
    if entry[e].valid then
      if entry[e].txn != t & stream_of(entry[e].txn) = stream_of(t) & txn[entry[e].txn].location = txn[t].location then
        return true;
      endif;
    endif;
  end;
  return false;
end;

procedure link(e: entry_t);
var s: stream_t;
begin
  s := stream_of(entry[e].txn);
  if tail[s] = ENTRIES then
    head[s] := e;
  else
    entry[tail[s]].next := e;
  endif;
  tail[s] := e;
end;

procedure retire(e: entry_t; s: stream_t);
begin
  assert head[s] = e "retire of an entry that is not head";
  head[s] := entry[e].next;
  if tail[s] = e then
    tail[s] := ENTRIES;
  endif;
  undefine entry[e];
  entry[e].valid := false;
end;

-- read issue

function earlier_read_downstream(e: entry_t): boolean;
var x: link_t;
begin
  x := head[stream_of(entry[e].txn)];
  while x != e & x != ENTRIES do
    if dread[x].busy then return true; endif;
    x := entry[x].next;
  end;
  return false;
end;

function read_eligible(e: entry_t): boolean;
var t: txn_t;
begin
  if !entry[e].valid then return false; endif;
  t := entry[e].txn;
  if txn[t].write | fenced(t) then return false; endif;
  if entry[e].issued & !entry[e].waiting then return false; endif;
  if entry[e].ordered & !is_head(e) then return false; endif;
  if !HEAD_ORDERED_DEVICE & is_device(txn[t].location) then
    if earlier_read_downstream(e) then return false; endif;
  endif;
  return true;
end;

function read_rank(e: entry_t): 0..3;
var rank: 0..3;
begin
  rank := 0;
  if !txn[entry[e].txn].iso then rank := rank + 2; endif;
  if !entry[e].waiting then rank := rank + 1; endif;
  return rank;
end;

-- write issue

function waiting_aw(e: entry_t): boolean;
begin
  if !entry[e].valid then return false; endif;
  return txn[entry[e].txn].write & !entry[e].issued & !fenced(entry[e].txn);
end;

function oldest_waiting_aw(m: master_t): link_t;
var t: txn_t;
begin
  for s: slot_t do
    t := m * SLOTS + s;
    if txn[t].phase = OPEN then
      if waiting_aw(txn[t].entry) then return txn[t].entry; endif;
    endif;
  end;
  return ENTRIES;
end;

function has_iso_aw(m: master_t): boolean;
begin
  for e: entry_t do
    if waiting_aw(e) then
      if owner(entry[e].txn) = m & txn[entry[e].txn].iso then return true; endif;
    endif;
  end;
  return false;
end;

procedure issue_write(e: entry_t);
var t: txn_t;
begin
  t := entry[e].txn;
  entry[e].issued := true;
  dwrite[dwrite_count].txn := t;
  dwrite[dwrite_count].stream := stream_of(t);
  dwrite[dwrite_count].beats := 0;
  dwrite[dwrite_count].strobed := false;
  dwrite_count := dwrite_count + 1;
  steer[steer_count].txn := t;
  steer[steer_count].sent := 0;
  steer_count := steer_count + 1;
end;

-- master side

function oldest_open(m: master_t; write: boolean; id: id_t): txn_link_t;
var t: txn_t;
begin
  for s: slot_t do
    t := m * SLOTS + s;
    if txn[t].phase = OPEN then
      if txn[t].write = write & txn[t].id = id then return t; endif;
    endif;
  end;
  return NO_TXN;
end;

function next_w(m: master_t): txn_link_t;
var t: txn_t;
begin
  for s: slot_t do
    t := m * SLOTS + s;
    if is_open(t) then
      if txn[t].write & txn[t].beats < txn[t].len then
        if txn[t].waits then
          if txn[txn[t].source].phase != DONE then return NO_TXN; endif;
        endif;
        return t;
      endif;
    endif;
  end;
  return NO_TXN;
end;

procedure finish(t: txn_t);
begin
  undefine txn[t];
  txn[t].phase := DONE;
end;

procedure deliver_read(t: txn_t; beat: beat_t; response: response_t; value: value_t);
var m: master_t;
var id: id_t;
begin
  m := owner(t);
  id := txn[t].id;
  assert oldest_open(m, false, id) = t "R beat out of stream order";
  assert txn[t].beats = beat "R beat out of burst order";
  if master[m].fenced then
    assert response = SLVERR "fenced master given OKAY";
  endif;
  if response = OKAY then
    if txn[t].location = LOC_X then
      assert value >= master[m].last_version[id] "location went backwards for one ID";
      master[m].last_version[id] := value;
    elsif is_device(txn[t].location) then
      assert value > master[m].last_device[id] | beat > 0 & value = master[m].last_device[id]
        "Device reads of one ID returned out of order";
      master[m].last_device[id] := value;
    endif;
  endif;
  txn[t].beats := txn[t].beats + 1;
  if txn[t].beats = txn[t].len then finish(t); endif;
end;

procedure deliver_write(t: txn_t; response: response_t);
var m: master_t;
begin
  m := owner(t);
  assert oldest_open(m, true, txn[t].id) = t "B out of stream order";
  assert txn[t].beats = txn[t].len & txn[t].taken = txn[t].len "B before the last W beat";
  if master[m].fenced then
    assert response = SLVERR "fenced master given OKAY";
  endif;
  finish(t);
end;

-- write data

procedure downstream_w(t: txn_t; strobe: boolean);
var i: queue_count_t;
begin
  i := 0;
  while i < dwrite_count & dwrite[i].beats = txn[dwrite[i].txn].len do
    i := i + 1;
  end;
  assert i < dwrite_count "W beat without an AW";
  assert dwrite[i].txn = t "W beat carries another burst's data";
  dwrite[i].beats := dwrite[i].beats + 1;
  if strobe then dwrite[i].strobed := true; endif;
  if dwrite[i].beats = txn[t].len & dwrite[i].strobed then
    version := version + 1;
  endif;
end;

procedure pop_steer(i: queue_t);
begin
  for j: queue_t do
    if j >= i & j + 1 < steer_count then steer[j] := steer[j + 1]; endif;
  end;
  undefine steer[steer_count - 1];
  steer_count := steer_count - 1;
end;

procedure pop_wfifo(m: master_t);
begin
  for i: fifo_t do
    if i + 1 < master[m].wcount then master[m].wfifo[i] := master[m].wfifo[i + 1]; endif;
  end;
  undefine master[m].wfifo[master[m].wcount - 1];
  master[m].wcount := master[m].wcount - 1;
end;

-- write response

function b_acceptable(i: queue_t): boolean;
var e: link_t;
begin
  e := head[dwrite[i].stream];
  if e = ENTRIES then return true; endif;
  return !entry[e].bresp;
end;

procedure accept_b(i: queue_t);
var e: link_t;
begin
  e := head[dwrite[i].stream];
  assert e != ENTRIES "B for a stream without a write";
  assert entry[e].issued & entry[e].txn = dwrite[i].txn "B matched to the wrong write";
  entry[e].bresp := true;
  for j: queue_t do
    if j >= i & j + 1 < dwrite_count then dwrite[j] := dwrite[j + 1]; endif;
  end;
  undefine dwrite[dwrite_count - 1];
  dwrite_count := dwrite_count - 1;
end;

startstate
begin
  for t: txn_t do
    undefine txn[t];
    txn[t].phase := IDLE;
  end;
  for m: master_t do
    undefine master[m];
    master[m].created := 0;
    master[m].fenced := false;
    master[m].wcount := 0;
    for i: id_t do
      master[m].last_version[i] := 0;
      master[m].last_device[i] := 0;
    end;
  end;
  for e: entry_t do
    undefine entry[e];
    entry[e].valid := false;
    undefine dread[e];
    dread[e].busy := false;
  end;
  for s: stream_t do
    head[s] := ENTRIES;
    tail[s] := ENTRIES;
  end;
  undefine steer;
  steer_count := 0;
  undefine dwrite;
  dwrite_count := 0;
  b_held := false;
  undefine b_index;
  version := 0;
  device_sequence := 0;
  errors_used := 0;
  fences_used := 0;
  other_writes_used := 0;
  general_pointer := 0;
end;

-- masters

ruleset m: master_t; id: id_t; iso: boolean; location: location_t; len: length_t do
  rule "present read"
    (DEVICE | !is_device(location))
    & len <= MAX_READ_LEN
    & master[m].created < budget(m)
    & !presented(m, false)
  ==>
  var t: txn_t;
  begin
    t := m * SLOTS + master[m].created;
    master[m].created := master[m].created + 1;
    txn[t].phase := PRESENTED;
    txn[t].write := false;
    txn[t].id := id;
    txn[t].iso := iso;
    txn[t].location := location;
    txn[t].len := len;
    txn[t].beats := 0;
    txn[t].serviced := false;
    for r: requester_t do txn[t].passed[r] := false; end;
  end;
end;

ruleset m: master_t; id: id_t; iso: boolean; len: length_t; waits: boolean do
  rule "present write"
    WRITES
    & len <= MAX_WRITE_LEN
    & master[m].created < budget(m)
    & !presented(m, true)
    & (!waits | latest_open_read(m) != NO_TXN)
  ==>
  var t: txn_t;
  begin
    t := m * SLOTS + master[m].created;
    master[m].created := master[m].created + 1;
    txn[t].phase := PRESENTED;
    txn[t].write := true;
    txn[t].id := id;
    txn[t].iso := iso;
    txn[t].location := LOC_X;
    txn[t].len := len;
    txn[t].waits := waits;
    if waits then txn[t].source := latest_open_read(m); endif;
    txn[t].beats := 0;
    txn[t].taken := 0;
    for r: requester_t do txn[t].passed[r] := false; end;
  end;
end;

ruleset m: master_t do
  rule "master W beat"
    master[m].wcount < WFIFO_DEPTH & next_w(m) != NO_TXN
  ==>
  var t: txn_t;
  begin
    t := next_w(m);
    master[m].wfifo[master[m].wcount] := t;
    master[m].wcount := master[m].wcount + 1;
    txn[t].beats := txn[t].beats + 1;
  end;
end;

rule "other master writes X"
  other_writes_used < OTHER_WRITES
==>
begin
  other_writes_used := other_writes_used + 1;
  version := version + 1;
end;

-- voter

ruleset m: master_t do
  rule "fence"
    fences_used < FENCE_BUDGET & !master[m].fenced
  ==>
  var i: queue_count_t;
  begin
    fences_used := fences_used + 1;
    master[m].fenced := true;
    if !FENCE_COMPLETES then
      i := 0;
      while i < steer_count do
        if owner(steer[i].txn) = m then pop_steer(i); else i := i + 1; endif;
      end;
    endif;
  end;
end;

-- allocation

ruleset t: txn_t do
  rule "allocate"
    txn[t].phase = PRESENTED & choose_entry(t) != ENTRIES
    & (choose_entry(t) < ISO_ENTRIES | !GENERAL_TURN | general_turn() = requester(t))
  ==>
  var e: entry_t;
  begin
    e := choose_entry(t);
    if !txn[t].iso then
      assert e >= ISO_ENTRIES "general request in an isochronous entry";
    endif;
    -- a general grant passes every other request that wants a general entry, and each requester
    -- may pass it once; a request that does not want one at this grant starts afresh
    if GENERAL_TURN & e >= ISO_ENTRIES then
      for u: txn_t do
        if u != t & txn[u].phase = PRESENTED then
          if wants_general(u) then
            assert !txn[u].passed[requester(t)] "request passed twice by one requester";
            txn[u].passed[requester(t)] := true;
          else
            for r: requester_t do txn[u].passed[r] := false; end;
          endif;
        endif;
      end;
      if TURN_ROTATES then
        general_pointer := (requester(t) + 1) % REQUESTERS;
      endif;
    endif;
    for r: requester_t do txn[t].passed[r] := false; end;
    entry[e].valid := true;
    entry[e].txn := t;
    entry[e].next := ENTRIES;
    entry[e].issued := false;
    entry[e].waiting := false;
    entry[e].attempt := 0;
    entry[e].received := 0;
    entry[e].released := 0;
    entry[e].bresp := false;
    if !txn[t].write then
      entry[e].ordered := (HEAD_ORDERED_DEVICE & is_device(txn[t].location))
                          | (OVERLAP_ORDERED & overlaps_earlier(t));
    endif;
    link(e);
    txn[t].phase := OPEN;
    txn[t].entry := e;
  end;
end;

-- issue

ruleset e: entry_t do
  rule "issue read"
    read_eligible(e)
    & forall x: entry_t do !read_eligible(x) | read_rank(x) >= read_rank(e) end
  ==>
  var t: txn_t;
  begin
    t := entry[e].txn;
    assert !dread[e].busy "downstream read ID in use twice";
    if entry[e].waiting then
      assert !is_device(txn[t].location) "Device read reissued";
      entry[e].attempt := entry[e].attempt + 1;
      entry[e].received := 0;
      entry[e].waiting := false;
    endif;
    entry[e].issued := true;
    dread[e].busy := true;
    dread[e].txn := t;
    dread[e].attempt := entry[e].attempt;
  end;
end;

ruleset m: master_t do
  rule "issue write"
    PER_MASTER_AW_ORDER
    & !master[m].fenced
    & oldest_waiting_aw(m) != ENTRIES
    & (has_iso_aw(m) | !has_iso_aw(1 - m))
  ==>
  begin
    issue_write(oldest_waiting_aw(m));
  end;
end;

ruleset e: entry_t do
  rule "issue write by class alone"
    !PER_MASTER_AW_ORDER
    & waiting_aw(e)
    & (txn[entry[e].txn].iso | !has_iso_aw(0) & !has_iso_aw(1))
  ==>
  begin
    issue_write(e);
  end;
end;

-- write data

ruleset m: master_t do
  rule "drain fenced W"
    master[m].fenced & master[m].wcount > 0
  ==>
  var t: txn_t;
  begin
    t := master[m].wfifo[0];
    txn[t].taken := txn[t].taken + 1;
    pop_wfifo(m);
  end;
end;

rule "send W"
  steer_count > 0
  & (fenced(steer[0].txn) | master[owner(steer[0].txn)].wcount > 0)
==>
var t: txn_t;
var m: master_t;
begin
  t := steer[0].txn;
  m := owner(t);
  if master[m].fenced then
    downstream_w(t, false);
  else
    assert master[m].wfifo[0] = t "master W beat steered to another burst";
    txn[t].taken := txn[t].taken + 1;
    pop_wfifo(m);
    downstream_w(t, true);
  endif;
  steer[0].sent := steer[0].sent + 1;
  if steer[0].sent = txn[t].len then pop_steer(0); endif;
end;

-- downstream interconnect and memory

ruleset e: entry_t do
  rule "R burst"
    dread[e].busy
  ==>
  var t: txn_t;
  var value: value_t;
  begin
    t := dread[e].txn;
    assert entry[e].valid & entry[e].txn = t "R data for an entry that did not ask for it";
    assert entry[e].attempt = dread[e].attempt & entry[e].received = 0 "R data of a stale attempt";
    if txn[t].location = LOC_X then
      value := version;
    elsif txn[t].location = LOC_Y then
      value := 0;
    else
      assert !txn[t].serviced "Device read serviced twice";
      txn[t].serviced := true;
      device_sequence := device_sequence + 1;
      value := device_sequence;
    endif;
    for b: beat_t do
      if b < txn[t].len then
        entry[e].rob[b].txn := t;
        entry[e].rob[b].attempt := dread[e].attempt;
        entry[e].rob[b].value := value;
      endif;
    end;
    entry[e].received := txn[t].len;
    undefine dread[e];
    dread[e].busy := false;
  end;
end;

ruleset i: queue_t do
  rule "B"
    !b_held
    & i < dwrite_count
    & dwrite[i].beats = txn[dwrite[i].txn].len
    & !exists j: queue_t do j < i & dwrite[j].stream = dwrite[i].stream end
  ==>
  begin
    if b_acceptable(i) then
      accept_b(i);
    else
      b_held := true;
      b_index := i;
    endif;
  end;
end;

rule "accept held B"
  b_held & b_acceptable(b_index)
==>
begin
  accept_b(b_index);
  b_held := false;
  undefine b_index;
end;

-- release and responses

ruleset e: entry_t; outcome: outcome_t do
  rule "release read beat"
    is_head(e)
    & !txn[entry[e].txn].write
    & (outcome = CORRECTABLE | errors_used < ERROR_BUDGET & !fenced(entry[e].txn))
    & (fenced(entry[e].txn) & (!entry[e].issued | !FENCED_READ_WAITS)
       | entry[e].issued & (fenced(entry[e].txn) | !entry[e].waiting) & entry[e].received > entry[e].released)
  ==>
  var t: txn_t;
  var k: beat_t;
  var len: length_t;
  var s: stream_t;
  var delivered: boolean;
  begin
    t := entry[e].txn;
    s := stream_of(t);
    k := entry[e].released;
    len := txn[t].len;
    delivered := true;
    if fenced(t) then
      deliver_read(t, k, SLVERR, 0);
    elsif outcome = CORRECTABLE then
      assert entry[e].rob[k].txn = t & entry[e].rob[k].attempt = entry[e].attempt "released beat is not from the latest attempt";
      deliver_read(t, k, OKAY, entry[e].rob[k].value);
    else
      errors_used := errors_used + 1;
      if !is_device(txn[t].location) & entry[e].attempt < MAX_REISSUES then
        entry[e].waiting := true;
        delivered := false;
      else
        deliver_read(t, k, SLVERR, 0);
      endif;
    endif;
    if delivered then
      entry[e].released := k + 1;
      if k + 1 = len then retire(e, s); endif;
    endif;
  end;
end;

ruleset e: entry_t do
  rule "return B"
    is_head(e)
    & txn[entry[e].txn].write
    & (txn[entry[e].txn].taken = txn[entry[e].txn].len | !FENCED_WRITE_WAITS & fenced(entry[e].txn))
    & (entry[e].issued & entry[e].bresp | !entry[e].issued & fenced(entry[e].txn))
  ==>
  var t: txn_t;
  var s: stream_t;
  begin
    t := entry[e].txn;
    s := stream_of(t);
    if fenced(t) then
      deliver_write(t, SLVERR);
    else
      deliver_write(t, OKAY);
    endif;
    retire(e, s);
  end;
end;

-- every rule above moves a request forward or uses up a budget, so the graph
-- has no cycles and a state without an enabled rule is the only way to stop short

rule "quiescent"
  forall t: txn_t do !is_open(t) end
==>
begin
end;

-- invariants

invariant "entry and request agree"
  forall e: entry_t do
    entry[e].valid -> txn[entry[e].txn].phase = OPEN & txn[entry[e].txn].entry = e
  end
  & forall t: txn_t do
    txn[t].phase = OPEN -> entry[txn[t].entry].valid & entry[txn[t].entry].txn = t
  end;

invariant "downstream read ID owned by its entry"
  forall e: entry_t do
    dread[e].busy -> entry[e].valid & entry[e].txn = dread[e].txn
  end;

invariant "isochronous entries hold isochronous requests"
  forall e: entry_t do
    e < ISO_ENTRIES & entry[e].valid -> txn[entry[e].txn].iso
  end;

invariant "read-only reserve"
  !READ_RESERVE | general_writes() <= ENTRIES - ISO_ENTRIES - READ_RESERVE_ENTRIES;

invariant "stream lists follow acceptance order"
  forall e: entry_t do
    entry[e].valid & entry[e].next != ENTRIES
    -> stream_of(entry[entry[e].next].txn) = stream_of(entry[e].txn)
       & slot(entry[entry[e].next].txn) > slot(entry[e].txn)
  end;

invariant "quiescent state is clean"
  (forall t: txn_t do !is_open(t) end)
  -> steer_count = 0 & dwrite_count = 0 & !b_held
     & forall m: master_t do master[m].wcount = 0 end
     & forall e: entry_t do !entry[e].valid & !dread[e].busy end;

-- situations that every run must reach

function head_of(e: entry_t): link_t;
begin
  return head[stream_of(entry[e].txn)];
end;

function is_read(e: entry_t): boolean;
begin
  if !entry[e].valid then return false; endif;
  return !txn[entry[e].txn].write;
end;

cover "reissue requested"
  ERROR_BUDGET = 0
  | exists e: entry_t do is_read(e) & entry[e].waiting end;

cover "third attempt of a read issued"
  ERROR_BUDGET < MAX_REISSUES + 1
  | exists e: entry_t do is_read(e) & entry[e].attempt = MAX_REISSUES & !entry[e].waiting end;

cover "ordered read waits behind an earlier read of its stream"
  exists e: entry_t do is_read(e) & entry[e].ordered & !entry[e].issued & !is_head(e) end;

cover "read issued ahead of an earlier read of its stream"
  exists e: entry_t do
    is_read(e) & entry[e].issued & !is_head(e) & !entry[head_of(e)].issued
  end;

cover "read data waits in the buffer for its turn"
  exists e: entry_t do is_read(e) & !is_head(e) & entry[e].received > 0 end;

cover "isochronous read in a general entry"
  exists e: entry_t do e >= ISO_ENTRIES & is_read(e) & txn[entry[e].txn].iso end;

cover "two Device reads of one stream in the tracker"
  !DEVICE
  | exists e: entry_t do exists f: entry_t do
      e != f & is_read(e) & is_read(f)
      & is_device(txn[entry[e].txn].location) & is_device(txn[entry[f].txn].location)
      & stream_of(entry[e].txn) = stream_of(entry[f].txn)
    end end;

cover "write held back by the read-only reserve"
  !WRITES | !READ_RESERVE
  | exists t: txn_t do
      txn[t].phase = PRESENTED & txn[t].write & free_general() > 0 & choose_entry(t) = ENTRIES
    end;

cover "read waits while a write has the turn for a free general entry"
  !WRITES | !GENERAL_TURN
  | free_general() > 0 & general_turn() != REQUESTERS & general_turn() % 2 = 1
    & exists r: requester_t do r % 2 = 0 & waiting_request(r) != NO_TXN end;

cover "write waits after a general grant to another requester"
  !WRITES
  | exists t: txn_t do
      txn[t].phase = PRESENTED & txn[t].write & exists r: requester_t do txn[t].passed[r] end
    end;

cover "issued write waits for data that depends on a read"
  !WRITES
  | exists e: entry_t do
      entry[e].valid & !is_read(e) & entry[e].issued & txn[entry[e].txn].waits
      & is_open(txn[entry[e].txn].source)
    end;

cover "class priority between the masters' oldest writes"
  !WRITES | CONTROL_BUDGET < 2
  | exists m: master_t do oldest_waiting_aw(m) != ENTRIES & has_iso_aw(1 - m) & !has_iso_aw(m) end;

cover "B held while the stream head has not answered"
  !WRITES | b_held;

cover "master fenced in the middle of an issued burst"
  !WRITES | FENCE_BUDGET = 0
  | steer_count > 0 & fenced(steer[0].txn) & steer[0].sent > 0;

cover "other master's burst queued behind a fenced burst"
  !WRITES | FENCE_BUDGET = 0
  | exists i: queue_t do
      i > 0 & i < steer_count & fenced(steer[0].txn) & owner(steer[i].txn) != owner(steer[0].txn)
    end;

cover "fenced read still has data downstream"
  FENCE_BUDGET = 0
  | exists e: entry_t do is_read(e) & fenced(entry[e].txn) & dread[e].busy end;

