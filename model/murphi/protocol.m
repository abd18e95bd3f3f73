-- RCN slot and credit protocol

const
  CONFIG: 0;

  WINDOWS_KEPT: 0;
  SMALL_PARENT: 1;
  REOPEN: 2;

  DIES: 2;
  COLLECTIVES: 2;
  ENTRIES: 2;
  MAX_CHUNKS: 3;

  -- Collective 0 is reduced through the parent, collective 1 is a root
  -- collective of this node. Every die is a member of both.
  CHUNKS_0: 3;
  WINDOW_0: 2;
  BASE_0: 0;
  PARENT_WINDOW: (CONFIG = SMALL_PARENT) ? 1 : 2;
  CHUNKS_1: 2;
  WINDOW_1: (CONFIG = REOPEN) ? 2 : 1;
  BASE_1: (CONFIG = REOPEN) ? 0 : 2;
  SLOTS: (CONFIG = REOPEN) ? 2 : 3;

  LINK_DEPTH: 1;
  SLICE_DEPTH: 2;
  BUFFER_DEPTH: 2;
  RESULT_DEPTH: MAX_CHUNKS;

type
  die_t: 0..DIES - 1;
  coll_t: 0..COLLECTIVES - 1;
  entry_t: 0..ENTRIES - 1;
  slot_t: 0..SLOTS - 1;
  parent_slot_t: 0..PARENT_WINDOW - 1;
  chunk_t: 0..MAX_CHUNKS - 1;
  count_t: 0..MAX_CHUNKS;
  gen_t: 0..3;
  child_t: 0..1;

  kind_t: enum { DATA, RESULT, OPEN, ANSWER };

  flit_t: record
    kind: kind_t;
    coll: coll_t;
    chunk: chunk_t;
    entry: entry_t;
    opened: boolean;
  end;

  link_t: record
    queue: array [0..LINK_DEPTH - 1] of flit_t;
    count: 0..LINK_DEPTH;
    credits: 0..LINK_DEPTH;
    returning: 0..LINK_DEPTH;
  end;

  slice_flit_t: record
    init: boolean;
    coll: coll_t;
    chunk: chunk_t;
    die: die_t;
    slot: slot_t;
    gen: gen_t;
  end;

  reduced_t: record
    coll: coll_t;
    chunk: chunk_t;
  end;

  -- sum holds the chunk of each die's contribution, undefined when absent
  slot_state_t: record
    bits: array [die_t] of boolean;
    gen: gen_t;
    owner: coll_t;
    sum: array [die_t] of chunk_t;
  end;

  parent_slot_state_t: record
    bits: array [child_t] of boolean;
    gen: gen_t;
    sum: array [child_t] of chunk_t;
  end;

  oct_entry_t: record
    valid: boolean;
    coll: coll_t;
    left: count_t;
  end;

  decoder_state_t: enum { DECODER_IDLE, DECODER_INIT, DECODER_ANSWER };

  decoder_t: record
    state: decoder_state_t;
    die: die_t;
    coll: coll_t;
    entry: entry_t;
    opened: boolean;
  end;

  multicast_t: record
    busy: boolean;
    coll: coll_t;
    chunk: chunk_t;
    pending: array [die_t] of boolean;
  end;

var
  -- links, each with its ingress queue and the sender's credits
  die_in: array [die_t] of link_t;
  die_out: array [die_t] of link_t;
  up_out: link_t;
  up_in: link_t;

  -- node
  oct: array [entry_t] of oct_entry_t;
  decoder: decoder_t;
  slice_queue: array [0..SLICE_DEPTH - 1] of slice_flit_t;
  slice_count: 0..SLICE_DEPTH;
  slots: array [slot_t] of slot_state_t;
  output_valid: boolean;
  output: reduced_t;
  reserved: 0..BUFFER_DEPTH;
  buffer: array [0..BUFFER_DEPTH - 1] of reduced_t;
  buffer_count: 0..BUFFER_DEPTH;
  multicast: multicast_t;
  node_dropped: boolean;
  open_refused: boolean;

  -- parent and the sibling node below it
  parent_slots: array [parent_slot_t] of parent_slot_state_t;
  results: array [0..RESULT_DEPTH - 1] of chunk_t;
  result_count: 0..RESULT_DEPTH;
  parent_done: array [chunk_t] of boolean;
  sibling_next: count_t;
  parent_dropped: boolean;

  -- software on the dies
  known: array [coll_t] of array [die_t] of boolean;
  asked: array [coll_t] of boolean;
  next: array [coll_t] of array [die_t] of count_t;
  received: array [coll_t] of array [die_t] of array [chunk_t] of boolean;

  -- chunks seen at the slice, per die, to check order
  arrived: array [coll_t] of array [die_t] of count_t;


-- collective descriptors

function Chunks(c: coll_t): count_t;
begin
  if c = 0 then return CHUNKS_0; else return CHUNKS_1; end;
end;

function Window(c: coll_t): count_t;
begin
  if c = 0 then return WINDOW_0; else return WINDOW_1; end;
end;

function Base(c: coll_t): slot_t;
begin
  if c = 0 then return BASE_0; else return BASE_1; end;
end;

function Root(c: coll_t): boolean;
begin
  return c = 1;
end;

function Opener(c: coll_t): die_t;
begin
  return c;
end;

-- In the reopen run collective 1 may ask for either entry, at any time.
function EntryAllowed(c: coll_t; e: entry_t): boolean;
begin
  return e = c | (CONFIG = REOPEN & c = 1);
end;

function Overlaps(a: coll_t; b: coll_t): boolean;
begin
  return Base(a) < Base(b) + Window(b) & Base(b) < Base(a) + Window(a);
end;


-- links

procedure Send(var link: link_t; flit: flit_t);
begin
  assert link.credits > 0 "flit sent without a credit";
  assert link.count < LINK_DEPTH "flit arrives at a full queue";
  link.credits := link.credits - 1;
  link.queue[link.count] := flit;
  link.count := link.count + 1;
end;

procedure Take(var link: link_t);
begin
  for i: 0..LINK_DEPTH - 1 do
    if i + 1 < link.count then
      link.queue[i] := link.queue[i + 1];
    end;
  end;
  link.count := link.count - 1;
  undefine link.queue[link.count];
  link.returning := link.returning + 1;
end;

procedure ResetLink(var link: link_t);
begin
  undefine link.queue;
  link.count := 0;
  link.credits := LINK_DEPTH;
  link.returning := 0;
end;

function DataFlit(kind: kind_t; c: coll_t; k: chunk_t): flit_t;
var flit: flit_t;
begin
  undefine flit;
  flit.kind := kind;
  flit.coll := c;
  flit.chunk := k;
  return flit;
end;


-- software rules

function MaySend(c: coll_t; d: die_t): boolean;
var k: count_t;
begin
  k := next[c][d];
  if !known[c][d] | k >= Chunks(c) then return false; end;
  if k < Window(c) then return true; end;
  return received[c][d][k - Window(c)];
end;

function Finished(): boolean;
begin
  for c: coll_t do
    for d: die_t do
      for k: chunk_t do
        if k < Chunks(c) & !received[c][d][k] then return false; end;
      end;
    end;
  end;
  for k: chunk_t do
    if k < CHUNKS_0 & !parent_done[k] then return false; end;
  end;
  return true;
end;


-- node slice and parent

procedure ParentTake(child: child_t; k: chunk_t);
var s: parent_slot_t; complete: boolean;
begin
  s := k % PARENT_WINDOW;
  if parent_slots[s].gen != (k / PARENT_WINDOW) % 4 | parent_slots[s].bits[child] then
    parent_dropped := true;
    return;
  end;

  -- store the first arrival, add the later ones
  if !parent_slots[s].bits[0] & !parent_slots[s].bits[1] then
    undefine parent_slots[s].sum;
  end;
  for other: child_t do
    assert isundefined(parent_slots[s].sum[other]) | parent_slots[s].sum[other] = k "parent slot mixes chunks";
  end;
  assert isundefined(parent_slots[s].sum[child]) "parent counts a contribution twice";
  parent_slots[s].sum[child] := k;
  parent_slots[s].bits[child] := true;

  complete := parent_slots[s].bits[0] & parent_slots[s].bits[1];
  if complete then
    parent_slots[s].bits[0] := false;
    parent_slots[s].bits[1] := false;
    parent_slots[s].gen := (parent_slots[s].gen + 1) % 4;
    undefine parent_slots[s].sum;
    assert !parent_done[k] "parent completes a chunk twice";
    parent_done[k] := true;
    results[result_count] := k;
    result_count := result_count + 1;
  end;
end;


startstate
begin
  for d: die_t do
    ResetLink(die_in[d]);
    ResetLink(die_out[d]);
  end;
  ResetLink(up_out);
  ResetLink(up_in);

  for e: entry_t do
    oct[e].valid := false;
    undefine oct[e].coll;
    undefine oct[e].left;
  end;
  undefine decoder;
  decoder.state := DECODER_IDLE;
  undefine slice_queue;
  slice_count := 0;
  for s: slot_t do
    for d: die_t do slots[s].bits[d] := false; end;
    slots[s].gen := 0;
    undefine slots[s].owner;
    undefine slots[s].sum;
  end;
  output_valid := false;
  undefine output;
  reserved := 0;
  undefine buffer;
  buffer_count := 0;
  multicast.busy := false;
  undefine multicast.coll;
  undefine multicast.chunk;
  for d: die_t do multicast.pending[d] := false; end;
  node_dropped := false;
  open_refused := false;

  for s: parent_slot_t do
    for child: child_t do parent_slots[s].bits[child] := false; end;
    parent_slots[s].gen := 0;
    undefine parent_slots[s].sum;
  end;
  undefine results;
  result_count := 0;
  for k: chunk_t do parent_done[k] := false; end;
  sibling_next := 0;
  parent_dropped := false;

  for c: coll_t do
    asked[c] := false;
    for d: die_t do
      known[c][d] := false;
      next[c][d] := 0;
      arrived[c][d] := 0;
      for k: chunk_t do received[c][d][k] := false; end;
    end;
  end;
end;


-- dies

ruleset c: coll_t; e: entry_t do
  rule "die sends OPEN"
    EntryAllowed(c, e) & !known[c][Opener(c)] & !asked[c] & die_in[Opener(c)].credits > 0
  ==>
  var flit: flit_t;
  begin
    undefine flit;
    flit.kind := OPEN;
    flit.coll := c;
    flit.entry := e;
    Send(die_in[Opener(c)], flit);
    asked[c] := true;
  end;
end;

ruleset c: coll_t; d: die_t do
  rule "die passes the OPEN answer on"
    known[c][Opener(c)] & !known[c][d]
  ==>
  begin
    known[c][d] := true;
  end;
end;

ruleset c: coll_t; d: die_t do
  rule "die sends DATA"
    MaySend(c, d) & die_in[d].credits > 0
  ==>
  begin
    Send(die_in[d], DataFlit(DATA, c, next[c][d]));
    next[c][d] := next[c][d] + 1;
  end;
end;

ruleset d: die_t do
  rule "die takes an egress flit"
    die_out[d].count > 0
  ==>
  var flit: flit_t;
  begin
    flit := die_out[d].queue[0];
    Take(die_out[d]);
    switch flit.kind
    case ANSWER:
      assert asked[flit.coll] & d = Opener(flit.coll) "answer without an OPEN";
      if flit.opened then
        known[flit.coll][d] := true;
      else
        asked[flit.coll] := false;
      end;
    case RESULT:
      assert flit.chunk < next[flit.coll][d] "RESULT of a chunk the die has not sent";
      assert !received[flit.coll][d][flit.chunk] "RESULT received twice";
      received[flit.coll][d][flit.chunk] := true;
    else
      error "unexpected flit on a die egress";
    end;
  end;
end;


-- credit pulses

ruleset d: die_t do
  rule "ingress credit reaches the die"
    die_in[d].returning > 0
  ==>
  begin
    die_in[d].returning := die_in[d].returning - 1;
    die_in[d].credits := die_in[d].credits + 1;
  end;

  rule "egress credit reaches the node"
    die_out[d].returning > 0
  ==>
  begin
    die_out[d].returning := die_out[d].returning - 1;
    die_out[d].credits := die_out[d].credits + 1;
  end;
end;

rule "upstream credit reaches the node"
  up_out.returning > 0
==>
begin
  up_out.returning := up_out.returning - 1;
  up_out.credits := up_out.credits + 1;
end;

rule "result credit reaches the parent"
  up_in.returning > 0
==>
begin
  up_in.returning := up_in.returning - 1;
  up_in.credits := up_in.credits + 1;
end;


-- node: allocator and configuration decoder

ruleset d: die_t do
  rule "allocator takes an ingress flit"
    die_in[d].count > 0
  ==>
  var flit: flit_t; found: boolean; entry: entry_t; item: slice_flit_t;
  begin
    flit := die_in[d].queue[0];
    switch flit.kind
    case OPEN:
      if decoder.state = DECODER_IDLE then
        Take(die_in[d]);
        decoder.die := d;
        decoder.coll := flit.coll;
        decoder.opened := true;
        if oct[flit.entry].valid then
          decoder.opened := false;
        end;
        for e: entry_t do
          if oct[e].valid then
            if oct[e].coll = flit.coll | Overlaps(oct[e].coll, flit.coll) then
              decoder.opened := false;
            end;
          end;
        end;
        if decoder.opened then
          decoder.entry := flit.entry;
          decoder.state := DECODER_INIT;
        else
          open_refused := true;
          decoder.state := DECODER_ANSWER;
        end;
      end;

    case DATA:
      found := false;
      for e: entry_t do
        if oct[e].valid then
          if oct[e].coll = flit.coll then
            found := true;
            entry := e;
          end;
        end;
      end;
      if !found then
        Take(die_in[d]);
        node_dropped := true;
      elsif slice_count < SLICE_DEPTH & reserved < BUFFER_DEPTH then
        -- reserve an egress buffer entry for the flit
        Take(die_in[d]);
        reserved := reserved + 1;
        item.init := false;
        item.coll := flit.coll;
        item.chunk := flit.chunk;
        item.die := d;
        item.slot := Base(flit.coll) + flit.chunk % Window(flit.coll);
        item.gen := (flit.chunk / Window(flit.coll)) % 4;
        slice_queue[slice_count] := item;
        slice_count := slice_count + 1;
      end;

    else
      error "unexpected flit on a die ingress";
    end;
  end;
end;

-- The entry becomes valid in the cycle that the initialization enters the
-- slice queue. Earlier, a DATA flit sent before the answer could pass the
-- lookup, reach the slice ahead of the initialization and be cleared by it
-- without being counted.
rule "decoder sends the slot initialization"
  decoder.state = DECODER_INIT & slice_count < SLICE_DEPTH
==>
var item: slice_flit_t;
begin
  oct[decoder.entry].valid := true;
  oct[decoder.entry].coll := decoder.coll;
  oct[decoder.entry].left := 0;
  undefine item;
  item.init := true;
  item.coll := decoder.coll;
  item.slot := Base(decoder.coll);
  slice_queue[slice_count] := item;
  slice_count := slice_count + 1;
  decoder.state := DECODER_ANSWER;
end;

rule "decoder answers the OPEN"
  decoder.state = DECODER_ANSWER & die_out[decoder.die].credits > 0
==>
var flit: flit_t;
begin
  undefine flit;
  flit.kind := ANSWER;
  flit.coll := decoder.coll;
  flit.opened := decoder.opened;
  Send(die_out[decoder.die], flit);
  undefine decoder;
  decoder.state := DECODER_IDLE;
end;


-- node: slice

procedure SliceInit(item: slice_flit_t);
begin
  for i := 0 to SLOTS - 1 do
    if i >= item.slot & i < item.slot + Window(item.coll) then
      for d: die_t do
        assert !slots[i].bits[d] "OPEN clears a slot in use";
      end;
      slots[i].gen := 0;
      undefine slots[i].owner;
      undefine slots[i].sum;
    end;
  end;
end;

procedure SliceData(item: slice_flit_t);
var s: slot_t; first: boolean; complete: boolean;
begin
  assert item.chunk = arrived[item.coll][item.die] "chunks of one die reach the slice out of order";
  arrived[item.coll][item.die] := arrived[item.coll][item.die] + 1;

  s := item.slot;
  if slots[s].gen != item.gen | slots[s].bits[item.die] then
    node_dropped := true;
    reserved := reserved - 1;
    return;
  end;

  -- store the first arrival, add the later ones
  first := true;
  for d: die_t do
    if slots[s].bits[d] then first := false; end;
  end;
  if first then
    undefine slots[s].sum;
    slots[s].owner := item.coll;
  end;
  assert slots[s].owner = item.coll "slot holds two collectives";
  for d: die_t do
    assert isundefined(slots[s].sum[d]) | slots[s].sum[d] = item.chunk "slot mixes chunks";
  end;
  assert isundefined(slots[s].sum[item.die]) "contribution counted twice";
  slots[s].sum[item.die] := item.chunk;
  slots[s].bits[item.die] := true;

  complete := true;
  for d: die_t do
    if !slots[s].bits[d] then complete := false; end;
  end;
  if !complete then
    reserved := reserved - 1;
    return;
  end;

  -- complete the slot and free it at once
  for d: die_t do
    assert !isundefined(slots[s].sum[d]) "sum lacks a member's contribution";
  end;
  for d: die_t do slots[s].bits[d] := false; end;
  slots[s].gen := (slots[s].gen + 1) % 4;
  undefine slots[s].owner;
  undefine slots[s].sum;
  output_valid := true;
  output.coll := item.coll;
  output.chunk := item.chunk;
end;

-- The slice takes a flit only with its output register free, which is the
-- whole-pipeline stall seen at this level.
rule "slice checks a flit"
  slice_count > 0 & !output_valid
==>
var item: slice_flit_t;
begin
  item := slice_queue[0];
  for i: 0..SLICE_DEPTH - 1 do
    if i + 1 < slice_count then
      slice_queue[i] := slice_queue[i + 1];
    end;
  end;
  slice_count := slice_count - 1;
  undefine slice_queue[slice_count];

  if item.init then
    SliceInit(item);
  else
    SliceData(item);
  end;
end;


-- node: egress merge, upstream and multicast

rule "merge takes a reduced flit"
  output_valid & (!Root(output.coll) | !multicast.busy)
==>
var found: boolean;
begin
  -- close the entry once its last completion has left the slices
  found := false;
  for e: entry_t do
    if oct[e].valid then
      if oct[e].coll = output.coll then
        found := true;
        oct[e].left := oct[e].left + 1;
        if oct[e].left = Chunks(output.coll) then
          oct[e].valid := false;
          undefine oct[e].coll;
          undefine oct[e].left;
        end;
      end;
    end;
  end;
  assert found "reduced flit of a closed collective";

  if Root(output.coll) then
    multicast.busy := true;
    multicast.coll := output.coll;
    multicast.chunk := output.chunk;
    for d: die_t do multicast.pending[d] := true; end;
    reserved := reserved - 1;
  else
    assert buffer_count < BUFFER_DEPTH "egress buffer overflows";
    buffer[buffer_count] := output;
    buffer_count := buffer_count + 1;
  end;
  output_valid := false;
  undefine output;
end;

rule "node sends a partial sum upstream"
  buffer_count > 0 & up_out.credits > 0
==>
begin
  Send(up_out, DataFlit(DATA, buffer[0].coll, buffer[0].chunk));
  for i: 0..BUFFER_DEPTH - 1 do
    if i + 1 < buffer_count then
      buffer[i] := buffer[i + 1];
    end;
  end;
  buffer_count := buffer_count - 1;
  undefine buffer[buffer_count];
  reserved := reserved - 1;
end;

rule "multicast takes an upstream RESULT"
  up_in.count > 0 & !multicast.busy
==>
var flit: flit_t;
begin
  flit := up_in.queue[0];
  Take(up_in);
  if flit.kind != RESULT then
    error "unexpected flit on the upstream ingress";
  end;
  multicast.busy := true;
  multicast.coll := flit.coll;
  multicast.chunk := flit.chunk;
  for d: die_t do multicast.pending[d] := true; end;
end;

ruleset d: die_t do
  rule "multicast sends a RESULT to a die"
    multicast.busy & multicast.pending[d] & die_out[d].credits > 0
  ==>
  var idle: boolean;
  begin
    Send(die_out[d], DataFlit(RESULT, multicast.coll, multicast.chunk));
    multicast.pending[d] := false;
    idle := true;
    for other: die_t do
      if multicast.pending[other] then idle := false; end;
    end;
    if idle then
      multicast.busy := false;
      undefine multicast.coll;
      undefine multicast.chunk;
    end;
  end;
end;


-- parent

rule "parent takes a partial sum"
  up_out.count > 0
==>
var flit: flit_t;
begin
  flit := up_out.queue[0];
  Take(up_out);
  if flit.kind != DATA | flit.coll != 0 then
    error "unexpected flit at the parent";
  end;
  ParentTake(0, flit.chunk);
end;

-- The sibling keeps the window rules with a slot count equal to the parent's.
rule "sibling sends a partial sum"
  sibling_next < CHUNKS_0
  & (sibling_next < PARENT_WINDOW | parent_done[sibling_next - PARENT_WINDOW])
==>
begin
  ParentTake(1, sibling_next);
  sibling_next := sibling_next + 1;
end;

rule "parent sends a RESULT"
  result_count > 0 & up_in.credits > 0
==>
begin
  Send(up_in, DataFlit(RESULT, 0, results[0]));
  for i: 0..RESULT_DEPTH - 1 do
    if i + 1 < result_count then
      results[i] := results[i + 1];
    end;
  end;
  result_count := result_count - 1;
  undefine results[result_count];
end;


-- end of the run

rule "every collective has finished"
  Finished()
==>
begin
end;

invariant "no flit dropped at the node"
  !node_dropped;

-- The parent drops the flit that R4 predicts, and the run must end in the hang.
invariant "no flit dropped at the parent"
  CONFIG = SMALL_PARENT | !parent_dropped;

invariant "OPEN refused only where a reopen races the close"
  CONFIG = REOPEN | !open_refused;

invariant "credits are conserved"
  forall d: die_t do
    die_in[d].credits + die_in[d].returning + die_in[d].count = LINK_DEPTH
    & die_out[d].credits + die_out[d].returning + die_out[d].count = LINK_DEPTH
  end
  & up_out.credits + up_out.returning + up_out.count = LINK_DEPTH
  & up_in.credits + up_in.returning + up_in.count = LINK_DEPTH;

-- Only the reopen run has cycles, where a refused OPEN is retried. In the
-- other runs every rule but the last moves a flit, a credit or a counter on,
-- so the deadlock check finds every hang and the liveness pass is skipped.
liveness "every collective finishes"
  CONFIG != REOPEN | Finished();
