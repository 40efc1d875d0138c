=====================
fennel-ldq interface
=====================

fennel-ldq takes up to four loads a cycle from rename, holds them, and issues
up to three a cycle to the three load pipes, one load per pipe. The L1D
answers each issued load four cycles later with a hit, a miss or a bank
conflict. A hit retires the load. A miss or a conflict sends the load back
into the block, where it waits for a fill or bank-free event from the L1D and
is then issued again. A flush kills the loads of one thread from a given ROB
index on. A request/acknowledge register port carries thresholds, counters and
memory BIST control.

This note gives everything that can be seen at the ports and registers.
Internal structure belongs to the specification and is only mentioned here
where it explains an outcome.


Conventions
===========

Cycle *N* of a clock is the period that ends with its rising edge *N*. An
input is "in cycle *N*" when it is sampled at the end of that cycle. An
output is "in cycle *N*" when it is driven during that cycle, from a flop
loaded at the edge that starts it. Every input is captured in a flop at the
block boundary and every output comes straight from a flop.

Vector ports carry one element per dispatch slot, load pipe or event. Element
*k* of width *W* sits at bits ``[W*k+W-1 : W*k]``. For example, the micro-op of
dispatch slot 2 is ``disp_uop[191:128]`` and the bank of pipe 1 is
``iss_bank[3:2]``.

Fields of an element whose valid bit is 0 carry no meaning. The block ignores
them on inputs and may drive any value on outputs.


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Name
     - Value
     - Meaning
   * - ``FAST_ENTRIES``
     - 24
     - fast-picker entries, legal from 24 to 40, read back in register ID
   * - ``DISPATCH_WIDTH``
     - 4
     - dispatch slots
   * - ``LOAD_PIPES``
     - 3
     - load pipes, one load each per cycle
   * - ``RESULT_LATENCY``
     - 4
     - cycles from issue to result on the same pipe
   * - ``SLOW_BANKS``
     - 4
     - slow-queue banks, one per L1D bank
   * - ``SLOW_BANK_ENTRIES``
     - 32
     - slow-queue entries per bank

Only ``FAST_ENTRIES`` is a module parameter. The others are fixed.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 800 MHz (1.25 ns)
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz (5 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - ``reg_clk``
     - register port reset, active low

Dispatch and flush (north edge)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``disp_valid``
     - in
     - 4
     - ``clk``
     - bit *k* is 1 when slot *k* carries a load
   * - ``disp_thread``
     - in
     - 1
     - ``clk``
     - thread of every load in the group
   * - ``disp_lq_id``
     - in
     - 4 x 7
     - ``clk``
     - load-queue index of each slot
   * - ``disp_rob_id``
     - in
     - 4 x 8
     - ``clk``
     - ROB index of each slot, bit 7 is the wrap bit
   * - ``disp_pc_hash``
     - in
     - 4 x 9
     - ``clk``
     - table index bits taken from the load's PC
   * - ``disp_uop``
     - in
     - 4 x 64
     - ``clk``
     - micro-op fields, passed to the load pipe unchanged
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - the block accepts a group in this cycle
   * - ``flush_valid``
     - in
     - 1
     - ``clk``
     - flush request
   * - ``flush_thread``
     - in
     - 1
     - ``clk``
     - thread to flush
   * - ``flush_rob_id``
     - in
     - 8
     - ``clk``
     - oldest ROB index killed

Issue, results and events (south edge)
--------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``iss_valid``
     - out
     - 3
     - ``clk``
     - bit *k* is 1 when pipe *k* carries a load
   * - ``iss_thread``
     - out
     - 3 x 1
     - ``clk``
     - thread of the load on each pipe
   * - ``iss_lq_id``
     - out
     - 3 x 7
     - ``clk``
     - load-queue index
   * - ``iss_rob_id``
     - out
     - 3 x 8
     - ``clk``
     - ROB index
   * - ``iss_uop``
     - out
     - 3 x 64
     - ``clk``
     - micro-op fields as dispatched
   * - ``iss_bank``
     - out
     - 3 x 2
     - ``clk``
     - predicted L1D bank
   * - ``l1d_res_valid``
     - in
     - 3
     - ``clk``
     - bit *k* is 1 when pipe *k* carries a result
   * - ``l1d_res_status``
     - in
     - 3 x 2
     - ``clk``
     - hit, miss or bank conflict (see Encodings)
   * - ``l1d_res_lq_id``
     - in
     - 3 x 7
     - ``clk``
     - load-queue index of the load the result belongs to
   * - ``l1d_res_fill_id``
     - in
     - 3 x 4
     - ``clk``
     - fill buffer of a miss, per thread
   * - ``l1d_res_bank``
     - in
     - 3 x 2
     - ``clk``
     - L1D bank the load used, on every status
   * - ``l1d_evt_valid``
     - in
     - 2
     - ``clk``
     - bit *j* is 1 when event *j* is valid
   * - ``l1d_evt_kind``
     - in
     - 2 x 1
     - ``clk``
     - fill or bank-free
   * - ``l1d_evt_thread``
     - in
     - 2 x 1
     - ``clk``
     - thread of a fill event
   * - ``l1d_evt_fill_id``
     - in
     - 2 x 4
     - ``clk``
     - fill buffer that finished
   * - ``l1d_evt_bank``
     - in
     - 2 x 2
     - ``clk``
     - bank that became free
   * - ``l1d_bank_busy``
     - in
     - 4
     - ``clk``
     - level, bit *b* is 1 while bank *b* is busy with a fill

Register port and test (west edge)
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request, four-phase
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge, four-phase
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, 100 MHz (10 ns), asynchronous to both other clocks
   * - ``test_mode``
     - in
     - 1
     - static
     - scan test, replaces both core clocks by ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 1 to shift, 0 to capture
   * - ``scan_phase_clear``
     - in
     - 1
     - ``scan_clk``
     - sets the shift phase ring to state 0
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - bit *c* feeds scan chain *c*
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - bit *c* is the end of scan chain *c*, tied to 0 in the RTL
   * - ``mbist_mode``
     - in
     - 1
     - static
     - the BIST engine owns the twelve memories

``test_mode`` and ``mbist_mode`` are static. They change only under the rule
in Modes. ``scan_en`` must be 0 whenever ``test_mode`` is 0.


Encodings
=========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Field
     - Value
     - Meaning
   * - ``l1d_res_status``
     - 0
     - hit
   * -
     - 1
     - miss, ``l1d_res_fill_id`` names the fill
   * -
     - 2
     - bank conflict, ``l1d_res_bank`` names the bank
   * -
     - 3
     - reserved, never sent, treated as a hit
   * - ``l1d_evt_kind``
     - 0
     - fill, matched on ``l1d_evt_thread`` and ``l1d_evt_fill_id``
   * -
     - 1
     - bank-free, matched on ``l1d_evt_bank`` alone
   * - thread
     - 0, 1
     - hardware thread

A ROB index is eight bits, bit 7 being the wrap bit and bits 6:0 the index.
ROB index *r* is at or after flush index *f* of the same thread when::

    (r[7] == f[7]) ? (r[6:0] >= f[6:0]) : (r[6:0] < f[6:0])

The loads of one thread in flight, and any flush index for that thread, must
span fewer than 128 ROB entries for this comparison to be exact. Load-queue
indices are per thread. Within a thread, a load-queue index is unique among
the loads in flight, where a load is in flight from its acceptance until the
cycle of its hit result, or until the flush that kills it, and the index may
be given to a new load from that cycle on.


Dispatch
========

A group transfers at the end of any cycle in which ``disp_ready`` is 1 and at
least one ``disp_valid`` bit is 1. Any subset of slots may be valid. Slot 0 is
the oldest in program order, and all loads of a group belong to the thread on
``disp_thread``. The block places no rule on the order of threads between
groups.

``disp_ready`` comes from a flop and does not depend on ``disp_valid`` in the
same cycle. While it is 0 the core may change or withdraw the group freely,
because nothing is taken. ``disp_ready`` is 0 during core reset and during the
table clear that follows it, always in mbist mode, and whenever the block
cannot take another group. The block does not drop an accepted load, and it
does not issue a load that it did not accept.

Without contention a confident load reaches the issue port 5 cycles after
the cycle in which it is accepted. An uncertain load is written into the
slow queue 3 cycles after acceptance and, with its bank free, reaches the
issue port 8 cycles after acceptance. A stall delays both.


Issue and results
=================

A load is issued when it appears at the issue port with its ``iss_valid``
bit set. At most one load per pipe issues in a cycle, and the valid pipes of
one cycle always carry different ``iss_bank`` values. The assignment of
issued loads to pipes is free, and the testbench must not rely on it.
``iss_bank`` is the bank predicted by the confidence table. A load whose
bank is busy (see Events) is not picked.

The issue rate must reach 3 loads a cycle. The testbench measures at least
2,970 issued loads in 1,000 cycles (the specification's limit) at
``FAST_ENTRIES`` of 24, 32 and 40, with the table already trained, loads
spread evenly over the four banks, every result a hit in the predicted bank,
no bank busy, and a full group offered whenever ``disp_ready`` is 1. It
reports the figure as ``FIGURE issue_per_kcycle N``.

A load issued on pipe *k* in cycle *I* gets its result on pipe *k* in cycle
*I* + 4, with ``l1d_res_lq_id`` equal to the load's ``iss_lq_id``. The L1D
side must send exactly one result for every issued load, except for covered
loads whose result is due in cycle *F* of the flush or later (see Flush),
for which it may send a result or none.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Result
     - Outcome
   * - hit
     - The load retires and leaves the block. The table trains up.
   * - miss
     - The load waits in the slow queue for the fill event of
       (its thread, ``l1d_res_fill_id``). The table trains down.
   * - bank conflict
     - The load waits in the slow queue for the bank-free event of
       ``l1d_res_bank``, and is ready at once if that bank is not busy when
       it is written. The bank count of the table is updated.

A tracked load is an issued load that no flush covers. A result whose
``l1d_res_lq_id`` differs from that of the tracked load is
still applied to the tracked load, and sets ``STATUS.tag_error``. A result on
a pipe that has no tracked load in that cycle is ignored. If the result of a
tracked load is missing, the load retires as if it had hit, without
training, and ``STATUS.tag_error`` is set.

A load that is issued again keeps the ``iss_lq_id``, ``iss_rob_id``,
``iss_uop``, ``iss_thread`` and ``iss_bank`` that it had on its first issue.


Events and wakeup
=================

The L1D sends up to two events a cycle. A fill event wakes every waiting
load of that thread keyed on that fill buffer. A bank-free event wakes every
waiting load keyed on that bank, of either thread. An event wakes a load
whose miss or conflict result arrived in the same cycle as the event or
earlier. An event that comes before the load's result does not wake it.
An uncertain load placed in the slow queue from dispatch is woken only by
events in the cycle of its write or later, and is ready at once if its bank
is not busy at the write.

The L1D side must obey two rules, which the testbench models:

* the fill event named by a miss result is sent in the same cycle as that
  result or later
* a bank-free event for bank *b* is sent only in a cycle in which
  ``l1d_bank_busy[b]`` is 0 at the port, and every busy period of bank *b* is
  followed by one bank-free event for *b*

Extra events that keep these rules are harmless. A woken load that misses
again simply waits again. A bank-free event sent while its bank is still
busy can miss an uncertain load that dispatch is writing into the slow queue,
and that load then waits for the timeout.

``l1d_bank_busy`` is registered at the port. Its value in cycle *c* decides
which loads may be picked in cycle *c* + 1, so a load can still appear at
the issue port for bank *b* in the cycle after ``l1d_bank_busy[b]`` rises.
The L1D answers such a load with a bank conflict. The same registered value
decides whether a bank-keyed load is ready at once when it is written.

Without contention, a waiting load reaches the issue port 6 cycles after the
event that wakes it. The bound is 7 cycles (the specification's limit) and
the testbench reports the figure as ``FIGURE wakeup_cycles N``. Here "without
contention" means that no other load is ready in the slow queue, the fast
picker has a free entry and no older eligible load of the same bank, and the
load's bank is not busy. A load counts as waiting when the event comes 2 or
more cycles after its result. For an event in the cycle of the result or the
cycle after, the load reaches the issue port no later than 9 cycles after
its result, under the same conditions.


Timeout
=======

A load in the slow queue whose event never comes is made ready by a timeout. A
global tick occurs every ``TIMEOUT.period`` cycles. Each waiting entry counts
ticks and is made ready at its third tick. It therefore becomes ready between
2T and 3T cycles after it was written, where T is the period. For the
testbench, a load that missed and gets no matching event reaches the issue
port between 2T and 3T + 9 cycles after its result, without contention. A
period of 0 stops the ticks, and loads then wait for their events alone. Every
entry made ready by a tick is counted in ``CNT_TIMEOUT``.


Flush
=====

A flush in cycle *F* covers every load of ``flush_thread`` whose ROB index is
at or after ``flush_rob_id`` and that was accepted at the dispatch port in
cycle *F* or earlier, unless its hit result came before cycle *F*. A group
accepted in cycle *F* + 1 or later is not covered, and the core may therefore
reuse the flushed ROB indices from that cycle on. A flush does not affect the
other thread.

The block kills every covered load in cycle *F* + 1, wherever it is, and its
space is free from the next cycle. Covered loads can still appear at the
issue port in cycles *F* + 1 and *F* + 2, and the load pipe drops them by
ROB index. No covered load appears at the issue port from cycle *F* + 3 on.
A result that arrives in cycle *F* or later for a covered load is ignored
and does not train the table. This includes the result of a covered load
issued in *F* + 1 or *F* + 2. A flush may come in every cycle.
``CNT_FLUSHED`` counts each killed load once.


Steering and training
=====================

The confidence table has one 8-bit field for each thread and PC hash. The
row is ``{thread, pc_hash[8:3]}`` and the field within the row is
``pc_hash[2:0]``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Name
     - Meaning
   * - 7:5
     - hit count
     - 0 to 7, saturating
   * - 4:2
     - bank count
     - 0 to 7, saturating
   * - 1:0
     - bank
     - predicted L1D bank, driven on ``iss_bank``

A load is confident when its hit count is at least ``THRESH.hit`` and its bank
count is at least ``THRESH.bank``. ``CTRL.force_fast`` makes all loads
confident and ``CTRL.force_slow`` makes all loads uncertain. When both are
set, ``force_slow`` wins. A confident load goes to the fast picker. An
uncertain load goes to the slow queue keyed on its predicted bank, ready at
once if that bank is not busy, and is requeued from there.

Every result of a tracked load that no flush covers trains the table. The
new field is computed from the field that the load read at dispatch and
carries unchanged through every reissue.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Result
     - Hit count
     - Bank and bank count
   * - hit
     - plus 1
     - same bank: count plus 1, other bank: bank = ``l1d_res_bank``, count 0
   * - miss
     - 0
     - same bank: count plus 1, other bank: bank = ``l1d_res_bank``, count 0
   * - bank conflict
     - unchanged
     - same bank: count minus 1, other bank: bank = ``l1d_res_bank``, count 0

"Same bank" means that ``l1d_res_bank`` equals the predicted bank. Counts
saturate at 0 and 7. The training queue holds 8 requests, takes up to three
a cycle and writes one a cycle. A request that finds the queue full is
dropped and counted in ``CNT_TRAIN_DROP``. With the training queue empty,
loads accepted 4 or more cycles after a result read the field that it
trained, and earlier ones the old value.

After a core reset the table is cleared to 0 in every field, one row a cycle
for 128 cycles, with ``disp_ready`` held at 0. ``STATUS.init_done`` is set
when the clear ends. A cleared field predicts bank 0 with both counts at 0.


Registers
=========

Addresses are word addresses on ``reg_addr``. Reads of unmapped addresses
return 0 and writes to them are ignored. Fields not listed read 0 and
ignore writes. Writes to read-only registers are ignored. Every access is
acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 16 42

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4C44_0000 + ``FAST_ENTRIES``
     - [31:16] 0x4C44, [15:0] ``FAST_ENTRIES`` (0x4C44_0018 at 24)
   * - 0x01
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] force_slow, [1] force_fast
   * - 0x02
     - ``THRESH``
     - RW
     - 0x0000_0204
     - [2:0] hit, [10:8] bank
   * - 0x03
     - ``TIMEOUT``
     - RW
     - 0x0000_0400
     - [15:0] period in ``clk`` cycles, 0 stops the timeout
   * - 0x04
     - ``STATUS``
     - RO, W1C
     - 0x0000_0000
     - [0] init_done (RO), [1] tag_error (W1C), [2] mbist_mode (RO)
   * - 0x08
     - ``CNT_DISPATCHED``
     - RW, clear
     - 0
     - loads accepted at the dispatch port
   * - 0x09
     - ``CNT_ISSUED``
     - RW, clear
     - 0
     - loads at the issue port, reissues and covered loads included
   * - 0x0A
     - ``CNT_MOVED``
     - RW, clear
     - 0
     - miss and conflict results moved to the slow queue, counted when the
       result arrives, also if a later flush kills the load
   * - 0x0B
     - ``CNT_REQUEUED``
     - RW, clear
     - 0
     - loads written from the slow queue into the fast picker
   * - 0x0C
     - ``CNT_TIMEOUT``
     - RW, clear
     - 0
     - slow-queue entries made ready by a tick
   * - 0x0D
     - ``CNT_TRAIN_DROP``
     - RW, clear
     - 0
     - training requests dropped
   * - 0x0E
     - ``CNT_FLUSHED``
     - RW, clear
     - 0
     - loads killed by a flush
   * - 0x10
     - ``MBIST_CTRL``
     - RW
     - 0x0000_0000
     - [11:0] macro select, [31] start (reads 0)
   * - 0x11
     - ``MBIST_STATUS``
     - RO
     - 0x0000_0000
     - [11:0] fail per macro, [16] done, [17] busy

``STATUS.mbist_mode`` shows the ``mbist_mode`` pin. ``STATUS.tag_error`` is
sticky and is cleared by writing 1 to bit 1.

The counters are 32 bits wide, count in the core clock and wrap. A write of
any value to a counter clears it. The counters are meant to be read while
the block is idle. A read in traffic may leave out the events of the 5
cycles before it is performed.

Macro select bits 0 to 3 are the table copies of dispatch slots 0 to 3. Bits
4 to 11 are payload macros 0 to 7, where macros 2\ *b* and 2\ *b* + 1 hold
the low and high halves of slow-queue bank *b*. The MBIST registers are
described under MBIST.


Register handshake
==================

An access is a four-phase handshake on ``reg_clk``:

1. The master drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, and keeps all four stable until ``reg_ack`` is 1.
2. The block performs the access in the core clock and raises ``reg_ack``.
   After a read, ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The master raises ``reg_req`` for the next
   access only after it has seen ``reg_ack`` at 0.

Outside reset, and while ``clk`` runs at least as fast as ``reg_clk``,
``reg_ack`` rises within 12 ``reg_clk`` cycles after ``reg_req`` rises and
falls within 12 ``reg_clk`` cycles after ``reg_req`` falls. The testbench treats a longer wait as an error. A write takes effect
in the core before ``reg_ack`` rises. ``reg_rdata`` carries no meaning after
a write.


Resets
======

Each reset is active low and passes through two flops of the destination
clock. Both its assertion and its release therefore act on the logic
synchronously. The clocks must run while a reset is held. A reset must be held
low for at least 4 cycles of its clock. Outputs reach their reset values
within 3 cycles of their clock after the reset pin falls.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - What it does alone
   * - ``rst_n``
     - Empties every queue and pipeline stage, returns every core register
       and counter to its reset value, stops the MBIST engine and clears
       ``MBIST_STATUS``. ``iss_valid`` is 0 and ``disp_ready`` is 0 while it
       is held and during the table clear after it. Results, events, flushes
       and ``l1d_bank_busy`` are ignored while it is held. A register access
       that the core has already performed completes with its normal
       acknowledge. A request that arrives during the core reset is
       performed after the reset ends, on the reset values, and
       acknowledged within 12 ``reg_clk`` cycles after ``rst_n`` rises.
   * - ``reg_rst_n``
     - Abandons the access in progress and holds ``reg_ack`` at 0. Core
       registers and counters keep their values. A write that was in
       progress may or may not have been performed, and reads have no side
       effects. The block ignores ``reg_req`` while the reset is held.

The block issues nothing after a core reset until it has accepted new loads,
and any result or event for a load from before the reset is ignored. The
first access may start in the first ``reg_clk`` cycle after either reset
rises, and a dispatch group is accepted as soon as ``disp_ready`` rises.
``disp_ready`` rises no earlier than 128 and no later than 136 ``clk``
cycles after ``rst_n`` rises in func mode.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``mbist_mode``
     - Behaviour
   * - func
     - 0
     - 0
     - 0
     - normal operation on ``clk`` and ``reg_clk``
   * - shift
     - 1
     - 0 or 1
     - 0
     - every flop runs on ``scan_clk``, chains shift or capture
   * - mbist
     - 0
     - 0
     - 1
     - the BIST engine owns the macros, dispatch is closed

``test_mode`` and ``mbist_mode`` change only while ``rst_n`` and
``reg_rst_n`` are both 0, and never both 1. The resets must have been low for
at least 4 cycles of each clock before the change and stay low for at least
4 cycles of each clock of the new mode after it (``scan_clk`` in shift). The
testbench asserts this rule.

In test mode both core clock roots carry ``scan_clk``, every synchronous
reset of the block follows the ``rst_n`` pin directly, and ``reg_rst_n`` is
ignored. The tester holds ``rst_n`` at 1 for capture unless it tests reset.
Every macro is deselected in test mode. ``scan_clk`` may run or stop in func
and mbist modes.


Scan
====

The netlist has 16 scan chains in four groups. Chains 4\ *g* to
4\ *g* + 3 belong to group *g*. Each chain lies wholly inside one group, the
groups are placed by location, and all 16 chains have the same length. The
chains are stitched by the flow, so in the RTL ``scan_in`` is unused and
``scan_out`` is 0.

A four-state ring on ``scan_clk`` sets which group shifts. The state during a
``scan_clk`` cycle is 0 if ``scan_phase_clear`` was 1 at the edge that
started the cycle, and otherwise the previous state plus 1, modulo 4. The
state is unknown until ``scan_phase_clear`` has been 1 at one edge. With
``test_mode`` at 1, group *g* is clocked at a rising edge of ``scan_clk``
when ``scan_en`` is 0 at that edge, or when the ring was in state *g* during
the cycle that the edge ends. With ``scan_en`` at 0 every group is clocked,
so capture happens on one edge for the whole block. The block's own clock
enables play no part in test mode. While ``scan_en`` is 1 they are forced
off, so a group takes only the edges of its phase, and at an edge with
``scan_en`` at 0 every group is clocked whatever they are. The macros are
not clocked in test mode.

If ``scan_phase_clear`` is 1 at edge *n* and 0 afterwards, group *g* shifts at
edges *n* + 1 + *g* + 4\ *j*, for *j* = 0, 1, 2 and so on. Bit *j* of the load
for chain *c* (group *g* = *c* / 4, rounded down) must be on ``scan_in[c]`` at
edge *n* + 1 + *g* + 4\ *j*, and ``scan_out[c]`` changes only just after the
edges of group *g*. Each group therefore shifts at 25 MHz, and the groups are
a quarter of the 40 ns group period apart. A load or unload of chains of
length *L* ends at edge *n* + 4\ *L*, which is 4\ *L* ``scan_clk`` cycles
after the clear. The tester pulses ``scan_phase_clear`` for one cycle before
each load, since the ring keeps turning during capture. Because the groups
shift on separate clocks, the tester sets the group phase at the boundary, and
nothing else about the internal clocks needs to be known.

``scan_en``, ``scan_phase_clear`` and ``scan_in`` are driven just after a
rising edge of ``scan_clk`` and sampled at the next one.


MBIST
=====

The BIST engine runs March C- on each selected macro with solid all-0 and
all-1 words and the full write mask:

    up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

An element with a read and a write does both on one address in one cycle,
since the macro returns the old word. The macros are tested in three sessions,
one after the other, and the selected macros of one session run in parallel.
Sessions with no selected macro are skipped.

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Session
     - Macros
     - Select bits
   * - 0
     - table copies 0 to 3
     - 3:0
   * - 1
     - payload macros 0 to 3
     - 7:4
   * - 2
     - payload macros 4 to 7
     - 11:8

To run it, the testbench enters mbist mode, writes ``MBIST_CTRL`` with the
select mask and bit 31 set, and polls ``MBIST_STATUS``. The write sets
``busy`` and clears ``done`` and every fail bit. When the last session ends,
``busy`` falls and ``done`` rises. Fail bit *m* is 1 when any read of macro
*m* returned a wrong word. With all twelve macros selected the run takes at
most 1,200 ``clk`` cycles. A start outside mbist mode, or while ``busy`` is
1, is ignored, and a write of ``MBIST_CTRL`` while ``busy`` is 1 is ignored
entirely. In mbist mode the table clear does not run, so ``init_done`` stays
0, and the table must be cleared by a core reset in func mode before use.


Ordering and conflicts
======================

Where two requests meet on one entry, key, bank, table row or register, the
outcome is as below. "Free" means that the block may choose and the
testbench must accept any choice.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - counter increment and clearing write, same cycle
     - The write wins. The counter reads 0 afterwards, and the increments of
       that cycle are lost.
   * - several increments of one counter, same cycle
     - All are added.
   * - counter read and increment, same cycle
     - The read returns the value before the increment.
   * - ``tag_error`` set and its W1C write, same cycle
     - The set wins and the bit stays 1.
   * - ``CTRL`` or ``THRESH`` write and loads being steered
     - A load accepted after ``reg_ack`` rose for the write uses the new
       value. A load accepted earlier is steered when it leaves dispatch,
       which a stall can delay past the write, so it may use either.
   * - ``TIMEOUT`` write and waiting entries
     - The tick counter restarts at the write with the new period. Entries
       keep their tick count, so a waiting entry is ready at most three new
       periods after the write.
   * - ``MBIST_CTRL`` start and a running engine
     - Ignored, see MBIST.
   * - training write and dispatch read of one table row, same cycle
     - The read returns the row as it was before the write.
   * - two training writes to one field
     - Applied in queue order. Each writes a value computed from the field of
       its load, and the later one overwrites the earlier one.
   * - training requests of one cycle and queue space
     - They enter in pipe order from a starting pipe that moves on by one
       every cycle (0, 1, 2, 0). Those that do not fit are dropped.
   * - table clear and training or dispatch
     - Cannot meet. No load exists during the clear and ``disp_ready`` is 0.
   * - two events matching one key, same cycle
     - The entry becomes ready once and is requeued once.
   * - event and tick making one entry ready, same cycle
     - Counted as woken by the event. ``CNT_TIMEOUT`` does not count it.
   * - event and the miss or conflict result of a load it matches, same cycle
     - The load is woken.
   * - event one or more cycles before the load's result
     - The load is not woken and waits for a later event or the timeout.
   * - event for an entry already ready
     - No effect.
   * - flush and result of one load
     - If the flush covers the load it wins. No move and no training follow,
       and the load is counted in ``CNT_FLUSHED``.
   * - flush and requeue of one load (select stage or requeue register)
     - The load is killed and never written into the picker. It is not
       counted in ``CNT_REQUEUED``.
   * - flush and tracker move of one load
     - The load is killed, and its slow-queue entry is never made or is freed
       at once.
   * - flush and pick of one picker entry in cycle *F* + 1
     - The load still appears at the issue port in *F* + 2 and is not
       tracked.
   * - flush and dispatch of one thread
     - A group accepted in cycle *F* is covered, one accepted in *F* + 1 is
       not.
   * - two flushes of one thread in consecutive cycles
     - Each applies separately. A load covered by both is killed and counted
       once.
   * - two uncertain loads of one group on one bank
     - Each bank takes one write a cycle, so they are placed in different
       cycles. The order is free.
   * - tracker move and dispatch insert on one bank write port
     - The move wins and the insert waits.
   * - two tracker moves on one bank
     - Cannot meet. The pipes of one cycle carry different banks.
   * - requeue and dispatch writes into the picker, same cycle
     - The requeued loads take free entries first, then the dispatched loads
       in slot order. Loads written together are aged in that order.
   * - pick and write of one picker entry
     - Cannot meet. An entry picked in one cycle can be written from the
       next.
   * - two eligible picker loads of one bank
     - Only the one written into the picker first is picked in that cycle.
       Picker age is insertion order, not program order, so a younger load
       can issue ahead of an older one.
   * - choice among ready slow-queue entries
     - Free, with a bound. Up to two entries of different banks are
       requeued a cycle, and at most 31 other loads of its bank are
       requeued ahead of a ready entry, counted from the cycle in which it
       becomes ready. A bank's requeued loads reach the issue port in the
       order of their requeue, so with ``CTRL.force_slow`` set, and no load
       of the bank in the requeue stages or the picker when the entry becomes
       ready, at most 31 other loads of the bank reach the issue port ahead
       of it.
   * - choice of pipe for a picked load
     - Free.
   * - ``l1d_bank_busy`` change and pick or write
     - The value in cycle *c* applies to picks and writes in *c* + 1.
   * - result with a wrong ``l1d_res_lq_id``
     - Applied to the tracked load. ``STATUS.tag_error`` is set.
   * - register access and core reset
     - See Resets. A performed access completes, a new one waits for the
       reset to end.
