========================
fennel-ldq specification
========================

fennel-ldq is the two-level load scheduler of an SMT out-of-order server
core. Rename dispatches up to four loads a cycle, from two threads. A
hit-and-bank confidence table decides for each load whether it is likely to
hit in a predictable L1D bank. Confident loads go to the fast picker, an
age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads wait in the slow queue, and so do loads that missed or
met a busy bank. The slow queue keeps payloads in SRAM macros and wait keys
in flops. When the L1D reports the fill or bank-free event that a load waits
for, the load is requeued into the fast picker. A tracker follows every
issued load until its result, moves mispredicted loads to the slow queue and
trains the table.

The block is built in ASAP7 at 800 MHz as one flat level, ``fennel_ldq``, with
about 50,000 placed cells and twelve macros. It is placed 64 times on the
processor. Everything seen at the ports and registers, with every latency and
ordering rule that verification needs, is given in the interface
specification. This document covers the structure behind it and the physical
plan.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Module
     - Contents
   * - ``fennel_ldq``
     - top level, port registers, wiring of the units
   * - ``ldq_dispatch``
     - skid register, D1 to D3 stages, ``disp_ready``, per-bank in-flight
       counts, D3 placement
   * - ``ldq_steer``
     - table read addresses, field select, threshold compare
   * - ``ldq_fast_picker``
     - ``FAST_ENTRIES`` entries, age matrix, three-wide select, issue
       registers
   * - ``ldq_slow_queue``
     - four banks of 32 entries, wait keys, event match, timeout, requeue
       select and requeue register
   * - ``ldq_tracker``
     - one line of five slots per pipe, result handling, move register
   * - ``ldq_trainer``
     - training queue, table write port, table clear after reset
   * - ``ldq_regs``
     - register front end in ``reg_clk``, registers and counters in ``clk``,
       handshake crossing
   * - ``ldq_mbist``
     - March C- engine and session sequencer for the twelve macros
   * - ``ldq_clocks``
     - root clock muxes, phase ring, group test enables, reset synchronizers
   * - ``ldq_table_ram``, ``ldq_payload_ram``
     - wrappers of ``fakeregfile_128x64`` and ``fakeregfile_32x46``, with
       their clock gates and BIST muxes
   * - ``ldq_icg``, ``ldq_clock_mux``, ``ldq_sync``
     - leaf clock gate, root clock mux and two-flop synchronizer wrappers

Shared types and widths live in the package ``ldq_pkg``. ``FAST_ENTRIES`` is
the only parameter (24, legal 24 to 40).

Size
----

The plan put the block at about 50,000 placed cells with 32 entries. The
netlist came out larger. At 32 entries placement held 71,109 cells before the
clock tree (place-32c). The smallest size that the specification accepts is 24
entries, which is also the nearest to the plan. At that size the frozen RTL
synthesizes to 54,963 cells and placement holds about 63,000 before the tree
(63,312 in route-g). After the change to the picker gate enable, route-i
synthesized 54,750 cells, placed 63,167 before the tree and held 66,771 at
sign-off, taps, fill and macros aside. Yosys reports 54,762 for the same
netlist, because its count includes the twelve macros. The tracker's slot
line and the flow changes of release 1.1 bring the block to 54,059
synthesized cells and 63,005 at global route (grt-j2). The block is built at
24 entries. Nothing is added or left out to move the count.


Dispatch pipeline
=================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - D0
     - group at the port, captured at the end of the cycle
   * - D1
     - input register addresses the table copy of each slot at row
       ``{thread, pc_hash[8:3]}``
   * - D2
     - table word out, field ``pc_hash[2:0]`` selected, compared with
       ``THRESH`` and ``CTRL``, load steered
   * - D3
     - each load placed in a picker entry or a slow-queue entry

``disp_ready`` is a flop. It promises that a group offered in the next cycle
is taken. A one-group skid register therefore catches a group that arrives
while D1 cannot move. ``disp_ready`` is computed as "the skid register will be
empty" and is also held low during core reset, during the table clear and in
mbist mode. The only logic between the dispatch inputs and a flop is this
valid qualification.

D2 and D1 hold behind D3. Because the macro gives its word only in the cycle
after a read, D2 keeps the four selected fields in a holding register while it
holds, and the table copies are not read again until D2 moves.

D3 placement
------------

D3 places each load of its group separately, as soon as the resources of that
load exist, and keeps a mask of the slots already placed. In each cycle it
tries the unplaced slots lowest first, and a slot that cannot be placed does
not hold up the slots after it. The group leaves D3 when all valid slots are
placed. A load placed in one cycle is not taken back.

* A confident load needs a free picker entry. Free means not valid at the
  start of the cycle, after the requeue writes of the cycle and the lower
  slots placed in the same cycle have taken theirs.
* An uncertain load needs the write port of its bank in the slow queue. A
  tracker move to that bank in the same cycle wins the port, and so does a
  lower slot of the group. The load is keyed BANK on its predicted bank and
  written ready when the registered ``l1d_bank_busy`` shows that bank free.
* Each load also needs room in the in-flight count of its bank (below).

A flush applied in the cycle marks the covered slots as placed without writing
them. A killed load therefore does not block its group.

In-flight count per bank
------------------------

Every load has a storage bank, which is its predicted bank. The slow queue
stores a load only in its predicted bank, whether it comes from dispatch or
from a tracker move. A count per bank covers every load from its D3 placement
until a hit result retires it or a flush kills it, wherever the load is in
between (picker, issue register, tracker, move register, slow queue, requeue
stages). D3 places a load only if the count of its bank stays at or below 32
after all placements of the cycle.

A bank therefore cannot have more loads in flight than it has slow-queue
entries. Each load always has an entry of its bank reserved, and a tracker
move cannot find its bank full or have to wait. Because the picker issues at
most one load per bank in a cycle, the moves of one cycle go to different
banks, and the four bank write ports always suffice for them.

The increment must be exact in the cycle of placement. The decrements may
arrive one cycle late, since a late decrement only makes the count
conservative. The count is 6 bits per bank. Under the sustained workload with
40 picker entries, at most about 40 plus 18 tracked loads share four banks.
The count therefore does not limit the issue rate.


Fast picker
===========

Each entry holds a valid bit and a 97-bit payload: micro-op 64, load-queue
index 7, ROB index 8, PC hash 9, thread 1 and the table field 8. The
predicted bank is bits 1:0 of the field. Age is kept in a matrix by
insertion order. Loads written in one cycle are aged requeue first, in bank
order, then dispatch slots in slot order.

Insertion order is not program order. Because D3 places each load as soon as
its resources exist, a younger confident load can enter the picker ahead of an
older one that waits for its bank count. Issue order therefore follows
insertion order only.

An entry is eligible while valid and while its predicted bank is not busy in
the registered ``l1d_bank_busy``. The select takes the oldest eligible entry
of each bank, then the three oldest of those four. The picked loads go to
the issue registers in the same cycle, and their entries are free for writes
from the next cycle. The picked loads go to pipes 0, 1 and 2 in increasing
bank order. This pick, the 97-bit payload mux and the issue register write
make up the hardest path of the block (see Timing budgets).

The payload flops of each entry sit behind a separate leaf clock gate. The
gate opens in each cycle in which the entry is free and any writer requests,
and the flops then take the write data of the entry. The exact write select,
which ranks the free entries below each entry and matches the rank against the
writers' positions, drives only the D side, where it has the whole cycle. A
free entry that is clocked without being written holds a payload that is not
read, because it stays invalid. With the exact select on the gate enable,
which must settle before the ungated clock reaches the gate, setup at SS
missed by 434 ps in route-g. The wider enable clocks every free entry in each
cycle with a request, and the workload run gives its cost in clock power.

A flush is applied to the entries in parallel with the select and does not
gate it, because the flush compare would lengthen the hardest path if it were
put into the select path. A load picked in the apply cycle of the flush
therefore still goes out, untracked (see Flush reach).


Tracker and results
===================

A load at the issue port in cycle *I* sits in the issue register during
*I*, in four stages during *I* + 1 to *I* + 4, and in a result stage during
*I* + 5, where it meets its result from the port register. Each pipe has its
own line of five slots, written in turn, one each cycle. A load is written
into a slot at the end of *I* and stays there, and a pointer that moves on
every cycle marks the slot written five cycles before, which is the result
stage. The payload of a slot is clocked only when the slot takes a valid
load, so the tracker's payload flops are clocked about once in five cycles at
full load instead of every cycle. The valid bit of each slot is clocked every
cycle. It is written at the pointer with the load that enters, invalid when
there is none, and cleared by a flush or a reset. In the result stage:

* a hit (or status 3) retires the load and takes it off its bank count
* a miss moves the load to the slow queue, keyed FILL on its thread and
  ``l1d_res_fill_id``
* a bank conflict moves the load keyed BANK on ``l1d_res_bank``, ready at once
  if that bank is not busy at the write
* every one of these results makes a training request

Moves go through the move register during *I* + 6 and are written into the
keys and the payload macros at the end of that cycle. The result stage
checks ``l1d_res_lq_id`` against the tracked load and sets the sticky tag
error on a mismatch. A tracked load without a result is retired as a hit,
without training, and also sets the tag error, so that a faulty L1D cannot
leave a bank count raised forever.


Slow queue
==========

The slow queue has 128 entries in four banks of 32. Each bank keeps its
payloads in a pair of ``fakeregfile_32x46`` macros and its keys in flops in
the channel between them.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Key field
     - Bits
     - Use
   * - valid
     - 1
     - entry holds a load
   * - ready
     - 1
     - entry may be requeued
   * - kind
     - 1
     - FILL or BANK
   * - thread
     - 1
     - fill match and flush
   * - fill_id
     - 4
     - fill match
   * - bank
     - 2
     - bank-free match
   * - rob_id
     - 8
     - flush
   * - age
     - 2
     - ticks counted while waiting

Each bank takes one write a cycle, into its lowest free entry. Tracker moves
win over D3 inserts. The entry is freed when the requeue selects it, and the
load stays counted in its bank until it retires.

Events are registered at the port and compared in the next cycle with all
stored keys and with the keys on their way in, which are those in the result
stage (key built from the result register) and in the move register. A fill
event matches FILL keys of its thread and fill buffer. A bank-free event
matches BANK keys of its bank. The compare of two events against 128 keys and
six keys in flight fans each event bit out to about 140 comparators spread
over the four bank channels, and is the second hardest path.

An event matched while its key is in the result stage or the move register
sets a ready bit that travels with the key into the slow queue. D3 writes are
not compared with the event of the same cycle. The interface allows a
bank-free event only in a cycle in which the busy level of the bank is low at
the port. A key that D3 writes in the cycle after the event therefore already
sees the registered busy low and is written ready.

A global tick counter runs on ``TIMEOUT``. On each tick every waiting entry
counts up its 2-bit age and becomes ready when the age reaches 3.

Requeue
-------

The requeue select reads the ready bits and takes one ready entry in each
bank. A bank keeps the index of the entry that it took last and takes the
lowest ready entry above it, or the lowest ready entry when none is above.
Up to two of those banks are then picked by a rotating priority, whose
pointer moves one past the last bank served.

The index moves only in a cycle in which the bank's entry is selected, that
is, the rotation picks the bank and the room rule lets the pair go, and it
moves also when the selected load is killed by a flush in that cycle. Reset
sets it to 0. An entry must lie strictly above the index, because with "at
or above" the entry just freed, refilled by the next insert, would be taken
again every time. The start index makes the order within a bank fair. Each
index is taken at most once in a sweep up to a waiting entry, so at most 31
other loads of its bank are requeued ahead of a ready entry, counted from the
cycle in which its ready bit is set, a ready bit that travels with a key
from the result stage or the move register included. The index avoids a
starvation: a select that took the lowest ready entry alone would free the
lowest free entry, the next insert would take it, and the select would take
it again, so a thread that kept inserting ready loads on a bank could hold
back the other thread's ready entries for as long as it went on. The index is
held in flops and compared with each entry's position. One lowest-ready search
serves the bank: it runs on the ready entries above the index when any of them
is ready, else on all ready entries, so the compare and that choice stand
ahead of the search. The key of a selected entry is
cleared in the select cycle, and its read address goes to the macro pair.
Because writes go only to entries that were free at the start of the cycle, a
selected entry is not written in the same cycle, and the read does not depend
on the macro returning the old word.

In the next cycle the words come out, are joined with thread and ROB index
from the keys, and enter the requeue register, which holds two pairs. The
register writes into the picker ahead of D3, as many loads as there are free
entries, oldest pair first and in bank order within a pair. A partly written
pair stays in the register.

Because the macro word is out for one cycle only, the pair in the select stage
must enter the requeue register in the next cycle, whatever the picker takes.
A pair may therefore be selected only if the requeue register, after this
cycle's writes into the picker, together with the pair in the select stage,
leaves room for one more pair. This keeps two requeues a cycle in steady
state. Counting the register as it stands at the start of the cycle is also
safe but gives two pairs in three cycles. Note that the rule puts the
acceptance of requeued loads by the picker on the select path.

Wakeup pipeline
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - E
     - event valid at the port, captured at the end of the cycle
   * - E + 1
     - compare with every key and key on its way in, ready bits written
   * - E + 2
     - requeue select, payload macro read address
   * - E + 3
     - payload word out of the macro, captured in the requeue register
   * - E + 4
     - written into a free picker entry
   * - E + 5
     - picked, issue registers written
   * - E + 6
     - load valid at the issue port

This is six cycles against the specification's bound of seven. The spare cycle
is held in reserve for whichever stage needs it to meet timing.


Trainer
=======

The result stage computes the new 8-bit field from the field that the load
carries and the result (the rules are in the interface specification), and
offers a request of row 7 bits, field index 3 bits and value 8 bits. One
request a cycle is written from the head of an 8-entry queue into all four
table copies at once, with the write mask enabling only the 8 bits of the
field. The queue takes up to three requests a cycle, with its room counted
after the write of the cycle. When it cannot take them all, it serves the
pipes in turn from a starting pipe that moves on by one every cycle (0, 1,
2, 0), and the requests that do not fit are dropped and counted in
``CNT_TRAIN_DROP``.

The starting pipe rotates because the picker sends its loads to the pipes in
increasing bank order, and pipe 0 therefore nearly always carries the lowest
bank. Under the sustained workload three requests arrive a cycle and about one
is written. With a fixed pipe order the lowest bank wins almost every slot and
fields that predict a high bank are rarely trained. In the reference model
with fixed order, only 109 of 128 fields (24 entries) and 98 of 128 (40
entries) had become confident after 60,000 cycles, uncertain loads kept going
through the slow queue at about 0.5 a cycle, and issue stayed at 2989 to 2998
per 1,000 cycles. With the starting pipe rotated every cycle, all 128 fields
were confident within 20,000 cycles and issue reached 2999.1, 3000.0 and
3000.0 per 1,000 cycles at 24, 32 and 40 entries.

Training uses the field that the load read at dispatch rather than the row as
it stands. This saves a read port on the table. The cost is that two loads of
one PC hash in flight together train from the same old value, and the later
write wins. Because the field of the load travels unchanged, the storage bank
of a moved load stays its predicted bank.

After a core reset the trainer clears the four copies, one row a cycle with
the full mask, and releases ``disp_ready`` when the last row is written. In
mbist mode the clear does not run.


Registers
=========

The register port front end runs in ``reg_clk``. The registers and counters
sit in ``clk``, beside the events they count. The request crosses into ``clk``
through a two-flop synchronizer and the acknowledge crosses back through
another. Address, write data and read data do not pass through synchronizers.
The four-phase protocol holds address and data stable from before the request
until after the acknowledge, and the core holds its read data register stable
until the request falls. These signals are therefore sampled only while they
are stable.

The core side of the handshake is reset by ``reg_rst_n`` synchronized into
``clk``, and not by ``rst_n``. A core reset therefore cannot cut an
acknowledge short, and it only delays the start of a new access until the
core is out of reset. The counters clear on a write and take the write over
an increment in the same cycle.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 52

   * - Count
     - Macro
     - Size (um)
     - Use
   * - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - confidence table, one copy per dispatch slot
   * - 8
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - slow-queue payloads, macros 2\ *b* and 2\ *b* + 1 for bank *b*

Both are 1R1W, with a clock pin per port, and both run on the core clock
behind separate clock gates. Their pins are on the left edge on M4 and they
block M1 to M4. The behavioural model in the platform has the wrong ports, and
we therefore use models of our own with the platform pin names. A read of a
word that is written in the same cycle returns the old word, and the read data
is unknown in a cycle after ``ren_in`` was low.

A table row is 64 bits, eight 8-bit fields, field *f* at bits
``[8f+7:8f]``. Each field holds the hit count in bits 7:5, the bank count in
bits 4:2 and the predicted bank in bits 1:0.

A payload word is 92 bits, split over the two macros of its bank.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Macro
   * - 63:0
     - micro-op
     - 45:0 in macro 2\ *b*, 63:46 in macro 2\ *b* + 1
   * - 70:64
     - load-queue index
     - macro 2\ *b* + 1
   * - 79:71
     - PC hash
     - macro 2\ *b* + 1
   * - 87:80
     - table field
     - macro 2\ *b* + 1
   * - 91:88
     - spare, written 0
     - macro 2\ *b* + 1

Word bits 45:0 go to macro 2\ *b* and bits 91:46 to macro 2\ *b* + 1. Thread
and ROB index are not stored in the word, because the key holds them.

The platform Liberty for both macros is typical only. All timing and power
figures that rest on it are estimates, and we derate the macro timing arcs by
10% at the slow and fast corners. The same Liberty charges each macro about
4.4 mW at 800 MHz in clock-pin energy and leakage, while sign-off adds the
specification's fixed macro power to each instance (1.5 mW for each
``fakeregfile_32x46`` and 2.5 mW for each ``fakeregfile_128x64``, 22 mW in
all). The flow therefore builds a run-time copy of each macro Liberty without
its power groups, outside the repository, and the sign-off configuration names
those copies, so macro power is counted once.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 34 40

   * - Clock
     - Period
     - Source
     - Modes
   * - ``clk``
     - 1.25 ns
     - port
     - func, mbist
   * - ``reg_clk``
     - 5.0 ns
     - port, asynchronous to ``clk``
     - func, mbist
   * - ``scan_clk``
     - 10.0 ns
     - port, asynchronous to both
     - shift, and the phase ring in every mode

Each clock root has a mux (``ldq_clock_mux``) that selects ``scan_clk`` in
test mode, so ``clk_root`` and ``reg_clk_root`` carry ``scan_clk`` in shift.
Every flop except the phase ring and the reset synchronizers sits behind a
leaf clock gate (``ldq_icg``). The wrapper forces its functional enable low
while the chains shift and passes the test enable of its group to the kit cell
``ICGx1_ASAP7_75t_R``, which the flow resizes. Each gate has a ``GROUP``
parameter that selects one of four test enables. The RTL sets a first value
and the flow reassigns gates to groups by location.

The force comes from one signal, ``scan_shift = test_mode & scan_en``, formed
in ``ldq_clocks`` and routed to every leaf gate. The gate cell opens when its
functional enable or its test enable is high, so the clock each gate passes
is as follows:

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``scan_en``
     - ``scan_shift``
     - Gate opens when
   * - func, mbist
     - 0
     - 0
     - the functional enable is high (test enable 0)
   * - shift, capture
     - 0
     - 0
     - always (test enable 1), whatever the functional enable is
   * - shift, shifting
     - 1
     - 1
     - the ring is in the gate's group state (functional enable forced low)

Forcing on ``test_mode`` alone would give the same gated clocks, because the
test enable opens every gate in capture. We force on ``scan_shift`` for the
static timer. With the kit's Liberty, OpenSTA passes no clock edge through
``ICGx*`` when either input is held constant: ``ENA`` at 0, and also ``SE``
at 1, stop the clock at the flops, and only with both free is it passed. The
shift constraints hold ``test_mode`` at 1, so a force on ``test_mode`` gave
every gate a constant 0 on ``ENA`` and left the 10,578 flops behind the gates
unclocked there. With ``scan_en`` free both inputs stay free and every flop is
clocked. The shift constraints must therefore leave ``scan_en`` free. Held at
1, it forces ``ENA`` to 0. Held at 0, it holds every test enable at 1. Either
way the timer would stop the clock again.

``scan_shift`` makes a new path from ``scan_en`` to every gate enable. At the
step from capture to shift a gate outside the first phase must see
``scan_shift`` high before its test enable falls at the next edge, or it
passes one more pulse. The path is timed in shift like the test enable path,
from the ``scan_en`` input budget to the clock gating checks of the gates,
with no exception on it.

The macro clock gates keep their enables forced low for the whole of test
mode, through the macro deselect, and take a test enable of 0.

The phase ring is four flops on ``scan_clk``, one-hot, advancing on every
rising edge and set to state 0 by ``scan_phase_clear``. The group test enables
are ``test_mode & (~scan_en | ring[g])``, formed beside the gates, so case
analysis on ``test_mode`` removes the ring's paths from func and mbist.
``scan_clk`` is declared in all modes, asynchronous to the others, and the
ring is therefore never an unclocked register. The macro clock gates take a
test enable of 0, which keeps the macros unclocked in test mode.

We chose the gated ring over delay lines for the stagger because the group
offsets are whole ``scan_clk`` periods at all corners. With ``scan_en`` low,
all groups capture on the same edge, so capture paths between groups are timed
like any other path on one clock.

Clock trees
-----------

Trees are built only on the three root nets (``clk_root``, ``reg_clk_root``
and ``scan_clk``). Their sinks are the leaf clock gates, the reset
synchronizers and the phase ring. Below the root trees there are no clock
buffers, and each leaf gate drives its flops, or its single macro clock pin,
directly:

- After global placement the flow splits every gate whose flops number more
  than 16, or spread over more than 20 um of half perimeter, by halving its
  flops across the longer side of their box. Each part gets a copy of the gate
  at the centre of its flops. The copies share the enable and test enable
  nets, so the function and the group are unchanged.
- The gates are sized up to ``ICGx3_ASAP7_75t_L`` for that load.
- Every flop then sits one gate delay behind a root tree sink, so neighbouring
  flops, which the chains join, differ only by the root tree's skew and the
  spread of the gate delays. The gate enables lose only the delay of the gate
  itself to the clock tree.

The macro clock pins hang on separate gates in the wrappers, and they
therefore sit on the register tree at the same depth as the flops.

The phase ring is clocked straight from ``scan_clk``, much earlier than the
leaf gates, which see ``scan_clk`` through the root mux and the ``clk_root``
tree in shift. A ring that changed before the last gate had latched its test
enable would clock a group on the wrong edge. The flow therefore delays the
ring's clock with buffers until its edge lies 40 ps after the latest leaf
gate's, and the group enables are then checked like any other hold path.

The register port's flops run on ``reg_clk_root``, whose tree has six gates
against some 2,200 on ``clk_root``. In shift both carry ``scan_clk``, and the
paths from the register port into the core are capture paths on one clock. The
flow therefore delays the ``reg_clk_root`` tree at its root until its gates
sit at the mean depth of the ``clk_root`` gates. In func the two clocks are
asynchronous and the budgets of the register port count from the mean arrival
of its clock, so the delay costs nothing there. The chain order also puts the
register port's flops at the start of their chain, so that a chain steps
between the trees once and never ends on a ``reg_clk_root`` flop, which would
make ``scan_out`` (timed on ``clk`` in func) a crossing.

Each root mux is synthesized to two small gates, and the flow sizes the
last one up before the tree is built, because it drives the root buffer of a
whole tree. It also moves each mux and the gates in front of it beside the
mux's clock pin, where the tree then starts. Left to placement, the clk_root
mux stood at the die centre in route-h, and its test-mode input missed the
slew limit.

The reset synchronizers' first flops are the registers of the reset ports.
They hang on the root tree beside the leaf gates, a gate delay ahead of the
flops, so the tree stage delays each of them with buffers to the mean clock
arrival of the clk flops, from which the port budgets count.


Resets
======

Each domain has a separate synchronizer (``ldq_sync``) of two plain flops on
the destination clock, and a reset therefore both asserts and releases
synchronously. Every other flop has a synchronous reset, because no ASAP7 scan
flop has an asynchronous one. In test mode the synchronized resets are
bypassed by the ``rst_n`` pin, which keeps reset controllable from the tester.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Synchronizer
     - Resets
     - Effect alone
   * - ``rst_n`` into ``clk``
     - dispatch, picker, tracker, slow queue, trainer, core registers,
       MBIST engine
     - every queue empties and the table clear runs, register accesses
       already performed complete
   * - ``reg_rst_n`` into ``reg_clk``
     - register front end
     - the access in progress is abandoned
   * - ``reg_rst_n`` into ``clk``
     - core side of the handshake
     - core registers and counters are untouched
   * - none on ``scan_clk``
     - phase ring
     - the ring is set only by ``scan_phase_clear``

The minimum pulse, the reset values and the behaviour at the ports are
given in the interface specification.


Modes
=====

The block has three modes: func, shift and mbist. ``test_mode`` and
``mbist_mode`` change only while both resets are low. Leaving scan test with
only ``rst_n`` low would let the register front end act on a request bit
left over from the last shifted pattern, which is why both resets are
required.

In shift mode ``scan_en`` is left free in the timing constraints, so the
capture paths between groups and between the two domains (both on
``scan_clk`` then) are timed. In mbist mode the dispatch port is closed and
the BIST engine owns the macro pins through muxes in the wrappers.


Scan
====

Full scan runs in 16 balanced chains in four groups. The flow assigns the
leaf clock gates to groups by location, so that each group covers one
quarter of the die and holds the same number of flops, and stitches chains
4\ *g* to 4\ *g* + 3 inside group *g*. A chain takes the flops of one leaf
gate after another, the gates in order along a snake through the group's
strip, so that a shift link sees the skew between two gates only where the
chain moves on to the next gate. Links inside a gate see none, and need no
hold buffer. The phase ring and the reset synchronizers are the only flops
outside the chains.

The 100 MHz scan clock from the tester clocks each group in turn, one group
per edge. Each group therefore shifts at 25 MHz, and the four groups are a
quarter of the 40 ns group period (one 10 ns ``scan_clk`` period) apart. At
any edge only one group, a quarter of the flops, switches.

We estimate about 11,000 flops at 32 picker entries. This is an estimate
from the structures above, and the netlist gives the real count.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Structure
     - Flops (est.)
   * - picker entries, age matrix, issue registers
     - 3,900
   * - slow-queue keys, event registers, requeue register
     - 3,100
   * - dispatch skid register and D1 to D3
     - 1,500
   * - tracker lines, result registers, move register
     - 1,500
   * - registers, counters, handshake, tick counter
     - 450
   * - trainer, MBIST engine, bank counts, control
     - 300
   * - total, rounded up for control state
     - 11,000

A chain then holds 11,000 / 16, about 688 flops. Each bit of a chain takes
four ``scan_clk`` cycles, so loading one pattern takes
4 x 688 x 10 ns, about 27.5 us, which is four times the 6.9 us that an
unstaggered shift of the same chains would take. The unload of one pattern
overlaps the load of the next.

Hold in shift is met across group boundaries without exceptions. The four
group clocks leave the same root through separate gates, and clock tree
synthesis balances them as one clock, so a functional path from one group into
another sees only the skew between the branches at capture.

Why the groups are staggered
----------------------------

Shift toggles nearly every flop of a block that is mostly flops, and test
patterns have far less correlation from one cycle to the next than
functional data. Li Xiaowei, Han Yinhe, Hu Yu and Li Jia, *Digital
Integrated Circuit Test Optimization: Test Compression, Test Power
Optimization and Test Scheduling* (Science Press, in Chinese), Section 1.1
(introduction to test optimization methods), gives the reasons that test
power can exceed twice the functional power: power-saving features idle in
function are not used in test, node toggle rates are several times higher,
successive test vectors are nearly uncorrelated, and parallel testing adds
up the power of many blocks. It notes that the peak power causes IR drop and
noise. Nicolici and Al-Hashimi, *Power Conscious Test Synthesis and
Scheduling for BIST RTL Data Paths*, section "Motivation", makes the same
point for scan, where the shifted states have no correlation, and section
"Power dissipation classification" separates shifting power from test
application power.

Dividing the flops into groups that shift in turn cuts the number that
switch at one edge by the number of groups. The same book treats this in
Chapter 5 (dynamic test power optimization), Sections 5.4.2 (grouped
connection of scan cells) and 5.4.3 (scan chain partitioning and ordering),
and Li Rui, *The Research on Low Power Built-in Self-test Design*
(doctoral dissertation, Southeast University), Section 5.3 (low-power scan
test) divides the shift and capture operations. We group by location, so
that each quarter of the die draws its shift current at its own edge and the
grid under it sees one quarter of the switching.


MBIST
=====

``ldq_mbist`` runs March C- on every selected macro: up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0), with solid words and the
full mask. A read and a write of one address share a cycle, since the macro
returns the old word, and the read is compared in the next cycle. Each
element takes one cycle per address, so a macro of *N* words takes 6\ *N*
cycles: 768 for a table copy and 192 for a payload macro.

All twelve macros at once would run every macro at its full rate, where in
function they are not all busy together. We split them into three sessions:

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Session
     - Macros
     - Macro power
     - Cycles
   * - 0
     - table copies 0 to 3
     - 10 mW
     - 768
   * - 1
     - payload macros 0 to 3
     - 6 mW
     - 192
   * - 2
     - payload macros 4 to 7
     - 6 mW
     - 192

No session draws more than 10 mW of macro power, against 22 mW for all twelve,
and the whole run takes 1,152 cycles plus a few cycles between sessions. The
dissertation by Li Rui (Abstract) attributes the higher power of BIST over
function to low correlation between patterns and to concurrent testing of many
blocks, and it schedules its test sessions so that none exceeds the power
constraint. Nicolici and Al-Hashimi, section "Power conscious exploration"
(test scheduling), shows the same trade between test time and the power of
each session.


Floorplan
=========

The outline is a 2:1 rectangle with the long edges north and south, at 50%
starting utilization. It was fixed at RTL freeze at 211.68 x 105.84 um
(22,404 um² of die), and the flow now takes it from its settings.

Our first estimate is 8,300 um² of cells after repair. The macros take
4 x 8.36 x 33.6 + 8 x 6.08 x 16.8 = 1,124 + 817 = 1,941 um². At 50%
utilization of cells and macros together the core needs
(8,300 + 1,941) / 0.5 = 20,482 um², which at 2:1 is 202.4 x 101.2 um. Rounded
to whole rows (0.27 um) and sites (0.054 um) this is 202.5 x 101.25 um, 375
rows of 3,750 sites. The synthesized netlist came out larger than this
estimate. Until freeze the floorplan derived the die from the netlist's area
at 50%, which gave the fixed 211.68 x 105.84 um.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Band
     - Contents
   * - north
     - the four table copies under the north edge, one above each dispatch
       slot's steering logic, with the dispatch and flush input registers
       between them and the pins
   * - middle
     - the four payload macro pairs spread across the width, the two macros
       of a pair facing each other, with the bank's keys, write muxes and
       requeue select in the channel between them
   * - south
     - the fast picker in the middle, the tracker beside it, the issue and
       L1D registers along the south edge
   * - west strip
     - register port, MBIST engine, clock muxes, phase ring and reset
       synchronizers, beside their pins

The table copies are placed unmirrored. In each payload pair the west macro
is mirrored about the vertical axis, so that both pin edges face the channel.
Every macro has a 1 um placement halo.

.. list-table::
   :header-rows: 1
   :widths: 15 25 15 45

   * - Edge
     - Ports
     - Pins
     - Layer
   * - north
     - dispatch, ``disp_ready``, flush
     - 368
     - M5, spread over the edge, 0.548 um apart
   * - south
     - issue, results, events, ``l1d_bank_busy``
     - 319
     - M5, spread over the edge, 0.632 um apart
   * - west
     - clocks, resets, register port, test
     - 116
     - M4, spread over the edge, 0.826 um apart
   * - east
     - none
     - 0
     -

Cells use M1, and signals route on M2 to M7. M8 and M9 carry power only.


Power grid and bumps
====================

The grid runs from the M1 rails under the standard cells to M5 straps,
which also cross the macros and meet their M4 power pins, and from M5 up to
M8 and M9. Bumps sit on a 50 um array over the block, with VDD and VSS in a
checkerboard. A straight strap under a VDD bump also passes under VSS bumps,
so M8 and M9 carry narrow VDD and VSS straps interleaved at a pitch of a few
microns, and each bump lands on the straps of its own net under its pad. On
the 211.68 x 105.84 um die the array gives eight bumps, four of each net.

IR drop is analysed with each bump as a set of feed points on the straps of
its net under its pad, and not with the whole top layer as a source. The
specification allows 3% per rail at 1.25 times the greater of full-load and
shift power. Drop scales with current, so we hold it to 3% / 1.25 = 2.4% at
the measured power, which is 15.1 mV at the 0.63 V slow corner. Full-load
power comes from the testbench's sustained workload with all three issue ports
busy, plus the fixed macro power. Shift power comes from our shift simulation
of the final netlist with random fill and all macros deselected. Clock gating
of idle picker entries and slow-queue banks is the main lever on the full-load
figure.

In a hierarchy the IR-drop limit is shared out between the levels, because
their drops add. The grid, bumps and package of the chip add their drop to
that of the block, so we hold the block to 2% per rail at 1.25 times the
greater power and leave 1% to the chip. The sign-off limit stays the
specification's 3% (2.4% at the measured power).


Timing budgets
==============

Every port is registered at the boundary, so a port budget is spent only on
the wire and buffers between the pin and its port register. The logic time
left on each port path is the period less the external delay and the setup
uncertainty of 35 ps. Flop setup (or clock-to-output on outputs) and the
clock insertion delay of the port register come out of what is left.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16

   * - Port
     - Period (ps)
     - External (ps)
     - Left (ps)
     - After 35 ps
   * - ``l1d_*`` in
     - 1,250
     - 812
     - 438
     - 403
   * - ``iss_*`` out
     - 1,250
     - 812
     - 438
     - 403
   * - ``disp_*`` in, ``disp_ready`` out
     - 1,250
     - 560
     - 690
     - 655
   * - ``flush_*`` in
     - 1,250
     - 500
     - 750
     - 715
   * - ``reg_*`` in and out
     - 5,000
     - 2,000
     - 3,000
     - 2,965
   * - scan and test pins
     - 10,000
     - 4,000
     - 6,000
     - 5,965

The south edge is the tight one. On ``iss_*`` the 403 ps must cover the
clock insertion delay to the issue registers, their clock-to-output and the
wire to the pin, which is why the issue and L1D registers line the south
edge and the picker that feeds them sits right behind them. The inputs have
a minimum external delay of 0, so their hold check at the port registers
carries the full insertion delay plus the 8 ps hold uncertainty, and the
flow adds hold buffers on those inputs.

Inside the block every register-to-register path has the full period less
uncertainty, 1,215 ps. The two architectural paths, picker select and event
compare, must fit in one cycle, since the select rate and the wakeup bound
do not allow another stage. SLVT cells, limited to 32% of the cells, are
kept for these two paths.


Flush reach
===========

The flush is registered in cycle *F* and applied in *F* + 1 to every place a
load can be: the skid register, D1, D2, D3, picker entries, slow-queue keys
and the keys on their way in (result stage and move register), the requeue
select stage and requeue register, the issue registers and every tracker
stage. The range is fixed when the flush is registered. It covers the named
load, all younger loads of its thread in flight and the group accepted in *F*.
Killed loads free their entries and their bank count at once.

In the apply cycle every load that moves between places is compared too, so
the place it goes to receives it invalid. This covers these transfers:

* requeue select into the select stage
* select stage into the requeue register
* requeue register into the picker
* D3 into the picker or the slow queue
* result stage into the move register
* move register into the slow queue

Clearing a place while letting its transfer go ahead would carry a killed
load on to the issue port (see Decisions from the protocol models, case C2).

The picker select is the exception. It works from the valid bits at the
start of the cycle and the flush does not gate it, so a load picked from the
picker in the apply cycle goes to the issue port but enters the tracker
invalid.

Two loads of the flushed range can therefore still reach the issue port. A
load picked in *F* is in the issue register in *F* + 1 and is killed in the
tracker. A load picked in *F* + 1 reaches the issue port in *F* + 2,
untracked. From *F* + 2 on no covered load is in the picker, the requeue
path or D3, so none is picked and none reaches the issue port from *F* + 3
on. The load pipe drops the two early ones by ROB index, as it does for its
own loads.


Decisions from the protocol models
==================================

We checked the replay protocol with two Murphi models under rumur. The
message model treats every step as one message or action in any order,
and the pipeline model steps the same protocol cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 56 24

   * - Model
     - Size
     - Deadlock check
   * - ``replay_messages``
     - three loads (two of thread 0, one of thread 1), two banks of one
       entry, two picker entries, two pipes, one fill id per thread
     - stuck states in a drain phase
   * - ``replay_pipeline``
     - three loads of one thread (symmetric), two banks of two entries, one
       picker entry, one pipe, a requeue register of one pair, the skid
       register and D3
     - stuttering states in a drain phase

Both models check these properties in every state:

* ownership, meaning that each load in flight is held in one place only and no
  dead copy exists anywhere
* the count per bank, which must equal the placed loads of that bank and
  stay within the bank size
* lost wakeups, meaning that each waiting key has a matching event still to
  come, checked without the timeout
* the flush rule, which in the pipeline model lets a killed load reach the
  issue port only in *F* + 1 and *F* + 2, untracked
* deadlock

The pipeline model also checks that every payload and key keeps the fields
of its load and that no macro word is lost, and the message model checks
that picker age is a strict order over the valid entries.

For deadlock the environment may enter a drain phase from any state. It
then sends no more dispatch, flushes, misses, conflicts or new busy periods,
but owed events and busy falls still come. Every drain path is finite, so a
state that cannot move on while loads are in flight is reported as a
deadlock. A plain liveness property was tried first. It was too slow, and it
passed a deliberately stuck model because a flush can empty every place.

``make model`` builds both models with two verifier threads and fails on an
error, a deadlock or a run past 300 s. It is not part of CI.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 14 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``replay_messages``
     - 1,394,320
     - 10,396,336
     - 76 s
     - no error
   * - ``replay_pipeline``
     - 2,581,016
     - 11,108,614
     - 202 s
     - no error

The whole run, with both model builds, took 5 min 30 s. The pipeline model
has the smaller margin against the 300 s limit. The ownership, count,
lost-wakeup and deadlock checks were each seen to fail once on a
deliberately broken model.

Counterexamples
---------------

All three came from the pipeline model before the fix, and each was shown
again on the final model with its fix reverted. The model has no D1 and D2
and returns the result in the issue cycle, so its cycles are shorter than
the design's.

**C1. Bank-free event in the last busy cycle.** Bank 0 goes busy, and load A,
uncertain on bank 0, is accepted. In the same cycle the L1D sends the
bank-free event for bank 0 while ``l1d_bank_busy[0]`` is still high at the
port. In the next cycle the event is compared with the keys, but A is still
in D3 and not yet a key. D3 writes A not ready, because the registered busy
is still 1, and no event is owed any more. Only the timeout releases A. This
was found at 18,895 states. The rule is now part of the interface. A
bank-free event for bank *b* comes only in a cycle in which
``l1d_bank_busy[b]`` is low at the port, and every busy period is followed by
one bank-free event for *b*. Comparing events with the D3 writes of the same
cycle would also have worked for an event in the last busy cycle, but not for
an earlier one.

**C2. Flush misses a load selected for requeue.** Load A, uncertain on a free
bank, is written by D3 ready at once, and a flush from A is at the port in
the same cycle (*F*). In the apply cycle the flush clears A's key, but the requeue
select picks A from the ready bits at the start of the cycle and the select
stage receives a valid A. A would reach the picker at *F* + 3 and the issue
port at *F* + 5. This was found at 124,286 states, and leaving only the move
register uncompared fails the same way (362,355 states). The rule is that in
the apply cycle every load that moves between places is compared too, so the
place it goes to receives it invalid (see Flush reach).

**C3. Requeue select overruns the requeue register.** With one picker entry,
loads A and B are uncertain on bank 0 and C is confident on bank 1. C fills
the picker. The register takes A while the select picks B, because the
register was empty at the start of the cycle. In the next cycle C is picked,
but its entry is free only a cycle later, so the register keeps A and B's
word leaves the macro with nowhere to go. This was found at 281,009 states.
The rule is that a pair may be selected only if the requeue register, after
this cycle's writes into the picker, together with the pair in the select
stage, leaves room for one more pair (see Requeue).

Decisions taken in the models
-----------------------------

* Bank-free events follow the C1 rule. A fill event comes in the cycle of
  its miss result or later, and a miss on a fill whose event is still owed
  names that fill again.
* The flush range is fixed when the flush is sampled, and follows the C2
  rule. Loads that retire between sampling and apply are simply gone.
* The requeue select follows the C3 room rule.
* A picker or slow-queue entry is free for a write when it is not valid at
  the start of the cycle, which includes entries freed by a pick, a requeue
  select or a flush in the cycle before.
* The count per bank is checked as the count at the start of the cycle plus
  the D3 placements of the cycle. Retirements and kills of the cycle are
  ignored, which is conservative.
* D3 places loads in slot order, and an unplaced load does not block later
  slots. Slot order only decides who gets a shared resource, so picker age is
  insertion order.
* The requeue register writes as many loads as there are free picker
  entries, oldest pair first, in bank order within a pair and ahead of D3. A
  partly written pair stays in the register.
* The requeue select takes the lowest ready entry of each bank and up to one
  pair a cycle, and clears the key on selection. The macro is read in the
  select cycle. The block starts each bank's select above the entry taken
  last (see Requeue). The pipeline model with that select
  (``make model_rotating``) also found no error, in 9,124,186 states and
  486 s, which is past the five-minute limit, so ``make model`` keeps the
  lowest-first select. The message model chooses any ready entry and so
  covers both orders.
* An event matched while the key is in the result or move register sets a
  ready bit that travels with the key. A BANK key is also ready at write if
  the registered busy of its bank is low. D3 writes are not compared with the
  event of the same cycle.
* A move always finds a free entry in its storage bank. The model asserts
  this, and the count per bank guarantees it.
* Results for tracker stages killed by a flush are ignored.
* The picker select uses the valid bits from the start of the cycle, so a
  load killed in the apply cycle can still be picked and reaches the issue
  port untracked in *F* + 2.

What the models leave out
-------------------------

The message model leaves out these parts:

* timing, with the flush applied at once to every place it reaches, so the
  *F* + 3 rule, bypasses and stalls are left to the pipeline model
* D1, D2, the skid register, the trainer and table, the registers and MBIST
* the timeout counter, replaced by a free choice to make a waiting entry
  ready
* any data beyond the load identity, because a generation bit per load took
  11.2 million states and 24 minutes against 0.7 million without it, and the
  ownership check catches stale copies instead
* the design's sizes, with the requeue register as one place per bank and
  one event per step

The pipeline model leaves out these parts:

* the second thread, so thread matching of fills and flushes of the other
  thread are covered only by the message model
* D1, D2 and the table read, with steering chosen by the environment at the
  port
* the result latency, with the result in the issue cycle and one tracker
  line
* more than one pipe or picker entry, so the age matrix, one load per bank
  per cycle and same-cycle moves to different banks are not exercised
* a second requeue pair
* busy periods of bank 1
* more than one L1D event a cycle, or more than one of event, busy change
  and flush a cycle
* the timeout, with the lost-wakeup check standing in for it
* the trainer, table, registers, reset and MBIST
