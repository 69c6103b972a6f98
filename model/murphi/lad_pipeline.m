-------------------------------------------------------------------------------
-- lad_pipeline.m      Flowlet lookup pipeline, cycle by cycle
-------------------------------------------------------------------------------

const
  PORT_COUNT  : 2;
  WORD_COUNT  : 1;
  QUEUE_DEPTH : 2;
  MAP_FORCE   : 2;
  RETRY_LIMIT : 2;
  FLOW_COUNT  : 3;
  TIMER_RUNS  : 1;
  MAP_WRITES  : 1;
  SLICE_DEPTH : 2;

type
  port_t   : 0 .. PORT_COUNT - 1;
  word_t   : 0 .. WORD_COUNT - 1;
  entry_t  : 0 .. 1;
  group_t  : 0 .. 1;
  member_t : 0 .. 1;
  age_t    : 0 .. 2;
  phase_t  : 0 .. 15;
  stage_t  : 1 .. 4;
  queue_t  : 0 .. QUEUE_DEPTH;
  choice_t : 0 .. 3 * WORD_COUNT;
  slot_t   : 0 .. 1;
  source_t : 0 .. 2;

  -- Age 0 is within GAP, 1 beyond GAP, 2 beyond GAP_LONG
  flowlet_t : record
    valid  : boolean;
    member : member_t;
    group  : group_t;
    spill  : boolean;
    age    : age_t;
  end;

  data_t : array [entry_t] of flowlet_t;

  map_word_t : record
    live : array [member_t] of boolean;
  end;

  map_t : array [group_t] of map_word_t;

  operation_kind_t : enum { operation_lookup, operation_scrub };

  operation_t : record
    active : boolean;
    kind   : operation_kind_t;
    port   : port_t;
    word   : word_t;
    entry  : entry_t;
    group  : group_t;
    data   : data_t;
    map    : map_word_t;
    source : source_t;
  end;

  written_t : record
    active : boolean;
    word   : word_t;
    data   : data_t;
  end;

  request_t : record
    word   : word_t;
    entry  : entry_t;
    group  : group_t;
    waited : boolean;
  end;

  answer_t : enum { answer_none, answer_taken, answer_refused };

  queue_item_t : record
    word : word_t;
    data : data_t;
  end;

  flow_t : record
    owned  : boolean;
    member : member_t;
    spill  : boolean;
    age    : age_t;
  end;

var
  phase          : phase_t;
  sram           : array [word_t] of data_t;
  queue          : array [0 .. QUEUE_DEPTH - 1] of queue_item_t;
  queue_count    : queue_t;
  stage          : array [stage_t] of operation_t;
  previous       : written_t;
  map_copy       : array [0 .. 1] of map_t;
  staged         : boolean;
  staged_group   : group_t;
  staged_word    : map_word_t;
  staged_wait    : 0 .. MAP_FORCE;
  scrub_due      : boolean;
  scrub_word     : word_t;

  slice          : array [port_t] of array [slot_t] of request_t;
  slice_count    : array [port_t] of 0 .. 2;
  answer         : array [port_t] of answer_t;
  answer_slot    : array [port_t] of slot_t;
  stopped        : boolean;
  retries        : array [port_t] of 0 .. RETRY_LIMIT + 1;

  ghost_table    : array [word_t] of data_t;
  ghost_written  : array [word_t] of data_t;
  ghost_map      : map_t;
  ghost_flow     : array [word_t] of array [entry_t] of array [group_t] of flow_t;

-------------------------------------------------------------------------------
-- Helpers
-------------------------------------------------------------------------------

procedure clear_flowlet(var f : flowlet_t);
begin
  f.valid  := false;
  f.member := 0;
  f.group  := 0;
  f.spill  := false;
  f.age    := 0;
end;

procedure clear_flow(var f : flow_t);
begin
  f.owned  := false;
  f.member := 0;
  f.spill  := false;
  f.age    := 0;
end;

procedure clear_operation(var o : operation_t);
begin
  o.active := false;
  undefine o.kind;
  undefine o.port;
  undefine o.word;
  undefine o.entry;
  undefine o.group;
  undefine o.data;
  undefine o.map;
  undefine o.source;
end;

procedure clear_written(var w : written_t);
begin
  w.active := false;
  undefine w.word;
  undefine w.data;
end;

function expired(f : flowlet_t) : boolean;
begin
  return f.spill ? f.age = 2 : f.age >= 1;
end;

function flow_expired(f : flow_t) : boolean;
begin
  return f.spill ? f.age = 2 : f.age >= 1;
end;

function age_up(a : age_t) : age_t;
begin
  return a = 2 ? 2 : a + 1;
end;

procedure age_data(var d : data_t);
begin
  for e : entry_t do
    if d[e].valid then
      d[e].age := age_up(d[e].age);
    end;
  end;
end;

-- Model port 2, when present, stands for block port 3
function block_port(p : port_t) : 0 .. 7;
begin
  return p = 2 ? 3 : p;
end;

-- Lane 0 serves port 2s and lane 1 port 2((s - f) mod 4) + 1
function has_slot(p : port_t) : boolean;
var s : 0 .. 3;
var f : 0 .. 3;
begin
  s := phase % 4;
  f := phase / 4;
  if block_port(p) % 2 = 0 then
    return block_port(p) = 2 * s;
  else
    return block_port(p) = 2 * ((s + 4 - f) % 4) + 1;
  end;
end;

function has_slot_next(p : port_t) : boolean;
var s : 0 .. 3;
var f : 0 .. 3;
begin
  s := (phase + 1) % 4;
  f := ((phase + 1) % 16) / 4;
  if block_port(p) % 2 = 0 then
    return block_port(p) = 2 * s;
  else
    return block_port(p) = 2 * ((s + 4 - f) % 4) + 1;
  end;
end;

function port_on_lane(lane : 0 .. 1) : 0 .. PORT_COUNT;
begin
  for p : port_t do
    if has_slot(p) & block_port(p) % 2 = lane then
      return p;
    end;
  end;
  return PORT_COUNT;
end;

-- A lookup waits on its word given to the scrub one or two cycles before
function scrub_given_recently(w : word_t) : boolean;
begin
  for k := 1 to 2 do
    if stage[k].active & stage[k].kind = operation_scrub & stage[k].word = w then
      return true;
    end;
  end;
  return false;
end;

-- The scrub waits on its word given to anyone one or two cycles before
function word_given_recently(w : word_t) : boolean;
begin
  return (stage[1].active & stage[1].word = w)
       | (stage[2].active & stage[2].word = w);
end;

-- Nearest earlier lookup of the word: 1 in its stage 5, 2 in its write-back
-- register, 0 for none
function source_of(w : word_t) : source_t;
begin
  if stage[3].active & stage[3].kind = operation_lookup & stage[3].word = w then
    return 1;
  elsif stage[4].active & stage[4].kind = operation_lookup & stage[4].word = w then
    return 2;
  end;
  return 0;
end;

-- With nothing of the word in flight, its newest copy in the queue or the
-- bank is the word as every grant left it
function table_holds(w : word_t) : boolean;
var d : data_t;
begin
  for k : stage_t do
    if stage[k].active & stage[k].word = w then
      return true;
    end;
  end;
  d := sram[w];
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      if queue[i].word = w then
        d := queue[i].data;
      end;
    end;
  end;
  return d = ghost_table[w];
end;

-- Every write-back still to come counts against the queue
function queue_full() : boolean;
var n : 0 .. QUEUE_DEPTH + 4;
begin
  n := queue_count;
  for k : stage_t do
    if stage[k].active then
      n := n + 1;
    end;
  end;
  return n >= QUEUE_DEPTH;
end;

-- Member 1 has a rate class below 100 Gb/s in both groups
function slow(m : member_t) : boolean;
begin
  return m = 1;
end;

function pick_count(m : map_word_t) : 0 .. 2;
begin
  return (m.live[0] ? 1 : 0) + (m.live[1] ? 1 : 0);
end;

-- With two live members the hash picks; a flow's hash bit is entry xor group
function pick(m : map_word_t; e : entry_t; g : group_t) : member_t;
begin
  if pick_count(m) = 2 then
    return (e + g) % 2;
  elsif m.live[0] then
    return 0;
  else
    return 1;
  end;
end;

-------------------------------------------------------------------------------
-- Flowlet engine and scrub, stage 4 of the lookup path
-------------------------------------------------------------------------------

procedure decide(var o : operation_t);
var old      : flowlet_t;
var flow     : flow_t;
var member   : member_t;
var spill    : boolean;
var none     : boolean;
var own      : boolean;
begin
  if o.kind = operation_scrub then
    assert o.data = ghost_table[o.word] "scrub missed an earlier grant";
    for e : entry_t do
      if o.data[e].valid & expired(o.data[e]) then
        assert !(ghost_flow[o.word][e][o.data[e].group].owned
                 & !flow_expired(ghost_flow[o.word][e][o.data[e].group]))
               "scrub cleared a live flow";
        clear_flow(ghost_flow[o.word][e][o.data[e].group]);
        clear_flowlet(o.data[e]);
      end;
    end;
    ghost_table[o.word] := o.data;
    return;
  end;

  -- Entry from the nearest earlier write-back of the word, else the read
  o.source := source_of(o.word);
  if o.source = 1 then
    old := stage[3].data[o.entry];
  elsif o.source = 2 then
    old := stage[4].data[o.entry];
  else
    old := o.data[o.entry];
  end;
  assert old = ghost_table[o.word][o.entry] "lookup missed an earlier grant";
  o.data[o.entry] := old;

  -- Grants of a bank in three cycles in a row need three ports and three
  -- queue places
  cover "entry forwarded from one cycle before"
    o.source = 1 & stage[3].entry = o.entry;
  cover "entry forwarded from two cycles before"
    o.source = 2 & stage[4].entry = o.entry;
  cover "nearer of two write-backs taken"
    PORT_COUNT < 3 | QUEUE_DEPTH < 3
    | (o.source = 1 & stage[4].active & stage[4].kind = operation_lookup & stage[4].word = o.word);

  none := pick_count(o.map) = 0;
  own  := true;

  if old.valid & old.group = o.group & !expired(old) & o.map.live[old.member] then
    member := old.member;
    spill  := old.spill;
  elsif old.valid & old.group = o.group & !expired(old) then
    member := pick(o.map, o.entry, o.group);
    spill  := old.spill | slow(member);
  elsif old.valid & old.group != o.group & !expired(old) then
    member := pick(o.map, o.entry, o.group);
    spill  := slow(member);
    own    := false;
  else
    member := pick(o.map, o.entry, o.group);
    spill  := slow(member);
  end;

  -- Order checks against the flow's own history
  flow := ghost_flow[o.word][o.entry][o.group];
  if flow.owned & !flow_expired(flow) & o.map.live[flow.member] then
    assert member = flow.member & spill = flow.spill "flow moved off a live member";
  end;
  if flow.owned & flow.spill & flow.age < 2 & !none then
    assert spill "spill lost before GAP_LONG";
  end;

  if none | !own then
    return;
  end;

  if old.valid & old.group != o.group then
    clear_flow(ghost_flow[o.word][o.entry][old.group]);
  end;
  o.data[o.entry].valid  := true;
  o.data[o.entry].member := member;
  o.data[o.entry].group  := o.group;
  o.data[o.entry].spill  := spill;
  o.data[o.entry].age    := 0;
  ghost_table[o.word][o.entry] := o.data[o.entry];
  ghost_flow[o.word][o.entry][o.group].owned  := true;
  ghost_flow[o.word][o.entry][o.group].member := member;
  ghost_flow[o.word][o.entry][o.group].spill  := spill;
  ghost_flow[o.word][o.entry][o.group].age    := 0;
end;

-------------------------------------------------------------------------------
-- Write-back word, stage 5
-------------------------------------------------------------------------------

-- The other entry comes from the write-back the entry came from, which has
-- moved one register on since
procedure form_write_back(var o : operation_t);
begin
  if o.kind = operation_lookup then
    if o.source = 1 then
      o.data[1 - o.entry] := stage[4].data[1 - o.entry];
    elsif o.source = 2 then
      o.data[1 - o.entry] := previous.data[1 - o.entry];
    end;
  end;
  assert o.data = ghost_table[o.word] "write-back not complete and newest";
end;

-------------------------------------------------------------------------------
-- Reset state, after initialization
-------------------------------------------------------------------------------

startstate
  phase := 0;
  for w : word_t do
    for e : entry_t do
      clear_flowlet(sram[w][e]);
      clear_flowlet(ghost_table[w][e]);
      clear_flowlet(ghost_written[w][e]);
      for g : group_t do
        clear_flow(ghost_flow[w][e][g]);
      end;
    end;
  end;
  undefine queue;
  queue_count := 0;
  for k : stage_t do
    clear_operation(stage[k]);
  end;
  clear_written(previous);
  for g : group_t do
    for m : member_t do
      ghost_map[g].live[m] := true;
    end;
  end;
  map_copy[0] := ghost_map;
  map_copy[1] := ghost_map;
  staged := false;
  undefine staged_group;
  undefine staged_word;
  staged_wait := 0;
  scrub_due   := false;
  scrub_word  := 0;
  for p : port_t do
    undefine slice[p];
    slice_count[p] := 0;
    answer[p]      := answer_none;
    undefine answer_slot[p];
    retries[p]     := 0;
  end;
  stopped := false;
end;

-------------------------------------------------------------------------------
-- Environment
-------------------------------------------------------------------------------

rule "timer tick"
  TIMER_RUNS = 1
==>
begin
  for w : word_t do
    age_data(sram[w]);
    age_data(ghost_table[w]);
    age_data(ghost_written[w]);
    for e : entry_t do
      for g : group_t do
        if ghost_flow[w][e][g].owned then
          ghost_flow[w][e][g].age := age_up(ghost_flow[w][e][g].age);
        end;
      end;
    end;
  end;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < queue_count then
      age_data(queue[i].data);
    end;
  end;
  for k : stage_t do
    if stage[k].active then
      age_data(stage[k].data);
    end;
  end;
  if previous.active then
    age_data(previous.data);
  end;
end;

-- Only group 0 is rewritten, so group 1 keeps both members live
ruleset g : 0 .. 0; m : member_t do
  rule "member map write staged"
    MAP_WRITES = 1 & !staged
  ==>
  begin
    staged       := true;
    staged_group := g;
    staged_word  := ghost_map[g];
    staged_word.live[m] := !staged_word.live[m];
    staged_wait := 0;
  end;
end;

rule "traffic stops"
  !stopped
==>
begin
  stopped := true;
end;

-------------------------------------------------------------------------------
-- One core cycle
-------------------------------------------------------------------------------

-- A choice of 0 transfers nothing. Choices 1 to 3 in each word are the
-- flows (entry 0, group 0), (entry 1, group 0) and (entry 0, group 1), of
-- which the first FLOW_COUNT are sent.
-- The slice learns a grant or wait one cycle after the crossbar makes it, so
-- at the second of two adjacent slots the older request is still in flight.
-- The slice then offers the newer one, and the crossbar makes it wait when
-- the older one was refused in the cycle before.
-- A request has waited once it was refused or left behind an older one
-- offered in its port's slot. The single bank puts both lanes on one bank in
-- every cycle.
ruleset choice0 : choice_t; choice1 : choice_t do
  rule "core cycle"
    forall lane : 0 .. 1 do
      (lane = 0 ? choice0 : choice1) = 0
      | (port_on_lane(lane) < PORT_COUNT & !stopped
         & ((lane = 0 ? choice0 : choice1) - 1) % 3 < FLOW_COUNT
         & slice_count[port_on_lane(lane)] < SLICE_DEPTH)
    end
  ==>
  var granted    : operation_t;
  var forced     : boolean;
  var p          : 0 .. PORT_COUNT;
  var choice     : choice_t;
  var request    : request_t;
  var offered    : 0 .. 2;
  var lookup     : boolean;
  var behind     : boolean;
  var eligible   : array [0 .. 1] of boolean;
  var waited     : array [0 .. 1] of boolean;
  var first      : 0 .. 1;
  var answered   : array [port_t] of answer_t;
  var offered_at : array [port_t] of 0 .. 2;
  var removed    : boolean;
  var undecided  : 0 .. 2;
  begin
    clear_operation(granted);
    lookup := false;
    for q : port_t do
      answered[q]   := answer_none;
      offered_at[q] := 2;
    end;
    forced := staged & staged_wait = MAP_FORCE;
    if phase % 16 = 0 then
      scrub_due := true;
    end;

    -- Offers of both lanes
    for lane := 0 to 1 do
      p := port_on_lane(lane);
      choice := lane = 0 ? choice0 : choice1;
      eligible[lane] := false;
      waited[lane]   := false;
      if p < PORT_COUNT then

        -- Transfer into the slice
        if choice > 0 then
          request.word   := (choice - 1) / 3;
          request.entry  := (choice - 1) % 3 = 1 ? 1 : 0;
          request.group  := (choice - 1) % 3 = 2 ? 1 : 0;
          request.waited := false;
          slice[p][slice_count[p]] := request;
          slice_count[p] := slice_count[p] + 1;
        end;

        -- Oldest request not in flight
        if answer[p] = answer_none then
          offered := slice_count[p] > 0 ? 0 : 2;
        elsif answer_slot[p] = 0 & slice_count[p] = 2 then
          offered := 1;
        else
          offered := 2;
        end;
        behind := offered = 1 & answer[p] = answer_refused;
        offered_at[p] := offered;

        if offered < 2 then
          eligible[lane] := !forced & !behind & !scrub_given_recently(slice[p][offered].word)
                            & !queue_full();
          waited[lane]   := slice[p][offered].waited;
          if offered = 0 & slice_count[p] = 2 then
            slice[p][1].waited := true;
          end;
        end;
      end;
    end;

    -- A request that has waited goes ahead of one that has not, else lane 0.
    -- Lane 0 has only port 0, which an odd port meets only at the second of
    -- its adjacent slots, so lane 1 can go first only with two slice entries.
    first := waited[1] & !waited[0] ? 1 : 0;
    cover "lane 1 goes first"
      SLICE_DEPTH < 2 | (first = 1 & eligible[0] & eligible[1]);

    -- Grant or wait
    for lane := 0 to 1 do
      p := port_on_lane(lane);
      if p < PORT_COUNT then
        offered := offered_at[p];
        if offered < 2 then
          request := slice[p][offered];
          if eligible[lane] & !(eligible[1 - lane] & first != lane) then
            assert offered = 0 | answer[p] = answer_taken
                   "newer request overtakes a waiting one";
            granted.active := true;
            lookup         := true;
            granted.kind   := operation_lookup;
            granted.port   := p;
            granted.word   := request.word;
            granted.entry  := request.entry;
            granted.group  := request.group;
            granted.map    := map_copy[lane][request.group];
            assert granted.map = ghost_map[request.group] "map copies differ";
            answered[p] := answer_taken;
          else
            -- A request follows two grant cycles in a row only with port 3
            cover "forced map write refuses a request"
              PORT_COUNT < 3 | MAP_WRITES = 0 | forced;
            answered[p] := answer_refused;
            slice[p][offered].waited := true;
          end;
        end;

        -- Slots without a grant once the traffic has stopped
        undecided := slice_count[p];
        if answer[p] = answer_taken then
          undecided := undecided - 1;
        end;
        if answered[p] = answer_taken then
          retries[p] := 0;
        elsif stopped & undecided > 0 then
          retries[p] := retries[p] + 1;
        end;
      end;
    end;

    -- Answers of the cycle before reach the slices
    for q : port_t do
      removed := answer[q] = answer_taken;
      if removed then
        assert answer_slot[q] = 0 "request taken behind an older one";
        slice[q][0] := slice[q][1];
        undefine slice[q][1];
        slice_count[q] := slice_count[q] - 1;
      end;
      answer[q] := answered[q];
      if answered[q] = answer_none then
        undefine answer_slot[q];
      else
        answer_slot[q] := removed ? offered_at[q] - 1 : offered_at[q];
      end;
    end;

    -- Scrub takes a free bank
    if scrub_due & !granted.active & !word_given_recently(scrub_word)
       & !queue_full() then
      granted.active := true;
      granted.kind   := operation_scrub;
      granted.word   := scrub_word;
      scrub_due      := false;
      scrub_word     := (scrub_word + 1) % WORD_COUNT;
    end;

    -- Write-back reaches the bank
    if stage[4].active then
      if queue_count = QUEUE_DEPTH & !granted.active then
        sram[queue[0].word] := queue[0].data;
        for i := 0 to QUEUE_DEPTH - 2 do
          queue[i] := queue[i + 1];
        end;
        queue_count := queue_count - 1;
        undefine queue[queue_count];
      end;
      assert queue_count < QUEUE_DEPTH "write queue overflow";
      queue[queue_count].word := stage[4].word;
      queue[queue_count].data := stage[4].data;
      queue_count := queue_count + 1;
      ghost_written[stage[4].word] := stage[4].data;
    end;

    -- Bypass in the cycle the SRAM data comes out
    if stage[1].active then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i < queue_count then
          if queue[i].word = stage[1].word then
            stage[1].data := queue[i].data;
          end;
        end;
      end;
      assert stage[1].data = ghost_written[stage[1].word] "read missed the latest write";
    end;

    -- Bank read
    if granted.active then
      granted.data := sram[granted.word];
    end;

    -- Member-map write in a cycle without a grant
    if staged then
      if !lookup then
        ghost_map[staged_group] := staged_word;
        map_copy[0][staged_group] := staged_word;
        map_copy[1][staged_group] := staged_word;
        staged := false;
        undefine staged_group;
        undefine staged_word;
        staged_wait := 0;
      else
        staged_wait := staged_wait + 1;
      end;
    end;

    -- Queue drain in a cycle without a read
    if !granted.active & queue_count > 0 then
      sram[queue[0].word] := queue[0].data;
      for i := 0 to QUEUE_DEPTH - 2 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- Stage 5 forms its write-back before stage 4 takes an entry from it
    if stage[3].active then
      form_write_back(stage[3]);
    end;
    if stage[2].active then
      decide(stage[2]);
    end;

    if stage[4].active & stage[4].kind = operation_lookup then
      previous.active := true;
      previous.word   := stage[4].word;
      previous.data   := stage[4].data;
    else
      clear_written(previous);
    end;
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := granted;
    if !granted.active then
      clear_operation(stage[1]);
    end;

    phase := (phase + 1) % 16;
  end;
end;

-------------------------------------------------------------------------------
-- Properties
-------------------------------------------------------------------------------

invariant "request decided within bounded slots"
  forall p : port_t do
    retries[p] <= RETRY_LIMIT
  end;

invariant "table holds every grant"
  forall w : word_t do
    table_holds(w)
  end;

invariant "map copies equal"
  map_copy[0] = ghost_map & map_copy[1] = ghost_map;

