#!/usr/bin/env python3
import argparse
import random
import sys

RESULT_LATENCY = 4
SLOW_BANKS = 4
SLOW_BANK_ENTRIES = 32
LOAD_PIPES = 3
DISPATCH_WIDTH = 4
TRAIN_QUEUE_ENTRIES = 8
TABLE_ROWS = 128
REQUEUE_PAIRS = 2

HIT, MISS, CONFLICT = 0, 1, 2
FILL_EVENT, BANK_EVENT = 0, 1


def rob_at_or_after(rob, flush_rob):
    if (rob >> 7) == (flush_rob >> 7):
        return (rob & 127) >= (flush_rob & 127)
    return (rob & 127) < (flush_rob & 127)


def trained(field, status, result_bank):
    hits, bank_count, bank = field >> 5, (field >> 2) & 7, field & 3
    if status == MISS:
        hits = 0
    elif status != CONFLICT:
        hits = min(7, hits + 1)
    if result_bank == bank:
        if status == CONFLICT:
            bank_count = max(0, bank_count - 1)
        else:
            bank_count = min(7, bank_count + 1)
    else:
        bank, bank_count = result_bank, 0
    return (hits << 5) | (bank_count << 2) | bank


class Load:
    def __init__(self, thread, lq_id, rob_id, pc_hash, uop=0):
        self.thread = thread
        self.lq_id = lq_id
        self.rob_id = rob_id
        self.pc_hash = pc_hash
        self.uop = uop
        self.field = 0           # table field read in D1, carried for training
        self.confident = False
        self.placed = False      # counted in its bank from D3 on
        self.stamp = 0           # picker insertion order

    @property
    def bank(self):
        return self.field & 3

    def __repr__(self):
        return f"Load(t{self.thread} lq{self.lq_id} rob{self.rob_id})"


class Key:
    def __init__(self, load, kind, fill_id=0, key_bank=0, ready=False):
        self.load = load
        self.kind = kind
        self.fill_id = fill_id
        self.key_bank = key_bank
        self.ready = ready
        self.age = 0

    def woken_by(self, event):
        kind, thread, fill_id, bank = event
        if kind != self.kind:
            return False
        if kind == FILL_EVENT:
            return thread == self.load.thread and fill_id == self.fill_id
        return bank == self.key_bank


class Scheduler:
    def __init__(self, entries=32, timeout=1024, clear_cycles=TABLE_ROWS):
        assert 24 <= entries <= 40
        self.entries = entries
        self.timeout = timeout
        self.hit_threshold = 4
        self.bank_threshold = 2
        self.force_slow = False
        self.force_fast = False
        self.table = [0] * (TABLE_ROWS * 8)
        self.clear_left = clear_cycles

        # dispatch stages, each a list of DISPATCH_WIDTH slots or None
        self.skid = None
        self.d1 = None
        self.d2 = None
        self.d3 = None
        self.disp_ready = False

        self.picker = []
        self.stamp = 0
        self.issue = [None] * LOAD_PIPES             # (load, tracked)
        self.track = [[None] * LOAD_PIPES for _ in range(RESULT_LATENCY)]
        self.result = [None] * LOAD_PIPES            # (load, tracked, port result)
        self.move = [None] * LOAD_PIPES              # Key on its way in
        self.slow = [[None] * SLOW_BANK_ENTRIES for _ in range(SLOW_BANKS)]
        self.select = []                             # pair whose macro word is out
        self.requeue = []                            # up to REQUEUE_PAIRS pairs
        self.rotate = 0
        self.inflight = [0] * SLOW_BANKS
        self.train_queue = []
        self.train_first = 0
        self.tick_count = 0

        # port registers
        self.events = []
        self.busy = [False] * SLOW_BANKS
        self.flush = None

        self.tag_error = False
        self.counters = dict(dispatched=0, issued=0, moved=0, requeued=0,
                             timeout=0, train_drop=0, flushed=0)

    # OUTPUTS

    def issue_port(self):
        return [entry[0] if entry else None for entry in self.issue]

    # HELPERS

    def killed(self, load):
        if self.flush is None:
            return False
        thread, rob = self.flush
        return load.thread == thread and rob_at_or_after(load.rob_id, rob)

    def table_index(self, load):
        return ((load.thread << 6) | (load.pc_hash >> 3)) * 8 + (load.pc_hash & 7)

    def steer(self, load):
        if self.force_slow:
            return False
        if self.force_fast:
            return True
        return (load.field >> 5) >= self.hit_threshold and \
            ((load.field >> 2) & 7) >= self.bank_threshold

    def release(self, load):
        self.inflight[load.bank] -= 1
        assert self.inflight[load.bank] >= 0

    def picker_write(self, load):
        self.stamp += 1
        load.stamp = self.stamp
        self.picker.append(load)

    # CYCLE

    def step(self, dispatch=None, flush=None, results=None, events=(), bank_busy=None):
        killed = []
        train = []
        tick = self.timeout != 0 and self.tick_count == self.timeout - 1
        self.tick_count = 0 if tick or self.timeout == 0 else self.tick_count + 1
        key_at_start = [list(bank) for bank in self.slow]
        ready_at_start = [[key is not None and key.ready for key in bank] for bank in self.slow]

        # result register: retire, or on to the move register
        moves = [None] * LOAD_PIPES
        for pipe, entry in enumerate(self.result):
            if entry is None or not entry[1] or entry[2] is None:
                continue
            load, _, (status, lq_id, fill_id, bank) = entry
            if lq_id != load.lq_id:
                self.tag_error = True
            if self.killed(load):
                killed.append(load)
                continue
            train.append((pipe, load, status, bank))
            if status == MISS:
                key = Key(load, FILL_EVENT, fill_id=fill_id)
            elif status == CONFLICT:
                key = Key(load, BANK_EVENT, key_bank=bank)
            else:
                self.release(load)
                continue
            key.ready = any(key.woken_by(event) for event in self.events)
            moves[pipe] = key

        # wait keys: flush, events, timeout
        for bank in self.slow:
            for index, key in enumerate(bank):
                if key is None:
                    continue
                if self.killed(key.load):
                    killed.append(key.load)
                    bank[index] = None
                elif not key.ready:
                    key.ready = any(key.woken_by(event) for event in self.events)
                    if not key.ready and tick:
                        key.age += 1
                        if key.age == 3:
                            key.ready = True
                            self.counters["timeout"] += 1

        # move register writes, which win the bank write port
        port_used = [False] * SLOW_BANKS
        slow_free = [[key is None for key in bank] for bank in key_at_start]
        for key in self.move:
            if key is None:
                continue
            if self.killed(key.load):
                killed.append(key.load)
                continue
            storage = key.load.bank
            assert not port_used[storage], "two moves to one bank in a cycle"
            assert any(slow_free[storage]), "move into a full bank"
            port_used[storage] = True
            if any(key.woken_by(event) for event in self.events):
                key.ready = True
            if key.kind == BANK_EVENT and not self.busy[key.key_bank]:
                key.ready = True
            index = slow_free[storage].index(True)
            slow_free[storage][index] = False
            self.slow[storage][index] = key
            self.counters["moved"] += 1

        # picker select: oldest eligible of each bank, then the oldest three
        oldest = {}
        for load in sorted(self.picker, key=lambda entry: entry.stamp):
            if not self.busy[load.bank] and load.bank not in oldest:
                oldest[load.bank] = load
        picked = sorted(oldest.values(), key=lambda entry: entry.stamp)[:LOAD_PIPES]
        picked.sort(key=lambda entry: entry.bank)
        picker_free = self.entries - len(self.picker)
        new_issue = [None] * LOAD_PIPES
        for pipe, load in enumerate(picked):
            new_issue[pipe] = (load, not self.killed(load))
            self.counters["issued"] += 1
        remaining = []
        for load in self.picker:
            if self.killed(load):
                killed.append(load)
            elif load not in picked:
                remaining.append(load)
        self.picker = remaining

        # requeue register, which writes into the picker ahead of D3
        pairs = []
        for pair in self.requeue + [self.select]:
            pairs.append([load for load in pair if not self.killed(load)])
            killed += [load for load in pair if self.killed(load)]
        for pair in pairs[:-1]:
            while pair and picker_free > 0:
                self.picker_write(pair.pop(0))
                picker_free -= 1
                self.counters["requeued"] += 1
        self.requeue = [pair for pair in pairs if pair]
        assert len(self.requeue) <= REQUEUE_PAIRS, "requeue word lost"

        # requeue select, counted against the register after this cycle
        self.select = []
        if len(self.requeue) < REQUEUE_PAIRS:
            start = self.rotate
            for offset in range(SLOW_BANKS):
                bank = (start + offset) % SLOW_BANKS
                if len(self.select) < 2 and any(ready_at_start[bank]):
                    index = ready_at_start[bank].index(True)
                    key = key_at_start[bank][index]
                    self.slow[bank][index] = None
                    self.rotate = (bank + 1) % SLOW_BANKS
                    if not self.killed(key.load):
                        self.select.append(key.load)
            self.select.sort(key=lambda load: load.bank)

        # D3 placement, each load on its own, lowest slot first
        placed_now = [0] * SLOW_BANKS
        for slot, load in enumerate(self.d3 or []):
            if load is None:
                continue
            if self.killed(load):
                killed.append(load)
                self.d3[slot] = None
                continue
            bank = load.bank
            if self.inflight[bank] + placed_now[bank] >= SLOW_BANK_ENTRIES:
                continue
            if load.confident:
                if picker_free == 0:
                    continue
                self.picker_write(load)
                picker_free -= 1
            else:
                if port_used[bank] or not any(slow_free[bank]):
                    continue
                port_used[bank] = True
                index = slow_free[bank].index(True)
                slow_free[bank][index] = False
                self.slow[bank][index] = Key(load, BANK_EVENT, key_bank=bank,
                                             ready=not self.busy[bank])
            load.placed = True
            placed_now[bank] += 1
            self.inflight[bank] += 1
            self.d3[slot] = None

        # tracker lines, flush compare, then shift into the result register
        for stage in [self.issue] + self.track:
            for pipe, entry in enumerate(stage):
                if entry and entry[1] and self.killed(entry[0]):
                    killed.append(entry[0])
                    stage[pipe] = (entry[0], False)
        self.result = []
        for pipe, entry in enumerate(self.track[-1]):
            port = results[pipe] if results else None
            self.result.append((entry[0], entry[1], port) if entry else None)
        self.track = [self.issue] + self.track[:-1]
        self.issue = new_issue
        self.move = moves

        # dispatch stages: flush compare, then advance
        for name in ("skid", "d1", "d2", "d3"):
            group = getattr(self, name)
            if group is None:
                continue
            for slot, load in enumerate(group):
                if load is not None and self.killed(load):
                    killed.append(load)
                    group[slot] = None
            if all(load is None for load in group):
                setattr(self, name, None)
        if self.d3 is None and self.d2 is not None:
            for load in filter(None, self.d2):
                load.confident = self.steer(load)
            self.d3, self.d2 = self.d2, None
        if self.d2 is None and self.d1 is not None:
            for load in filter(None, self.d1):
                load.field = self.table[self.table_index(load)]
            self.d2, self.d1 = self.d1, None
        if self.d1 is None:
            self.d1, self.skid = self.skid, None
        if dispatch and any(dispatch) and self.disp_ready:
            group = list(dispatch) + [None] * (DISPATCH_WIDTH - len(dispatch))
            self.counters["dispatched"] += sum(load is not None for load in group)
            if self.d1 is None:
                self.d1 = group
            else:
                assert self.skid is None, "group accepted with the skid register full"
                self.skid = group

        # killed loads free their space from the next cycle
        for load in killed:
            self.counters["flushed"] += 1
            if load.placed:
                self.release(load)

        # trainer, one table word a cycle after the clear, then requests from a
        # first pipe that moves on by one every cycle
        if self.clear_left > 0:
            self.clear_left -= 1
        elif self.train_queue:
            index, field, status, bank = self.train_queue.pop(0)
            self.table[index] = trained(field, status, bank)
        train.sort(key=lambda request: (request[0] - self.train_first) % LOAD_PIPES)
        self.train_first = (self.train_first + 1) % LOAD_PIPES
        for _, load, status, bank in train:
            if len(self.train_queue) < TRAIN_QUEUE_ENTRIES:
                self.train_queue.append((self.table_index(load), load.field, status, bank))
            else:
                self.counters["train_drop"] += 1

        assert max(self.inflight) <= SLOW_BANK_ENTRIES, "bank in-flight count above the bank size"

        # port registers
        self.events = list(events)[:2]
        self.busy = list(bank_busy) if bank_busy else [False] * SLOW_BANKS
        self.flush = flush
        self.disp_ready = self.skid is None and self.clear_left == 0


# BENCH

class Bench:
    def __init__(self, scheduler, respond):
        self.scheduler = scheduler
        self.respond = respond
        self.cycle_number = 0
        self.pending = {}                    # cycle -> results at the port
        self.issued = []                     # (cycle, load)
        self.accepted = []
        self.rob = [0, 0]
        self.lq = [0, 0]
        self.made = 0

    def make_load(self, thread, pc_hash):
        load = Load(thread, self.lq[thread], self.rob[thread], pc_hash, uop=self.made)
        self.made += 1
        self.lq[thread] = (self.lq[thread] + 1) % 128
        self.rob[thread] = (self.rob[thread] + 1) % 256
        return load

    def cycle(self, group=None, flush=None, events=(), bank_busy=None):
        scheduler = self.scheduler
        now = self.cycle_number
        port = scheduler.issue_port()
        banks = [load.bank for load in port if load is not None]
        assert len(banks) == len(set(banks)), "two loads of one bank issued together"
        for pipe, load in enumerate(port):
            if load is not None:
                self.issued.append((now, load))
                self.pending.setdefault(now + RESULT_LATENCY, [None] * LOAD_PIPES)[pipe] = \
                    self.respond(now, load)
        accepted = bool(group) and scheduler.disp_ready
        if accepted:
            self.accepted += [load for load in group if load is not None]
        results = self.pending.pop(now, None)
        scheduler.step(group if accepted else None, flush, results, events, bank_busy)
        self.cycle_number += 1
        return accepted

    def issues_of(self, load, after=0):
        return [cycle for cycle, other in self.issued if other is load and cycle >= after]


def hit_result(load, bank=None):
    return (HIT, load.lq_id, 0, load.bank if bank is None else bank)


# FIGURES

def sustained_issue_rate(entries, cycles, seed):
    rng = random.Random(seed)
    # every program counter has its own bank, and each bank has a quarter of them
    spread = [bank for bank in range(SLOW_BANKS) for _ in range(64 // SLOW_BANKS)]
    bank_of = [rng.sample(spread, len(spread)) for _ in range(2)]
    scheduler = Scheduler(entries)
    bench = Bench(scheduler, lambda now, load: hit_result(load, bank_of[load.thread][load.pc_hash]))
    thread = 0
    for _ in range(cycles):
        group = None
        if scheduler.disp_ready:
            group = [bench.make_load(thread, rng.randrange(64)) for _ in range(DISPATCH_WIDTH)]
            thread ^= 1
        bench.cycle(group)
    warm = cycles // 4
    issued = sum(1 for cycle, _ in bench.issued if cycle >= warm)
    return 1000.0 * issued / (cycles - warm), scheduler


def wakeup_latency(entries, kind=FILL_EVENT):
    scheduler = Scheduler(entries)
    if kind == FILL_EVENT:
        scheduler.force_fast = True
    else:
        scheduler.force_slow = True
    first = {}

    def respond(now, load):
        if load not in first:
            first[load] = now
            return (MISS, load.lq_id, 5, 0)
        return hit_result(load)

    bench = Bench(scheduler, respond)
    busy = [kind == BANK_EVENT, False, False, False]
    while not scheduler.disp_ready:
        bench.cycle(bank_busy=busy)
    load = bench.make_load(1, 9)
    bench.cycle([load], bank_busy=busy)
    for _ in range(30):
        bench.cycle(bank_busy=busy)
    event_cycle = bench.cycle_number
    if kind == FILL_EVENT:
        bench.cycle(events=[(FILL_EVENT, 1, 5, 0)])
    else:
        bench.cycle(events=[(BANK_EVENT, 0, 0, 0)])
    for _ in range(20):
        bench.cycle()
    return bench.issues_of(load, after=event_cycle)[0] - event_cycle, bench


# SELF TEST

def stress(seed, entries=32, cycles=3000):
    rng = random.Random(seed)
    scheduler = Scheduler(entries, timeout=64)
    fills = {}                                   # (thread, fill id) -> cycle of its event
    outstanding = set()
    returns = {}
    done = set()
    killed_at = {}

    def respond(now, load):
        if load in killed_at:
            assert now <= killed_at[load] + 2, f"{load} issued at F+{now - killed_at[load]}"
            return hit_result(load)
        assert load not in outstanding and load not in done, f"{load} issued twice"
        outstanding.add(load)
        returns.setdefault(now + RESULT_LATENCY, []).append(load)
        roll = rng.random()
        if roll < 0.15 and now < cycles:
            free = [fill for fill in range(16) if (load.thread, fill) not in fills]
            fill = rng.choice(free) if free else rng.randrange(16)
            fills.setdefault((load.thread, fill), now + RESULT_LATENCY + rng.randrange(12))
            return (MISS, load.lq_id, fill, load.bank)
        if roll < 0.25 and now < cycles:
            return (CONFLICT, load.lq_id, 0, rng.randrange(SLOW_BANKS))
        return hit_result(load)

    bench = Bench(scheduler, respond)
    busy = [False] * SLOW_BANKS
    owed = []                                    # banks owing a bank-free event
    live = set()
    for now in range(cycles + 40 * 64):
        active = now < cycles
        outstanding.difference_update(returns.pop(now, []))

        # L1D events, at most two a cycle, bank-free only once the bank is idle
        events = []
        for key, due in list(fills.items()):
            if due <= now and len(events) < 2:
                events.append((FILL_EVENT, key[0], key[1], 0))
                del fills[key]
        for bank in list(owed):
            if not busy[bank] and len(events) < 2:
                events.append((BANK_EVENT, 0, 0, bank))
                owed.remove(bank)
        for bank in range(SLOW_BANKS):
            if busy[bank] and rng.random() < 0.1:
                busy[bank] = False
            elif active and not busy[bank] and bank not in owed and rng.random() < 0.02:
                busy[bank] = True
                owed.append(bank)

        # flush from a random load in flight
        flush = None
        if active and live and rng.random() < 0.01:
            victim = rng.choice(sorted(live, key=lambda load: load.uop))
            flush = (victim.thread, victim.rob_id)
            for load in list(live):
                if load.thread == victim.thread and rob_at_or_after(load.rob_id, victim.rob_id):
                    killed_at[load] = now
                    live.discard(load)

        group = None
        if active and scheduler.disp_ready and len(live) < 100:
            thread = rng.randrange(2)
            group = [bench.make_load(thread, rng.randrange(512)) if rng.random() < 0.8 else None
                     for _ in range(DISPATCH_WIDTH)]
            for load in filter(None, group):
                if flush and flush[0] == thread:
                    killed_at[load] = now
                else:
                    live.add(load)
        bench.cycle(group, flush, events, list(busy))

        for entry in scheduler.result:
            if entry and entry[1] and entry[2] and entry[2][0] == HIT:
                assert entry[0] not in done, f"{entry[0]} retired twice"
                done.add(entry[0])
                live.discard(entry[0])

    survivors = [load for load in bench.accepted if load not in killed_at]
    missing = [load for load in survivors if load not in done]
    assert not missing, f"loads never retired: {missing[:4]}"
    assert scheduler.inflight == [0] * SLOW_BANKS, scheduler.inflight
    assert not scheduler.picker and not any(any(bank) for bank in scheduler.slow)
    assert scheduler.counters["timeout"] == 0, "a wakeup was lost and only the timeout saved it"
    return len(survivors), len(killed_at)


def started(entries=32, timeout=1024, **controls):
    scheduler = Scheduler(entries, timeout)
    for name, value in controls.items():
        setattr(scheduler, name, value)
    return scheduler


def test_training():
    ok = trained(0, HIT, 2) == 0x22 and trained(0x22, HIT, 2) == 0x46 \
        and trained(0x46, MISS, 2) == 0x0A and trained(0x46, CONFLICT, 2) == 0x42 \
        and trained(0x46, HIT, 1) == 0x61
    return ok, ""


def test_rob_order():
    ok = rob_at_or_after(0x10, 0x10) and rob_at_or_after(0x81, 0x7F) \
        and not rob_at_or_after(0x7E, 0x7F) and rob_at_or_after(0x02, 0xFE) \
        and not rob_at_or_after(0xFE, 0x02)
    return ok, ""


def test_fill_wakeup():
    latency, _ = wakeup_latency(32, FILL_EVENT)
    return latency == 6, f"({latency} cycles)"


def test_bank_wakeup():
    latency, _ = wakeup_latency(32, BANK_EVENT)
    return latency == 6, f"({latency} cycles)"


def single_miss_bench(scheduler, fill_id):
    seen = []

    def respond(now, load):
        seen.append(now)
        return (MISS, load.lq_id, fill_id, 0) if len(seen) == 1 else hit_result(load)

    bench = Bench(scheduler, respond)
    while not scheduler.disp_ready:
        bench.cycle()
    load = bench.make_load(0, 1)
    bench.cycle([load])
    return bench, load, seen


def test_event_in_result_cycle():
    scheduler = started(force_fast=True)
    bench, load, seen = single_miss_bench(scheduler, 3)
    while not seen:
        bench.cycle()
    result_cycle = seen[0] + RESULT_LATENCY
    while bench.cycle_number < result_cycle:
        bench.cycle()
    bench.cycle(events=[(FILL_EVENT, 0, 3, 0)])
    for _ in range(20):
        bench.cycle()
    again = bench.issues_of(load, after=result_cycle)
    delay = again[0] - result_cycle if again else None
    return delay == 7 and scheduler.counters["timeout"] == 0, f"(reissued {delay} cycles after)"


def test_timeout():
    scheduler = started(timeout=16, force_fast=True)
    bench, load, _ = single_miss_bench(scheduler, 3)
    for _ in range(100):
        bench.cycle()
    issues = bench.issues_of(load)
    gap = issues[1] - issues[0] if len(issues) == 2 else None
    ok = gap is not None and 2 * 16 + 6 <= gap <= 3 * 16 + 12 and scheduler.counters["timeout"] == 1
    return ok, f"({gap} cycles between issues)"


def test_flush_at_requeue_select():
    # the flush applies in the cycle after the D3 write, when the requeue select takes the load
    scheduler = started(force_slow=True)
    bench = Bench(scheduler, lambda now, load: hit_result(load))
    while not scheduler.disp_ready:
        bench.cycle()
    load = bench.make_load(0, 1)
    bench.cycle([load])
    bench.cycle()
    bench.cycle()
    bench.cycle(flush=(0, load.rob_id))
    for _ in range(20):
        bench.cycle()
    ok = not bench.issues_of(load) and scheduler.counters["flushed"] == 1 \
        and scheduler.counters["requeued"] == 0 and scheduler.inflight == [0] * SLOW_BANKS
    return ok, ""


def test_requeue_full():
    # picker full of loads of busy banks, ready loads of free banks behind it
    scheduler = started(24)
    for pc in range(16):
        scheduler.table[scheduler.table_index(Load(0, 0, 0, pc))] = (7 << 5) | (7 << 2) | (pc % 2)
    for pc in range(16, 32):
        scheduler.table[scheduler.table_index(Load(0, 0, 0, pc))] = 2 + pc % 2
    bench = Bench(scheduler, lambda now, load: hit_result(load))
    busy = [True, True, False, False]
    loads = []
    for group_number in range(12):
        while not scheduler.disp_ready:
            bench.cycle(bank_busy=busy)
        pcs = range(16) if group_number < 6 else range(16, 32)
        group = [bench.make_load(0, pc) for pc in random.Random(group_number).sample(pcs, 4)]
        loads += group
        bench.cycle(group, bank_busy=busy)
    for _ in range(30):
        bench.cycle(bank_busy=busy)
    held = (len(scheduler.picker), len(scheduler.requeue))
    for _ in range(60):
        bench.cycle()
    counts = [len(bench.issues_of(load)) for load in loads]
    return held == (24, REQUEUE_PAIRS) and counts == [1] * 48, f"(picker, requeue pairs {held})"


def test_skid():
    # D3, D2, D1 and the skid register each hold a group behind a full picker
    scheduler = started(24, force_fast=True)
    bench = Bench(scheduler, lambda now, load: hit_result(load))
    busy = [True] * SLOW_BANKS
    groups = 0
    for _ in range(TABLE_ROWS + 40):
        group = None
        if scheduler.disp_ready:
            groups += 1
            group = [bench.make_load(0, 1) for _ in range(DISPATCH_WIDTH)]
        bench.cycle(group, bank_busy=busy)
    blocked = (groups, scheduler.disp_ready, scheduler.skid is not None)
    for _ in range(100):
        bench.cycle()
    counts = [len(bench.issues_of(load)) for load in bench.accepted]
    ok = blocked == (24 // DISPATCH_WIDTH + 4, False, True) and counts == [1] * len(bench.accepted)
    return ok, f"(groups, ready, skid full {blocked})"


def test_sustained():
    rate, _ = sustained_issue_rate(24, 12000, 3)
    return rate >= 2990, f"({rate:.1f} per 1000 cycles at 24 entries)"


def test_stress(seed):
    survivors, killed = stress(seed)
    return True, f"({survivors} retired, {killed} flushed)"


def selftest():
    tests = [("training rule", test_training),
             ("rob order across the wrap", test_rob_order),
             ("fill event to issue port", test_fill_wakeup),
             ("bank-free event to issue port", test_bank_wakeup),
             ("event in the result cycle", test_event_in_result_cycle),
             ("timeout releases a lost miss", test_timeout),
             ("flush meets the requeue select", test_flush_at_requeue_select),
             ("requeue register full, nothing lost", test_requeue_full),
             ("skid register holds the last group", test_skid),
             ("three loads a cycle", test_sustained)]
    tests += [(f"random stress, seed {seed}", lambda seed=seed: test_stress(seed))
              for seed in range(1, 6)]
    failed = 0
    for name, test in tests:
        try:
            ok, detail = test()
        except AssertionError as error:
            ok, detail = False, f"({error or 'assertion failed'})"
        failed += not ok
        print(f"{'pass' if ok else 'FAIL'}  {name} {detail}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--entries", type=int, default=32)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    if args.selftest:
        return 0 if selftest() else 1
    rate, _ = sustained_issue_rate(args.entries, args.cycles, args.seed)
    latency, _ = wakeup_latency(args.entries)
    print(f"FIGURE issue_per_kcycle {rate:.1f}")
    print(f"FIGURE wakeup_cycles {latency}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
