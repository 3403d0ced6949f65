-- Page ownership pipeline, cycle by cycle

const
  SLICES: 2;
  SEGMENTS: 3;
  TAGS: 2;
  SURVIVORS: 1;
  FILL_CYCLES: 2;

  -- request path: bank queue, req_ and two spine registers to the allocator slot,
  -- then bank_ and the bank input register, so the SRAM reads on the 7th edge
  REQUEST_STAGES: 4;
  BANK_STAGES: 2;
  RETURN_STAGES: 1;

  -- status path: the slice's status register and the two top stages
  UP_STAGES: 3;
  SETTLE_CYCLES: 15;

  -- variants kept runnable, each expected to fail
  WAIT_FOR_IDLE: true;
  INFLIGHT_UNTIL_LANE: true;
  IDLE_EXTRA_STAGES: 0;

type
  slice_t: 0..SLICES-1;
  half_t: 0..1;
  segment_t: 0..SEGMENTS-1;
  bound_t: 0..SEGMENTS;
  tag_t: 0..TAGS-1;
  entry_t: enum {EMPTY, WAITING, READY};
  flags_t: array [half_t] of boolean;
  contents_t: array [half_t] of segment_t;

  -- 0 holds, 1 to SEGMENTS takes a survivor in segment a-1, SEGMENTS+1 raises the bound
  action_t: 0..SEGMENTS+1;

  halves_t: record
    valid: array [half_t] of boolean;
    segment: array [half_t] of segment_t;
  end;

  status_t: record
    low: bound_t;
    done: boolean;
    idle: array [half_t] of boolean;
  end;

  request_t: record
    full: boolean;
    tag: tag_t;
    position: segment_t;
  end;

  rob_entry_t: record
    state: entry_t;
    position: segment_t;
  end;

  slice_state_t: record
    taken: 0..SURVIVORS;
    bound: bound_t;
    head_full: boolean;
    head: segment_t;
    copy: halves_t;
    inflight: array [half_t] of 0..TAGS;
    next_tag: tag_t;
    out_tag: tag_t;
    rob: array [tag_t] of rob_entry_t;
    request_stages: array [0..REQUEST_STAGES-1] of request_t;
    slot_count: 0..TAGS;
    slots: array [0..TAGS-1] of request_t;
    bank_stages: array [0..BANK_STAGES-1] of request_t;
    return_stages: array [0..RETURN_STAGES-1] of request_t;
    lane_started: boolean;
    lane_last: segment_t;
    up: array [0..UP_STAGES-1] of status_t;
    idle_delay: array [0..IDLE_EXTRA_STAGES] of array [half_t] of boolean;
  end;

var
  slices: array [slice_t] of slice_state_t;
  top: halves_t;
  half_free: flags_t;
  filling: flags_t;
  settle: array [half_t] of 0..SETTLE_CYCLES;
  passed: array [half_t] of boolean;
  idle: array [half_t] of boolean;
  contents: contents_t;
  fill_count: 0..FILL_CYCLES;
  next_fill: bound_t;
  finished: boolean;

-- Slice status register input

function Status(slice: slice_state_t): status_t;
var status: status_t;
begin
  if slice.head_full then
    status.low := slice.head;
  else
    status.low := slice.bound;
  end;
  status.done := slice.bound = SEGMENTS & !slice.head_full
    & (forall t: tag_t do slice.rob[t].state = EMPTY end);
  for h: half_t do
    status.idle[h] := !slice.copy.valid[h] & slice.inflight[h] = 0;
  end;
  return status;
end;

-- Idle flag at the page owner

function SeenIdle(slice: slice_state_t; h: half_t): boolean;
begin
  if IDLE_EXTRA_STAGES = 0 then
    return slice.up[UP_STAGES - 1].idle[h];
  end;
  return slice.idle_delay[IDLE_EXTRA_STAGES - 1][h];
end;

-- One slice edge

procedure SliceEdge(var slice: slice_state_t; old: slice_state_t; old_top: halves_t;
                    old_filling: flags_t; old_contents: contents_t;
                    action: action_t; grant: boolean; lane_ready: boolean);
var request: request_t;
var h: half_t;
var p: segment_t;
begin
  -- register cfg_ from the port
  slice.copy := old_top;

  -- register the status and stage it to the top
  for i: 0..UP_STAGES-1 do
    if i > 0 then
      slice.up[i] := old.up[i - 1];
    end;
  end;
  slice.up[0] := Status(old);
  if IDLE_EXTRA_STAGES > 0 then
    for i: 0..IDLE_EXTRA_STAGES do
      if i > 0 then
        slice.idle_delay[i] := old.idle_delay[i - 1];
      end;
    end;
    slice.idle_delay[0] := old.up[UP_STAGES - 1].idle;
  end;

  -- send the oldest row on the lane, its segment taken from the half
  if old.rob[old.out_tag].state = READY & lane_ready then
    alias entry: slice.rob[old.out_tag] do
      h := entry.position % 2;
      assert old.copy.segment[h] = entry.position "row position rebuilt from a refilled half";
      assert !old.lane_started | entry.position >= old.lane_last
        "rows leave a lane out of position order";
      slice.lane_started := true;
      slice.lane_last := entry.position;
      if INFLIGHT_UNTIL_LANE then
        slice.inflight[h] := slice.inflight[h] - 1;
      end;
      undefine entry;
      entry.state := EMPTY;
    end;
    slice.out_tag := (old.out_tag + 1) % TAGS;
  end;

  -- write the returning row into the reorder buffer
  request := old.return_stages[RETURN_STAGES - 1];
  if request.full then
    if old.rob[request.tag].state != WAITING then
      error "return for a tag that is not waiting";
    end;
    slice.rob[request.tag].state := READY;
    if !INFLIGHT_UNTIL_LANE then
      slice.inflight[request.position % 2] := slice.inflight[request.position % 2] - 1;
    end;
  end;
  for i: 0..RETURN_STAGES-1 do
    if i > 0 then
      slice.return_stages[i] := old.return_stages[i - 1];
    end;
  end;
  undefine slice.return_stages[0];
  slice.return_stages[0].full := false;

  -- read the SRAM
  request := old.bank_stages[BANK_STAGES - 1];
  if request.full then
    h := request.position % 2;
    assert !old_filling[h] "read of a half that is being filled";
    assert old_contents[h] = request.position "read of a half that holds another segment";
    slice.return_stages[0] := request;
  end;
  for i: 0..BANK_STAGES-1 do
    if i > 0 then
      slice.bank_stages[i] := old.bank_stages[i - 1];
    end;
  end;
  undefine slice.bank_stages[0];
  slice.bank_stages[0].full := false;

  -- grant the oldest request in the allocator
  if old.slot_count > 0 & grant then
    slice.bank_stages[0] := old.slots[0];
    for i: 0..TAGS-1 do
      if i < TAGS - 1 then
        slice.slots[i] := old.slots[i + 1];
      end;
    end;
    undefine slice.slots[TAGS - 1];
    slice.slot_count := old.slot_count - 1;
  end;

  -- move requests along the spine into the allocator
  request := old.request_stages[REQUEST_STAGES - 1];
  if request.full then
    slice.slots[slice.slot_count] := request;
    slice.slot_count := slice.slot_count + 1;
  end;
  for i: 0..REQUEST_STAGES-1 do
    if i > 0 then
      slice.request_stages[i] := old.request_stages[i - 1];
    end;
  end;
  undefine slice.request_stages[0];
  slice.request_stages[0].full := false;

  -- pass the survivor when its segment is resident and a tag is free
  if old.head_full then
    p := old.head;
    h := p % 2;
    if old.copy.valid[h] & old.copy.segment[h] = p & old.rob[old.next_tag].state = EMPTY then
      assert !old_filling[h] & old_contents[h] = p
        "request issued for a segment that is not resident";
      slice.rob[old.next_tag].state := WAITING;
      slice.rob[old.next_tag].position := p;
      slice.inflight[h] := slice.inflight[h] + 1;
      slice.request_stages[0].full := true;
      slice.request_stages[0].tag := old.next_tag;
      slice.request_stages[0].position := p;
      slice.next_tag := (old.next_tag + 1) % TAGS;
      slice.head_full := false;
      undefine slice.head;
    end;
  end;

  -- Load the head on the edge at which it empties, as the head register does.
  -- An offer to a head that stays full is not taken.
  if !slice.head_full then
    if action >= 1 & action <= SEGMENTS then
      slice.head_full := true;
      slice.head := action - 1;
      slice.bound := action - 1;
      slice.taken := old.taken + 1;
    elsif action = SEGMENTS + 1 then
      if old.taken = SURVIVORS then
        slice.bound := SEGMENTS;
      else
        slice.bound := old.bound + 1;
      end;
    end;
  end;
end;

-- Start just after reset, with both halves free

procedure Reset();
begin
  undefine slices;
  for s: slice_t do
    alias slice: slices[s] do
      slice.taken := 0;
      slice.bound := 0;
      slice.head_full := false;
      for h: half_t do
        slice.copy.valid[h] := false;
        slice.copy.segment[h] := 0;
        slice.inflight[h] := 0;
      end;
      slice.next_tag := 0;
      slice.out_tag := 0;
      for t: tag_t do
        slice.rob[t].state := EMPTY;
      end;
      for i: 0..REQUEST_STAGES-1 do
        slice.request_stages[i].full := false;
      end;
      slice.slot_count := 0;
      for i: 0..BANK_STAGES-1 do
        slice.bank_stages[i].full := false;
      end;
      for i: 0..RETURN_STAGES-1 do
        slice.return_stages[i].full := false;
      end;
      slice.lane_started := false;
      for i: 0..UP_STAGES-1 do
        slice.up[i].low := 0;
        slice.up[i].done := false;
        slice.up[i].idle[0] := true;
        slice.up[i].idle[1] := true;
      end;
      for i: 0..IDLE_EXTRA_STAGES do
        slice.idle_delay[i][0] := true;
        slice.idle_delay[i][1] := true;
      end;
    end;
  end;

  undefine contents;
  for h: half_t do
    top.valid[h] := false;
    top.segment[h] := 0;
    half_free[h] := true;
    filling[h] := false;
    settle[h] := 0;
    passed[h] := false;
    idle[h] := true;
  end;
  fill_count := 0;
  next_fill := 0;
  finished := false;
end;

startstate "reset"
begin
  Reset();
end;

-- One clock edge. The merge tree output, the allocator grant and the lane credit
-- of each slice are free inputs. Every register takes its next value from the
-- values before the edge.

ruleset a0: action_t; a1: action_t; grant0: boolean; grant1: boolean;
        lane0: boolean; lane1: boolean do
  rule "clock"
    !finished
    & (a0 >= 1 & a0 <= SEGMENTS -> slices[0].taken < SURVIVORS & a0 - 1 >= slices[0].bound)
    & (a1 >= 1 & a1 <= SEGMENTS -> slices[1].taken < SURVIVORS & a1 - 1 >= slices[1].bound)
    & (a0 = SEGMENTS + 1 -> slices[0].bound < SEGMENTS)
    & (a1 = SEGMENTS + 1 -> slices[1].bound < SEGMENTS)
    & (grant0 -> slices[0].slot_count > 0)
    & (grant1 -> slices[1].slot_count > 0)
    & (lane0 -> slices[0].rob[slices[0].out_tag].state = READY)
    & (lane1 -> slices[1].rob[slices[1].out_tag].state = READY)
  ==>
  var old: array [slice_t] of slice_state_t;
  var old_top: halves_t;
  var old_free: flags_t;
  var old_filling: flags_t;
  var old_contents: contents_t;
  var release: boolean;
  var acknowledge: boolean;
  var h: half_t;
  begin
    old := slices;
    old_top := top;
    old_free := half_free;
    old_filling := filling;
    old_contents := contents;

    -- end the query when every slice reports done
    if forall s: slice_t do old[s].up[UP_STAGES - 1].done end then
      finished := true;
      return;
    end;

    for half: half_t do
      -- release a valid half that every slice has passed
      release := old_top.valid[half] & settle[half] = 0 & passed[half];
      if release then
        top.valid[half] := false;
      end;

      -- free a cleared half once every slice has acknowledged it
      acknowledge := !old_top.valid[half] & !old_filling[half] & !old_free[half];
      if WAIT_FOR_IDLE then
        acknowledge := acknowledge & settle[half] = 0 & idle[half];
      end;
      if acknowledge then
        half_free[half] := true;
      end;

      -- restart the settle count after every change of the valid bit
      if release | (fill_count = 1 & next_fill % 2 = half) then
        settle[half] := SETTLE_CYCLES;
      elsif settle[half] > 0 then
        settle[half] := settle[half] - 1;
      end;

      -- register the staged status against the half
      passed[half] := forall s: slice_t do
        old[s].up[UP_STAGES - 1].done | old[s].up[UP_STAGES - 1].low > old_top.segment[half]
      end;
      idle[half] := forall s: slice_t do SeenIdle(old[s], half) end;
    end;

    -- fill the next segment into its half once the half is free
    if fill_count > 0 then
      h := next_fill % 2;
      if fill_count = 1 then
        filling[h] := false;
        contents[h] := next_fill;
        top.valid[h] := true;
        top.segment[h] := next_fill;
        next_fill := next_fill + 1;
      end;
      fill_count := fill_count - 1;
    elsif next_fill < SEGMENTS then
      h := next_fill % 2;
      if old_free[h] then
        half_free[h] := false;
        filling[h] := true;
        undefine contents[h];
        fill_count := FILL_CYCLES;
      end;
    end;

    SliceEdge(slices[0], old[0], old_top, old_filling, old_contents, a0, grant0, lane0);
    SliceEdge(slices[1], old[1], old_top, old_filling, old_contents, a1, grant1, lane1);
  end;
endruleset;

-- Start the next query once every slice has reported done. A state from which
-- no query end can be reached then shows as a deadlock.
rule "next query"
  finished
==>
begin
  Reset();
end;
