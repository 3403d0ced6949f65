-- Page ownership pipeline, cycle by cycle

const
  SLICES: 2;
  SEGMENTS: 3;
  TAGS: 2;
  DOWN_STAGES: 2;
  UP_STAGES: 2;
  REQUEST_STAGES: 1;
  RETURN_STAGES: 1;
  FILL_CYCLES: 2;

  -- Cycles from clearing a valid bit until the top first samples the idle bits.
  ACK_WAIT: DOWN_STAGES + UP_STAGES + 1;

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
  phase_t: enum {FREE, FILLING, VALID, RELEASING};
  entry_t: enum {EMPTY, WAITING, READY};

  -- 0 holds, 1 to SEGMENTS emits a survivor in segment a-1, SEGMENTS+1 raises the bound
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
    return_stages: array [0..RETURN_STAGES-1] of request_t;
    lane_started: boolean;
    lane_last: segment_t;
    down: array [0..DOWN_STAGES-1] of halves_t;
    up: array [0..UP_STAGES-1] of status_t;
    idle_delay: array [0..IDLE_EXTRA_STAGES] of array [half_t] of boolean;
  end;

var
  slices: array [slice_t] of slice_state_t;
  top: halves_t;
  phase: array [half_t] of phase_t;
  wait_count: array [half_t] of 0..ACK_WAIT;
  contents_filling: array [half_t] of boolean;
  contents: array [half_t] of segment_t;
  fill_count: 0..FILL_CYCLES;
  next_fill: bound_t;
  finished: boolean;

-- Slice status

function Status(s: slice_t): status_t;
var status: status_t;
begin
  if slices[s].head_full then
    status.low := slices[s].head;
  else
    status.low := slices[s].bound;
  end;
  status.done := slices[s].bound = SEGMENTS & !slices[s].head_full
    & (forall t: tag_t do slices[s].rob[t].state = EMPTY end);
  for h: half_t do
    status.idle[h] := !slices[s].copy.valid[h] & slices[s].inflight[h] = 0;
  end;
  return status;
end;

-- Top view of a slice, taken at the end of its status pipeline.
function SeenLow(s: slice_t): bound_t;
begin
  return slices[s].up[UP_STAGES - 1].low;
end;

function SeenDone(s: slice_t): boolean;
begin
  return slices[s].up[UP_STAGES - 1].done;
end;

function SeenIdle(s: slice_t; h: half_t): boolean;
begin
  if IDLE_EXTRA_STAGES = 0 then
    return slices[s].up[UP_STAGES - 1].idle[h];
  end;
  return slices[s].idle_delay[IDLE_EXTRA_STAGES - 1][h];
end;

startstate "reset"
begin
  undefine slices;
  for s: slice_t do
    slices[s].bound := 0;
    slices[s].head_full := false;
    for h: half_t do
      slices[s].copy.valid[h] := false;
      slices[s].inflight[h] := 0;
    end;
    slices[s].next_tag := 0;
    slices[s].out_tag := 0;
    for t: tag_t do
      slices[s].rob[t].state := EMPTY;
    end;
    for i: 0..REQUEST_STAGES-1 do
      slices[s].request_stages[i].full := false;
    end;
    slices[s].slot_count := 0;
    for i: 0..RETURN_STAGES-1 do
      slices[s].return_stages[i].full := false;
    end;
    slices[s].lane_started := false;
    for i: 0..DOWN_STAGES-1 do
      slices[s].down[i].valid[0] := false;
      slices[s].down[i].valid[1] := false;
    end;
    for i: 0..UP_STAGES-1 do
      slices[s].up[i].low := 0;
      slices[s].up[i].done := false;
      slices[s].up[i].idle[0] := true;
      slices[s].up[i].idle[1] := true;
    end;
    for i: 0..IDLE_EXTRA_STAGES do
      slices[s].idle_delay[i][0] := true;
      slices[s].idle_delay[i][1] := true;
    end;
  end;

  undefine top;
  undefine contents;
  for h: half_t do
    top.valid[h] := false;
    phase[h] := FREE;
    wait_count[h] := 0;
    contents_filling[h] := false;
  end;
  fill_count := 0;
  next_fill := 0;
  finished := false;
end;

-- One clock edge. The survivor source, the lane credit, the allocator grant and
-- the fill stream are free inputs. Every register takes its next value from the
-- values before the edge.
ruleset a0: action_t; a1: action_t; lane0: boolean; lane1: boolean;
        grant0: boolean; grant1: boolean; fill_offered: boolean do
  rule "clock"
    !finished
    & (a0 >= 1 & a0 <= SEGMENTS -> !slices[0].head_full & a0 - 1 >= slices[0].bound)
    & (a1 >= 1 & a1 <= SEGMENTS -> !slices[1].head_full & a1 - 1 >= slices[1].bound)
    & (a0 = SEGMENTS + 1 -> slices[0].bound < SEGMENTS)
    & (a1 = SEGMENTS + 1 -> slices[1].bound < SEGMENTS)
    & (grant0 -> slices[0].slot_count > 0)
    & (grant1 -> slices[1].slot_count > 0)
    & (fill_offered -> next_fill < SEGMENTS & fill_count = 0)
  ==>
  var old: array [slice_t] of slice_state_t;
  var status: array [slice_t] of status_t;
  var action: action_t;
  var lane_ready: boolean;
  var granted: boolean;
  var old_top: halves_t;
  var old_phase: array [half_t] of phase_t;
  var old_filling: array [half_t] of boolean;
  var old_contents: array [half_t] of segment_t;
  var request: request_t;
  var h: half_t;
  var p: segment_t;
  var release: boolean;
  begin
    old := slices;
    old_top := top;
    old_phase := phase;
    old_filling := contents_filling;
    old_contents := contents;
    for s: slice_t do
      status[s] := Status(s);
    end;

    -- end the query when every slice reports done
    if forall s: slice_t do SeenDone(s) end then
      finished := true;
      return;
    end;

    -- release a half that a waiting fill needs
    for half: half_t do
      if old_phase[half] = VALID & next_fill < SEGMENTS then
        if next_fill % 2 = half then
          release := true;
          for s: slice_t do
            if !SeenDone(s) then
              if SeenLow(s) <= old_top.segment[half] then
                release := false;
              end;
            end;
          end;
          if release then
            top.valid[half] := false;
            if WAIT_FOR_IDLE then
              phase[half] := RELEASING;
              wait_count[half] := ACK_WAIT;
            else
              phase[half] := FREE;
            end;
          end;
        end;
      end;

      -- wait out the round trip, then for every idle bit
      if old_phase[half] = RELEASING then
        if wait_count[half] > 0 then
          wait_count[half] := wait_count[half] - 1;
        elsif forall s: slice_t do SeenIdle(s, half) end then
          phase[half] := FREE;
        end;
      end;
    end;

    -- fill stream
    if fill_count > 0 then
      h := next_fill % 2;
      if fill_count = 1 then
        contents_filling[h] := false;
        contents[h] := next_fill;
        top.valid[h] := true;
        top.segment[h] := next_fill;
        phase[h] := VALID;
        next_fill := next_fill + 1;
      end;
      fill_count := fill_count - 1;
    elsif fill_offered then
      h := next_fill % 2;
      if old_phase[h] = FREE then
        phase[h] := FILLING;
        contents_filling[h] := true;
        undefine contents[h];
        fill_count := FILL_CYCLES;
      end;
    end;

    for s: slice_t do
      if s = 0 then
        action := a0;
        lane_ready := lane0;
        granted := grant0;
      else
        action := a1;
        lane_ready := lane1;
        granted := grant1;
      end;

      alias slice: slices[s] do

        -- take the half state from the down pipeline
        slice.copy := old[s].down[DOWN_STAGES - 1];
        for i: 1..DOWN_STAGES-1 do
          slice.down[i] := old[s].down[i - 1];
        end;
        slice.down[0] := old_top;

        -- send the status up
        for i: 1..UP_STAGES-1 do
          slice.up[i] := old[s].up[i - 1];
        end;
        slice.up[0] := status[s];
        if IDLE_EXTRA_STAGES > 0 then
          for i: 0..IDLE_EXTRA_STAGES do
            if i > 0 then
              slice.idle_delay[i] := old[s].idle_delay[i - 1];
            end;
          end;
          slice.idle_delay[0] := old[s].up[UP_STAGES - 1].idle;
        end;

        -- row leaves on the lane, its segment taken from the half
        if old[s].rob[old[s].out_tag].state = READY & lane_ready then
          alias entry: slice.rob[old[s].out_tag] do
            h := entry.position % 2;
            assert old[s].copy.segment[h] = entry.position "row position rebuilt from a refilled half";
            assert !old[s].lane_started | entry.position >= old[s].lane_last
              "rows leave a lane out of position order";
            slice.lane_started := true;
            slice.lane_last := entry.position;
            if INFLIGHT_UNTIL_LANE then
              slice.inflight[h] := slice.inflight[h] - 1;
            end;
            undefine entry;
            entry.state := EMPTY;
          end;
          slice.out_tag := (old[s].out_tag + 1) % TAGS;
        end;

        -- write the returning row into the reorder buffer
        request := old[s].return_stages[RETURN_STAGES - 1];
        if request.full then
          if old[s].rob[request.tag].state != WAITING then
            error "return for a tag that is not waiting";
          end;
          slice.rob[request.tag].state := READY;
          if !INFLIGHT_UNTIL_LANE then
            slice.inflight[request.position % 2] := slice.inflight[request.position % 2] - 1;
          end;
        end;
        for i: 1..RETURN_STAGES-1 do
          slice.return_stages[i] := old[s].return_stages[i - 1];
        end;
        undefine slice.return_stages[0];
        slice.return_stages[0].full := false;

        -- read the bank for the granted request
        if granted then
          request := old[s].slots[0];
          h := request.position % 2;
          assert !old_filling[h] "read of a half that is being filled";
          assert old_contents[h] = request.position "read of a half that holds another segment";
          slice.return_stages[0] := request;
          for i: 0..TAGS-2 do
            slice.slots[i] := slice.slots[i + 1];
          end;
          undefine slice.slots[TAGS - 1];
          slice.slot_count := slice.slot_count - 1;
        end;

        -- move requests along the spine into the allocator slots
        request := old[s].request_stages[REQUEST_STAGES - 1];
        if request.full then
          slice.slots[slice.slot_count] := request;
          slice.slot_count := slice.slot_count + 1;
        end;
        for i: 1..REQUEST_STAGES-1 do
          slice.request_stages[i] := old[s].request_stages[i - 1];
        end;
        undefine slice.request_stages[0];
        slice.request_stages[0].full := false;

        -- issue the survivor when its segment is resident and a tag is free
        if old[s].head_full then
          p := old[s].head;
          h := p % 2;
          if old[s].copy.valid[h] & old[s].rob[old[s].next_tag].state = EMPTY then
            if old[s].copy.segment[h] = p then
              assert !old_filling[h] & old_contents[h] = p
                "request issued for a segment that is not resident";
              slice.rob[old[s].next_tag].state := WAITING;
              slice.rob[old[s].next_tag].position := p;
              slice.inflight[h] := slice.inflight[h] + 1;
              slice.request_stages[0].full := true;
              slice.request_stages[0].tag := old[s].next_tag;
              slice.request_stages[0].position := p;
              slice.next_tag := (old[s].next_tag + 1) % TAGS;
              slice.head_full := false;
              undefine slice.head;
            end;
          end;
        end;

        -- take the next survivor from the merge tree
        if action >= 1 & action <= SEGMENTS then
          slice.head_full := true;
          slice.head := action - 1;
          slice.bound := action - 1;
        elsif action = SEGMENTS + 1 then
          slice.bound := old[s].bound + 1;
        end;
      end;
    end;
  end;
endruleset;

liveness "query ends" finished;
