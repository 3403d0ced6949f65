-- Page ownership messages

const
  SLICES: 2;
  SEGMENTS: 3;
  LIST_POSITIONS: 2;
  SECOND_LIST_POSITIONS: 1;
  BUFFER_DEPTH: 1;
  SURVIVOR_DEPTH: 1;
  TAGS: 2;
  BANK_DEPTH: 1;
  CHANNEL_DEPTH: 1;

  -- variants kept runnable, each expected to fail
  OLD_BEAT_RULE: false;
  RELEASE_RULE: 0;
  INFLIGHT_UNTIL_LANE: true;

type
  slice_t: scalarset(SLICES);
  bank_t: 0..SLICES-1;
  list_t: 0..1;
  half_t: 0..1;
  segment_t: 0..SEGMENTS-1;
  bound_t: 0..SEGMENTS;
  tag_t: 0..TAGS-1;
  operation_t: enum {MERGE_INTERSECT, MERGE_UNION};
  phase_t: enum {FREE, FILLING, VALID, RELEASING};
  entry_t: enum {EMPTY, WAITING, READY};

  -- A position is its segment: each slice owns one row of every segment.
  -- A read taken while the half is being filled returns SEGMENTS.
  producer_list_t: record
    sent: 0..LIST_POSITIONS;
    started: boolean;
    last: segment_t;
    ended: boolean;
    next: bound_t;
  end;

  stream_t: record
    full: boolean;
    slice: slice_t;
    list: list_t;
    has_position: boolean;
    position: segment_t;
    last: boolean;
  end;

  list_state_t: record
    count: 0..BUFFER_DEPTH;
    buffer: array [0..BUFFER_DEPTH-1] of segment_t;
    ended: boolean;
    consumed: boolean;
    last_consumed: segment_t;
  end;

  rob_entry_t: record
    state: entry_t;
    position: segment_t;
  end;

  top_message_t: record
    release: boolean;
    half: half_t;
    segment: segment_t;
  end;

  slice_message_kind_t: enum {LOW_SEGMENT, DONE, IDLE};

  slice_message_t: record
    kind: slice_message_kind_t;
    low: bound_t;
    half: half_t;
  end;

  down_channel_t: record
    count: 0..CHANNEL_DEPTH;
    slots: array [0..CHANNEL_DEPTH-1] of top_message_t;
  end;

  up_channel_t: record
    count: 0..CHANNEL_DEPTH;
    slots: array [0..CHANNEL_DEPTH-1] of slice_message_t;
  end;

  slice_state_t: record
    operation: operation_t;
    lists: array [list_t] of list_state_t;
    survivor_count: 0..SURVIVOR_DEPTH;
    survivors: array [0..SURVIVOR_DEPTH-1] of segment_t;
    copy_valid: array [half_t] of boolean;
    copy_segment: array [half_t] of segment_t;
    ack_pending: array [half_t] of boolean;
    inflight: array [half_t] of 0..TAGS;
    next_tag: tag_t;
    out_tag: tag_t;
    rob: array [tag_t] of rob_entry_t;
    lane_started: boolean;
    lane_last: segment_t;
    sent_low: bound_t;
    done_sent: boolean;
    to_slice: down_channel_t;
    to_top: up_channel_t;
  end;

  request_t: record
    source: slice_t;
    tag: tag_t;
    position: segment_t;
  end;

  bank_queue_t: record
    count: 0..BANK_DEPTH;
    slots: array [0..BANK_DEPTH-1] of request_t;
  end;

  half_contents_t: record
    filling: boolean;
    segment: segment_t;
  end;

var
  setup: boolean;
  producer: array [slice_t] of array [list_t] of producer_list_t;
  stream: stream_t;
  slices: array [slice_t] of slice_state_t;
  banks: array [bank_t] of bank_queue_t;
  contents: array [bank_t] of array [half_t] of half_contents_t;
  phase: array [half_t] of phase_t;
  half_segment: array [half_t] of segment_t;
  acked: array [half_t] of array [slice_t] of boolean;
  seen_low: array [slice_t] of bound_t;
  seen_done: array [slice_t] of boolean;
  next_fill: bound_t;

-- Addressing

function HalfOf(p: segment_t): half_t;
begin
  return p % 2;
end;

function BankOf(p: segment_t): bank_t;
begin
  return (p / 2) % SLICES;
end;

-- Producer view

function Limit(l: list_t): 0..LIST_POSITIONS;
begin
  if l = 0 then
    return LIST_POSITIONS;
  end;
  return SECOND_LIST_POSITIONS;
end;

function ProducerProgress(s: slice_t): bound_t;
var lowest: bound_t;
begin
  lowest := SEGMENTS;
  for l: list_t do
    if !producer[s][l].ended then
      if !producer[s][l].started then
        lowest := 0;
      elsif producer[s][l].last < lowest then
        lowest := producer[s][l].last;
      end;
    end;
  end;
  return lowest;
end;

function SliceEnded(s: slice_t): boolean;
begin
  return forall l: list_t do producer[s][l].ended end;
end;

function BeatLegal(s: slice_t; l: list_t): boolean;
var key: bound_t;
begin
  -- first beats of a slice before any second beat
  if producer[s][l].started then
    for other: list_t do
      if !producer[s][other].started then
        return false;
      end;
    end;

    -- ascending order of the previous beat's last position
    for other: list_t do
      if other != l & !producer[s][other].ended then
        if producer[s][other].last < producer[s][l].last then
          return false;
        end;
      end;
    end;
  end;

  -- one segment ahead at most
  if OLD_BEAT_RULE then
    key := producer[s][l].next;
    if key = SEGMENTS then
      return true;
    end;
  elsif producer[s][l].started then
    key := producer[s][l].last;
  else
    key := 0;
  end;
  for t: slice_t do
    if t != s & !SliceEnded(t) then
      if key > ProducerProgress(t) + 1 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Slice view

function ListBound(s: slice_t; l: list_t): bound_t;
begin
  if slices[s].lists[l].count > 0 then
    return slices[s].lists[l].buffer[0];
  elsif slices[s].lists[l].ended then
    return SEGMENTS;
  elsif slices[s].lists[l].consumed then
    return slices[s].lists[l].last_consumed + 1;
  else
    return 0;
  end;
end;

function LowSegment(s: slice_t): bound_t;
var first: bound_t;
var second: bound_t;
var bound: bound_t;
begin
  if slices[s].survivor_count > 0 then
    return slices[s].survivors[0];
  end;
  first := ListBound(s, 0);
  second := ListBound(s, 1);

  -- An intersection cannot give a row below either input, so its bound is the larger one.
  if slices[s].operation = MERGE_INTERSECT then
    if first > second then
      bound := first;
    else
      bound := second;
    end;
  else
    if first < second then
      bound := first;
    else
      bound := second;
    end;
  end;
  return bound;
end;

function SliceDone(s: slice_t): boolean;
begin
  return (forall l: list_t do slices[s].lists[l].ended & slices[s].lists[l].count = 0 end)
    & slices[s].survivor_count = 0
    & (forall t: tag_t do slices[s].rob[t].state = EMPTY end);
end;

function MayEmit(s: slice_t): boolean;
begin
  return slices[s].survivor_count < SURVIVOR_DEPTH;
end;

-- Channels

procedure SendDown(var channel: down_channel_t; release: boolean; h: half_t; p: bound_t);
begin
  assert channel.count < CHANNEL_DEPTH "top to slice channel overflow";
  channel.slots[channel.count].release := release;
  channel.slots[channel.count].half := h;
  if !release then
    channel.slots[channel.count].segment := p;
  end;
  channel.count := channel.count + 1;
end;

procedure SendUp(var channel: up_channel_t; kind: slice_message_kind_t; low: bound_t; h: half_t);
begin
  -- Replace a queued low segment because the status is a level, not an event.
  if kind = LOW_SEGMENT & channel.count > 0 then
    if channel.slots[channel.count - 1].kind = LOW_SEGMENT then
      channel.slots[channel.count - 1].low := low;
      return;
    end;
  end;
  assert channel.count < CHANNEL_DEPTH "slice to top channel overflow";
  channel.slots[channel.count].kind := kind;
  if kind = LOW_SEGMENT then
    channel.slots[channel.count].low := low;
  end;
  if kind = IDLE then
    channel.slots[channel.count].half := h;
  end;
  channel.count := channel.count + 1;
end;

procedure PopDown(var channel: down_channel_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH - 1 then
      channel.slots[i] := channel.slots[i + 1];
    end;
  end;
  undefine channel.slots[CHANNEL_DEPTH - 1];
  channel.count := channel.count - 1;
end;

procedure PopUp(var channel: up_channel_t);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < CHANNEL_DEPTH - 1 then
      channel.slots[i] := channel.slots[i + 1];
    end;
  end;
  undefine channel.slots[CHANNEL_DEPTH - 1];
  channel.count := channel.count - 1;
end;

function DownSpace(): boolean;
begin
  return forall s: slice_t do slices[s].to_slice.count < CHANNEL_DEPTH end;
end;

-- Report status changes as they happen. The rules under Slice status send
-- whatever had to wait for room in the channel.
procedure Publish(s: slice_t);
var low: bound_t;
begin
  if setup then
    return;
  end;
  for h: half_t do
    if slices[s].ack_pending[h] & slices[s].inflight[h] = 0
       & slices[s].to_top.count < CHANNEL_DEPTH then
      SendUp(slices[s].to_top, IDLE, 0, h);
      slices[s].ack_pending[h] := false;
      if INFLIGHT_UNTIL_LANE then
        undefine slices[s].copy_segment[h];
      end;
    end;
  end;

  if (RELEASE_RULE = 0 | RELEASE_RULE = 2) & !slices[s].done_sent then
    low := LowSegment(s);
    if low != slices[s].sent_low then
      if slices[s].to_top.count < CHANNEL_DEPTH
         | slices[s].to_top.slots[CHANNEL_DEPTH - 1].kind = LOW_SEGMENT then
        assert low > slices[s].sent_low "low segment went down";
        SendUp(slices[s].to_top, LOW_SEGMENT, low, 0);
        slices[s].sent_low := low;
      end;
    end;
  end;

  if !slices[s].done_sent & SliceDone(s) & slices[s].to_top.count < CHANNEL_DEPTH then
    SendUp(slices[s].to_top, DONE, 0, 0);
    slices[s].done_sent := true;
    undefine slices[s].sent_low;
  end;
end;

-- Reset state

procedure ResetUnit();
begin
  setup := true;
  undefine producer;
  for s: slice_t do
    for l: list_t do
      producer[s][l].sent := 0;
      producer[s][l].started := false;
      producer[s][l].ended := false;
    end;
  end;
  undefine stream;
  stream.full := false;

  undefine slices;
  for s: slice_t do
    for l: list_t do
      slices[s].lists[l].count := 0;
      slices[s].lists[l].ended := false;
      slices[s].lists[l].consumed := false;
    end;
    slices[s].survivor_count := 0;
    for h: half_t do
      slices[s].copy_valid[h] := false;
      slices[s].ack_pending[h] := false;
      slices[s].inflight[h] := 0;
    end;
    slices[s].next_tag := 0;
    slices[s].out_tag := 0;
    for t: tag_t do
      slices[s].rob[t].state := EMPTY;
    end;
    slices[s].lane_started := false;
    slices[s].sent_low := 0;
    slices[s].done_sent := false;
    slices[s].to_slice.count := 0;
    slices[s].to_top.count := 0;
    seen_low[s] := 0;
    seen_done[s] := false;
  end;

  undefine banks;
  undefine contents;
  for b: bank_t do
    banks[b].count := 0;
    for h: half_t do
      contents[b][h].filling := false;
    end;
  end;

  undefine half_segment;
  undefine acked;
  for h: half_t do
    phase[h] := FREE;
  end;
  next_fill := 0;
end;

startstate "reset"
begin
  ResetUnit();
end;

-- Query set-up

ruleset s: slice_t; o: operation_t do
  rule "choose operation"
    setup & isundefined(slices[s].operation)
  ==>
  begin
    slices[s].operation := o;
    if !OLD_BEAT_RULE & (forall t: slice_t do !isundefined(slices[t].operation) end) then
      setup := false;
    end;
  end;
endruleset;

ruleset s: slice_t; l: list_t; c: bound_t do
  rule "choose first position"
    setup & OLD_BEAT_RULE
    & (forall t: slice_t do !isundefined(slices[t].operation) end)
    & isundefined(producer[s][l].next)
    & (forall k: list_t do k < l -> !isundefined(producer[s][k].next) end)
  ==>
  begin
    producer[s][l].next := c;
    if forall t: slice_t do forall k: list_t do !isundefined(producer[t][k].next) end end then
      setup := false;
    end;
  end;
endruleset;

-- List distributor

procedure Tidy(var entry: list_state_t);
begin
  if entry.count > 0 | entry.ended then
    undefine entry.consumed;
    undefine entry.last_consumed;
  end;
end;

function TakeReady(): boolean;
begin
  return stream.full
    & (stream.has_position -> slices[stream.slice].lists[stream.list].count < BUFFER_DEPTH);
end;

procedure TakeBeat();
var s: slice_t;
begin
  s := stream.slice;
  alias entry: slices[stream.slice].lists[stream.list] do
    if entry.ended then
      error "beat for a list that has ended";
    end;
    if stream.has_position then
      entry.buffer[entry.count] := stream.position;
      entry.count := entry.count + 1;
    end;
    if stream.last then
      entry.ended := true;
    end;
    Tidy(entry);
  end;
  undefine stream;
  stream.full := false;
  Publish(s);
end;

rule "take beat"
  TakeReady()
==>
begin
  TakeBeat();
end;

-- List producer

-- The producer picks a list's positions as it sends them. With the old rule the
-- next position is chosen one beat ahead, because that rule looks at it.
ruleset s: slice_t; l: list_t; c: bound_t do
  rule "send position beat"
    !setup & !stream.full & !producer[s][l].ended
    & producer[s][l].sent < Limit(l)
    & (OLD_BEAT_RULE -> producer[s][l].next < SEGMENTS)
    & (OLD_BEAT_RULE -> c > producer[s][l].next & (c < SEGMENTS -> producer[s][l].sent + 1 < Limit(l)))
    & (!OLD_BEAT_RULE -> c < SEGMENTS & (producer[s][l].started -> c > producer[s][l].last))
    & BeatLegal(s, l)
  ==>
  var p: segment_t;
  begin
    if OLD_BEAT_RULE then
      p := producer[s][l].next;
      producer[s][l].next := c;
    else
      p := c;
    end;
    stream.full := true;
    stream.slice := s;
    stream.list := l;
    stream.has_position := true;
    stream.position := p;
    stream.last := false;
    producer[s][l].started := true;
    producer[s][l].last := p;
    producer[s][l].sent := producer[s][l].sent + 1;
    if TakeReady() then
      TakeBeat();
    end;
  end;
endruleset;

ruleset s: slice_t; l: list_t do
  rule "send last beat"
    !setup & !stream.full & !producer[s][l].ended
    & (OLD_BEAT_RULE -> producer[s][l].next = SEGMENTS)
    & BeatLegal(s, l)
  ==>
  begin
    stream.full := true;
    stream.slice := s;
    stream.list := l;
    stream.has_position := false;
    stream.last := true;
    producer[s][l].started := true;
    producer[s][l].ended := true;
    undefine producer[s][l].last;
    undefine producer[s][l].sent;
    if OLD_BEAT_RULE then
      undefine producer[s][l].next;
    end;
    if TakeReady() then
      TakeBeat();
    end;
  end;
endruleset;

-- Merge node

procedure Consume(var entry: list_state_t);
begin
  entry.consumed := true;
  entry.last_consumed := entry.buffer[0];
  for i: 0..BUFFER_DEPTH-1 do
    if i < BUFFER_DEPTH - 1 then
      entry.buffer[i] := entry.buffer[i + 1];
    end;
  end;
  undefine entry.buffer[BUFFER_DEPTH - 1];
  entry.count := entry.count - 1;
  Tidy(entry);
end;

procedure Emit(s: slice_t; p: segment_t);
begin
  slices[s].survivors[slices[s].survivor_count] := p;
  slices[s].survivor_count := slices[s].survivor_count + 1;
end;

-- Returns the input to advance (2 for both), or 3 when the node must wait.
function MergeChoice(s: slice_t): 0..3;
var a: boolean;
var b: boolean;
begin
  a := slices[s].lists[0].count > 0;
  b := slices[s].lists[1].count > 0;
  if a & b then
    if slices[s].lists[0].buffer[0] < slices[s].lists[1].buffer[0] then
      return 0;
    elsif slices[s].lists[1].buffer[0] < slices[s].lists[0].buffer[0] then
      return 1;
    else
      return 2;
    end;
  end;

  -- An empty list that has not ended holds only positions above its last one.
  if a then
    if slices[s].lists[1].ended then
      return 0;
    end;
    if slices[s].lists[1].consumed then
      if slices[s].lists[0].buffer[0] <= slices[s].lists[1].last_consumed then
        return 0;
      end;
    end;
  end;
  if b then
    if slices[s].lists[0].ended then
      return 1;
    end;
    if slices[s].lists[0].consumed then
      if slices[s].lists[1].buffer[0] <= slices[s].lists[0].last_consumed then
        return 1;
      end;
    end;
  end;
  return 3;
end;

function MergeReady(s: slice_t): boolean;
var choice: 0..3;
begin
  choice := MergeChoice(s);
  if choice = 3 then
    return false;
  end;
  return MayEmit(s) | (choice != 2 & slices[s].operation = MERGE_INTERSECT);
end;

ruleset s: slice_t do
  rule "merge"
    !setup & MergeReady(s)
  ==>
  var choice: 0..3;
  var p: segment_t;
  var emit: boolean;
  begin
    choice := MergeChoice(s);
    if choice = 1 then
      p := slices[s].lists[1].buffer[0];
    else
      p := slices[s].lists[0].buffer[0];
    end;
    emit := choice = 2 | slices[s].operation = MERGE_UNION;
    if choice != 1 then
      Consume(slices[s].lists[0]);
    end;
    if choice != 0 then
      Consume(slices[s].lists[1]);
    end;
    if emit then
      Emit(s, p);
    end;
    Publish(s);
  end;
endruleset;

-- Request issue

-- Hold the survivor until its segment is resident and a tag is free.
function IssueReady(s: slice_t): boolean;
var p: segment_t;
begin
  if slices[s].survivor_count = 0 then
    return false;
  end;
  p := slices[s].survivors[0];
  if !slices[s].copy_valid[HalfOf(p)] then
    return false;
  end;
  return slices[s].copy_segment[HalfOf(p)] = p
    & slices[s].rob[slices[s].next_tag].state = EMPTY
    & banks[BankOf(p)].count < BANK_DEPTH;
end;

ruleset s: slice_t do
  rule "issue request"
    IssueReady(s)
  ==>
  var p: segment_t;
  var h: half_t;
  var tag: tag_t;
  var b: bank_t;
  begin
    p := slices[s].survivors[0];
    h := HalfOf(p);
    tag := slices[s].next_tag;
    b := BankOf(p);

    assert !contents[b][h].filling & contents[b][h].segment = p
      "request issued for a segment that is not resident";

    slices[s].rob[tag].state := WAITING;
    slices[s].rob[tag].position := p;
    slices[s].inflight[h] := slices[s].inflight[h] + 1;
    slices[s].next_tag := (tag + 1) % TAGS;
    banks[b].slots[banks[b].count].source := s;
    banks[b].slots[banks[b].count].tag := tag;
    banks[b].slots[banks[b].count].position := p;
    banks[b].count := banks[b].count + 1;

    for i: 0..SURVIVOR_DEPTH-1 do
      if i < SURVIVOR_DEPTH - 1 then
        slices[s].survivors[i] := slices[s].survivors[i + 1];
      end;
    end;
    undefine slices[s].survivors[SURVIVOR_DEPTH - 1];
    slices[s].survivor_count := slices[s].survivor_count - 1;
    Publish(s);
  end;
endruleset;

-- Bank read and return

ruleset b: bank_t do
  rule "bank read"
    banks[b].count > 0
  ==>
  var request: request_t;
  var h: half_t;
  begin
    request := banks[b].slots[0];
    h := HalfOf(request.position);
    for i: 0..BANK_DEPTH-1 do
      if i < BANK_DEPTH - 1 then
        banks[b].slots[i] := banks[b].slots[i + 1];
      end;
    end;
    undefine banks[b].slots[BANK_DEPTH - 1];
    banks[b].count := banks[b].count - 1;

    assert !contents[b][h].filling "read of a half that is being filled";
    assert contents[b][h].segment = request.position
      "read of a half that holds another segment";

    alias entry: slices[request.source].rob[request.tag] do
      if entry.state != WAITING then
        error "return for a tag that is not waiting";
      end;
      entry.state := READY;
    end;
    if !INFLIGHT_UNTIL_LANE then
      slices[request.source].inflight[h] := slices[request.source].inflight[h] - 1;
    end;
    Publish(request.source);
  end;
endruleset;

-- Result lane

ruleset s: slice_t do
  rule "row leaves on lane"
    slices[s].rob[slices[s].out_tag].state = READY
  ==>
  var rebuilt: segment_t;
  begin
    alias entry: slices[s].rob[slices[s].out_tag] do
      -- The tag store keeps only the low position bits, so the segment comes from the half.
      rebuilt := slices[s].copy_segment[HalfOf(entry.position)];
      assert rebuilt = entry.position "row position rebuilt from a refilled half";
      assert !slices[s].lane_started | entry.position > slices[s].lane_last
        "rows leave a lane out of position order";
      slices[s].lane_started := true;
      slices[s].lane_last := entry.position;
      if INFLIGHT_UNTIL_LANE then
        slices[s].inflight[HalfOf(entry.position)] := slices[s].inflight[HalfOf(entry.position)] - 1;
      end;
      undefine entry;
      entry.state := EMPTY;
    end;
    slices[s].out_tag := (slices[s].out_tag + 1) % TAGS;
    Publish(s);
  end;
endruleset;

rule "final result beat"
  !setup
  & (forall s: slice_t do seen_done[s] end)
  & (forall h: half_t do phase[h] != FILLING end)
==>
begin
  ResetUnit();
end;

-- Slice status

ruleset s: slice_t do
  rule "report low segment"
    !setup & (RELEASE_RULE = 0 | RELEASE_RULE = 2) & !slices[s].done_sent
    & LowSegment(s) != slices[s].sent_low
    & (slices[s].to_top.count < CHANNEL_DEPTH
       | slices[s].to_top.slots[CHANNEL_DEPTH - 1].kind = LOW_SEGMENT)
  ==>
  var low: bound_t;
  begin
    low := LowSegment(s);
    assert low > slices[s].sent_low "low segment went down";
    SendUp(slices[s].to_top, LOW_SEGMENT, low, 0);
    slices[s].sent_low := low;
  end;

  rule "report done"
    !setup & !slices[s].done_sent & SliceDone(s)
    & slices[s].to_top.count < CHANNEL_DEPTH
  ==>
  begin
    SendUp(slices[s].to_top, DONE, 0, 0);
    slices[s].done_sent := true;
    undefine slices[s].sent_low;
  end;
endruleset;

ruleset s: slice_t; h: half_t do
  rule "acknowledge idle half"
    slices[s].ack_pending[h] & slices[s].inflight[h] = 0
    & slices[s].to_top.count < CHANNEL_DEPTH
  ==>
  begin
    SendUp(slices[s].to_top, IDLE, 0, h);
    slices[s].ack_pending[h] := false;
    if INFLIGHT_UNTIL_LANE then
      undefine slices[s].copy_segment[h];
    end;
  end;
endruleset;

-- Message receipt

ruleset s: slice_t do
  rule "slice takes half update"
    slices[s].to_slice.count > 0
  ==>
  var message: top_message_t;
  begin
    message := slices[s].to_slice.slots[0];
    PopDown(slices[s].to_slice);
    if message.release then
      if !slices[s].copy_valid[message.half] then
        error "clear of a half that the slice holds invalid";
      end;
      slices[s].copy_valid[message.half] := false;
      if RELEASE_RULE = 0 | RELEASE_RULE = 3 then
        slices[s].ack_pending[message.half] := true;
      end;
    else
      if slices[s].copy_valid[message.half] then
        error "segment for a half that the slice holds valid";
      end;
      slices[s].copy_valid[message.half] := true;
      slices[s].copy_segment[message.half] := message.segment;
    end;
    Publish(s);
  end;

  rule "top takes slice status"
    slices[s].to_top.count > 0
  ==>
  var message: slice_message_t;
  begin
    message := slices[s].to_top.slots[0];
    PopUp(slices[s].to_top);
    switch message.kind
    case LOW_SEGMENT:
      if seen_done[s] then
        error "low segment after done";
      end;
      seen_low[s] := message.low;
    case DONE:
      if seen_done[s] then
        error "second done";
      end;
      seen_done[s] := true;
      undefine seen_low[s];
    case IDLE:
      if phase[message.half] != RELEASING then
        error "idle acknowledgement for a half that is not being released";
      end;
      if acked[message.half][s] then
        error "second idle acknowledgement";
      end;
      acked[message.half][s] := true;
      if forall t: slice_t do acked[message.half][t] end then
        undefine acked[message.half];
        undefine half_segment[message.half];
        phase[message.half] := FREE;
      end;
    end;
  end;
endruleset;

-- Release and fill

function Outstanding(h: half_t): boolean;
begin
  return exists s: slice_t do exists t: tag_t do
    slices[s].rob[t].state = WAITING & HalfOf(slices[s].rob[t].position) = h end end;
end;

-- Release a half only when a fill waits for it.
function ReleaseReady(h: half_t): boolean;
begin
  if phase[h] != VALID | next_fill = SEGMENTS | !DownSpace() then
    return false;
  end;
  if HalfOf(next_fill) != h then
    return false;
  end;
  if RELEASE_RULE = 1 | RELEASE_RULE = 3 then
    return !Outstanding(h);
  end;
  for s: slice_t do
    if !seen_done[s] then
      if seen_low[s] <= half_segment[h] then
        return false;
      end;
    end;
  end;
  return true;
end;

ruleset h: half_t do
  rule "release half"
    ReleaseReady(h)
  ==>
  begin

    for s: slice_t do
      SendDown(slices[s].to_slice, true, h, 0);
    end;
    if RELEASE_RULE = 0 | RELEASE_RULE = 3 then
      phase[h] := RELEASING;
      for s: slice_t do
        acked[h][s] := false;
      end;
    else
      phase[h] := FREE;
      undefine half_segment[h];
    end;
  end;
endruleset;

rule "start fill"
  next_fill < SEGMENTS & phase[HalfOf(next_fill)] = FREE
==>
begin
  phase[HalfOf(next_fill)] := FILLING;
  for b: bank_t do
    contents[b][HalfOf(next_fill)].filling := true;
  end;
end;

rule "end fill"
  next_fill < SEGMENTS & phase[HalfOf(next_fill)] = FILLING & DownSpace()
==>
var h: half_t;
begin
  h := HalfOf(next_fill);
  for b: bank_t do
    contents[b][h].filling := false;
    contents[b][h].segment := next_fill;
  end;
  phase[h] := VALID;
  half_segment[h] := next_fill;
  for s: slice_t do
    SendDown(slices[s].to_slice, false, h, next_fill);
  end;
  next_fill := next_fill + 1;
end;
