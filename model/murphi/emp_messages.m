-- =============================================================================
-- emp_messages.m
-- Lane, credit and control handshake messages
-- =============================================================================

const
  PORT_COUNT  : 2;
  SLICE_COUNT : 2;
  TAG_COUNT   : 2;
  CREDITS     : 1;
  ACCESS_IDS  : 2;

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
  phase_t     : enum {IDLE, WAIT_ACK, ACKED, WAIT_RELEASE};
  kind_t      : enum {STAGE_WRITE, COMMIT, CONFIG_WRITE, CONFIG_READ};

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

  -- host access at the ctl_* pins
  access_record_t : record
    kind   : kind_t;
    target : slice_t;
    serial : boolean;
  end;

  -- command register toward the core
  command_t : record
    kind    : kind_t;
    target  : slice_t;
    id      : access_t;
    serial  : boolean;
    staged  : boolean;
    written : boolean;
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

  -- host
  host_phase    : phase_t;
  host_access   : access_record_t;
  host_serial   : boolean;
  ctl_req       : boolean;

  -- management side
  reset_pending : boolean;
  mgmt_reset    : boolean;
  ctl_ack       : boolean;
  ack_serial    : boolean;
  core_req      : boolean;
  mgmt_command  : command_t;
  next_id       : access_t;
  staging       : boolean;
  holdoff       : boolean;
  ack_stage1    : boolean;
  ack_stage1_id : access_t;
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

  -- write bus and bucket
  write_pending : boolean;
  write_slice   : slice_t;
  write_data    : boolean;
  write_id      : access_t;
  bucket        : boolean;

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

procedure ClearWrite();
begin
  write_pending := false;
  undefine write_slice;
  undefine write_data;
  undefine write_id;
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

-- The core has followed core_req. The hold-off gives this before a core
-- access, and the clock ratio elsewhere: the core sees every request and
-- takes a withdrawn one, if at all, before the host's next staging write.
-- With clk below about 950 MHz a core reset that ends as the request
-- falls can break the latter.
function CoreSettled(): boolean;
begin
  return request_sync = core_req & (core_ack -> request_sync);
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

  host_phase  := IDLE;
  undefine host_access;
  host_serial := false;
  ctl_req     := false;

  reset_pending := false;
  mgmt_reset    := false;
  ctl_ack       := false;
  undefine ack_serial;
  core_req   := false;
  undefine mgmt_command;
  next_id    := 0;
  staging    := false;
  holdoff    := false;
  ack_stage1 := false;
  undefine ack_stage1_id;
  ack_sync   := false;
  undefine ack_sync_id;

  request_sync := false;
  core_busy    := false;
  core_abandon := false;
  ClearCoreAck();
  undefine core_command;

  ClearWrite();
  bucket := false;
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

-- A pulse of any length, also while the pool is still held from an earlier one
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
  undefine core_command;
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
    if write_pending then
      if write_slice = s then
        ClearWrite();
      end;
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

-- The top is held 16 cycles, past the slices' reset and the two-cycle return
-- lanes, whose registers the top clears while it is held.
rule "core reset released"
  core_reset &
  (forall s: slice_t do slice_cycled[s] & !slice_reset[s] end) &
  ReturnLanesEmpty()
==>
begin
  core_reset := false;
end;

-- =============================================================================
-- Host at the control port
-- =============================================================================

-- The block samples ctl_req low at its next edge, before the host can raise
-- it again, and withdraws an open core request at once.
procedure DropRequest();
begin
  ctl_req := false;
  if !mgmt_reset & core_req then
    core_req := false;
    holdoff  := true;
  end;
end;

procedure HostRequest(kind: kind_t);
begin
  host_access.kind   := kind;
  host_access.serial := host_serial;
  host_serial        := !host_serial;
  ctl_req            := true;
  host_phase         := WAIT_ACK;
end;

rule "host writes staging"
  part = CONTROL & host_phase = IDLE & !ctl_ack & CoreSettled()
==>
begin
  HostRequest(STAGE_WRITE);
end;

ruleset target: slice_t do
  rule "host writes commit"
    part = CONTROL & host_phase = IDLE & !ctl_ack & CoreSettled()
  ==>
  begin
    HostRequest(COMMIT);
    host_access.target := target;
  end;
end;

rule "host writes port configuration"
  part = CONTROL & host_phase = IDLE & !ctl_ack & CoreSettled()
==>
begin
  HostRequest(CONFIG_WRITE);
end;

rule "host reads port configuration"
  part = CONTROL & host_phase = IDLE & !ctl_ack & CoreSettled()
==>
begin
  HostRequest(CONFIG_READ);
end;

rule "host takes acknowledge"
  part = CONTROL & host_phase = WAIT_ACK & ctl_ack & CoreSettled()
==>
begin
  assert ack_serial = host_access.serial "acknowledge for another host access";
  host_phase := ACKED;
end;

-- A management reset after the acknowledge clears ctl_ack, and the pool
-- takes the access again. Dropping ctl_req then withdraws its core request.
rule "host drops request"
  part = CONTROL & host_phase = ACKED & CoreSettled()
==>
begin
  DropRequest();
  host_phase := WAIT_RELEASE;
end;

rule "host sees acknowledge fall"
  part = CONTROL & host_phase = WAIT_RELEASE & !ctl_ack & CoreSettled()
==>
begin
  host_phase := IDLE;
  undefine host_access;
end;

-- A host that is reset with the pool drops its access, possibly before the
-- management logic is in reset. One that is not keeps it, and the pool then
-- takes it as a new access.
rule "host abandons access"
  part = CONTROL & (reset_pending | mgmt_reset) & host_phase = WAIT_ACK & CoreSettled()
==>
begin
  DropRequest();
  host_phase := IDLE;
  undefine host_access;
end;

-- =============================================================================
-- Management block
-- =============================================================================

rule "management acknowledges staging write"
  part = CONTROL & !mgmt_reset & ctl_req & !ctl_ack & !core_req &
  host_access.kind = STAGE_WRITE & CoreSettled()
==>
begin
  staging    := !staging;
  ctl_ack    := true;
  ack_serial := host_access.serial;
end;

rule "management starts core access"
  part = CONTROL & !mgmt_reset & ctl_req & !ctl_ack & !core_req &
  host_access.kind != STAGE_WRITE & !ack_sync & !holdoff & CoreSettled()
==>
begin
  mgmt_command.kind    := host_access.kind;
  mgmt_command.serial  := host_access.serial;
  mgmt_command.staged  := staging;
  mgmt_command.written := false;
  mgmt_command.id      := next_id;
  if host_access.kind = COMMIT then
    mgmt_command.target := host_access.target;
  else
    undefine mgmt_command.target;
  end;
  next_id  := (next_id + 1) % ACCESS_IDS;
  core_req := true;
end;

rule "management completes core access"
  part = CONTROL & !mgmt_reset & core_req & ack_sync & ctl_req & CoreSettled()
==>
begin
  assert ack_sync_id = mgmt_command.id "acknowledge taken for another access";
  if mgmt_command.kind = CONFIG_READ then
    assert !isundefined(read_data_id) "read data not held with the acknowledge";
    assert read_data_id = mgmt_command.id "read completed with another access's data";
  end;
  if mgmt_command.kind = COMMIT then
    assert mgmt_command.written & bucket = mgmt_command.staged
      "commit acknowledged before its bucket was written";
  end;
  core_req   := false;
  ctl_ack    := true;
  ack_serial := mgmt_command.serial;
end;

rule "management drops acknowledge"
  part = CONTROL & !mgmt_reset & ctl_ack & !ctl_req & CoreSettled()
==>
begin
  ctl_ack := false;
  undefine ack_serial;
end;

-- The pin is captured at once, and the logic runs on for up to three edges
rule "management reset asserted"
  part = CONTROL & !reset_pending & !mgmt_reset
==>
begin
  reset_pending := true;
end;

rule "management reset takes effect"
  part = CONTROL & reset_pending
==>
begin
  reset_pending := false;
  mgmt_reset    := true;
  ctl_ack       := false;
  undefine ack_serial;
  core_req      := false;
  holdoff       := true;
end;

rule "management reset released"
  part = CONTROL & mgmt_reset
==>
begin
  mgmt_reset := false;
end;

-- Loaded at each withdrawal and held in reset. The counter runs out four
-- edges later, when the core has seen the request low and its last
-- acknowledge has passed both synchronizer stages.
rule "hold-off runs out"
  part = CONTROL & holdoff & !mgmt_reset &
  CoreSettled() & !core_ack & !ack_stage1 & !ack_sync
==>
begin
  holdoff := false;
end;

-- =============================================================================
-- Synchronizers
-- =============================================================================

rule "request crosses to core"
  part = CONTROL & request_sync != core_req
==>
begin
  request_sync := core_req;
  if request_sync then
    assert !core_ack "request raised while the core still acknowledges";
  end;

  -- a request that falls before the acknowledge was withdrawn
  if core_busy & !request_sync then
    core_abandon := true;
  end;
end;

-- Each stage samples at its own time, so a pulse of core_ack that the
-- core has already dropped can still reach ack_sync.
rule "acknowledge enters first stage"
  part = CONTROL & ack_stage1 != core_ack
==>
begin
  ack_stage1 := core_ack;
  if core_ack then
    ack_stage1_id := core_ack_id;
  else
    undefine ack_stage1_id;
  end;
end;

rule "acknowledge crosses to management"
  part = CONTROL & ack_sync != ack_stage1
==>
begin
  ack_sync := ack_stage1;
  if ack_stage1 then
    ack_sync_id := ack_stage1_id;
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
  core_command := mgmt_command;
  core_busy    := true;
  core_abandon := false;
  switch core_command.kind
  case COMMIT:
    assert staging = core_command.staged "commit copied staging that changed after it was raised";
    assert !write_pending "bucket write launched over a pending one";
    write_pending := true;
    write_slice   := core_command.target;
    write_data    := staging;
    write_id      := core_command.id;
  else
  end;
end;

-- The fixed wait before the acknowledge covers the slice write
rule "core finishes access"
  part = CONTROL & !core_reset & core_busy &
  (core_command.kind != COMMIT | !write_pending)
==>
begin
  core_busy := false;
  if !core_abandon & request_sync then
    core_ack    := true;
    core_ack_id := core_command.id;
    if core_command.kind = CONFIG_READ then
      read_data_id := core_command.id;
    end;
  end;
  core_abandon := false;
  undefine core_command;
end;

rule "core drops acknowledge"
  part = CONTROL & core_ack & !request_sync
==>
begin
  ClearCoreAck();
end;

ruleset s: slice_t do

  rule "slice writes bucket"
    part = CONTROL & write_pending & write_slice = s & !slice_reset[s]
  ==>
  begin
    bucket := write_data;
    if !isundefined(mgmt_command.id) then
      if write_id = mgmt_command.id then
        mgmt_command.written := true;
      end;
    end;
    ClearWrite();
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
  (part = CONTROL & !core_reset & !reset_pending & !mgmt_reset & host_phase = IDLE & !ctl_ack &
   !core_req & !holdoff & !request_sync & !core_busy & !core_ack & !ack_stage1 & !ack_sync &
   !write_pending);
