-- Read response ordering of Agnomen-ACU, as messages

const
  IDS: 2;
  LENGTHS: 2;
  OUTSTANDING: 3;
  TRACKER_DEPTH: 2;
  DOWN_LIMIT: 2;
  LOCAL_LIMIT: 2;
  LOCAL_STORE: 3;
  DOWN_R_DEPTH: 2;
  UP_R_DEPTH: 2;

  -- Design choices, each of which the model shows to be needed
  DECREMENT_AT_MUX: true;
  FREE_PLACE_STALL: true;
  HOLD_WHILE_BURST_OPEN: true;

type
  id_t: 0..IDS-1;
  seq_t: 0..OUTSTANDING-1;
  beat_t: 0..LENGTHS-1;
  action_t: enum { PASS, LOCAL };
  source_t: enum { IDLE, DOWNSTREAM, LOCALLY };

  decision_t: record
    id: id_t;
    seq: seq_t;
    len: beat_t;
    action: action_t;
  end;

  burst_t: record
    seq: seq_t;
    len: beat_t;
  end;

  local_t: record
    id: id_t;
    seq: seq_t;
    len: beat_t;
  end;

  r_beat_t: record
    id: id_t;
    seq: seq_t;
    beat: beat_t;
    last: boolean;
    local: boolean;
  end;

  memory_t: record
    count: 0..DOWN_LIMIT;
    sent: beat_t;
    entry: array [0..DOWN_LIMIT-1] of burst_t;
  end;

  master_t: record
    count: 0..OUTSTANDING;
    expect: seq_t;
    len: array [seq_t] of beat_t;
    received: beat_t;
    source: source_t;
  end;

var
  master: array [id_t] of master_t;

  tracker_count: 0..TRACKER_DEPTH;
  tracker: array [0..TRACKER_DEPTH-1] of decision_t;

  down_count: array [id_t] of 0..DOWN_LIMIT;
  local_count: array [id_t] of 0..LOCAL_LIMIT;

  memory: array [id_t] of memory_t;

  down_r_count: 0..DOWN_R_DEPTH;
  down_r: array [0..DOWN_R_DEPTH-1] of r_beat_t;

  store_count: 0..LOCAL_STORE;
  store: array [0..LOCAL_STORE-1] of local_t;
  store_sent: beat_t;

  mux_source: source_t;
  down_open: array [id_t] of boolean;

  up_r_count: 0..UP_R_DEPTH;
  up_r: array [0..UP_R_DEPTH-1] of r_beat_t;

-- Queue helpers

procedure pop_tracker();
begin
  for i: 0..TRACKER_DEPTH-2 do
    tracker[i] := tracker[i+1];
  end;
  undefine tracker[TRACKER_DEPTH-1];
  tracker_count := tracker_count - 1;
end;

procedure pop_down_r();
begin
  for i: 0..DOWN_R_DEPTH-2 do
    down_r[i] := down_r[i+1];
  end;
  undefine down_r[DOWN_R_DEPTH-1];
  down_r_count := down_r_count - 1;
end;

procedure pop_up_r();
begin
  for i: 0..UP_R_DEPTH-2 do
    up_r[i] := up_r[i+1];
  end;
  undefine up_r[UP_R_DEPTH-1];
  up_r_count := up_r_count - 1;
end;

procedure pop_store();
begin
  for i: 0..LOCAL_STORE-2 do
    store[i] := store[i+1];
  end;
  undefine store[LOCAL_STORE-1];
  store_count := store_count - 1;
end;

procedure pop_memory(id: id_t);
begin
  for i: 0..DOWN_LIMIT-2 do
    memory[id].entry[i] := memory[id].entry[i+1];
  end;
  undefine memory[id].entry[DOWN_LIMIT-1];
  memory[id].count := memory[id].count - 1;
  memory[id].sent := 0;
end;

procedure push_up_r(id: id_t; seq: seq_t; beat: beat_t; last: boolean; local: boolean);
begin
  up_r[up_r_count].id := id;
  up_r[up_r_count].seq := seq;
  up_r[up_r_count].beat := beat;
  up_r[up_r_count].last := last;
  up_r[up_r_count].local := local;
  up_r_count := up_r_count + 1;
end;

function any_down_open(): boolean;
begin
  return exists i: id_t do down_open[i] end;
end;

-- Upstream master issues a read, decided pass or local by the walk

ruleset id: id_t; len: beat_t; action: action_t do
  rule "address decided"
    master[id].count < OUTSTANDING & tracker_count < TRACKER_DEPTH
  ==>
  var seq: seq_t;
  begin
    seq := (master[id].expect + master[id].count) % OUTSTANDING;
    master[id].len[seq] := len;
    master[id].count := master[id].count + 1;

    tracker[tracker_count].id := id;
    tracker[tracker_count].seq := seq;
    tracker[tracker_count].len := len;
    tracker[tracker_count].action := action;
    tracker_count := tracker_count + 1;
  end;
end;

-- Ordering tracker

rule "passed downstream"
  tracker_count > 0 & tracker[0].action = PASS
  & down_count[tracker[0].id] < DOWN_LIMIT & local_count[tracker[0].id] = 0
==>
var id: id_t;
begin
  id := tracker[0].id;
  if memory[id].count = DOWN_LIMIT then
    error "memory side given more reads of one ID than the count allows";
  end;
  memory[id].entry[memory[id].count].seq := tracker[0].seq;
  memory[id].entry[memory[id].count].len := tracker[0].len;
  memory[id].count := memory[id].count + 1;
  down_count[id] := down_count[id] + 1;
  pop_tracker();
end;

rule "answered locally"
  tracker_count > 0 & tracker[0].action = LOCAL
  & down_count[tracker[0].id] = 0 & local_count[tracker[0].id] < LOCAL_LIMIT
  & (!FREE_PLACE_STALL | store_count < LOCAL_STORE)
==>
var id: id_t;
begin
  id := tracker[0].id;
  if store_count = LOCAL_STORE then
    error "local response pushed into a full store";
  end;
  store[store_count].id := id;
  store[store_count].seq := tracker[0].seq;
  store[store_count].len := tracker[0].len;
  store_count := store_count + 1;
  local_count[id] := local_count[id] + 1;
  pop_tracker();
end;

-- Memory side returns beats, interleaving IDs, in order within an ID

ruleset id: id_t do
  rule "memory returns a beat"
    memory[id].count > 0 & down_r_count < DOWN_R_DEPTH
  ==>
  var beat: beat_t;
  var last: boolean;
  begin
    beat := memory[id].sent;
    last := beat = memory[id].entry[0].len;
    down_r[down_r_count].id := id;
    down_r[down_r_count].seq := memory[id].entry[0].seq;
    down_r[down_r_count].beat := beat;
    down_r[down_r_count].last := last;
    down_r[down_r_count].local := false;
    down_r_count := down_r_count + 1;

    if last then
      pop_memory(id);
      if !DECREMENT_AT_MUX then
        if down_count[id] = 0 then
          error "downstream response with no passed read of its ID";
        end;
        down_count[id] := down_count[id] - 1;
      end;
    else
      memory[id].sent := beat + 1;
    end;
  end;
end;

-- Upstream R multiplexer

rule "mux forwards a downstream beat"
  down_r_count > 0 & up_r_count < UP_R_DEPTH & mux_source != LOCALLY
==>
var b: r_beat_t;
begin
  b := down_r[0];
  pop_down_r();
  push_up_r(b.id, b.seq, b.beat, b.last, false);

  if DECREMENT_AT_MUX & b.last then
    if down_count[b.id] = 0 then
      error "downstream response with no passed read of its ID";
    end;
    down_count[b.id] := down_count[b.id] - 1;
  end;

  down_open[b.id] := !b.last;
  if HOLD_WHILE_BURST_OPEN then
    mux_source := any_down_open() ? DOWNSTREAM : IDLE;
  else
    mux_source := b.last ? IDLE : DOWNSTREAM;
  end;
end;

rule "mux forwards a local beat"
  store_count > 0 & up_r_count < UP_R_DEPTH & mux_source != DOWNSTREAM
==>
var id: id_t;
var last: boolean;
begin
  id := store[0].id;
  last := store_sent = store[0].len;
  if local_count[id] = 0 then
    error "local response with no open local read of its ID";
  end;
  push_up_r(id, store[0].seq, store_sent, last, true);

  if last then
    local_count[id] := local_count[id] - 1;
    pop_store();
    store_sent := 0;
    mux_source := IDLE;
  else
    store_sent := store_sent + 1;
    mux_source := LOCALLY;
  end;
end;

-- Upstream master takes beats when it is ready

rule "master takes a beat"
  up_r_count > 0
==>
var b: r_beat_t;
var source: source_t;
begin
  b := up_r[0];
  pop_up_r();
  source := b.local ? LOCALLY : DOWNSTREAM;

  if master[b.id].count = 0 then
    error "response for an ID with nothing outstanding";
  end;
  if b.seq != master[b.id].expect then
    error "response out of order within its ID";
  end;
  if b.beat != master[b.id].received then
    error "beat lost or repeated";
  end;
  if b.last != (b.beat = master[b.id].len[b.seq]) then
    error "RLAST does not match the burst length";
  end;
  if master[b.id].received > 0 & master[b.id].source != source then
    error "burst continued from the other source";
  end;
  for i: id_t do
    if i != b.id & master[i].source != IDLE & master[i].source != source then
      error "local and downstream bursts interleaved";
    end;
  end;

  if b.last then
    undefine master[b.id].len[b.seq];
    master[b.id].count := master[b.id].count - 1;
    master[b.id].expect := (master[b.id].expect + 1) % OUTSTANDING;
    master[b.id].received := 0;
    master[b.id].source := IDLE;
  else
    master[b.id].received := b.beat + 1;
    master[b.id].source := source;
  end;
end;

startstate "reset"
begin
  for i: id_t do
    master[i].count := 0;
    master[i].expect := 0;
    undefine master[i].len;
    master[i].received := 0;
    master[i].source := IDLE;
    down_count[i] := 0;
    local_count[i] := 0;
    memory[i].count := 0;
    memory[i].sent := 0;
    undefine memory[i].entry;
    down_open[i] := false;
  end;
  tracker_count := 0;
  undefine tracker;
  down_r_count := 0;
  undefine down_r;
  store_count := 0;
  undefine store;
  store_sent := 0;
  mux_source := IDLE;
  up_r_count := 0;
  undefine up_r;
end;

-- A passed read and a local read of one ID are never open together

invariant "passed and local reads of one ID exclude each other"
  forall i: id_t do
    !(down_count[i] > 0 & local_count[i] > 0)
  end;

liveness "every read can be answered"
  forall i: id_t do
    master[i].count = 0
  end;

-- Collisions that the state space must contain

cover "local read waits for a passed read of its ID"
  tracker_count > 0 & tracker[0].action = LOCAL & down_count[tracker[0].id] > 0;

cover "passed read waits for a local read of its ID"
  tracker_count > 0 & tracker[0].action = PASS & local_count[tracker[0].id] > 0;

cover "passed read waits at the downstream count limit"
  tracker_count > 0 & tracker[0].action = PASS & down_count[tracker[0].id] = DOWN_LIMIT;

cover "local read waits for a free place only"
  tracker_count > 0 & tracker[0].action = LOCAL & store_count = LOCAL_STORE
  & down_count[tracker[0].id] = 0 & local_count[tracker[0].id] < LOCAL_LIMIT;

cover "downstream bursts of both IDs open"
  forall i: id_t do down_open[i] end;

cover "local response waits for an open downstream burst"
  store_count > 0 & mux_source = DOWNSTREAM & up_r_count < UP_R_DEPTH;
