const
  FLIP_DRAIN_CYCLES: 4;
  LOOKUP_READ_EDGE: 3;
  -- edges from the flip_grant edge to the earliest merge access
  LANE_EDGES: 1;

  -- 0 complete, 1 commit waits for batch credits only,
  -- 2 parser resumes at flip_grant, 3 commit accepted while diverged,
  -- 4 request at the flip edge takes the new copy
  WITHOUT: 0;

  SLICES: 2;
  CMD_QUEUE_DEPTH: 2;
  BATCH_RECORDS: 2;
  COMMITS: 2;
  VALUES: 2;
  SLICE_SETS: 4;

type
  slice_t: 0..SLICES-1;
  copy_t: 0..1;
  value_t: 0..VALUES;
  depth_t: 0..CMD_QUEUE_DEPTH;
  count_t: 0..BATCH_RECORDS;
  generation_t: 0..COMMITS;

  entry_t: record
    covers: array[slice_t] of boolean;
    value: 1..VALUES;
  end;

  log_t: record
    count: count_t;
    entry: array[0..BATCH_RECORDS-1] of entry_t;
  end;

  command_t: record
    copy: copy_t;
    value: 1..VALUES;
    replay: boolean;
  end;

  queue_t: record
    count: depth_t;
    entry: array[0..CMD_QUEUE_DEPTH-1] of command_t;
  end;

  lookup_t: record
    slice: slice_t;
    copy: copy_t;
    generation: generation_t;
    age: 0..LOOKUP_READ_EDGE-1;
  end;

  phase_t: enum { PARSE, DRAIN_WAIT, GRANT_WAIT, REPLAY };

var
  -- flip controller
  active: copy_t;
  generation: generation_t;
  flip_req: boolean;
  draining: boolean;
  drain: 0..FLIP_DRAIN_CYCLES;
  since_grant: 0..LANE_EDGES;

  -- planner
  phase: phase_t;
  expanding: boolean;
  commits_taken: 0..COMMITS;
  log: array[copy_t] of log_t;
  open_log: copy_t;
  replay_index: count_t;
  credits: array[slice_t] of depth_t;
  diverged: boolean;

  -- slices
  queue: array[slice_t] of queue_t;
  word: array[slice_t] of array[copy_t] of value_t;
  batch_merged: array[slice_t] of boolean;

  -- one lookup in flight, since lookups never change the protocol state
  lookup: lookup_t;

  -- reference table of the committed batches, by generation
  committed: array[generation_t] of array[slice_t] of value_t;

function picked(set: 0..SLICE_SETS-1; s: slice_t): boolean;
var rest: 0..SLICE_SETS-1;
begin
  rest := set;
  for i: slice_t do
    if i = s then
      return rest % 2 = 1;
    end;
    rest := rest / 2;
  end;
  return false;
end;

function lanes_free(e: entry_t): boolean;
begin
  for s: slice_t do
    if e.covers[s] & credits[s] = 0 then
      return false;
    end;
  end;
  return true;
end;

function holds(s: slice_t; replay: boolean): boolean;
begin
  for i: 0..CMD_QUEUE_DEPTH-1 do
    if i < queue[s].count then
      if queue[s].entry[i].replay = replay then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_idle(): boolean;
begin
  for s: slice_t do
    if queue[s].count != 0 | credits[s] != CMD_QUEUE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

procedure send(e: entry_t; replay: boolean);
begin
  for s: slice_t do
    if e.covers[s] then
      assert credits[s] > 0 "command without a credit";
      assert queue[s].count < CMD_QUEUE_DEPTH "command into a full queue";
      credits[s] := credits[s] - 1;
      queue[s].entry[queue[s].count].copy := 1 - active;
      queue[s].entry[queue[s].count].value := e.value;
      queue[s].entry[queue[s].count].replay := replay;
      queue[s].count := queue[s].count + 1;
    end;
  end;
end;

procedure merge(s: slice_t);
var head: command_t;
begin
  head := queue[s].entry[0];
  assert head.copy != active "merge writes the active copy";

  -- order
  if head.replay then
    assert !batch_merged[s] "replay merge after a merge of the next batch";
  else
    batch_merged[s] := true;
  end;

  word[s][head.copy] := head.value;

  -- dequeue and credit
  for i: 0..CMD_QUEUE_DEPTH-2 do
    queue[s].entry[i] := queue[s].entry[i+1];
  end;
  undefine queue[s].entry[CMD_QUEUE_DEPTH-1];
  queue[s].count := queue[s].count - 1;
  assert credits[s] < CMD_QUEUE_DEPTH "credit beyond the queue depth";
  credits[s] := credits[s] + 1;
end;

procedure commit_reference();
var batch: log_t;
begin
  batch := log[open_log];
  committed[generation + 1] := committed[generation];
  for i: count_t do
    if i < batch.count then
      for s: slice_t do
        if batch.entry[i].covers[s] then
          committed[generation + 1][s] := batch.entry[i].value;
        end;
      end;
    end;
  end;
end;

procedure grant();
begin
  assert phase = GRANT_WAIT "flip_grant in a planner state that does not expect it";
  since_grant := 0;
  open_log := 1 - open_log;
  undefine log[open_log];
  log[open_log].count := 0;
  replay_index := 0;
  phase := REPLAY;
end;

startstate "reset"
begin
  active := 0;
  generation := 0;
  flip_req := false;
  draining := false;
  undefine drain;
  since_grant := LANE_EDGES;

  phase := PARSE;
  expanding := false;
  commits_taken := 0;
  undefine log;
  log[0].count := 0;
  log[1].count := 0;
  open_log := 0;
  undefine replay_index;
  diverged := false;

  for s: slice_t do
    credits[s] := CMD_QUEUE_DEPTH;
    undefine queue[s];
    queue[s].count := 0;
    word[s][0] := 0;
    word[s][1] := 0;
    batch_merged[s] := false;
  end;

  undefine lookup;

  undefine committed;
  for s: slice_t do
    committed[0][s] := 0;
  end;
end;

-- clock edge

ruleset request: 0..SLICES; merges: 0..SLICE_SETS-1 do
  rule "edge"
    (request < SLICES -> isundefined(lookup.slice)
                         | lookup.age = LOOKUP_READ_EDGE-1)
    & forall s: slice_t do
      !picked(merges, s) | (queue[s].count > 0 & since_grant + 1 >= LANE_EDGES)
    end
  ==>
  var
    grant_now: boolean;
  begin
    -- lookup read
    if !isundefined(lookup.slice) then
      if lookup.age < LOOKUP_READ_EDGE-1 then
        lookup.age := lookup.age + 1;
      else
        if picked(merges, lookup.slice) then
          assert queue[lookup.slice].entry[0].copy != lookup.copy
            "lookup read and merge on one macro in one cycle";
        end;
        assert word[lookup.slice][lookup.copy]
               = committed[lookup.generation][lookup.slice]
          "lookup reads a table other than the committed one";
        undefine lookup;
      end;
    end;

    -- merges
    for s: slice_t do
      if picked(merges, s) then
        merge(s);
      end;
    end;

    -- lookup sample with the copy before this edge
    if request < SLICES then
      lookup.slice := request;
      lookup.copy := active;
      lookup.generation := generation;
      lookup.age := 0;
    end;

    -- lane delay after flip_grant
    if since_grant < LANE_EDGES then
      since_grant := since_grant + 1;
    end;

    -- flip controller
    grant_now := false;
    if draining then
      drain := drain - 1;
      if drain = 0 then
        draining := false;
        undefine drain;
        grant_now := true;
      end;
    end;

    if flip_req then
      assert !draining "flip_req while the drain runs";
      flip_req := false;
      active := 1 - active;
      commit_reference();
      generation := generation + 1;
      for s: slice_t do
        batch_merged[s] := false;
      end;
      if WITHOUT = 4 & request < SLICES then
        lookup.copy := active;
      end;
      if FLIP_DRAIN_CYCLES = 0 then
        grant_now := true;
      else
        draining := true;
        drain := FLIP_DRAIN_CYCLES;
      end;
    end;

    if grant_now then
      grant();
    end;
  end;
end;

-- planner

ruleset covers: 1..SLICE_SETS-1; value: 1..VALUES do
  rule "records beat"
    !expanding & !flip_req
    & (phase = PARSE | (WITHOUT = 2 & phase = REPLAY))
    & log[open_log].count < BATCH_RECORDS
  ==>
  var e: entry_t;
  begin
    for s: slice_t do
      e.covers[s] := picked(covers, s);
    end;
    e.value := value;
    log[open_log].entry[log[open_log].count] := e;
    log[open_log].count := log[open_log].count + 1;
    expanding := true;
  end;
end;

rule "expand"
  expanding & lanes_free(log[open_log].entry[log[open_log].count - 1])
==>
begin
  send(log[open_log].entry[log[open_log].count - 1], false);
  expanding := false;
end;

rule "commit beat"
  phase = PARSE & !expanding & commits_taken < COMMITS
==>
begin
  commits_taken := commits_taken + 1;
  phase := DRAIN_WAIT;
end;

rule "flip request"
  phase = DRAIN_WAIT
  & (all_idle() | (WITHOUT = 1 & forall s: slice_t do !holds(s, false) end))
==>
begin
  if diverged & WITHOUT != 3 then
    phase := PARSE;
  else
    assert !flip_req "second flip_req before the first is taken";
    flip_req := true;
    phase := GRANT_WAIT;
  end;
end;

ruleset uncorrectable: boolean do
  rule "replay entry"
    phase = REPLAY & replay_index < log[1 - open_log].count
    & (uncorrectable | lanes_free(log[1 - open_log].entry[replay_index]))
  ==>
  begin
    if uncorrectable then
      diverged := true;
    else
      send(log[1 - open_log].entry[replay_index], true);
    end;
    replay_index := replay_index + 1;
  end;
end;

rule "replay sent"
  phase = REPLAY & replay_index = log[1 - open_log].count
==>
begin
  undefine replay_index;
  phase := PARSE;
end;

-- properties

invariant "credits and queue agree"
  forall s: slice_t do
    credits[s] + queue[s].count = CMD_QUEUE_DEPTH
  end;

invariant "active copy holds the committed batches"
  forall s: slice_t do
    word[s][active] = committed[generation][s]
  end;

invariant "copies agree after replay"
  forall s: slice_t do
    (phase = PARSE | phase = DRAIN_WAIT) & !diverged & !flip_req
    & !holds(s, true) & !batch_merged[s]
    -> word[s][0] = word[s][1]
  end;

liveness "every commit completes"
  commits_taken = COMMITS & phase = PARSE & !expanding & !flip_req
  & !draining & all_idle();
