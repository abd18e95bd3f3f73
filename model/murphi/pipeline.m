-- RCN slice pipeline

const
  CONFIG: 0;

  AS_SPECIFIED: 0;
  TWO_WRITES_FORWARDED: 1;
  READ_DURING_STALL: 2;

  DIES: 2;
  SLOTS: 2;
  MERGE_DEPTH: 2;

  -- Three entries cover the credit loop to the top, so the top can still
  -- send every cycle. Generations count modulo 2 because every flit sent
  -- here is accepted. Both keep the run under five minutes.
  QUEUE_DEPTH: 3;
  GENERATIONS: 2;

  -- same-slot writes that the operand mux can take: the write-back register
  -- and the writes of the two cycles before it
  FORWARDED: (CONFIG = TWO_WRITES_FORWARDED) ? 2 : 3;

type
  die_t: 0..DIES - 1;
  slot_t: 0..SLOTS - 1;
  gen_t: 0..GENERATIONS - 1;

  -- a partial sum is the set of dies whose contributions it holds
  sum_t: array [die_t] of boolean;

  -- send 0 is no flit, 1 to 4 a DATA flit of die (send - 1) / 2 for slot
  -- (send - 1) % 2, 5 an initialization of both slots
  send_t: 0..5;

  entry_t: record
    init: boolean;
    die: die_t;
    slot: slot_t;
    gen: gen_t;
  end;

  stage_t: record
    valid: boolean;
    die: die_t;
    slot: slot_t;
    first: boolean;
    complete: boolean;
    expected: sum_t;
    operand: sum_t;
  end;

  write_t: record
    valid: boolean;
    slot: slot_t;
    sum: sum_t;
    complete: boolean;
  end;

var
  -- input queue, its head being the input register
  queue: array [0..QUEUE_DEPTH - 1] of entry_t;
  queue_count: 0..QUEUE_DEPTH;
  top_credits: 0..QUEUE_DEPTH;
  xin_credit: boolean;

  -- arrival bitmap and generation table
  bits: array [slot_t] of array [die_t] of boolean;
  gen: array [slot_t] of gen_t;

  -- accumulation store and its read data register
  store: array [slot_t] of sum_t;
  read_data: sum_t;

  -- stage registers
  read_stage: stage_t;
  operand_stage: stage_t;
  write_stage: write_t;
  written: array [1..2] of write_t;

  -- output register and merge queue
  output_valid: boolean;
  output: sum_t;
  merge_credits: 0..MERGE_DEPTH;
  merge_count: 0..MERGE_DEPTH;
  red_credit: boolean;

  -- slot state after every queued flit, to send only flits the slice accepts
  future_bits: array [slot_t] of array [die_t] of boolean;
  future_gen: array [slot_t] of gen_t;


function Full(sum: sum_t): boolean;
begin
  for d: die_t do
    if !sum[d] then return false; end;
  end;
  return true;
end;

function Empty(sum: sum_t): boolean;
begin
  for d: die_t do
    if sum[d] then return false; end;
  end;
  return true;
end;

function SendDie(send: send_t): die_t;
begin
  return (send - 1) / 2;
end;

function SendSlot(send: send_t): slot_t;
begin
  return (send - 1) % 2;
end;

function Allowed(send: send_t): boolean;
begin
  if send = 0 | send = 5 then return true; end;
  return !future_bits[SendSlot(send)][SendDie(send)];
end;

function Idle(): boolean;
begin
  return queue_count = 0 & !read_stage.valid & !operand_stage.valid
    & !write_stage.valid & !output_valid & merge_count = 0;
end;

procedure ClearStage(var stage: stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearWrite(var write: write_t);
begin
  undefine write;
  write.valid := false;
end;

-- track the slot state that the queued flits will leave
procedure Plan(send: send_t);
var s: slot_t;
begin
  if send = 5 then
    for i: slot_t do
      for d: die_t do future_bits[i][d] := false; end;
      future_gen[i] := 0;
    end;
  else
    s := SendSlot(send);
    future_bits[s][SendDie(send)] := true;
    if Full(future_bits[s]) then
      for d: die_t do future_bits[s][d] := false; end;
      future_gen[s] := (future_gen[s] + 1) % GENERATIONS;
    end;
  end;
end;

procedure Cycle(send: send_t; take: boolean);
var
  stall: boolean;
  sending: boolean;
  old_store: array [slot_t] of sum_t;
  old_write: write_t;
  old_written: array [1..2] of write_t;
  old_operand: stage_t;
  old_read: stage_t;
  head: entry_t;
  operand: sum_t;
  sum: sum_t;
  item: entry_t;
begin
  sending := output_valid & merge_credits > 0;
  stall := output_valid & merge_credits = 0;

  old_store := store;
  old_write := write_stage;
  old_written := written;
  old_operand := operand_stage;
  old_read := read_stage;

  -- send the output register to the merge
  if sending then
    output_valid := false;
    undefine output;
    merge_credits := merge_credits - 1;
    assert merge_count < MERGE_DEPTH "merge queue overflows";
    merge_count := merge_count + 1;
  end;

  -- merge takes a flit and returns its credit a cycle later
  if red_credit then
    merge_credits := merge_credits + 1;
  end;
  red_credit := take;
  if take then
    merge_count := merge_count - 1;
  end;

  -- top counts the slice input credits
  if xin_credit then
    top_credits := top_credits + 1;
  end;
  xin_credit := false;

  if stall then
    -- A read issued during the stall would overwrite the held read data.
    if CONFIG = READ_DURING_STALL & queue_count > 0 then
      if !queue[0].init then
        read_data := old_store[queue[0].slot];
      end;
    end;
  else
    -- write back, round a completed sum into the output register
    if old_write.valid then
      if old_write.complete then
        -- The word of a completed slot is dead. Writing it unknown makes
        -- any later use of it fail.
        undefine store[old_write.slot];
        assert !output_valid "output register overwritten";
        assert Full(old_write.sum) "completed sum differs from its contributions";
        output_valid := true;
        output := old_write.sum;
      else
        store[old_write.slot] := old_write.sum;
      end;
    end;
    written[2] := old_written[1];
    written[1] := old_write;

    -- accumulate, forwarding the youngest same-slot write in flight
    if old_operand.valid then
      if old_operand.first then
        for d: die_t do sum[d] := false; end;
      else
        if old_write.valid & old_write.slot = old_operand.slot then
          operand := old_write.sum;
        elsif FORWARDED >= 2 & old_written[1].valid & old_written[1].slot = old_operand.slot then
          operand := old_written[1].sum;
        elsif FORWARDED >= 3 & old_written[2].valid & old_written[2].slot = old_operand.slot then
          operand := old_written[2].sum;
        else
          operand := old_operand.operand;
        end;
        assert operand = old_operand.expected "operand differs from the accepted contributions";
        sum := operand;
      end;
      assert !sum[old_operand.die] "contribution counted twice";
      sum[old_operand.die] := true;
      assert Full(sum) = old_operand.complete "completion differs from the contributions";
      write_stage.valid := true;
      write_stage.slot := old_operand.slot;
      write_stage.sum := sum;
      write_stage.complete := old_operand.complete;
    else
      ClearWrite(write_stage);
    end;

    -- capture the read data as the operand
    operand_stage := old_read;
    if old_read.valid & !old_read.first then
      operand_stage.operand := read_data;
    end;
    undefine read_data;

    -- check the input register against the bitmap and issue the read
    ClearStage(read_stage);
    if queue_count > 0 then
      head := queue[0];
      for i: 0..QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
      xin_credit := true;

      if head.init then
        for s: slot_t do
          for d: die_t do bits[s][d] := false; end;
          gen[s] := 0;
        end;
      elsif gen[head.slot] = head.gen & !bits[head.slot][head.die] then
        read_stage.valid := true;
        read_stage.die := head.die;
        read_stage.slot := head.slot;
        read_stage.expected := bits[head.slot];
        read_stage.first := Empty(bits[head.slot]);
        bits[head.slot][head.die] := true;
        read_stage.complete := Full(bits[head.slot]);
        if read_stage.complete then
          for d: die_t do bits[head.slot][d] := false; end;
          gen[head.slot] := (gen[head.slot] + 1) % GENERATIONS;
        end;
        if !read_stage.first then
          read_data := old_store[head.slot];
        end;
      else
        error "the environment sends only flits that the slice accepts";
      end;
    end;
  end;

  -- take a flit from the top into the input queue
  if send != 0 then
    assert top_credits > 0 "flit sent without a slice input credit";
    assert queue_count < QUEUE_DEPTH "input queue overflows";
    top_credits := top_credits - 1;
    undefine item;
    item.init := send = 5;
    if send != 5 then
      item.die := SendDie(send);
      item.slot := SendSlot(send);
      item.gen := future_gen[SendSlot(send)];
    end;
    queue[queue_count] := item;
    queue_count := queue_count + 1;
    Plan(send);
  end;
end;


startstate
begin
  undefine queue;
  queue_count := 0;
  top_credits := QUEUE_DEPTH;
  xin_credit := false;
  for s: slot_t do
    for d: die_t do
      bits[s][d] := false;
      future_bits[s][d] := false;
    end;
    gen[s] := 0;
    future_gen[s] := 0;
  end;
  undefine store;
  undefine read_data;
  ClearStage(read_stage);
  ClearStage(operand_stage);
  ClearWrite(write_stage);
  ClearWrite(written[1]);
  ClearWrite(written[2]);
  output_valid := false;
  undefine output;
  merge_credits := MERGE_DEPTH;
  merge_count := 0;
  red_credit := false;
end;


ruleset send: send_t; take: boolean do
  rule "clock"
    (send = 0 | top_credits > 0 & Allowed(send)) & (!take | merge_count > 0)
  ==>
  begin
    Cycle(send, take);
  end;
end;

invariant "slice input credits are conserved"
  top_credits + queue_count + (xin_credit ? 1 : 0) = QUEUE_DEPTH;

invariant "merge credits are conserved"
  merge_credits + merge_count + (red_credit ? 1 : 0) = MERGE_DEPTH;

liveness "the pipeline drains"
  Idle();
