-------------------------------------------------------------------------------
-- lad_messages.m      Lookup, decision and spill message protocol
-------------------------------------------------------------------------------

-- Ports share only the slot and the core reset, and every property is held
-- by each port alone, so one port gives the same behaviour as eight.
const
  PORT_COUNT        : 1;
  TAG_COUNT         : 3;
  FRAME_DEPTH       : 3;
  OUTSTANDING_LIMIT : 4;
  SLOT_COUNT        : 2;
  CHANNEL_DEPTH     : 3;
  DECISION_DEPTH    : 2;

type
  port_t    : scalarset(PORT_COUNT);
  tag_t     : 0 .. TAG_COUNT - 1;
  credit_t  : 0 .. SLOT_COUNT + 1;
  channel_t : 0 .. CHANNEL_DEPTH;

  frame_t : record
    tag       : tag_t;
    requested : boolean;
  end;

  request_t : record
    tag   : tag_t;
    stale : boolean;
  end;

  decision_t : record
    tag   : tag_t;
    stale : boolean;
  end;

  partition_t : record
    aligned       : boolean;
    frames        : array [0 .. FRAME_DEPTH - 1] of frame_t;
    frame_count   : 0 .. FRAME_DEPTH;
    next_tag      : tag_t;
    request_valid : boolean;
    request       : request_t;
    outstanding   : 0 .. OUTSTANDING_LIMIT + 2;
    stale         : 0 .. OUTSTANDING_LIMIT + 2;
    credits       : credit_t;
    restart       : boolean;
  end;

  entry_t : record
    request : request_t;
    offered : boolean;
  end;

  -- Entry 0 is the oldest
  slice_t : record
    count   : 0 .. 2;
    entries : array [0 .. 1] of entry_t;
  end;

  decision_channel_t : record
    count : channel_t;
    items : array [0 .. CHANNEL_DEPTH - 1] of decision_t;
  end;

  spill_message_t : enum { message_descriptor, message_restart_on, message_restart_off };

  spill_channel_t : record
    count : channel_t;
    items : array [0 .. CHANNEL_DEPTH - 1] of spill_message_t;
  end;

  packet_buffer_t : record
    occupied      : 0 .. SLOT_COUNT;
    granted       : 0 .. SLOT_COUNT;
    sees_restart  : boolean;
  end;

var
  in_reset      : boolean;
  partition     : array [port_t] of partition_t;
  slice         : array [port_t] of slice_t;
  decisions     : array [port_t] of decision_channel_t;
  spill_channel : array [port_t] of spill_channel_t;
  credit_flight : array [port_t] of channel_t;
  packet_buffer : array [port_t] of packet_buffer_t;

-------------------------------------------------------------------------------
-- Channel helpers
-------------------------------------------------------------------------------

procedure push_decision(p : port_t; d : decision_t);
begin
  assert decisions[p].count < CHANNEL_DEPTH "decision channel overflow";
  decisions[p].items[decisions[p].count] := d;
  decisions[p].count := decisions[p].count + 1;
end;

procedure pop_decision(p : port_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < decisions[p].count then
      decisions[p].items[i] := decisions[p].items[i + 1];
    end;
  end;
  decisions[p].count := decisions[p].count - 1;
  undefine decisions[p].items[decisions[p].count];
end;

procedure push_spill(p : port_t; m : spill_message_t);
begin
  assert spill_channel[p].count < CHANNEL_DEPTH "spill channel overflow";
  spill_channel[p].items[spill_channel[p].count] := m;
  spill_channel[p].count := spill_channel[p].count + 1;
end;

procedure pop_spill(p : port_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < spill_channel[p].count then
      spill_channel[p].items[i] := spill_channel[p].items[i + 1];
    end;
  end;
  spill_channel[p].count := spill_channel[p].count - 1;
  undefine spill_channel[p].items[spill_channel[p].count];
end;

function descriptors_in_flight(p : port_t) : channel_t;
var n : channel_t;
begin
  n := 0;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < spill_channel[p].count & spill_channel[p].items[i] = message_descriptor then
      n := n + 1;
    end;
  end;
  return n;
end;

function restart_in_flight(p : port_t) : boolean;
begin
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < spill_channel[p].count & spill_channel[p].items[i] != message_descriptor then
      return true;
    end;
  end;
  return false;
end;

procedure pop_frame(p : port_t);
begin
  for i := 0 to FRAME_DEPTH - 2 do
    if i + 1 < partition[p].frame_count then
      partition[p].frames[i] := partition[p].frames[i + 1];
    end;
  end;
  partition[p].frame_count := partition[p].frame_count - 1;
  undefine partition[p].frames[partition[p].frame_count];
end;

-- Ghost marking of the requests of frames lost with the alignment
procedure mark_stale(p : port_t);
begin
  if partition[p].request_valid then
    partition[p].request.stale := true;
  end;
  for i := 0 to 1 do
    if i < slice[p].count then
      slice[p].entries[i].request.stale := true;
    end;
  end;
  for i := 0 to CHANNEL_DEPTH - 1 do
    if i < decisions[p].count then
      decisions[p].items[i].stale := true;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Core reset
-------------------------------------------------------------------------------

procedure reset_core_side(p : port_t);
begin
  partition[p].aligned       := false;
  undefine partition[p].frames;
  partition[p].frame_count   := 0;
  partition[p].next_tag      := 0;
  partition[p].request_valid := false;
  undefine partition[p].request;
  partition[p].outstanding   := 0;
  partition[p].stale         := 0;
  partition[p].credits       := 0;

  slice[p].count := 0;
  undefine slice[p].entries;
  decisions[p].count := 0;
  undefine decisions[p].items;
end;

startstate
  in_reset := true;
  for p : port_t do
    reset_core_side(p);
    partition[p].restart     := true;
    spill_channel[p].count   := 0;
    undefine spill_channel[p].items;
    credit_flight[p]         := 0;
    packet_buffer[p].occupied     := 0;
    packet_buffer[p].granted      := 0;
    packet_buffer[p].sees_restart := true;
  end;
end;

rule "core reset asserted"
  !in_reset
==>
begin
  in_reset := true;
  for p : port_t do
    reset_core_side(p);
    if !partition[p].restart then
      partition[p].restart := true;
      push_spill(p, message_restart_on);
    end;
  end;
end;

rule "core reset released"
  in_reset
==>
begin
  in_reset := false;
end;

-- The restart ends 4 cycles after the reset, and at least 36 cycles after it
-- rose. The guard stands for the packet buffer's round trip being shorter.
ruleset p : port_t do
  rule "restart ends"
    !in_reset & partition[p].restart
    & !restart_in_flight(p) & packet_buffer[p].sees_restart
    & credit_flight[p] = 0
  ==>
  begin
    partition[p].restart := false;
    push_spill(p, message_restart_off);
  end;
end;

-------------------------------------------------------------------------------
-- Partition
-------------------------------------------------------------------------------

ruleset p : port_t do
  rule "alignment lost"
    !in_reset & partition[p].aligned
  ==>
  begin
    -- Every decision still owed to the old frames is discarded by count,
    -- because the new frames reuse their tags.
    partition[p].stale := partition[p].outstanding
                          + (partition[p].request_valid ? 1 : 0);
    mark_stale(p);
    partition[p].aligned := false;
    undefine partition[p].frames;
    partition[p].frame_count := 0;
    partition[p].next_tag := 0;
  end;

  rule "alignment gained"
    !in_reset & !partition[p].aligned
  ==>
  begin
    partition[p].aligned := true;
  end;

  rule "frame arrives"
    !in_reset & partition[p].aligned
    & partition[p].frame_count < FRAME_DEPTH
    & partition[p].outstanding + partition[p].frame_count
      + (partition[p].request_valid ? 1 : 0) < OUTSTANDING_LIMIT
  ==>
  var n : 0 .. FRAME_DEPTH;
  begin
    n := partition[p].frame_count;
    partition[p].frames[n].tag       := partition[p].next_tag;
    partition[p].frames[n].requested := false;
    partition[p].frame_count := n + 1;
    partition[p].next_tag    := (partition[p].next_tag + 1) % TAG_COUNT;
  end;

  ruleset i : 0 .. FRAME_DEPTH - 1 do
    rule "request presented"
      !in_reset & !partition[p].request_valid
      & i < partition[p].frame_count
      & !partition[p].frames[i].requested
      & (i = 0 | partition[p].frames[(i + FRAME_DEPTH - 1) % FRAME_DEPTH].requested)
    ==>
    begin
      partition[p].request_valid  := true;
      partition[p].request.tag    := partition[p].frames[i].tag;
      partition[p].request.stale  := false;
      partition[p].frames[i].requested := true;
    end;
  end;

  ruleset spill : boolean do
  rule "decision received"
    !in_reset & decisions[p].count > 0
  ==>
  var d : decision_t;
  begin
    d := decisions[p].items[0];
    pop_decision(p);
    assert partition[p].outstanding > 0 "decision without a request";
    partition[p].outstanding := partition[p].outstanding - 1;

    if partition[p].stale > 0 then
      partition[p].stale := partition[p].stale - 1;
    else
      assert partition[p].frame_count > 0
             & partition[p].frames[0].requested
             & partition[p].frames[0].tag = d.tag
             "decision discarded outside realignment";
      assert !d.stale "decision of a lost frame taken by a new one";
      pop_frame(p);

      if spill & partition[p].credits > 0 & !partition[p].restart then
        partition[p].credits := partition[p].credits - 1;
        push_spill(p, message_descriptor);
      end;
    end;
  end;
  end;

  rule "credit received"
    credit_flight[p] > 0
  ==>
  begin
    credit_flight[p] := credit_flight[p] - 1;
    if !partition[p].restart then
      partition[p].credits := partition[p].credits + 1;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Port slices and crossbar
-------------------------------------------------------------------------------

function can_transfer(p : port_t) : boolean;
begin
  return slice[p].count < 2 & partition[p].request_valid;
end;

-- The newer request is offered only while the older one is at the crossbar,
-- as at the second of two adjacent slots of an odd port.
function can_offer(p : port_t) : boolean;
begin
  return (slice[p].count > 0 & !slice[p].entries[0].offered
          & (slice[p].count = 1 | !slice[p].entries[1].offered))
       | (slice[p].count = 2 & slice[p].entries[0].offered
          & !slice[p].entries[1].offered);
end;

-- Slot
rule "slot"
  !in_reset
  & exists p : port_t do
      can_transfer(p) | can_offer(p)
    end
==>
var n : 0 .. 2;
begin
  for p : port_t do
    if can_transfer(p) then
      n := slice[p].count;
      slice[p].entries[n].request := partition[p].request;
      slice[p].entries[n].offered := false;
      slice[p].count := n + 1;
      partition[p].request_valid := false;
      undefine partition[p].request;
      partition[p].outstanding := partition[p].outstanding + 1;
    end;
    if can_offer(p) then
      if !slice[p].entries[0].offered then
        slice[p].entries[0].offered := true;
      else
        slice[p].entries[1].offered := true;
      end;
    end;
  end;
end;

-- Answers come in the order of the offers. A newer request is never granted
-- while the older one is in the slice, so it waits when the older one waited.
ruleset p : port_t do
  rule "request granted"
    !in_reset & slice[p].count > 0 & slice[p].entries[0].offered
    & decisions[p].count < DECISION_DEPTH
  ==>
  var d : decision_t;
  begin
    d.tag   := slice[p].entries[0].request.tag;
    d.stale := slice[p].entries[0].request.stale;
    push_decision(p, d);
    slice[p].entries[0] := slice[p].entries[1];
    undefine slice[p].entries[1];
    slice[p].count := slice[p].count - 1;
  end;

  rule "request waits"
    !in_reset & slice[p].count > 0
    & (slice[p].entries[0].offered
       | (slice[p].count = 2 & slice[p].entries[1].offered))
  ==>
  begin
    if slice[p].entries[0].offered then
      slice[p].entries[0].offered := false;
    else
      slice[p].entries[1].offered := false;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Packet buffer
-------------------------------------------------------------------------------

ruleset p : port_t do
  rule "packet buffer takes message"
    spill_channel[p].count > 0
  ==>
  var m : spill_message_t;
  begin
    m := spill_channel[p].items[0];
    pop_spill(p);

    switch m
    case message_descriptor:
      assert !packet_buffer[p].sees_restart "descriptor during restart";
      assert packet_buffer[p].occupied < SLOT_COUNT "descriptor without a free slot";
      assert packet_buffer[p].granted > 0 "descriptor without a granted credit";
      packet_buffer[p].occupied := packet_buffer[p].occupied + 1;
      packet_buffer[p].granted  := packet_buffer[p].granted - 1;
    case message_restart_on:
      packet_buffer[p].sees_restart := true;
      packet_buffer[p].granted      := 0;
    case message_restart_off:
      packet_buffer[p].sees_restart := false;
      packet_buffer[p].granted      := SLOT_COUNT - packet_buffer[p].occupied;
      credit_flight[p] := credit_flight[p] + SLOT_COUNT - packet_buffer[p].occupied;
    end;
  end;

  rule "packet buffer frees a slot"
    packet_buffer[p].occupied > 0
  ==>
  begin
    packet_buffer[p].occupied := packet_buffer[p].occupied - 1;
    if !packet_buffer[p].sees_restart then
      packet_buffer[p].granted := packet_buffer[p].granted + 1;
      credit_flight[p] := credit_flight[p] + 1;
    end;
  end;
end;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

invariant "credits within free slots"
  forall p : port_t do
    partition[p].credits + descriptors_in_flight(p) + packet_buffer[p].occupied
      <= SLOT_COUNT
  end;

invariant "no credit lost after restart"
  forall p : port_t do
    (!partition[p].restart & !packet_buffer[p].sees_restart
     & spill_channel[p].count = 0 & credit_flight[p] = 0)
    -> partition[p].credits + packet_buffer[p].occupied = SLOT_COUNT
  end;

invariant "every transferred request held once"
  forall p : port_t do
    slice[p].count + decisions[p].count = partition[p].outstanding
  end;

liveness "every frame decided"
  forall p : port_t do
    partition[p].frame_count = 0 & partition[p].outstanding = 0
  end;
