-- SIZES

const
  LOADS: 3;
  BANKS: 2;
  PICKER_ENTRIES: 1;
  BANK_ENTRIES: 2;
  PIPES: 1;
  GROUP: 2;
  REQUEUE_PAIRS: 1;

type
  Load: scalarset(LOADS);
  Bank: 0..BANKS-1;
  PickerIndex: 0..PICKER_ENTRIES-1;
  EntryIndex: 0..BANK_ENTRIES-1;
  Pipe: 0..PIPES-1;
  Slot: 0..GROUP-1;
  PairIndex: 0..REQUEUE_PAIRS-1;
  Count: 0..LOADS;
  KeyKind: enum { FillKey, BankKey };
  Stage: enum { Empty, Tracked, Killed };
  Outcome: enum { Hit, Miss, ConflictOwn, ConflictOther };

  -- The ROB index travels in the wait key and the rest in the macro word,
  -- so the two halves are checked against each other at every stage.
  Payload: record
    load: Load;
    rob: Load;
  end;

  DispatchLoad: record
    valid: boolean;
    confident: boolean;
    bank: Bank;
    payload: Payload;
  end;

  Group: array[Slot] of DispatchLoad;

  PickerEntry: record
    valid: boolean;
    bank: Bank;
    payload: Payload;
  end;

  IssueStage: record
    state: Stage;
    bank: Bank;
    payload: Payload;
  end;

  ResultStage: record
    state: Stage;
    bank: Bank;
    payload: Payload;
    outcome: Outcome;
  end;

  MoveStage: record
    valid: boolean;
    kind: KeyKind;
    keybank: Bank;
    ready: boolean;
    bank: Bank;
    payload: Payload;
  end;

  Key: record
    valid: boolean;
    ready: boolean;
    kind: KeyKind;
    keybank: Bank;
    rob: Load;
  end;

  RequeueLoad: record
    valid: boolean;
    payload: Payload;
  end;

  Pair: array[Bank] of RequeueLoad;

  Event: record
    valid: boolean;
    kind: KeyKind;
    bank: Bank;
  end;

  Flush: record
    valid: boolean;
    mask: array[Load] of boolean;
  end;

  Block: record
    skid: Group;
    d3: Group;                       -- D1 and D2 left out
    picker: array[PickerIndex] of PickerEntry;
    older: array[PickerIndex] of array[PickerIndex] of boolean;
    issue: array[Pipe] of IssueStage;
    result: array[Pipe] of ResultStage;
    move: array[Pipe] of MoveStage;
    key: array[Bank] of array[EntryIndex] of Key;
    word: array[Bank] of array[EntryIndex] of Load;        -- payload macro
    select: Pair;
    requeue: array[PairIndex] of Pair;
    inflight: array[Bank] of Count;
    event: Event;
    busy: array[Bank] of boolean;                          -- registered l1d_bank_busy
    flush: Flush;
  end;

-- STATE

var
  b: Block;

  -- L1D side
  busy_port: array[Bank] of boolean;       -- l1d_bank_busy in the current cycle
  bank_owed: array[Bank] of boolean;       -- busy period without its bank-free event yet
  fill_owed: boolean;                      -- miss sent, fill event not yet

  -- dispatch port, chosen ahead of the clock
  offered: boolean;
  offer_count: 0..GROUP;
  offer: array[Slot] of DispatchLoad;

  -- ghost state for the checks
  live: array[Load] of boolean;
  placed: array[Load] of boolean;
  storage_bank: array[Load] of Bank;
  younger: array[Load] of array[Load] of boolean;
  dead: array[Load] of boolean;            -- killed in the last cycle
  draining: boolean;

-- HELPERS

function group_empty(g: Group): boolean;
begin
  return forall s: Slot do !g[s].valid endforall;
end;

procedure clear_load(var d: DispatchLoad);
begin
  d.valid := false;
  undefine d.confident;
  undefine d.bank;
  undefine d.payload;
end;

procedure clear_group(var g: Group);
begin
  for s: Slot do clear_load(g[s]); end;
end;

procedure clear_issue(var t: IssueStage);
begin
  t.state := Empty;
  undefine t.bank;
  undefine t.payload;
end;

procedure clear_result(var r: ResultStage);
begin
  r.state := Empty;
  undefine r.bank;
  undefine r.payload;
  undefine r.outcome;
end;

procedure clear_move(var m: MoveStage);
begin
  m.valid := false;
  undefine m.kind;
  undefine m.keybank;
  undefine m.ready;
  undefine m.bank;
  undefine m.payload;
end;

procedure clear_key(var k: Key);
begin
  k.valid := false;
  undefine k.ready;
  undefine k.kind;
  undefine k.keybank;
  undefine k.rob;
end;

procedure clear_requeue(var r: RequeueLoad);
begin
  r.valid := false;
  undefine r.payload;
end;

procedure clear_picker(var p: PickerEntry);
begin
  p.valid := false;
  undefine p.bank;
  undefine p.payload;
end;

procedure clear_event(var e: Event);
begin
  e.valid := false;
  undefine e.kind;
  undefine e.bank;
end;

procedure clear_flush(var f: Flush);
begin
  f.valid := false;
  undefine f.mask;
end;

procedure clear_offer();
begin
  offered := false;
  offer_count := 0;
  for s: Slot do clear_load(offer[s]); end;
end;

function pair_empty(p: Pair): boolean;
begin
  return forall k: Bank do !p[k].valid endforall;
end;

function fill_event(e: Event): boolean;
begin
  if !e.valid then return false; end;
  return e.kind = FillKey;
end;

function bank_event_for(e: Event; k: Bank): boolean;
begin
  if !e.valid then return false; end;
  if e.kind != BankKey then return false; end;
  return e.bank = k;
end;

function key_woken(e: Event; k: Key): boolean;
begin
  if k.kind = FillKey then return fill_event(e); end;
  return bank_event_for(e, k.keybank);
end;

procedure check_live(p: Payload);
begin
  assert live[p.load] "payload of a load that is not in flight";
  assert p.rob = p.load "payload halves of two loads";
end;

procedure retire(l: Load);
begin
  if placed[l] then
    assert b.inflight[storage_bank[l]] > 0 "in-flight count underflow";
    b.inflight[storage_bank[l]] := b.inflight[storage_bank[l]] - 1;
  end;
  live[l] := false;
  undefine placed[l];
  undefine storage_bank[l];
  for m: Load do
    undefine younger[l][m];
    undefine younger[m][l];
  end;
end;

function waiting_key(): boolean;
begin
  return exists k: Bank do exists e: EntryIndex do
    b.key[k][e].valid & !b.key[k][e].ready
  endexists endexists;
end;

-- REQUEUE ROOM

-- The macro word is out for one cycle only, so a pair is selected only when
-- the requeue register can take it in the next cycle. The register is
-- counted after this cycle's picker writes and with the pair already in the
-- select stage.
function requeue_room(rq: array[PairIndex] of Pair): boolean;
var used: 0..REQUEUE_PAIRS;
begin
  used := 0;
  for q: PairIndex do
    if !pair_empty(rq[q]) then used := used + 1; end;
  end;
  return used < REQUEUE_PAIRS;
end;

-- START

startstate
begin
  clear_group(b.skid);
  clear_group(b.d3);
  for e: PickerIndex do
    clear_picker(b.picker[e]);
    for f: PickerIndex do undefine b.older[e][f]; end;
  end;
  for p: Pipe do
    clear_issue(b.issue[p]);
    clear_result(b.result[p]);
    clear_move(b.move[p]);
  end;
  for k: Bank do
    for e: EntryIndex do
      clear_key(b.key[k][e]);
      undefine b.word[k][e];
    end;
    clear_requeue(b.select[k]);
    for q: PairIndex do clear_requeue(b.requeue[q][k]); end;
    b.inflight[k] := 0;
    b.busy[k] := false;
    busy_port[k] := false;
    bank_owed[k] := false;
  end;
  clear_event(b.event);
  clear_flush(b.flush);
  fill_owed := false;
  clear_offer();
  for l: Load do
    live[l] := false;
    undefine placed[l];
    undefine storage_bank[l];
    undefine dead[l];
    for m: Load do undefine younger[l][m]; end;
  end;
  draining := false;
end;

-- DISPATCH PORT

-- The group on the dispatch port is chosen first, which keeps the clock
-- rule's own choices few. While draining no group is offered, so a stuck
-- state repeats itself and shows as a deadlock. Bit 0 of a steer value is the confidence and
-- bit 1 the predicted bank.
rule "no group offered"
  !offered & !draining
==>
begin
  offered := true;
end;

ruleset l: Load; steer: 0..3 do
  rule "offer one load"
    !offered & !draining & group_empty(b.skid) & !live[l]
  ==>
  begin
    offered := true;
    offer_count := 1;
    offer[0].valid := true;
    offer[0].confident := steer % 2 = 1;
    offer[0].bank := steer / 2;
    offer[0].payload.load := l;
    offer[0].payload.rob := l;
  end;
end;

ruleset l: Load; m: Load; steer0: 0..3; steer1: 0..3 do
  rule "offer two loads"
    !offered & !draining & group_empty(b.skid) & l != m & !live[l] & !live[m]
  ==>
  begin
    offered := true;
    offer_count := 2;
    offer[0].valid := true;
    offer[0].confident := steer0 % 2 = 1;
    offer[0].bank := steer0 / 2;
    offer[0].payload.load := l;
    offer[0].payload.rob := l;
    offer[1].valid := true;
    offer[1].confident := steer1 % 2 = 1;
    offer[1].bank := steer1 / 2;
    offer[1].payload.load := m;
    offer[1].payload.rob := m;
  end;
end;

-- ENVIRONMENT

function result_legal(result: Outcome): boolean;
begin
  for p: Pipe do
    if b.issue[p].state != Tracked | draining then
      if result != Hit then return false; end;
    end;
  end;
  return true;
end;

-- side 0 nothing, 1 fill event, 2..3 bank-free event of a bank, 4..5
-- toggle l1d_bank_busy of a bank. Only bank 0 starts busy periods.
function side_legal(result: Outcome; side: 0..5): boolean;
var k: Bank;
begin
  if side = 0 then return true; end;
  if side = 1 then
    return fill_owed | (result = Miss);
  end;
  if side <= 3 then
    k := side - 2;
    return bank_owed[k] & !busy_port[k];
  end;
  k := side - 4;
  if busy_port[k] then return true; end;
  return !draining & !bank_owed[k] & k = 0;
end;

-- CYCLE

procedure cycle(result: Outcome; side: 0..5; flushing: boolean; flush_mask: array[Load] of boolean);
var o: Block;
    doomed: array[Load] of boolean;
    mask: array[Load] of boolean;
    port_used: array[Bank] of boolean;
    key_taken: array[Bank] of array[EntryIndex] of boolean;
    picker_taken: array[PickerIndex] of boolean;
    placed_now: array[Bank] of Count;
    winner: array[Bank] of boolean;
    winner_entry: array[Bank] of PickerIndex;
    rank: 0..BANKS;
    rq: array[PairIndex] of Pair;
    sel: Pair;
    gskid: Group;
    found: boolean;
    entry: EntryIndex;
    pentry: PickerIndex;
    k: Bank;
begin
  o := b;
  mask := flush_mask;

  -- flush applied in this cycle
  for m: Load do
    if o.flush.valid then
      doomed[m] := o.flush.mask[m] & live[m];
    else
      doomed[m] := false;
    end;
    undefine dead[m];
  end;

  -- RESULT STAGE
  for p: Pipe do
    clear_move(b.move[p]);
    if o.result[p].state = Tracked then
      check_live(o.result[p].payload);
      if doomed[o.result[p].payload.load] then
        -- killed on its way out
      elsif o.result[p].outcome = Hit then
        retire(o.result[p].payload.load);
      else
        b.move[p].valid := true;
        b.move[p].bank := o.result[p].bank;
        b.move[p].payload := o.result[p].payload;
        if o.result[p].outcome = Miss then
          b.move[p].kind := FillKey;
          b.move[p].ready := fill_event(o.event);
        else
          b.move[p].kind := BankKey;
          if o.result[p].outcome = ConflictOwn then
            b.move[p].keybank := o.result[p].bank;
          else
            b.move[p].keybank := 1 - o.result[p].bank;
          end;
          b.move[p].ready := bank_event_for(o.event, b.move[p].keybank);
        end;
      end;
    end;
  end;

  -- WAIT KEYS
  for k2: Bank do
    port_used[k2] := false;
    for e: EntryIndex do
      key_taken[k2][e] := false;
      if o.key[k2][e].valid then
        if doomed[o.word[k2][e]] then
          clear_key(b.key[k2][e]);
          undefine b.word[k2][e];
        elsif !o.key[k2][e].ready then
          b.key[k2][e].ready := key_woken(o.event, o.key[k2][e]);
        end;
      end;
    end;
  end;

  -- MOVE STAGE, tracker moves win the bank write port
  for p: Pipe do
    if o.move[p].valid then
      if !doomed[o.move[p].payload.load] then
        k := o.move[p].bank;
        assert !port_used[k] "two writes to one bank in a cycle";
        port_used[k] := true;
        found := false;
        for e: EntryIndex do
          if !found & !o.key[k][e].valid then
            found := true;
            entry := e;
          end;
        end;
        assert found "move into a full bank";
        key_taken[k][entry] := true;
        b.key[k][entry].valid := true;
        b.key[k][entry].kind := o.move[p].kind;
        b.key[k][entry].rob := o.move[p].payload.rob;
        if o.move[p].kind = BankKey then
          b.key[k][entry].keybank := o.move[p].keybank;
          b.key[k][entry].ready := o.move[p].ready | bank_event_for(o.event, o.move[p].keybank)
                                   | !o.busy[o.move[p].keybank];
        else
          undefine b.key[k][entry].keybank;
          b.key[k][entry].ready := o.move[p].ready | fill_event(o.event);
        end;
        b.word[k][entry] := o.move[p].payload.load;
      end;
    end;
  end;

  -- PICKER SELECT, oldest eligible of each bank
  for k2: Bank do winner[k2] := false; end;
  for e: PickerIndex do
    picker_taken[e] := false;
    if o.picker[e].valid & !o.busy[o.picker[e].bank] then
      if !(exists f: PickerIndex do
             f != e & o.picker[f].valid & o.picker[f].bank = o.picker[e].bank & o.older[f][e]
           endexists) then
        winner[o.picker[e].bank] := true;
        winner_entry[o.picker[e].bank] := e;
      end;
    end;
  end;
  for p: Pipe do clear_issue(b.issue[p]); end;
  for k2: Bank do
    if winner[k2] then
      pentry := winner_entry[k2];
      rank := 0;
      for k3: Bank do
        if winner[k3] & k3 != k2 then
          if o.older[winner_entry[k3]][pentry] then rank := rank + 1; end;
        end;
      end;
      if rank < PIPES then
        b.issue[rank].bank := o.picker[pentry].bank;
        b.issue[rank].payload := o.picker[pentry].payload;
        if doomed[o.picker[pentry].payload.load] then
          b.issue[rank].state := Killed;
        else
          b.issue[rank].state := Tracked;
        end;
        clear_picker(b.picker[pentry]);
      end;
    end;
  end;
  for e: PickerIndex do
    if b.picker[e].valid then
      if doomed[b.picker[e].payload.load] then clear_picker(b.picker[e]); end;
    end;
  end;
  for e: PickerIndex do
    for f: PickerIndex do
      if !b.picker[e].valid | !b.picker[f].valid then
        undefine b.older[e][f];
      end;
    end;
  end;

  -- REQUEUE REGISTER, writes into the picker ahead of D3
  rq := o.requeue;
  sel := o.select;
  for k2: Bank do
    for q: PairIndex do
      if rq[q][k2].valid then
        if doomed[rq[q][k2].payload.load] then clear_requeue(rq[q][k2]); end;
      end;
    end;
    if sel[k2].valid then
      if doomed[sel[k2].payload.load] then clear_requeue(sel[k2]); end;
    end;
  end;
  for q: PairIndex do
    for k2: Bank do
      if rq[q][k2].valid then
        found := false;
        for e: PickerIndex do
          if !found & !o.picker[e].valid & !picker_taken[e] then
            found := true;
            pentry := e;
          end;
        end;
        if found then
          picker_taken[pentry] := true;
          b.picker[pentry].valid := true;
          b.picker[pentry].bank := k2;
          b.picker[pentry].payload := rq[q][k2].payload;
          for f: PickerIndex do
            if f != pentry & b.picker[f].valid then
              b.older[f][pentry] := true;
              b.older[pentry][f] := false;
            end;
          end;
          clear_requeue(rq[q][k2]);
        end;
      end;
    end;
  end;
  for q: PairIndex do
    if q < REQUEUE_PAIRS - 1 then
      if pair_empty(rq[q]) then
        rq[q] := rq[q + 1];
        for k2: Bank do clear_requeue(rq[q + 1][k2]); end;
      end;
    end;
  end;
  if !pair_empty(sel) then
    found := false;
    for q: PairIndex do
      if !found & pair_empty(rq[q]) then
        found := true;
        rq[q] := sel;
      end;
    end;
    assert found "requeue word lost, requeue register full";
  end;
  b.requeue := rq;

  -- REQUEUE SELECT, one ready entry per bank, lowest index first
  for k2: Bank do clear_requeue(b.select[k2]); end;
  if requeue_room(rq) then
    for k2: Bank do
      found := false;
      for e: EntryIndex do
        if !found & o.key[k2][e].valid then
          if o.key[k2][e].ready then
            found := true;
            entry := e;
          end;
        end;
      end;
      if found then
        if !doomed[o.word[k2][entry]] then
          b.select[k2].valid := true;
          b.select[k2].payload.load := o.word[k2][entry];
          b.select[k2].payload.rob := o.key[k2][entry].rob;
        end;
        clear_key(b.key[k2][entry]);
        undefine b.word[k2][entry];
      end;
    end;
  end;

  -- D3 PLACEMENT, lowest slot first
  for k2: Bank do placed_now[k2] := 0; end;
  for s: Slot do
    if o.d3[s].valid then
      k := o.d3[s].bank;
      if doomed[o.d3[s].payload.load] then
        clear_load(b.d3[s]);
      elsif o.inflight[k] + placed_now[k] < BANK_ENTRIES then
        found := false;
        if o.d3[s].confident then
          for e: PickerIndex do
            if !found & !o.picker[e].valid & !picker_taken[e] then
              found := true;
              pentry := e;
            end;
          end;
          if found then
            picker_taken[pentry] := true;
            b.picker[pentry].valid := true;
            b.picker[pentry].bank := k;
            b.picker[pentry].payload := o.d3[s].payload;
            for f: PickerIndex do
              if f != pentry & b.picker[f].valid then
                b.older[f][pentry] := true;
                b.older[pentry][f] := false;
              end;
            end;
          end;
        elsif !port_used[k] then
          for e: EntryIndex do
            if !found & !o.key[k][e].valid & !key_taken[k][e] then
              found := true;
              entry := e;
            end;
          end;
          if found then
            assert !port_used[k] "two writes to one bank in a cycle";
            port_used[k] := true;
            key_taken[k][entry] := true;
            b.key[k][entry].valid := true;
            b.key[k][entry].ready := !o.busy[k];
            b.key[k][entry].kind := BankKey;
            b.key[k][entry].keybank := k;
            b.key[k][entry].rob := o.d3[s].payload.rob;
            b.word[k][entry] := o.d3[s].payload.load;
          end;
        end;
        if found then
          placed_now[k] := placed_now[k] + 1;
          placed[o.d3[s].payload.load] := true;
          storage_bank[o.d3[s].payload.load] := k;
          b.inflight[k] := b.inflight[k] + 1;
          clear_load(b.d3[s]);
        end;
      end;
    end;
  end;

  -- TRACKER, result at the port in the issue cycle
  for p: Pipe do
    clear_result(b.result[p]);
    if o.issue[p].state = Tracked then
      if doomed[o.issue[p].payload.load] then
        b.result[p].state := Killed;
      else
        b.result[p].state := Tracked;
        b.result[p].bank := o.issue[p].bank;
        b.result[p].payload := o.issue[p].payload;
        b.result[p].outcome := result;
        if result = Miss then fill_owed := true; end;
      end;
    elsif o.issue[p].state = Killed then
      b.result[p].state := Killed;
    end;
  end;

  -- SKID AND D3
  gskid := o.skid;
  for s: Slot do
    if gskid[s].valid then
      if doomed[gskid[s].payload.load] then clear_load(gskid[s]); end;
    end;
  end;
  if group_empty(b.d3) then
    b.d3 := gskid;
    clear_group(gskid);
  end;

  -- killed loads free their space from the next cycle
  for m: Load do
    if doomed[m] then
      dead[m] := true;
      retire(m);
    end;
  end;

  -- ACCEPT
  if offer_count > 0 then
    for s: Slot do
      if offer[s].valid then
        live[offer[s].payload.load] := true;
        placed[offer[s].payload.load] := false;
        for m: Load do
          if live[m] & m != offer[s].payload.load then
            younger[offer[s].payload.load][m] := true;
            younger[m][offer[s].payload.load] := false;
          end;
        end;
        if flushing then mask[offer[s].payload.load] := true; end;
      end;
    end;
    if group_empty(b.d3) then
      b.d3 := offer;
    else
      assert group_empty(gskid) "dispatch accepted with the skid register full";
      gskid := offer;
    end;
  end;
  b.skid := gskid;
  clear_offer();

  -- PORT REGISTERS
  clear_event(b.event);
  if side = 1 then
    b.event.valid := true;
    b.event.kind := FillKey;
    fill_owed := false;
  elsif side = 2 | side = 3 then
    b.event.valid := true;
    b.event.kind := BankKey;
    b.event.bank := side - 2;
    bank_owed[side - 2] := false;
  end;

  clear_flush(b.flush);
  if flushing then
    b.flush.valid := true;
    b.flush.mask := mask;
  end;

  b.busy := busy_port;
  if side >= 4 then
    k := side - 4;
    if busy_port[k] then
      busy_port[k] := false;
    else
      busy_port[k] := true;
      bank_owed[k] := true;
    end;
  end;
end;

-- CLOCK

ruleset result: Outcome; side: 0..5 do
  rule "clock"
    (offered | draining) & result_legal(result) & side_legal(result, side)
  ==>
  var none: array[Load] of boolean;
  begin
    for m: Load do none[m] := false; end;
    cycle(result, side, false, none);
  end;
end;

-- The flush is sampled in this cycle and applied in the next. It covers x,
-- every younger load in flight and the group accepted in this cycle.
ruleset result: Outcome; x: Load do
  rule "clock with flush"
    offered & !draining & live[x] & result_legal(result)
  ==>
  var mask: array[Load] of boolean;
  begin
    for m: Load do
      if !live[m] then
        mask[m] := false;
      elsif m = x then
        mask[m] := true;
      else
        mask[m] := younger[m][x];
      end;
    end;
    cycle(result, 0, true, mask);
  end;
end;

-- DRAIN

-- From any state the environment can stop sending work, flushes, misses,
-- conflicts and new busy periods. Every path then ends, and it must end
-- with every load retired. A state where only the same state follows is
-- reported as a deadlock.
rule "stop new work"
  !draining & !offered
==>
begin
  draining := true;
end;

rule "resume work"
  draining & !offered & forall l: Load do !live[l] endforall
==>
begin
  draining := false;
end;

-- CHECKS

function copies(l: Load): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if b.skid[s].valid then if b.skid[s].payload.load = l then n := n + 1; end; end;
    if b.d3[s].valid then if b.d3[s].payload.load = l then n := n + 1; end; end;
  end;
  for e: PickerIndex do
    if b.picker[e].valid then if b.picker[e].payload.load = l then n := n + 1; end; end;
  end;
  for p: Pipe do
    if b.issue[p].state = Tracked then if b.issue[p].payload.load = l then n := n + 1; end; end;
    if b.result[p].state = Tracked then if b.result[p].payload.load = l then n := n + 1; end; end;
    if b.move[p].valid then if b.move[p].payload.load = l then n := n + 1; end; end;
  end;
  for k: Bank do
    for e: EntryIndex do
      if b.key[k][e].valid then if b.word[k][e] = l then n := n + 1; end; end;
    end;
    if b.select[k].valid then if b.select[k].payload.load = l then n := n + 1; end; end;
    for q: PairIndex do
      if b.requeue[q][k].valid then if b.requeue[q][k].payload.load = l then n := n + 1; end; end;
    end;
  end;
  return n;
end;

function intact(p: Payload): boolean;
begin
  return p.rob = p.load;
end;

function all_intact(): boolean;
begin
  for s: Slot do
    if b.skid[s].valid then if !intact(b.skid[s].payload) then return false; end; end;
    if b.d3[s].valid then if !intact(b.d3[s].payload) then return false; end; end;
  end;
  for e: PickerIndex do
    if b.picker[e].valid then if !intact(b.picker[e].payload) then return false; end; end;
  end;
  for p: Pipe do
    if b.issue[p].state != Empty then if !intact(b.issue[p].payload) then return false; end; end;
    if b.result[p].state = Tracked then if !intact(b.result[p].payload) then return false; end; end;
    if b.move[p].valid then if !intact(b.move[p].payload) then return false; end; end;
  end;
  for k: Bank do
    for e: EntryIndex do
      if b.key[k][e].valid then
        if b.key[k][e].rob != b.word[k][e] then return false; end;
      end;
    end;
    if b.select[k].valid then if !intact(b.select[k].payload) then return false; end; end;
    for q: PairIndex do
      if b.requeue[q][k].valid then if !intact(b.requeue[q][k].payload) then return false; end; end;
    end;
  end;
  return true;
end;

function counted(k: Bank): Count;
var n: Count;
begin
  n := 0;
  for l: Load do
    if live[l] then
      if placed[l] then
        if storage_bank[l] = k then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

invariant "every load in flight is held in exactly one place, and no other load anywhere"
  forall l: Load do copies(l) = (live[l] ? 1 : 0) endforall;

invariant "every payload and key keeps the fields of its load"
  all_intact();

invariant "in-flight count matches the placed loads and stays within a bank"
  forall k: Bank do
    b.inflight[k] = counted(k) & b.inflight[k] <= BANK_ENTRIES
  endforall;

-- A killed load may be at the issue port only in the two cycles after the
-- flush was sampled, and then untracked.
invariant "issue port holds loads in flight, or untracked loads killed in the last cycle"
  forall p: Pipe do
    (b.issue[p].state = Tracked -> live[b.issue[p].payload.load])
    & (b.issue[p].state = Killed -> !isundefined(dead[b.issue[p].payload.load]))
  endforall;

invariant "every waiting key has a matching event still to come"
  forall k: Bank do forall e: EntryIndex do
    (b.key[k][e].valid & !b.key[k][e].ready) ->
      (b.key[k][e].kind = FillKey
         ? (fill_owed | fill_event(b.event))
         : (bank_owed[b.key[k][e].keybank] | bank_event_for(b.event, b.key[k][e].keybank)))
  endforall endforall;

invariant "picker entries wait on their storage bank"
  forall e: PickerIndex do
    b.picker[e].valid -> b.picker[e].bank = storage_bank[b.picker[e].payload.load]
  endforall;
