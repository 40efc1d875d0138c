-- SIZES

const
  LOADS: 3;
  BANKS: 2;
  PICKER_ENTRIES: 2;
  BANK_ENTRIES: 1;
  PIPES: 2;
  GROUP: 2;

type
  Load: 0..LOADS-1;
  Bank: scalarset(BANKS);
  Thread: 0..1;
  PickerIndex: 0..PICKER_ENTRIES-1;
  EntryIndex: 0..BANK_ENTRIES-1;
  Pipe: 0..PIPES-1;
  Slot: 0..GROUP-1;
  Count: 0..LOADS;
  Place: enum { Idle, InD3, InPicker, InTracker, InMove, InSlow, InRequeue };
  KeyKind: enum { FillKey, BankKey };
  TrackerState: enum { Empty, Tracked, Killed };

  Payload: record
    load: Load;
  end;

  DispatchEntry: record
    valid: boolean;
    confident: boolean;
    bank: Bank;
    payload: Payload;
  end;

  PickerEntry: record
    valid: boolean;
    bank: Bank;
    payload: Payload;
  end;

  TrackerEntry: record
    state: TrackerState;
    bank: Bank;
    payload: Payload;
  end;

  -- keys on their way in, between result and slow-queue write
  MoveEntry: record
    valid: boolean;
    kind: KeyKind;
    thread: Thread;
    keybank: Bank;
    ready: boolean;
    bank: Bank;
    payload: Payload;
  end;

  SlowEntry: record
    valid: boolean;
    ready: boolean;
    kind: KeyKind;
    thread: Thread;
    keybank: Bank;
    word: Payload;             -- payload macro word
  end;

  RequeueEntry: record
    valid: boolean;
    payload: Payload;
  end;

-- STATE

var
  dispatch: array[Slot] of DispatchEntry;
  picker: array[PickerIndex] of PickerEntry;
  older: array[PickerIndex] of array[PickerIndex] of boolean;
  tracker: array[Pipe] of TrackerEntry;
  move: array[Pipe] of MoveEntry;
  slow: array[Bank] of array[EntryIndex] of SlowEntry;
  requeue: array[Bank] of RequeueEntry;
  inflight: array[Bank] of Count;

  -- L1D side
  fill_pending: array[Thread] of boolean;
  bank_busy: array[Bank] of boolean;

  -- ghost state for the checks
  place: array[Load] of Place;
  storage_bank: array[Load] of Bank;
  placed: array[Load] of boolean;
  younger: array[Load] of array[Load] of boolean;
  draining: boolean;           -- no more dispatch or flush

-- HELPERS

function thread_of(l: Load): Thread;
begin
  if l = LOADS-1 then return 1; end;
  return 0;
end;

function picker_free_exists(): boolean;
begin
  return exists e: PickerIndex do !picker[e].valid endexists;
end;

procedure picker_insert(b: Bank; p: Payload);
var done: boolean;
begin
  done := false;
  for e: PickerIndex do
    if !done & !picker[e].valid then
      picker[e].valid := true;
      picker[e].bank := b;
      picker[e].payload := p;
      for o: PickerIndex do
        if o != e then
          older[o][e] := picker[o].valid;
          older[e][o] := false;
        end;
      end;
      done := true;
    end;
  end;
  assert done "picker write without a free entry";
end;

procedure picker_clear(e: PickerIndex);
begin
  picker[e].valid := false;
  undefine picker[e].bank;
  undefine picker[e].payload;
  for o: PickerIndex do
    undefine older[o][e];
    undefine older[e][o];
  end;
end;

function slow_free(b: Bank): EntryIndex;
begin
  for s: EntryIndex do
    if !slow[b][s].valid then return s; end;
  end;
  error "slow-queue write into a full bank";
end;

procedure slow_insert(b: Bank; kind: KeyKind; t: Thread; ready: boolean; p: Payload);
var s: EntryIndex;
begin
  s := slow_free(b);
  slow[b][s].valid := true;
  slow[b][s].ready := ready;
  slow[b][s].kind := kind;
  slow[b][s].thread := t;
  undefine slow[b][s].keybank;
  slow[b][s].word := p;
end;

function slow_entry_of(l: Load): EntryIndex;
begin
  for b: Bank do
    for s: EntryIndex do
      if slow[b][s].valid then
        if slow[b][s].word.load = l then return s; end;
      end;
    end;
  end;
  error "load not found in the slow queue";
end;

procedure slow_clear(b: Bank; s: EntryIndex);
begin
  slow[b][s].valid := false;
  undefine slow[b][s].ready;
  undefine slow[b][s].kind;
  undefine slow[b][s].thread;
  undefine slow[b][s].keybank;
  undefine slow[b][s].word;
end;

procedure move_clear(k: Pipe);
begin
  move[k].valid := false;
  undefine move[k].kind;
  undefine move[k].thread;
  undefine move[k].keybank;
  undefine move[k].ready;
  undefine move[k].bank;
  undefine move[k].payload;
end;

procedure tracker_clear(k: Pipe);
begin
  tracker[k].state := Empty;
  undefine tracker[k].bank;
  undefine tracker[k].payload;
end;

procedure dispatch_clear(s: Slot);
begin
  dispatch[s].valid := false;
  undefine dispatch[s].confident;
  undefine dispatch[s].bank;
  undefine dispatch[s].payload;
end;

procedure requeue_clear(b: Bank);
begin
  requeue[b].valid := false;
  undefine requeue[b].payload;
end;

procedure release(l: Load);
begin
  if placed[l] then
    assert inflight[storage_bank[l]] > 0 "in-flight count underflow";
    inflight[storage_bank[l]] := inflight[storage_bank[l]] - 1;
  end;
  place[l] := Idle;
  undefine storage_bank[l];
  undefine placed[l];
  for m: Load do
    undefine younger[l][m];
    undefine younger[m][l];
  end;
end;

procedure check_payload(p: Payload);
begin
  assert place[p.load] != Idle "payload of a load that is not in flight";
end;

procedure admit(l: Load; s: Slot; confident: boolean; b: Bank);
begin
  dispatch[s].valid := true;
  dispatch[s].confident := confident;
  dispatch[s].bank := b;
  dispatch[s].payload.load := l;
  place[l] := InD3;
  storage_bank[l] := b;
  placed[l] := false;
  for m: Load do
    if m != l & place[m] != Idle & thread_of(m) = thread_of(l) then
      younger[l][m] := true;
      younger[m][l] := false;
    end;
  end;
end;

-- wake every key, written or on its way in, that the event matches
procedure fill_event(t: Thread);
begin
  for b: Bank do
    for s: EntryIndex do
      if slow[b][s].valid then
        if slow[b][s].kind = FillKey & slow[b][s].thread = t then
          slow[b][s].ready := true;
        end;
      end;
    end;
  end;
  for k: Pipe do
    if move[k].valid then
      if move[k].kind = FillKey & move[k].thread = t then
        move[k].ready := true;
      end;
    end;
  end;
end;

procedure bank_event(e: Bank);
begin
  for b: Bank do
    for s: EntryIndex do
      if slow[b][s].valid then
        if slow[b][s].kind = BankKey then if slow[b][s].keybank = e then
          slow[b][s].ready := true;
        end; end;
      end;
    end;
  end;
  for k: Pipe do
    if move[k].valid then
      if move[k].kind = BankKey then if move[k].keybank = e then
        move[k].ready := true;
      end; end;
    end;
  end;
end;

function in_range(l: Load; x: Load): boolean;
begin
  if place[l] = Idle then return false; end;
  if thread_of(l) != thread_of(x) then return false; end;
  return l = x | younger[l][x];
end;

-- START

startstate
begin
  for s: Slot do dispatch_clear(s); end;
  for e: PickerIndex do picker_clear(e); end;
  for k: Pipe do tracker_clear(k); move_clear(k); end;
  for b: Bank do
    for s: EntryIndex do slow_clear(b, s); end;
    requeue_clear(b);
    inflight[b] := 0;
    bank_busy[b] := false;
  end;
  for t: Thread do fill_pending[t] := false; end;
  draining := false;
  for l: Load do
    place[l] := Idle;
    undefine storage_bank[l];
    undefine placed[l];
    for m: Load do undefine younger[l][m]; end;
  end;
end;

-- DISPATCH

ruleset l: Load; confident: boolean; b: Bank do
  rule "dispatch one load"
    !draining & place[l] = Idle & !dispatch[0].valid & !dispatch[1].valid
  ==>
  begin
    admit(l, 0, confident, b);
  end;
end;

ruleset first: Load; second: Load; c0: boolean; b0: Bank; c1: boolean; b1: Bank do
  rule "dispatch two loads"
    !draining & first != second & thread_of(first) = thread_of(second)
    & place[first] = Idle & place[second] = Idle
    & !dispatch[0].valid & !dispatch[1].valid
  ==>
  begin
    admit(first, 0, c0, b0);
    admit(second, 1, c1, b1);
  end;
end;

-- D3 PLACEMENT

ruleset s: Slot do
  rule "place confident load in picker"
    dispatch[s].valid & dispatch[s].confident
    & inflight[dispatch[s].bank] < BANK_ENTRIES & picker_free_exists()
  ==>
  var l: Load;
  begin
    l := dispatch[s].payload.load;
    check_payload(dispatch[s].payload);
    inflight[dispatch[s].bank] := inflight[dispatch[s].bank] + 1;
    placed[l] := true;
    picker_insert(dispatch[s].bank, dispatch[s].payload);
    place[l] := InPicker;
    dispatch_clear(s);
  end;

  rule "place uncertain load in slow queue"
    dispatch[s].valid & !dispatch[s].confident
    & inflight[dispatch[s].bank] < BANK_ENTRIES
  ==>
  var l: Load;
      b: Bank;
  begin
    l := dispatch[s].payload.load;
    b := dispatch[s].bank;
    check_payload(dispatch[s].payload);
    inflight[b] := inflight[b] + 1;
    placed[l] := true;
    slow_insert(b, BankKey, thread_of(l), !bank_busy[b], dispatch[s].payload);
    slow[b][slow_entry_of(l)].keybank := b;
    place[l] := InSlow;
    dispatch_clear(s);
  end;
end;

-- ISSUE

ruleset e: PickerIndex; k: Pipe do
  rule "issue oldest eligible load of its bank"
    picker[e].valid & !bank_busy[picker[e].bank] & tracker[k].state = Empty
    & !(exists o: PickerIndex do
          o != e & picker[o].valid & picker[o].bank = picker[e].bank & older[o][e]
        endexists)
  ==>
  var l: Load;
  begin
    l := picker[e].payload.load;
    check_payload(picker[e].payload);
    tracker[k].state := Tracked;
    tracker[k].bank := picker[e].bank;
    tracker[k].payload := picker[e].payload;
    place[l] := InTracker;
    picker_clear(e);
  end;
end;

-- RESULTS

ruleset k: Pipe do
  rule "result of a killed load is ignored"
    tracker[k].state = Killed
  ==>
  begin
    tracker_clear(k);
  end;

  rule "result hit"
    tracker[k].state = Tracked
  ==>
  var l: Load;
  begin
    l := tracker[k].payload.load;
    check_payload(tracker[k].payload);
    release(l);
    tracker_clear(k);
  end;

  rule "result miss"
    !draining & tracker[k].state = Tracked & !move[k].valid
  ==>
  var l: Load;
  begin
    l := tracker[k].payload.load;
    check_payload(tracker[k].payload);
    fill_pending[thread_of(l)] := true;
    move[k].valid := true;
    move[k].kind := FillKey;
    move[k].thread := thread_of(l);
    undefine move[k].keybank;
    move[k].ready := false;
    move[k].bank := tracker[k].bank;
    move[k].payload := tracker[k].payload;
    place[l] := InMove;
    tracker_clear(k);
  end;
end;

ruleset k: Pipe; used: Bank do
  rule "result bank conflict"
    !draining & tracker[k].state = Tracked & !move[k].valid
  ==>
  var l: Load;
  begin
    l := tracker[k].payload.load;
    check_payload(tracker[k].payload);
    move[k].valid := true;
    move[k].kind := BankKey;
    move[k].thread := thread_of(l);
    move[k].keybank := used;
    move[k].ready := false;
    move[k].bank := tracker[k].bank;
    move[k].payload := tracker[k].payload;
    place[l] := InMove;
    tracker_clear(k);
  end;
end;

-- MOVE TO SLOW QUEUE

ruleset k: Pipe do
  rule "write moved load into its storage bank"
    move[k].valid
  ==>
  var l: Load;
      ready: boolean;
  begin
    l := move[k].payload.load;
    check_payload(move[k].payload);
    ready := move[k].ready;
    if move[k].kind = BankKey then
      ready := ready | !bank_busy[move[k].keybank];
    end;
    slow_insert(move[k].bank, move[k].kind, move[k].thread, ready, move[k].payload);
    if move[k].kind = BankKey then
      slow[move[k].bank][slow_entry_of(l)].keybank := move[k].keybank;
    end;
    place[l] := InSlow;
    move_clear(k);
  end;
end;

-- L1D EVENTS

ruleset t: Thread do
  rule "fill event"
    fill_pending[t]
  ==>
  begin
    fill_pending[t] := false;
    fill_event(t);
  end;
end;

ruleset b: Bank do
  rule "bank becomes busy"
    !draining & !bank_busy[b]
  ==>
  begin
    bank_busy[b] := true;
  end;

  rule "bank-free event"
    bank_busy[b]
  ==>
  begin
    bank_busy[b] := false;
    bank_event(b);
  end;
end;

-- TIMEOUT

ruleset b: Bank; s: EntryIndex do
  rule "timeout"
    slow[b][s].valid & !slow[b][s].ready
  ==>
  begin
    slow[b][s].ready := true;
  end;
end;

-- REQUEUE

ruleset b: Bank; s: EntryIndex do
  rule "requeue select"
    slow[b][s].valid & slow[b][s].ready & !requeue[b].valid
  ==>
  var l: Load;
  begin
    l := slow[b][s].word.load;
    assert place[l] = InSlow "requeue of a load that is not waiting";
    check_payload(slow[b][s].word);
    requeue[b].valid := true;
    requeue[b].payload := slow[b][s].word;
    place[l] := InRequeue;
    slow_clear(b, s);
  end;
end;

ruleset b: Bank do
  rule "requeue write into picker"
    requeue[b].valid & picker_free_exists()
  ==>
  var l: Load;
  begin
    l := requeue[b].payload.load;
    check_payload(requeue[b].payload);
    picker_insert(storage_bank[l], requeue[b].payload);
    place[l] := InPicker;
    requeue_clear(b);
  end;
end;

-- FLUSH

ruleset x: Load do
  rule "flush from a load on"
    !draining & place[x] != Idle
  ==>
  var doomed: array[Load] of boolean;
  begin
    for l: Load do
      doomed[l] := in_range(l, x);
    end;

    for s: Slot do
      if dispatch[s].valid then
        if doomed[dispatch[s].payload.load] then dispatch_clear(s); end;
      end;
    end;
    for e: PickerIndex do
      if picker[e].valid then
        if doomed[picker[e].payload.load] then picker_clear(e); end;
      end;
    end;
    for k: Pipe do
      if tracker[k].state = Tracked then
        if doomed[tracker[k].payload.load] then
          tracker[k].state := Killed;
          undefine tracker[k].bank;
          undefine tracker[k].payload;
        end;
      end;
      if move[k].valid then
        if doomed[move[k].payload.load] then move_clear(k); end;
      end;
    end;
    for b: Bank do
      for s: EntryIndex do
        if slow[b][s].valid then
          if doomed[slow[b][s].word.load] then slow_clear(b, s); end;
        end;
      end;
      if requeue[b].valid then
        if doomed[requeue[b].payload.load] then requeue_clear(b); end;
      end;
    end;

    for l: Load do
      if doomed[l] then
        assert thread_of(l) = thread_of(x) "flush killed a load of the other thread";
        release(l);
      end;
    end;
  end;
end;

-- DRAIN

-- From any state the environment can stop sending work, misses, conflicts
-- and new busy periods. Every path then ends, and it must end with every
-- load retired. A state where it cannot is reported as a deadlock, so the
-- model runs with stuck-state detection.
rule "stop new work"
  !draining
==>
begin
  draining := true;
end;

rule "drained"
  draining & forall l: Load do place[l] = Idle endforall
==>
begin
end;

-- OWNERSHIP

function copies(l: Load): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if dispatch[s].valid then if dispatch[s].payload.load = l then n := n + 1; end; end;
  end;
  for e: PickerIndex do
    if picker[e].valid then if picker[e].payload.load = l then n := n + 1; end; end;
  end;
  for k: Pipe do
    if tracker[k].state = Tracked then if tracker[k].payload.load = l then n := n + 1; end; end;
    if move[k].valid then if move[k].payload.load = l then n := n + 1; end; end;
  end;
  for b: Bank do
    for s: EntryIndex do
      if slow[b][s].valid then if slow[b][s].word.load = l then n := n + 1; end; end;
    end;
    if requeue[b].valid then if requeue[b].payload.load = l then n := n + 1; end; end;
  end;
  return n;
end;

function counted(b: Bank): Count;
var n: Count;
begin
  n := 0;
  for l: Load do
    if place[l] != Idle then
      if placed[l] & storage_bank[l] = b then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every load in flight is held in exactly one place"
  forall l: Load do
    copies(l) = (place[l] = Idle ? 0 : 1)
  endforall;

invariant "in-flight count matches the placed loads and stays within a bank"
  forall b: Bank do
    inflight[b] = counted(b) & inflight[b] <= BANK_ENTRIES
  endforall;

invariant "every waiting key has a matching event still to come"
  forall b: Bank do forall s: EntryIndex do
    (slow[b][s].valid & !slow[b][s].ready) ->
      (slow[b][s].kind = FillKey ? fill_pending[slow[b][s].thread]
                                 : bank_busy[slow[b][s].keybank])
  endforall endforall;

invariant "picker age order is a strict order over valid entries"
  forall e: PickerIndex do forall o: PickerIndex do
    (e != o & picker[e].valid & picker[o].valid) -> (older[e][o] != older[o][e])
  endforall endforall;

invariant "every load stays in the bank it was placed for"
  forall e: PickerIndex do
    picker[e].valid -> picker[e].bank = storage_bank[picker[e].payload.load]
  endforall;
