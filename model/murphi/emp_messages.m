-- =============================================================================
-- emp_messages.m
-- Lane, credit and control handshake messages
-- =============================================================================

const
  PORT_COUNT  : 2;
  SLICE_COUNT : 2;
  TAG_COUNT   : 2;
  CREDITS     : 1;
  ACCESS_IDS  : 3;

type
  port_t      : scalarset(PORT_COUNT);
  slice_t     : scalarset(SLICE_COUNT);
  tag_t       : 0..TAG_COUNT-1;
  slot_t      : 0..TAG_COUNT-1;
  count_t     : 0..TAG_COUNT;
  credit_t    : 0..CREDITS;
  access_t    : 0..ACCESS_IDS-1;

  part_t      : enum {LANES, CONTROL};
  tag_state_t : enum {FREE, SENT, DONE};
  phase_t     : enum {IDLE, WAIT_ACK, WAIT_RELEASE};
  kind_t      : enum {COMMIT, CONFIG_WRITE, CONFIG_READ};

  -- lane message: request, result or credit
  message_t : record
    tag   : tag_t;
    lap   : boolean;
    epoch : boolean;
  end;

  queue_t : record
    count : count_t;
    entry : array [slot_t] of message_t;
  end;

  port_state_t : record
    next_tag   : tag_t;
    head       : tag_t;
    alloc_lap  : boolean;
    retire_lap : boolean;
    state      : array [tag_t] of tag_state_t;
    slice      : array [tag_t] of slice_t;
    lap        : array [tag_t] of boolean;
    credits    : array [slice_t] of credit_t;
  end;

  -- version of each macro half of the staged bucket
  staging_t : record
    low  : boolean;
    high : boolean;
  end;

  command_t : record
    kind   : kind_t;
    value  : boolean;
    target : slice_t;
    id     : access_t;
    raised : staging_t;
  end;

var
  part          : part_t;

  -- core reset, shared by lanes and control
  core_reset    : boolean;
  epoch         : boolean;
  slice_reset   : array [slice_t] of boolean;
  slice_cycled  : array [slice_t] of boolean;

  -- lanes
  ports         : array [port_t] of port_state_t;
  request_lane  : array [port_t] of array [slice_t] of queue_t;
  result_lane   : array [port_t] of array [slice_t] of queue_t;
  credit_lane   : array [port_t] of array [slice_t] of queue_t;
  lane_buffer   : array [slice_t] of array [port_t] of queue_t;

  -- management side
  mgmt_reset    : boolean;
  mgmt_phase    : phase_t;
  mgmt_request  : boolean;
  mgmt_command  : command_t;
  next_id       : access_t;
  staging       : staging_t;
  ack_sync      : boolean;
  ack_sync_id   : access_t;

  -- core side
  request_sync  : boolean;
  core_busy     : boolean;
  core_abandon  : boolean;
  core_ack      : boolean;
  core_ack_id   : access_t;
  core_command  : command_t;
  read_data_id  : access_t;
  port_config   : boolean;

  -- write bus and bucket
  write_pending : boolean;
  write_slice   : slice_t;
  write_data    : staging_t;
  write_id      : access_t;
  bucket        : staging_t;
  bucket_id     : access_t;
  bucket_valid  : boolean;

-- =============================================================================
-- Queues
-- =============================================================================

procedure ClearQueue(var queue: queue_t);
begin
  queue.count := 0;
  for i: slot_t do
    undefine queue.entry[i];
  end;
end;

procedure Push(var queue: queue_t; message: message_t; limit: count_t);
begin
  assert queue.count < limit "lane or buffer overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: queue_t; var message: message_t);
begin
  message := queue.entry[0];
  for i: slot_t do
    if i < queue.count - 1 then
      queue.entry[i] := queue.entry[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.entry[queue.count];
end;

-- =============================================================================
-- Reset helpers
-- =============================================================================

procedure ClearPort(var port: port_state_t);
begin
  port.next_tag   := 0;
  port.head       := 0;
  port.alloc_lap  := false;
  port.retire_lap := false;
  for t: tag_t do
    port.state[t] := FREE;
    undefine port.slice[t];
    undefine port.lap[t];
  end;
  for s: slice_t do
    port.credits[s] := CREDITS;
  end;
end;

procedure ClearCoreAck();
begin
  core_ack := false;
  undefine core_ack_id;
  undefine read_data_id;
end;

-- =============================================================================
-- Checks
-- =============================================================================

function LanesEmpty(): boolean;
begin
  return forall p: port_t do forall s: slice_t do
           request_lane[p][s].count = 0 & result_lane[p][s].count = 0 &
           credit_lane[p][s].count = 0 & lane_buffer[s][p].count = 0
         end end;
end;

function ReturnLanesEmpty(): boolean;
begin
  return forall p: port_t do forall s: slice_t do
           result_lane[p][s].count = 0 & credit_lane[p][s].count = 0
         end end;
end;

-- copies of a tag in requests, buffers and results
function Copies(p: port_t; t: tag_t): 0..8;
var
  copies: 0..8;
begin
  copies := 0;
  for s: slice_t do
    for i: slot_t do
      if i < request_lane[p][s].count then
        if request_lane[p][s].entry[i].tag = t then
          copies := copies + 1;
        end;
      end;
      if i < lane_buffer[s][p].count then
        if lane_buffer[s][p].entry[i].tag = t then
          copies := copies + 1;
        end;
      end;
      if i < result_lane[p][s].count then
        if result_lane[p][s].entry[i].tag = t then
          copies := copies + 1;
        end;
      end;
    end;
  end;
  return copies;
end;

-- =============================================================================
-- Start states
-- =============================================================================

procedure Initialise(start: part_t);
begin
  part       := start;
  core_reset := false;
  epoch      := false;
  for s: slice_t do
    slice_reset[s]  := false;
    slice_cycled[s] := true;
  end;

  for p: port_t do
    ClearPort(ports[p]);
    for s: slice_t do
      ClearQueue(request_lane[p][s]);
      ClearQueue(result_lane[p][s]);
      ClearQueue(credit_lane[p][s]);
      ClearQueue(lane_buffer[s][p]);
    end;
  end;

  mgmt_reset   := false;
  mgmt_phase   := IDLE;
  mgmt_request := false;
  undefine mgmt_command;
  next_id      := 0;
  staging.low  := false;
  staging.high := false;
  ack_sync     := false;
  undefine ack_sync_id;

  request_sync := false;
  core_busy    := false;
  core_abandon := false;
  ClearCoreAck();
  undefine core_command;
  port_config  := false;

  write_pending := false;
  undefine write_slice;
  undefine write_data;
  undefine write_id;
  bucket.low    := false;
  bucket.high   := false;
  bucket_valid  := false;
  undefine bucket_id;
end;

startstate "lanes"
begin
  Initialise(LANES);
end;

startstate "control"
begin
  Initialise(CONTROL);
end;

-- =============================================================================
-- Lanes
-- =============================================================================

ruleset p: port_t; s: slice_t do

  rule "port launches request"
    part = LANES & !core_reset &
    ports[p].state[ports[p].next_tag] = FREE & ports[p].credits[s] > 0
  ==>
  var
    message: message_t;
  begin
    alias port: ports[p] do
      message.tag   := port.next_tag;
      message.lap   := port.alloc_lap;
      message.epoch := epoch;
      Push(request_lane[p][s], message, CREDITS);

      port.state[port.next_tag] := SENT;
      port.slice[port.next_tag] := s;
      port.lap[port.next_tag]   := port.alloc_lap;
      port.credits[s]           := port.credits[s] - 1;
      if port.next_tag = TAG_COUNT - 1 then
        port.next_tag  := 0;
        port.alloc_lap := !port.alloc_lap;
      else
        port.next_tag := port.next_tag + 1;
      end;
    end;
  end;

  rule "slice takes request"
    part = LANES & !slice_reset[s] & request_lane[p][s].count > 0
  ==>
  var
    message: message_t;
  begin
    Pop(request_lane[p][s], message);
    Push(lane_buffer[s][p], message, CREDITS);
  end;

  rule "bank grants lane head"
    part = LANES & !slice_reset[s] & lane_buffer[s][p].count > 0
  ==>
  var
    message: message_t;
    credit:  message_t;
  begin
    Pop(lane_buffer[s][p], message);
    Push(result_lane[p][s], message, TAG_COUNT);
    undefine credit;
    credit.epoch := message.epoch;
    Push(credit_lane[p][s], credit, CREDITS);
  end;

  rule "port takes result"
    part = LANES & result_lane[p][s].count > 0
  ==>
  var
    message: message_t;
  begin
    Pop(result_lane[p][s], message);
    -- the receive register is held while the top is in reset
    if !core_reset then
      alias port: ports[p] do
        assert message.epoch = epoch "result from before the core reset";
        assert port.state[message.tag] = SENT "result for a tag that is not waiting";
        assert port.lap[message.tag] = message.lap "result for an earlier use of the tag";
        assert port.slice[message.tag] = s "result from another slice";
        port.state[message.tag] := DONE;
      end;
    end;
  end;

  rule "port takes credit"
    part = LANES & credit_lane[p][s].count > 0
  ==>
  var
    message: message_t;
  begin
    Pop(credit_lane[p][s], message);
    if !core_reset then
      assert message.epoch = epoch "credit from before the core reset";
      assert ports[p].credits[s] < CREDITS "credit counter overflow";
      ports[p].credits[s] := ports[p].credits[s] + 1;
    end;
  end;

end;

ruleset p: port_t do

  rule "port retires head"
    part = LANES & !core_reset & ports[p].state[ports[p].head] = DONE
  ==>
  begin
    alias port: ports[p] do
      assert port.lap[port.head] = port.retire_lap "result retired out of order";
      port.state[port.head] := FREE;
      undefine port.slice[port.head];
      undefine port.lap[port.head];
      if port.head = TAG_COUNT - 1 then
        port.head       := 0;
        port.retire_lap := !port.retire_lap;
      else
        port.head := port.head + 1;
      end;
    end;
  end;

end;

-- =============================================================================
-- Core reset
-- =============================================================================

rule "core reset asserted"
  true
==>
begin
  core_reset := true;
  for s: slice_t do
    slice_cycled[s] := false;
  end;

  if part = LANES then
    epoch := !epoch;
    for p: port_t do
      ClearPort(ports[p]);
    end;
  end;

  -- acknowledge and read data are held while the request is high
  core_busy    := false;
  core_abandon := false;
  port_config := false;
  if !request_sync then
    ClearCoreAck();
  end;
end;

ruleset s: slice_t do

  rule "slice enters reset"
    core_reset & !slice_reset[s] & !slice_cycled[s]
  ==>
  begin
    slice_reset[s] := true;
    for p: port_t do
      ClearQueue(lane_buffer[s][p]);
      ClearQueue(request_lane[p][s]);
    end;
    if write_pending & write_slice = s then
      write_pending := false;
      undefine write_slice;
      undefine write_data;
      undefine write_id;
    end;
  end;

  rule "slice leaves reset"
    slice_reset[s]
  ==>
  begin
    slice_reset[s]  := false;
    slice_cycled[s] := true;
  end;

end;

-- The stretch outlasts every slice reset and the two-cycle return lanes
rule "core reset released"
  core_reset &
  (forall s: slice_t do slice_cycled[s] & !slice_reset[s] end) &
  ReturnLanesEmpty()
==>
begin
  core_reset := false;
end;

-- =============================================================================
-- Management side of the control port
-- =============================================================================

rule "host writes low staging half"
  part = CONTROL & !mgmt_reset & mgmt_phase = IDLE
==>
begin
  staging.low := !staging.low;
end;

rule "host writes high staging half"
  part = CONTROL & !mgmt_reset & mgmt_phase = IDLE
==>
begin
  staging.high := !staging.high;
end;

ruleset kind: kind_t; value: boolean; target: slice_t do

  rule "host starts core access"
    part = CONTROL & !mgmt_reset & mgmt_phase = IDLE & !ack_sync &
    (kind = CONFIG_WRITE | !value)
  ==>
  begin
    mgmt_command.kind   := kind;
    mgmt_command.value  := value;
    mgmt_command.target := target;
    mgmt_command.id     := next_id;
    mgmt_command.raised := staging;
    next_id             := (next_id + 1) % ACCESS_IDS;
    mgmt_request        := true;
    mgmt_phase          := WAIT_ACK;
  end;

end;

rule "host takes acknowledge"
  part = CONTROL & !mgmt_reset & mgmt_phase = WAIT_ACK & ack_sync
==>
begin
  assert ack_sync_id = mgmt_command.id "acknowledge taken for another access";
  if mgmt_command.kind = CONFIG_READ then
    assert read_data_id = mgmt_command.id "read completed with another access's data";
  end;
  if mgmt_command.kind = COMMIT then
    assert bucket_valid & bucket_id = mgmt_command.id & bucket = mgmt_command.raised
      "commit acknowledged before its bucket was written";
  end;
  mgmt_request := false;
  mgmt_phase   := WAIT_RELEASE;
end;

rule "host sees acknowledge fall"
  part = CONTROL & !mgmt_reset & mgmt_phase = WAIT_RELEASE & !ack_sync
==>
begin
  mgmt_phase := IDLE;
end;

rule "management reset asserted"
  part = CONTROL
==>
begin
  mgmt_reset   := true;
  mgmt_request := false;
  mgmt_phase   := IDLE;
end;

-- The management domain stays in reset for two mgmt_clk cycles after it clears
-- its request, long enough for the core to see the request fall and drop its
-- acknowledge.
rule "management reset released"
  part = CONTROL & mgmt_reset & !request_sync & !core_ack
==>
begin
  mgmt_reset := false;
end;

-- =============================================================================
-- Synchronizers
-- =============================================================================

rule "request crosses to core"
  part = CONTROL & request_sync != mgmt_request
==>
begin
  request_sync := mgmt_request;
  if core_reset & !request_sync then
    ClearCoreAck();
  end;

  -- a request that falls before the acknowledge was abandoned by a management reset
  if core_busy & !request_sync then
    core_abandon := true;
  end;
end;

rule "acknowledge crosses to management"
  part = CONTROL & ack_sync != core_ack
==>
begin
  ack_sync := core_ack;
  if core_ack then
    ack_sync_id := core_ack_id;
  else
    undefine ack_sync_id;
  end;
end;

-- =============================================================================
-- Core side of the control port
-- =============================================================================

rule "core accepts request"
  part = CONTROL & !core_reset & !core_busy & !core_ack & request_sync
==>
begin
  assert !core_reset "core access during core reset";
  core_command := mgmt_command;
  core_busy    := true;
  switch core_command.kind
  case CONFIG_WRITE:
    port_config := core_command.value;
  case CONFIG_READ:
    read_data_id := core_command.id;
  case COMMIT:
    assert staging = mgmt_command.raised "commit copied staging that changed after it was raised";
    write_pending := true;
    write_slice   := core_command.target;
    write_data    := staging;
    write_id      := core_command.id;
  end;
end;

-- The fixed wait before the acknowledge covers the slice write
rule "core raises acknowledge"
  part = CONTROL & !core_reset & core_busy &
  (core_command.kind != COMMIT | !write_pending)
==>
begin
  core_busy := false;
  if core_abandon then
    core_abandon := false;
  else
    core_ack    := true;
    core_ack_id := core_command.id;
  end;
end;

rule "core drops acknowledge"
  part = CONTROL & !core_reset & core_ack & !request_sync
==>
begin
  ClearCoreAck();
end;

ruleset s: slice_t do

  rule "slice writes bucket"
    part = CONTROL & write_pending & write_slice = s & !slice_reset[s]
  ==>
  begin
    bucket        := write_data;
    bucket_id     := write_id;
    bucket_valid  := true;
    write_pending := false;
    undefine write_slice;
    undefine write_data;
    undefine write_id;
  end;

end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "credits conserved"
  core_reset | forall p: port_t do forall s: slice_t do
    ports[p].credits[s] + request_lane[p][s].count + lane_buffer[s][p].count +
    credit_lane[p][s].count = CREDITS
  end end;

invariant "tag owned once"
  core_reset | forall p: port_t do forall t: tag_t do
    (ports[p].state[t] = SENT -> Copies(p, t) = 1) &
    (ports[p].state[t] != SENT -> Copies(p, t) = 0)
  end end;

liveness "returns to idle"
  (part = LANES & !core_reset & LanesEmpty() &
   forall p: port_t do forall t: tag_t do ports[p].state[t] = FREE end end) |
  (part = CONTROL & !core_reset & !mgmt_reset & mgmt_phase = IDLE & !mgmt_request &
   !request_sync & !core_busy & !core_ack & !ack_sync & !write_pending);
