const
  -- 0 complete, 1 same-word forwarding, 2 bank hold of the previous
  -- operation, 3 bank hold by an operation without a read, 4 to 8 history
  -- entry 0 (merge register) to 4, 9 poison flag of the history, 10 write
  -- deferral
  WITHOUT: 0;

  BANKS: 2;
  ROWS: 2;
  CMD_QUEUE_DEPTH: 3;
  VALUES: 2;
  UPSETS: 1;
  MASKS: 4;

type
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  -- every operation advances its word by one, so a lost or stale merge shows
  value_t: 0..VALUES-1;
  depth_t: 0..CMD_QUEUE_DEPTH;
  slot_t: 0..CMD_QUEUE_DEPTH-1;
  stage_t: 0..5;
  history_t: 1..4;
  mask_t: array[bank_t] of boolean;

  word_t: record
    value: value_t;
    poison: boolean;
  end;

  command_t: record
    bank: mask_t;
    row: row_t;
  end;

  -- data is the read data up to t+3 and the merged word from t+4 on
  operation_t: record
    bank: bank_t;
    row: row_t;
    read: boolean;
    last: boolean;
    data: word_t;
  end;

  entry_t: record
    bank: bank_t;
    row: row_t;
    data: word_t;
  end;

var
  -- command queue, head at slot 0
  queue: array[slot_t] of command_t;
  count: depth_t;
  issue_slot: depth_t;

  -- banks of the command at issue_slot still to issue, empty until its first op is issued
  remaining: mask_t;
  last_bank: bank_t;

  -- pipeline, stage k holds the operation issued k edges ago
  stage: array[stage_t] of operation_t;
  history: array[history_t] of entry_t;

  -- write that met a read of its bank, made at the next edge
  deferred: entry_t;

  sram: array[bank_t] of array[row_t] of word_t;

  -- planner side of the lane
  credits: depth_t;
  credit_pulse: boolean;

  -- reference
  expected: array[bank_t] of array[row_t] of word_t;
  upsets: 0..UPSETS;

function idle_stage(k: stage_t): boolean;
begin
  return isundefined(stage[k].bank);
end;

function idle_history(k: history_t): boolean;
begin
  return isundefined(history[k].bank);
end;

function any_bank(m: mask_t): boolean;
begin
  for b: bank_t do
    if m[b] then
      return true;
    end;
  end;
  return false;
end;

function idle_deferred(): boolean;
begin
  return isundefined(deferred.bank);
end;

-- the previous operation holds its bank, whether it read or not
function held(b: bank_t): boolean;
begin
  if !idle_stage(0) & WITHOUT != 2 then
    if stage[0].bank = b & (stage[0].read | WITHOUT != 3) then
      return true;
    end;
  end;
  return false;
end;

-- the merge register writes this word in the cycle of the read
function written(b: bank_t; r: row_t): boolean;
begin
  return !idle_stage(4) & stage[4].bank = b & stage[4].row = r;
end;

function queued(b: bank_t; r: row_t): boolean;
begin
  for i: slot_t do
    if i < count then
      if queue[i].bank[b] & queue[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

function pending(b: bank_t; r: row_t): boolean;
begin
  return !idle_deferred() & deferred.bank = b & deferred.row = r;
end;

-- an operation still to merge is on the word of history entry k
function awaited(k: history_t): boolean;
begin
  for j: stage_t do
    if j >= k - 1 & j <= 3 & !idle_stage(j) then
      if stage[j].bank = history[k].bank & stage[j].row = history[k].row then
        return true;
      end;
    end;
  end;
  return false;
end;

function match(k: 0..4; b: bank_t; r: row_t): boolean;
begin
  if WITHOUT = 4 + k then
    return false;
  end;
  if k = 0 then
    return !idle_stage(4) & stage[4].bank = b & stage[4].row = r;
  end;
  return !idle_history(k) & history[k].bank = b & history[k].row = r;
end;

-- the last bank has no reset
ruleset first: bank_t do
startstate "reset"
begin
  undefine queue;
  count := 0;
  issue_slot := 0;
  for b: bank_t do
    remaining[b] := false;
  end;
  last_bank := first;
  undefine stage;
  undefine history;
  undefine deferred;
  for b: bank_t do
    for r: row_t do
      sram[b][r].value := 0;
      sram[b][r].poison := false;
      expected[b][r].value := 0;
      expected[b][r].poison := false;
    end;
  end;
  credits := CMD_QUEUE_DEPTH;
  credit_pulse := false;
  upsets := 0;
end;
end;

-- arrival 0 is no command, else bank mask and row; upset 0 is none
ruleset arrival: 0..(MASKS-1)*ROWS; upset: 0..BANKS*ROWS do
  rule "edge"
    (arrival > 0 -> credits > 0)
    & (upset > 0 -> upsets < UPSETS)
  ==>
  var
    prev: operation_t;
    merged: operation_t;
    next: operation_t;
    head: command_t;
    mask: mask_t;
    same: boolean;
    forward: boolean;
    found: boolean;
    meets: boolean;
    b: bank_t;
    r: row_t;
  begin
    prev := stage[0];

    -- issue
    undefine next;
    if issue_slot < count then
      head := queue[issue_slot];
      mask := remaining;
      if !any_bank(mask) then
        mask := head.bank;
      end;

      same := false;
      if !idle_stage(0) then
        same := prev.row = head.row & mask[prev.bank];
      end;
      forward := same & WITHOUT != 1;

      if forward then
        next.bank := prev.bank;
        next.read := false;
      else
        -- round robin from the bank after the last one issued
        for i := 1 to BANKS do
          b := (last_bank + i) % BANKS;
          if isundefined(next.bank) & mask[b] then
            if !held(b) then
              next.bank := b;
              next.read := !written(b, head.row);
            end;
          end;
        end;
      end;

      if same then
        if isundefined(next.bank) then
          error "back-to-back merge of one word not forwarded";
        elsif next.bank != prev.bank | next.read then
          error "back-to-back merge of one word not forwarded";
        end;
      end;

      if !isundefined(next.bank) then
        next.row := head.row;
        mask[next.bank] := false;
        next.last := !any_bank(mask);
        last_bank := next.bank;
        if next.last then
          issue_slot := issue_slot + 1;
        end;
        remaining := mask;
      end;
    end;

    -- read at t+1, a no-read operation sees the array only in the model
    if !idle_stage(0) then
      stage[0].data := sram[stage[0].bank][stage[0].row];
    end;

    -- merge at t+4, youngest matching entry first
    undefine merged;
    if !idle_stage(3) then
      merged := stage[3];
      b := merged.bank;
      r := merged.row;
      found := false;
      if match(0, b, r) then
        merged.data := stage[4].data;
        found := true;
      else
        for k: history_t do
          if !found & match(k, b, r) then
            merged.data := history[k].data;
            found := true;
          end;
        end;
      end;
      if found & WITHOUT = 9 then
        merged.data.poison := false;
      end;
      if !found & merged.data.poison then
        expected[b][r].poison := true;
      end;
      if !merged.data.poison then
        merged.data.value := (merged.data.value + 1) % VALUES;
      end;
    end;

    -- credit return
    if credit_pulse then
      credits := credits + 1;
    end;
    credit_pulse := false;

    -- deferred write, dropped for a newer write of its word
    if !idle_deferred() then
      b := deferred.bank;
      r := deferred.row;
      if !idle_stage(5) & stage[5].bank = b then
        assert stage[5].row = r "two writes of one bank in one cycle";
      else
        if !idle_stage(0) then
          assert !stage[0].read | stage[0].bank != b "two accesses to one bank in one cycle";
        end;
        if expected[b][r].poison then
          assert deferred.data.poison "poisoned word written back clean";
        end;
        sram[b][r] := deferred.data;
      end;
      undefine deferred;
    end;

    -- write at t+6, or at t+7 when it meets a read. the entry leaves the queue at t+6 either way
    if !idle_stage(5) then
      b := stage[5].bank;
      r := stage[5].row;
      meets := !idle_stage(0) & stage[0].read & stage[0].bank = b;
      if meets & WITHOUT != 10 then
        deferred.bank := b;
        deferred.row := r;
        deferred.data := stage[5].data;
      else
        assert !meets "two accesses to one bank in one cycle";
        if expected[b][r].poison then
          assert stage[5].data.poison "poisoned word written back clean";
        end;
        sram[b][r] := stage[5].data;
      end;
      if stage[5].last then
        for i: slot_t do
          if i < CMD_QUEUE_DEPTH - 1 then
            queue[i] := queue[i + 1];
          end;
        end;
        undefine queue[CMD_QUEUE_DEPTH - 1];
        count := count - 1;
        issue_slot := issue_slot - 1;
        credit_pulse := true;
      end;
    end;

    -- history and pipeline shift
    history[4] := history[3];
    history[3] := history[2];
    history[2] := history[1];
    if idle_stage(4) then
      undefine history[1];
    else
      history[1].bank := stage[4].bank;
      history[1].row := stage[4].row;
      history[1].data := stage[4].data;
    end;
    for k := 5 to 1 by -1 do
      stage[k] := stage[k-1];
    end;
    stage[4] := merged;
    stage[0] := next;

    -- drop what no later edge reads, to keep the state space small. the read flag is used
    -- only at t+1, and a history entry only by an operation on its word still to merge
    undefine stage[1].read;
    for k: history_t do
      if !idle_history(k) then
        if !awaited(k) then
          undefine history[k];
        end;
      end;
    end;

    -- uncorrectable upset of a stored word
    if upset > 0 then
      b := (upset - 1) / ROWS;
      r := (upset - 1) % ROWS;
      sram[b][r].poison := true;
      upsets := upsets + 1;
    end;

    -- lane command
    if arrival > 0 then
      assert count < CMD_QUEUE_DEPTH "command into a full queue";
      credits := credits - 1;
      for k: bank_t do
        queue[count].bank[k] := ((arrival - 1) / ROWS + 1) / (1 << k) % 2 = 1;
      end;
      queue[count].row := (arrival - 1) % ROWS;
      for k: bank_t do
        if queue[count].bank[k] then
          expected[k][queue[count].row].value :=
            (expected[k][queue[count].row].value + 1) % VALUES;
        end;
      end;
      count := count + 1;
    end;
  end;
end;

-- properties

invariant "credits and queue agree"
  credits + count + (credit_pulse ? 1 : 0) = CMD_QUEUE_DEPTH;

invariant "stored word equals the operations in order"
  forall b: bank_t do forall r: row_t do
    !queued(b, r) & !pending(b, r) & !expected[b][r].poison
    -> sram[b][r].value = expected[b][r].value
  end end;

invariant "poisoned word stays poisoned"
  forall b: bank_t do forall r: row_t do
    !queued(b, r) & !pending(b, r) & expected[b][r].poison -> sram[b][r].poison
  end end;

liveness "queue drains"
  count = 0 & idle_deferred() & forall k: stage_t do idle_stage(k) end;
