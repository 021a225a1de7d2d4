const
  TAGS: 3;
  IDS: 2;
  MAX_BEATS: 2;
  FIRST_BEAT: 3;
  OUT_DEPTH: 2;

  -- 1 clears head and tail at the last return buffer read, with the same-cycle
  -- bypass, as the design does. 0 clears the tail at release, 2 drops the bypass.
  TAIL_RULE: 1;

  -- 0 leaves out the chain check, so that an orphaned tag shows as a hang
  CHAIN_CHECK: 1;

type
  tag_t: 0..TAGS-1;
  link_t: 0..TAGS;
  id_t: scalarset(IDS);
  beat_t: 0..3;
  count_t: 1..MAX_BEATS;
  offset_t: 0..MAX_BEATS-1;
  resp_t: enum { OKAY, SLVERR, DECERR };
  epoch_t: 0..1;

  entry_t: record
    id: id_t;
    head: boolean;
    tail: boolean;
    successor: link_t;
    first: beat_t;
    count: count_t;
    last: boolean;
    resp: resp_t;
    epoch: epoch_t;
    complete: boolean;
  end;

  -- own is a checker field: the return buffer held this allocation's data when read
  beat_record_t: record
    tag: tag_t;
    id: id_t;
    beat: beat_t;
    tag_last: boolean;
    rlast: boolean;
    resp: resp_t;
    own: boolean;
  end;

  request_t: record
    id: id_t;
    count: count_t;
    last: boolean;
    miss: boolean;
  end;

  expected_t: record
    tag: tag_t;
    first: beat_t;
    count: count_t;
    last: boolean;
    miss: boolean;
  end;

var
  free: array [tag_t] of boolean;
  release: link_t;
  tags: array [tag_t] of entry_t;
  epoch: epoch_t;

  seq_active: boolean;
  seq_tag: tag_t;
  seq_offset: offset_t;
  reading_valid: boolean;
  reading: beat_record_t;
  out: array [0..OUT_DEPTH-1] of beat_record_t;
  out_count: 0..OUT_DEPTH;

  -- checker state
  buffer_valid: array [tag_t] of boolean;
  issued: array [tag_t] of boolean;
  expected: array [id_t] of array [0..TAGS-1] of expected_t;
  expected_count: array [id_t] of 0..TAGS;
  next_beat: array [id_t] of offset_t;

function allocated(t: tag_t): boolean;
begin
  return !free[t] & release != t;
end;

function allocatable(): link_t;
begin
  for t: tag_t do
    if free[t] | release = t then return t; end;
  end;
  return TAGS;
end;

function eligible(t: tag_t): boolean;
begin
  return allocated(t) & tags[t].head & tags[t].complete;
end;

-- a new tag starts only with room before this cycle's R acceptance
function room(): boolean;
begin
  return !(reading_valid & out_count = OUT_DEPTH);
end;

-- any eligible head may be picked, which covers the round robin arbiter
function can_pick(pick: link_t): boolean;
begin
  if seq_active | !room() then
    return pick = TAGS;
  elsif pick = TAGS then
    return !exists t: tag_t do eligible(t) end;
  else
    return eligible(pick);
  end;
end;

procedure check_beat(b: beat_record_t);
begin
  alias x: b.id do
    assert expected_count[x] > 0 "beat for an ID with nothing outstanding";
    alias e: expected[x][0] do
      assert b.tag = e.tag "beat of the wrong tag for its ID";
      assert b.beat = (e.first + next_beat[x]) % 4 "beats out of wrap order";
      assert b.tag_last = (next_beat[x] = e.count - 1) "tag ends on the wrong beat";
      assert b.rlast = (b.tag_last & e.last) "RLAST on the wrong beat";
      assert e.miss -> b.resp = DECERR "remap miss without DECERR";
      assert b.resp = OKAY -> b.own "beat with data of another allocation";
    end;
    if b.tag_last then
      for i: 0..TAGS-1 do
        if i + 1 < expected_count[x] then expected[x][i] := expected[x][i+1]; end;
      end;
      expected_count[x] := expected_count[x] - 1;
      undefine expected[x][expected_count[x]];
      next_beat[x] := 0;
    else
      next_beat[x] := next_beat[x] + 1;
    end;
  end;
end;

procedure cycle(allocate: boolean; request: request_t; data: link_t; down: boolean;
                rready: boolean; pick: link_t);
var
  room_before: boolean;
  moves: boolean;
  released: link_t;
  issuing: link_t;
  offset: offset_t;
  last_issue: boolean;
  new_tag: link_t;
  tail: link_t;
  next: beat_record_t;
begin
  room_before := room();
  moves := reading_valid & !(out_count = OUT_DEPTH & !rready);

  -- R channel
  released := TAGS;
  if rready & out_count > 0 then
    check_beat(out[0]);
    if out[0].tag_last then released := out[0].tag; end;
    for i: 0..OUT_DEPTH-1 do
      if i + 1 < out_count then out[i] := out[i+1]; end;
    end;
    out_count := out_count - 1;
    undefine out[out_count];
  end;

  -- return buffer read issue
  issuing := TAGS;
  last_issue := false;
  undefine next;
  if seq_active then
    if room_before | rready then
      issuing := seq_tag;
      offset := seq_offset;
    end;
  elsif pick != TAGS then
    issuing := pick;
    offset := 0;
  end;
  if issuing != TAGS then
    alias e: tags[issuing] do
      last_issue := offset = e.count - 1;
      next.tag := issuing;
      next.id := e.id;
      next.beat := (e.first + offset) % 4;
      next.tag_last := last_issue;
      next.rlast := last_issue & e.last;
      next.resp := e.resp;
      next.own := buffer_valid[issuing];
    end;
  end;

  -- allocation: find-first over the free vector or the registered release,
  -- and the tail of the ID by comparing every entry
  new_tag := TAGS;
  tail := TAGS;
  if allocate then
    new_tag := allocatable();
    assert new_tag != TAGS "allocation without a free tag";
    for t: tag_t do
      if allocated(t) & tags[t].tail & tags[t].id = request.id then
        if TAIL_RULE = 1 & last_issue & t = issuing then
          -- bypass: the tail is being cleared this cycle
        elsif TAIL_RULE = 0 & t = released then
          -- allocation meets the release of the tail
        else
          assert tail = TAGS "two tails for one ID";
          tail := t;
        end;
      end;
    end;
  end;

  -- registers: R pipeline, where a read that cannot move stays at the macro output
  assert issuing = TAGS | !reading_valid | moves "return buffer read over a held read";
  if moves then
    out[out_count] := reading;
    out_count := out_count + 1;
  end;
  if issuing != TAGS then
    reading_valid := true;
    reading := next;
  elsif moves then
    reading_valid := false;
    undefine reading;
  end;

  -- registers: sequencer and head and tail flags
  if issuing != TAGS then
    if last_issue then
      seq_active := false;
      undefine seq_tag;
      undefine seq_offset;
      issued[issuing] := true;
      alias e: tags[issuing] do
        if e.successor != TAGS then tags[e.successor].head := true; end;
        e.successor := TAGS;
        e.head := false;
        if TAIL_RULE != 0 then e.tail := false; end;
      end;
    else
      seq_active := true;
      seq_tag := issuing;
      seq_offset := offset + 1;
    end;
  end;

  -- registers: free vector and release
  if release != TAGS then free[release] := true; end;
  if released != TAGS then
    undefine tags[released];
    buffer_valid[released] := false;
    issued[released] := false;
  end;
  release := released;

  -- registers: new entry
  if new_tag != TAGS then
    free[new_tag] := false;
    alias e: tags[new_tag] do
      e.id := request.id;
      e.head := tail = TAGS;
      e.tail := true;
      e.successor := TAGS;
      e.first := FIRST_BEAT;
      e.count := request.count;
      e.last := request.last;
      e.complete := request.miss;
      if request.miss then
        e.resp := DECERR;
      else
        e.resp := OKAY;
        e.epoch := epoch;
      end;
    end;
    if tail != TAGS then
      tags[tail].tail := false;
      tags[tail].successor := new_tag;
    end;
    buffer_valid[new_tag] := false;
    issued[new_tag] := false;
    alias x: request.id do
      expected[x][expected_count[x]].tag := new_tag;
      expected[x][expected_count[x]].first := FIRST_BEAT;
      expected[x][expected_count[x]].count := request.count;
      expected[x][expected_count[x]].last := request.last;
      expected[x][expected_count[x]].miss := request.miss;
      expected_count[x] := expected_count[x] + 1;
    end;
  end;

  -- registers: read data written, or link down
  if data != TAGS then
    tags[data].complete := true;
    undefine tags[data].epoch;
    buffer_valid[data] := true;
  end;
  if down then
    for t: tag_t do
      if allocated(t) & !tags[t].complete then
        tags[t].complete := true;
        tags[t].resp := SLVERR;
        undefine tags[t].epoch;
      end;
    end;
    epoch := (epoch + 1) % 2;
  end;
end;

startstate
begin
  undefine tags;
  undefine out;
  undefine reading;
  undefine expected;
  for t: tag_t do
    free[t] := true;
    buffer_valid[t] := false;
    issued[t] := false;
  end;
  release := TAGS;
  epoch := 0;
  seq_active := false;
  undefine seq_tag;
  undefine seq_offset;
  reading_valid := false;
  out_count := 0;
  for x: id_t do
    expected_count[x] := 0;
    next_beat[x] := 0;
  end;
end;

-- one rule firing is one core_clk cycle
ruleset rready: boolean; pick: link_t do

  rule "idle"
    can_pick(pick)
  ==>
  var request: request_t;
  begin
    undefine request;
    cycle(false, request, TAGS, false, rready, pick);
  end;

  ruleset x: id_t; count: count_t; last: boolean; miss: boolean do
    rule "allocate"
      can_pick(pick) & allocatable() != TAGS
    ==>
    var request: request_t;
    begin
      cover "tag released last cycle is allocated" allocatable() = release;
      request.id := x;
      request.count := count;
      request.last := last;
      request.miss := miss;
      cycle(true, request, TAGS, false, rready, pick);
    end;
  end;

  ruleset t: tag_t do
    rule "read data written"
      can_pick(pick) & allocated(t) & !tags[t].complete
    ==>
    var request: request_t;
    begin
      undefine request;
      cycle(false, request, t, false, rready, pick);
    end;
  end;

  rule "link down"
    can_pick(pick)
  ==>
  var request: request_t;
  begin
    undefine request;
    cycle(false, request, TAGS, true, rready, pick);
  end;

end;

-- properties

function in_pipeline(t: tag_t): boolean;
begin
  return (reading_valid & reading.tag = t)
         | exists i: 0..OUT_DEPTH-1 do i < out_count & out[i].tag = t end;
end;

function queued(t: tag_t): 0..IDS * TAGS;
var n: 0..IDS * TAGS;
begin
  n := 0;
  for x: id_t do
    for i: 0..TAGS-1 do
      if i < expected_count[x] & expected[x][i].tag = t then n := n + 1; end;
    end;
  end;
  return n;
end;

-- from the oldest tag of the ID whose reads are not all issued, the entries form
-- one chain in allocation order: head first, successors, tail last
function chain_in_order(x: id_t): boolean;
var
  i: 0..TAGS;
  previous: link_t;
begin
  i := 0;
  while i < expected_count[x] & issued[expected[x][i].tag] do i := i + 1; end;
  previous := TAGS;
  while i < expected_count[x] do
    alias t: expected[x][i].tag do
      if issued[t] then return false; end;
      if previous = TAGS then
        if !tags[t].head then return false; end;
      elsif tags[previous].successor != t | tags[t].head then
        return false;
      end;
      if tags[t].tail != (i = expected_count[x] - 1) then return false; end;
      previous := t;
    end;
    i := i + 1;
  end;
  return previous = TAGS | tags[previous].successor = TAGS;
end;

invariant "free and released tags are referenced nowhere"
  forall t: tag_t do
    (free[t] | release = t) ->
      queued(t) = 0 & !in_pipeline(t) & !(seq_active & seq_tag = t) & !issued[t]
      & forall u: tag_t do allocated(u) -> tags[u].successor != t end
  end;

invariant "released tag is not free yet"
  release != TAGS -> !free[release];

invariant "each allocated tag is waiting, streaming or draining in its own ID"
  forall t: tag_t do
    allocated(t) ->
      queued(t) = 1
      & exists i: 0..TAGS-1 do
          i < expected_count[tags[t].id] & expected[tags[t].id][i].tag = t
        end
      & (issued[t] -> in_pipeline(t) & !tags[t].head & (TAIL_RULE = 0 | !tags[t].tail))
      & ((seq_active & seq_tag = t) -> tags[t].head & tags[t].complete)
  end;

invariant "tags of each ID chained in allocation order"
  CHAIN_CHECK = 0 | forall x: id_t do chain_in_order(x) end;

invariant "outstanding tags carry the current link epoch"
  forall t: tag_t do
    (allocated(t) & !tags[t].complete & tags[t].resp = OKAY) -> tags[t].epoch = epoch
  end;

liveness "every tag is released"
  forall t: tag_t do free[t] end;
