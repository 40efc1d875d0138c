========================
fennel-ldq design review
========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it: area and pins against the floorplan,
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design itself. A second pass over the fixed plan checked the
slow queue, the trainer, the resets and scan. Each fault below has a failing
case that can be shown. Rows 1 to 11 come from the first pass and S1 to S5
from the second. Rows C1 to C3 were found later by the protocol models and R1
by the reference model. Rows P1 to P3 come from a review of the entry gate
enable of the picker, a change made after RTL freeze, against the requirements
and the changed part of the specification only. Rows T1 to T4 come from the
same kind of review of the second change after freeze, the tracker line of
five slots written in turn. Rows G1 to G7 come from the same kind of review
of release 1.2's change, the leaf gate force on ``scan_shift`` in place of
``test_mode``, against the first text of that change. Rows Q1 to Q7 come
from the same kind of review of release 1.3's change, the requeue select's
start index per bank, against the first text of that change. Testbench runs are named by
their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - With 20 picker entries free, ``disp_ready`` admits five groups. Two
       loads requeued meanwhile take two of the entries that the last group
       counted on, and its loads have nowhere to go while D3 cannot stall.
     - high
     - Space is claimed only at the D3 write, from the counts of that cycle,
       after the requeue writes. D3 holds until its loads are placed, and a
       one-group skid register catches the group that the registered
       ``disp_ready`` already admitted.
     - ``+test=miss_storm`` with requeue bursts into a full picker, every
       load checked by the scoreboard
   * - 2
     - Three misses in one cycle while D3 holds four uncertain loads ask for
       seven slow-queue writes through four bank ports.
     - high
     - Tracker moves win the bank port and D3 waits for the ports of its
       uncertain loads (see S2 for the complete fix).
     - ``+test=miss_storm`` with uncertain dispatch
   * - 3
     - At 24 picker entries, reserving entries from the steering decision to
       D3 leaves about 18 of them empty. Four valid loads then cover three
       banks only about two times in three, about 2.6 issues a cycle.
     - high
     - Entries are claimed at the write and a picked entry is free in the
       next cycle, which leaves at most about six of 24 entries empty.
     - ``+test=workload`` at 24, 32 and 40 entries, at least 2,970 issues
       per 1,000 cycles each
   * - 4
     - A slow-queue load selected for requeue in the flush cycle is no longer
       a key when the flush applies, enters the picker two cycles later and
       issues four cycles after the flush. Tracker moves after the flush have
       the same gap.
     - high
     - The flush is compared with the skid register, D1 to D3, picker
       entries, keys and keys on their way in, the requeue stages, the issue
       registers and every tracker stage.
     - ``+test=flush`` aimed at each of these places, and a case in the
       pipeline protocol model
   * - 5
     - A load moved after a bank conflict is keyed on a bank that no fill
       holds, or on a bank whose free event came before its result. No event
       matches and the load waits for the timeout.
     - medium
     - A bank key is ready at once when its bank is not busy at the write,
       and events are matched against keys from the result cycle on.
     - ``+test=conflict``, ``+test=wakeup`` against the 7-cycle bound,
       ``+test=timeout``
   * - 6
     - The core performs a read and raises its acknowledge, and ``rst_n``
       clears it one core cycle later. The register side may return cleared
       read data, and the core performs the read again after reset.
     - medium
     - The core side of the handshake is reset by ``reg_rst_n``
       synchronized into ``clk``. A core reset only delays a new access.
     - ``+test=resets``, core reset in mid-access and an access in the first
       cycle after each reset
   * - 7
     - Leaving scan test with only ``rst_n`` low starts a register access
       that nobody issued, because the register-side flops still hold the
       last shifted pattern.
     - medium
     - ``test_mode`` and ``mbist_mode`` change only while both resets are
       low. The interface states it and the testbench asserts it.
     - ``+test=modes`` (test-mode exit), ``+test=mbist``
   * - 8
     - ``scan_clk`` is not declared in func and mbist, so the phase ring is
       unclocked there and the constrained check fails in two modes.
     - medium
     - ``scan_clk`` is declared in every mode, asynchronous to the others,
       and the group test enables are ANDed with ``test_mode`` beside the
       gates, so case analysis removes the ring's paths.
     - ``signoff run --early`` in func, shift and mbist
   * - 9
     - The groups shift at 25 MHz, not at the 100 MHz scan clock, where
       offsets of 2.5 ns at full rate were expected.
     - none
     - No change. The tester clock pulses each group in turn, a quarter of
       the 40 ns group period apart, which is exact at every corner where a
       delay line would not be. Capture is on one edge. Shift takes four
       times as long as unstaggered shift, and the specification derives it.
     - scan shift simulation of every chain on the final netlist,
       ``signoff run --only slack`` for hold in shift at SS and FF
   * - 10
     - The platform Liberty charges about 4.4 mW a macro in clock-pin energy
       and leakage, and sign-off adds the fixed macro power on top, 75 mW
       where the requirements give 22 mW.
     - medium
     - The flow and sign-off read run-time Liberty copies without power
       groups. Macro clocks are gated off in test mode.
     - ``signoff run --only power``, macro power of 22 mW in the report
   * - 11
     - A straight M8 or M9 strap under a VDD bump passes under a VSS bump
       50 um further on, so straps cannot run under checkerboard bumps.
     - medium
     - M8 and M9 carry narrow VDD and VSS straps interleaved at a few microns,
       and each bump lands on the straps of its net under its pad.
     - IR drop run with bump feed points on both rails
       (``signoff run --only ir``)
   * - S1
     - The slow queue fills with waiting loads of one bank while more loads
       of that bank are in the picker and tracker. A miss then finds its bank
       full, so the load is lost or the tracker stalls, and a stalled tracker
       deadlocks against results that arrive at a fixed time.
     - high
     - Every load is stored in its predicted bank, and a count per bank covers
       it from D3 placement until it retires or is killed. D3 places a load
       only while the count of its bank stays at or below 32. Each load
       therefore has an entry reserved, and a move cannot fail.
     - ``+test=miss_storm`` with every load on one bank, ``+test=timeout``
   * - S2
     - Moves into the slow queue can need more write ports than exist when the
       moved loads and the uncertain loads in D3 land on the same bank.
     - high
     - Storage bank equals predicted bank, so the moves of one cycle go to
       different banks. D3 places loads one at a time over several cycles,
       lowest slot first, and a move wins the port of its bank.
     - ``+test=conflict`` with two loads of one group on one bank,
       ``+test=miss_storm``
   * - S3
     - The trainer has no old field to update, since the table has one
       read port per dispatch slot and none for training.
     - medium
     - Each load carries the 8-bit field it read at dispatch, and the
       payload word stores it in place of ROB index and thread, which the
       key holds. Training computes the new field from it.
     - ``+test=workload`` (issue rate needs the banks learned),
       ``+test=regs`` (steering against ``THRESH`` and ``CTRL``)
   * - S4
     - Resets asserted asynchronously reach flops in different cycles, and
       no ASAP7 scan flop has an asynchronous reset to absorb it.
     - medium
     - Each reset passes through two plain flops of each destination clock,
       so both assertion and release are synchronous. All other flops reset
       synchronously.
     - ``+test=resets`` in mid-traffic, four-state reset simulation
   * - S5
     - The tester cannot see which ``scan_clk`` edge shifts which group,
       because the phase ring starts in an unknown state.
     - medium
     - The ``scan_phase_clear`` input sets the ring to state 0 on
       ``scan_clk``, and the interface gives the shift edges of each group.
     - scan shift simulation of every chain
   * - C1
     - The L1D sends the bank-free event for a bank in its last busy cycle,
       while D3 is writing an uncertain load of that bank. The event is
       compared before the load is a key, and the key is written not ready
       from the registered busy, so only the timeout releases the load.
     - medium
     - A bank-free event for bank *b* is sent only while
       ``l1d_bank_busy[b]`` is low at the port, and every busy period is
       followed by one such event. The interface states the rule.
     - ``+test=conflict`` with ``CTRL.force_slow``, the event in the cycle
       of the D3 write, issue within 7 cycles and ``CNT_TIMEOUT`` at 0
   * - C2
     - A load written ready by D3 in the flush cycle is selected for requeue
       in the apply cycle. The flush clears its key, but the select stage
       receives it valid and the load issues at *F* + 5.
     - high
     - In the apply cycle every load that moves between places is compared
       too, so the place it goes to receives it invalid.
     - ``+test=flush`` with the apply cycle on each transfer, nothing at the
       issue port from *F* + 3 on
   * - C3
     - The requeue select counts the requeue register at the start of the
       cycle. A picked entry frees only in the next cycle, the register
       keeps its pair, and the word selected behind it leaves the macro with
       nowhere to go.
     - high
     - A pair is selected only if the register, after this cycle's writes
       into the picker, together with the pair in the select stage, leaves
       room for one more pair.
     - ``+test=miss_storm`` with a requeue burst on three banks against a
       full picker, every load checked by the scoreboard
   * - R1
     - The trainer takes requests in fixed pipe order, and pipes are
       assigned in bank order, so the lowest bank wins almost every
       training slot under full load. After 60,000 cycles only 98 to 109
       of 128 fields were confident.
     - medium
     - The pipe served first rotates by one every cycle. All fields were
       learned and issue reached 2999 to 3000 per 1,000 cycles.
     - ``+test=workload``, ``FIGURE issue_per_kcycle`` from a cleared table
   * - P1
     - The exact write select moves from the gate enable to the D side of the
       flops but keeps its depth (the free-entry prefix count) and adds the
       97-bit fan-out and the write-data mux. The D side gains only the delay
       of the gate itself, so the miss can move with the select.
     - medium
     - None in the RTL. The D side already took the ranked write data before
       the change, and it now limits timing. On the routed database of
       route-h, before the ECO, the worst ``func`` path at SS is
       ``valid_q[5]`` to ``g_entry[12].entry_q[53]/D`` at -63.7 ps. The enable
       paths start in dispatch and read -41.9 ps, most of it in the buffer
       chain of an enable net that reaches up to 19 gate copies. Both are left
       to the setup repair of the ECO, and sign-off read +17.7 ps.
     - route-h sign-off, ``slack``
   * - P2
     - The enable has no test term, so an entry that is not free would hold
       its flops in shift and break its chain.
     - none
     - Not a fault. The leaf gate wrapper forces the functional enable low
       in test mode and takes the group's test enable (Clocks), so the entry
       gates shift with their groups like every other gate.
     - scan shift simulation of every chain on the final netlist
   * - P3
     - Under the sustained workload few entries are valid, so about nine
       times as many payload flops are clocked each cycle as the writes
       need.
     - low
     - Accepted for timing. In the workload run the picker entries drew
       1.722 mW in route-h against 1.525 mW with the exact enable in
       eco-g2, 0.20 mW more, under 0.5% of the block's power.
     - ``power_ir`` full-load report, route-h against eco-g2
   * - T1
     - As first written, the text clocked a slot only when it took a valid
       load, which reads as the valid bit too. One load on an idle pipe then
       stays valid, comes round to the result stage every five cycles and
       retires again, with the tag error set and its bank count taken below
       zero. A load killed in a slot stays valid the same way.
     - high
     - The text now gives the valid bit its own flop, clocked every cycle,
       written at the pointer (invalid when no load enters) and cleared by a
       flush or a reset. Only the payload waits for a valid load. The RTL was
       written this way. A copy of the RTL that writes the valid bit only with
       a valid load failed 11 of the 17 bench items (tag error in ``steer`` and
       ``timeout``, a flush count for a surviving load in ``flush``, the
       one-move-per-bank assertion in the others).
     - ``+test=flush``, ``+test=timeout``, ``+test=steer`` and the tracker's
       move assertion in every run
   * - T2
     - A load killed in the result stage in the apply cycle gets a hit. The
       kill frees its bank count and the hit takes it off again.
     - none
     - Not a fault. The result of a killed stage is ignored (Decisions from
       the protocol models), so it neither retires nor moves, and the counts
       are recounted each cycle from the valid bits. The reviewer had only the
       changed sections.
     - ``+test=flush``
   * - T3
     - The fill event of a miss arrives while its key is in the result stage
       or the move register, before the key is written, and is missed.
     - none
     - Not a fault. Events are compared with the keys on their way in, and a
       match sets a ready bit that travels with the key (Slow queue).
     - ``+test=wakeup``, ``+test=miss_storm``
   * - T4
     - No rule is given for a result that reaches a slot with no tracked
       load, after a flush or a reset.
     - none
     - Not a fault. Such a result is ignored (Decisions from the protocol
       models), and the tag error counts only tracked loads.
     - ``+test=flush``, ``+test=resets``
   * - G1
     - With the shift constraints (``test_mode`` held at 1, ``scan_en``
       free) and the force on ``test_mode``, each leaf gate's ``ENA`` is a
       constant 0 while its ``SE`` still changes. A timer that propagates
       constants through the gate's function would still pass the clock, so
       the reason for the change rests on a claim about the kit's gate model
       that the text did not show.
     - low
     - Measured and stated in the specification (Clock gates). A plain
       OpenSTA session with the kit's Liberty and the shift constraints
       clocks 10 of 10,588 registers on the synthesized release 1.1
       netlist and all 10,588 on the patched RTL's.
     - sign-off ``slack`` and the clock tree count of ``clocks`` in shift,
       which clock every register since release 1.2
   * - G2
     - The text said that holding ``scan_en`` at 0 stops the clock in the
       timer. With ``scan_en`` at 0 every test enable is 1 and the gate
       opens. Holding it at 1, the usual case analysis for shift, gives a
       constant 0 on ``ENA`` and leaves the scan flops untimed again.
     - medium
     - Text corrected. OpenSTA passes no edge through the kit's gate when
       either input is held constant, ``SE`` at 1 included, so both held
       values of ``scan_en`` stop the clock in the timer. The specification
       now says so, and the shift constraints keep ``scan_en`` free.
     - sign-off ``slack`` and ``clocks`` in shift
   * - G3
     - From capture to shift, a gate outside the first phase sees its test
       enable fall at the first shift edge. If ``scan_shift`` reaches its
       ``ENA`` after that edge, the gate passes one more pulse and its
       group's chains shift one bit too far. The path is new with this
       change.
     - low
     - The path from ``scan_en`` through ``scan_shift`` to every gate enable
       is timed in shift from the ``scan_en`` input budget to the gates'
       clock gating checks, with no exception. The specification says so.
     - sign-off ``slack`` in shift; netlist scan shift run, whose captures
       are followed by loads
   * - G4
     - Glitches on a gate enable while ``scan_en``, ``scan_shift`` and the
       test enables settle.
     - none
     - Not a fault. The gate latches its enable while the clock is low, so
       only the value at the rising edge counts, which the clock gating
       checks cover.
     - sign-off ``slack`` in shift
   * - G5
     - Function mode with ``scan_en`` toggling or unknown.
     - none
     - Not a fault. ``scan_shift`` is ``test_mode & scan_en`` and stays 0,
       so the functional enable always reaches the gate. The test enables
       also hold ``test_mode`` (Clock gates).
     - ``+test=modes``
   * - G6
     - Capture, where the functional enable is no longer forced and can be
       unknown in a netlist simulation before the first load.
     - none
     - Not a fault. The test enable is 1 in capture and opens the gate
       whatever the functional enable is.
     - netlist scan shift run (captures in all four ring states)
   * - G7
     - The macros in shift and capture.
     - none
     - Not a fault. Their gates keep the force on ``test_mode`` through the
       macro deselect and take a test enable of 0, so the macros get no
       clock in test mode, as before.
     - sign-off ``slack`` in shift; ``+test=modes``
   * - Q1
     - The text let the start index move with the choice inside the bank,
       before the rotation picks the banks. Bank 1, served every other
       cycle, would take entry 10 in a served cycle, wrap to a ready entry
       3 in the next one, and take entry 10 again, refilled meanwhile, so
       entry 3 would wait for as long as the other thread inserted.
     - high
     - Text made exact. The index moves only in a cycle in which the bank's
       entry is selected (rotation and room rule), as the select's key
       clear does. The RTL gives both the same enable.
     - ``+test=wakeup,starve`` (rotation with several banks ready not
       covered there)
   * - Q2
     - The bound was given in slow-queue terms only, which the ports do not
       show: a load's ready cycle, and loads of the bank already in the
       requeue stages or the picker, move the count seen at the issue port.
     - medium
     - The interface row adds a port form: with ``CTRL.force_slow`` and none
       of the bank's loads in the requeue stages or the picker when the
       entry becomes ready, at most 31 other loads of the bank reach the
       issue port ahead of it.
     - ``+test=wakeup,starve``
   * - Q3
     - "Requeued before its bank requeues 31 other loads" allows 30, but 31
       are reached: a full bank with only entry 5 ready, then entry 5
       rewritten ready and the other 31 made ready in one cycle.
     - low
     - Worded as at most 31 others, counted from the cycle in which the
       ready bit is set.
     - ``+test=wakeup,starve`` (limit 31)
   * - Q4
     - Neither Murphi model checks the bound. The pipeline model of
       ``make model`` keeps lowest-first, and its deadlock check passes
       because the stream ends.
     - low
     - None yet. ``make model_rotating`` runs the pipeline model with the
       block's select (no error, 486 s, past the five-minute limit), with
       no invariant on the wait. The bench's directed test checks the
       bound.
     - ``+test=wakeup,starve``; ``make model_rotating``
   * - Q5
     - "At or above" in place of "above" lets the entry just freed be
       taken again every time.
     - none
     - Not a fault of the text, which says "above". Stated as a rule in
       the specification.
     - ``+test=wakeup,starve``
   * - Q6
     - A flush kills the entry selected in its apply cycle, and reset.
     - none
     - Not a fault. Any start value keeps the bound, so the index moves on
       every select, killed or not, and resets to 0. Both are stated.
     - ``+test=flush``, ``+test=resets``
   * - Q7
     - D3 inserts lose the bank write port to tracker moves, so an insert
       waits for as long as the bank returns a miss or conflict every
       cycle. Whether the L1D can keep that up was not settled.
     - none
     - Not changed here: the rule predates the change and no failing case
       was shown.
     - ``+test=miss_storm``
