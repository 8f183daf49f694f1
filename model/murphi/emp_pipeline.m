-- =============================================================================
-- emp_pipeline.m
-- Port, lane and shared-bank pipeline by cycle
-- =============================================================================

const
  TAG_COUNT    : 3;
  LANE_DEPTH   : 2;
  INPUT_DEPTH  : 2;
  OUTPUT_DEPTH : 3;
  BANK_STAGES  : 6;
  MARKS        : 2;

type
  lane_t        : 0..1;
  tag_t         : 0..TAG_COUNT-1;
  used_t        : 0..TAG_COUNT;
  lane_slot_t   : 0..LANE_DEPTH-1;
  lane_count_t  : 0..LANE_DEPTH;
  input_slot_t  : 0..INPUT_DEPTH-1;
  input_count_t : 0..INPUT_DEPTH;
  output_slot_t : 0..OUTPUT_DEPTH-1;
  held_t        : 0..OUTPUT_DEPTH;
  stage_t       : 4..3+BANK_STAGES;
  color_t       : 0..MARKS;
  tag_state_t   : enum {FREE, SENT, DONE};

  -- request of port 0 on its lane or in its lane buffer
  request_t : record
    valid : boolean;
    tag   : tag_t;
    color : color_t;
  end;

  -- lookup of port 0 in the bank pipeline, edges 4 to 9
  lookup_t : record
    valid : boolean;
    tag   : tag_t;
    color : color_t;
  end;

  -- result with its handle, from the reorder read on
  result_t : record
    handle : color_t;
    color  : color_t;
  end;

  port_state_t : record
    -- edge 0
    input        : array [input_slot_t] of color_t;
    input_count  : input_count_t;
    req_ready    : boolean;

    -- edges 1 and 2
    launch       : request_t;
    middle       : request_t;

    -- lane buffer in the slice
    lane         : array [lane_slot_t] of request_t;
    lane_count   : lane_count_t;

    -- credit register, middle register and count
    credit_pulse : boolean;
    credit_back  : boolean;
    credits      : lane_count_t;

    -- reorder tags and register files
    tail         : tag_t;
    head         : tag_t;
    used         : used_t;
    tag_state    : array [tag_t] of tag_state_t;
    handle_file  : array [tag_t] of color_t;
    result_file  : array [tag_t] of color_t;

    -- reorder read and output buffer
    in_flight    : boolean;
    flight       : result_t;
    output       : array [output_slot_t] of result_t;
    held         : held_t;

    -- scoreboard
    marks_sent   : color_t;
    marks_seen   : color_t;
    passed_over  : boolean;
  end;

var
  port          : port_state_t;
  other_count   : lane_count_t;
  bank          : array [stage_t] of lookup_t;
  last_grant    : lane_t;
  write_pending : boolean;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure ClearRequest(var request: request_t);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearLookup(var lookup: lookup_t);
begin
  undefine lookup;
  lookup.valid := false;
end;

function PortIdle(): boolean;
begin
  return port.input_count = 0 & !port.launch.valid & !port.middle.valid &
         port.lane_count = 0 & port.used = 0 & !port.in_flight & port.held = 0 &
         forall k: stage_t do !bank[k].valid end;
end;

-- copies of a tag on the lane, in the lane buffer and in the bank pipeline
function Copies(t: tag_t): 0..BANK_STAGES+LANE_DEPTH+2;
var
  copies: 0..BANK_STAGES+LANE_DEPTH+2;
begin
  copies := 0;
  if port.launch.valid then
    if port.launch.tag = t then
      copies := copies + 1;
    end;
  end;
  if port.middle.valid then
    if port.middle.tag = t then
      copies := copies + 1;
    end;
  end;
  for i: lane_slot_t do
    if i < port.lane_count then
      if port.lane[i].tag = t then
        copies := copies + 1;
      end;
    end;
  end;
  for k: stage_t do
    if bank[k].valid then
      if bank[k].tag = t then
        copies := copies + 1;
      end;
    end;
  end;
  return copies;
end;

-- =============================================================================
-- Start state
-- =============================================================================

ruleset first: lane_t do
  startstate "reset"
  begin
    undefine port;
    port.input_count := 0;
    port.req_ready   := true;
    ClearRequest(port.launch);
    ClearRequest(port.middle);
    for i: lane_slot_t do
      ClearRequest(port.lane[i]);
    end;
    port.lane_count   := 0;
    port.credit_pulse := false;
    port.credit_back  := false;
    port.credits      := LANE_DEPTH;
    port.tail         := 0;
    port.head         := 0;
    port.used         := 0;
    for t: tag_t do
      port.tag_state[t] := FREE;
    end;
    port.in_flight  := false;
    port.held       := 0;
    port.marks_sent := 0;
    port.marks_seen  := 0;
    port.passed_over := false;

    other_count := 0;

    for k: stage_t do
      ClearLookup(bank[k]);
    end;

    -- either lane may go first after reset
    last_grant    := 1 - first;
    write_pending := false;
  end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- Inputs of the edge: a request on port 0 (marked or not) and its result
-- ready, a request arriving in the lane buffer of port 1, and a bucket write
-- from the core. Two writes are never closer than two cycles, because each
-- takes a whole control handshake. Port 1 is cut down to that buffer, and a request can
-- reach it in any cycle in which it has room. Its reorder path is the same
-- logic as port 0's, so its lookups leave the model at the grant.
ruleset valid: boolean; mark: boolean; ready: boolean;
        other_arrival: boolean; write: boolean do
rule "clock edge"
  (valid -> port.req_ready) &
  (mark -> (valid & port.marks_sent < MARKS)) &
  (ready -> port.held > 0) &
  (other_arrival -> other_count < LANE_DEPTH) &
  (write -> !write_pending)
==>
var
  grant     : array [lane_t] of boolean;
  launch    : boolean;
  read      : boolean;
  pop       : boolean;
  arrived   : lookup_t;
  result    : result_t;
  color     : color_t;
begin

  -- Decisions from the registers before the edge

  -- bank grant, write first, then round robin after the last grant
  grant[0] := false;
  grant[1] := false;
  if !write_pending then
    if port.lane_count > 0 & other_count > 0 then
      grant[1 - last_grant] := true;
    elsif port.lane_count > 0 then
      grant[0] := true;
    elsif other_count > 0 then
      grant[1] := true;
    end;
  end;

  -- a waiting head is passed over at most once with two lanes
  if port.lane_count > 0 & grant[1] then
    assert !port.passed_over "lane head passed over twice";
    port.passed_over := true;
  elsif grant[0] then
    port.passed_over := false;
  end;

  launch := port.input_count > 0 & port.used < TAG_COUNT & port.credits > 0;
  read   := port.tag_state[port.head] = DONE &
            port.held + (port.in_flight ? 1 : 0) < OUTPUT_DEPTH;
  pop    := port.held > 0 & ready;

  -- Edge 10: result file write and done bit

  arrived := bank[3 + BANK_STAGES];
  if arrived.valid then
    assert port.tag_state[arrived.tag] = SENT "result for a tag that is not waiting";
    port.tag_state[arrived.tag]   := DONE;
    port.result_file[arrived.tag] := arrived.color;
  end;

  -- Stage result port

  if pop then
    result := port.output[0];
    assert result.handle = result.color "result paired with another request's data";
    if result.color > 0 then
      assert result.color = port.marks_seen + 1 "result out of order or repeated";
      port.marks_seen := result.color;
    end;
    for i: output_slot_t do
      if i + 1 < port.held then
        port.output[i] := port.output[i + 1];
      end;
    end;
    port.held := port.held - 1;
    undefine port.output[port.held];
  end;

  -- Edge 12: output buffer entry

  if port.in_flight then
    assert port.held < OUTPUT_DEPTH "output buffer overflow";
    port.output[port.held] := port.flight;
    port.held := port.held + 1;
  end;

  -- Edge 11: reorder read of the head tag

  port.in_flight := read;
  undefine port.flight;
  if read then
    port.flight.handle := port.handle_file[port.head];
    port.flight.color  := port.result_file[port.head];
    port.tag_state[port.head] := FREE;
    undefine port.handle_file[port.head];
    undefine port.result_file[port.head];
    port.head := (port.head + 1) % TAG_COUNT;
    port.used := port.used - 1;
  end;

  -- Edges 5 to 9: read data, correction, result, lane middle, receive

  for k := 3 + BANK_STAGES to 5 by -1 do
    bank[k] := bank[k - 1];
  end;

  -- Edge 4: grant, address, pop and credit

  ClearLookup(bank[4]);
  if grant[0] then
    bank[4].valid := true;
    bank[4].tag   := port.lane[0].tag;
    bank[4].color := port.lane[0].color;
    last_grant    := 0;
  end;
  if grant[1] then
    last_grant := 1;
  end;

  -- bucket write input register, written at the next edge ahead of any grant
  write_pending := write;

  -- Lane buffers

  if grant[0] then
    for i: lane_slot_t do
      if i + 1 < port.lane_count then
        port.lane[i] := port.lane[i + 1];
      end;
    end;
    port.lane_count := port.lane_count - 1;
    ClearRequest(port.lane[port.lane_count]);
  end;
  if port.middle.valid then
    assert port.lane_count < LANE_DEPTH "lane buffer overflow";
    port.lane[port.lane_count] := port.middle;
    port.lane_count := port.lane_count + 1;
  end;

  if grant[1] then
    other_count := other_count - 1;
  end;
  if other_arrival then
    other_count := other_count + 1;
  end;

  -- Credits

  if port.credit_back then
    assert port.credits < LANE_DEPTH "credit count overflow";
    port.credits := port.credits + 1;
  end;
  if launch then
    port.credits := port.credits - 1;
  end;
  port.credit_back  := port.credit_pulse;
  port.credit_pulse := grant[0];

  -- Edges 1 and 2: launch and lane middle register

  port.middle := port.launch;
  ClearRequest(port.launch);
  if launch then
    color := port.input[0];
    assert port.tag_state[port.tail] = FREE "tag taken while in use";
    port.tag_state[port.tail]   := SENT;
    port.handle_file[port.tail] := color;
    port.launch.valid := true;
    port.launch.tag   := port.tail;
    port.launch.color := color;
    port.tail := (port.tail + 1) % TAG_COUNT;
    port.used := port.used + 1;
    for i: input_slot_t do
      if i + 1 < port.input_count then
        port.input[i] := port.input[i + 1];
      end;
    end;
    port.input_count := port.input_count - 1;
    undefine port.input[port.input_count];
  end;

  -- Edge 0: input buffer

  if valid then
    color := 0;
    if mark then
      port.marks_sent := port.marks_sent + 1;
      color := port.marks_sent;
    end;
    assert port.input_count < INPUT_DEPTH "input buffer overflow";
    port.input[port.input_count] := color;
    port.input_count := port.input_count + 1;
  end;
  port.req_ready := port.input_count < INPUT_DEPTH;
end;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "tag owned once"
  forall t: tag_t do
    (port.tag_state[t] = SENT -> Copies(t) = 1) &
    (port.tag_state[t] != SENT -> Copies(t) = 0)
  end;

invariant "tags counted"
  port.used = (TAG_COUNT + port.tail - port.head) % TAG_COUNT |
  (port.used = TAG_COUNT & port.tail = port.head);

invariant "credits conserved"
  port.credits + (port.launch.valid ? 1 : 0) + (port.middle.valid ? 1 : 0) +
  port.lane_count + (port.credit_pulse ? 1 : 0) + (port.credit_back ? 1 : 0) = LANE_DEPTH;

invariant "output buffer and read in flight within three"
  port.held + (port.in_flight ? 1 : 0) <= OUTPUT_DEPTH;

invariant "requests held within input buffer, tags and output buffer"
  port.input_count + port.used + (port.in_flight ? 1 : 0) + port.held <=
  INPUT_DEPTH + TAG_COUNT + OUTPUT_DEPTH;

invariant "no result lost"
  PortIdle() -> port.marks_seen = port.marks_sent;

liveness "every lookup returns"
  PortIdle() & other_count = 0;
