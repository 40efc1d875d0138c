==========================================================================
route-q: release 1.4, the requeue select with one search, in a new run
==========================================================================

Release 1.4 builds each slow-queue bank's requeue select with one lowest-ready search on the
request chosen first, ``lowest((|ready_above) ? ready_above : ready_entries)``, where release
1.3 ran two searches and chose between their results. The function is the same, so the
specification's rule and the interface's requeue bound stand as they were. The change brings
the starting utilization back inside the band that ``check_floorplan`` holds, and the
``floorplan_starting_utilization`` row leaves ``signoff/pending``.

route-q was ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of ``07b59fc`` next to the
folder that holds the lock, with an empty ``build/``, at four threads (fourteen for detailed
route and the ECO routes), from 11:03. No commit was pulled into the clone while it ran.

The change
==========

The two forms are equal for every input: where ``|ready_above`` is 1 both search
``ready_above``, and where it is 0 both search ``ready_entries``. A Yosys equivalence run in a
scratch folder confirmed it on the whole slow queue (release 1.3's module as gold, release
1.4's as gate, ``proc``, ``flatten``, ``async2sync``, ``equiv_make``, ``equiv_simple -seq 2``,
``equiv_induct -seq 2``, ``equiv_status -assert``): 9,563 equivalence cells, all proven, in 12
minutes. The same script with the above-last compare changed from ``>`` to ``>=`` in the gate
failed with 680 unproven cells. The script is not part of the repository or of CI.

``make ci`` at ``07b59fc`` in the working copy, beside route-q's first stages (13.1 minutes), passed: bench 17 of 17, coverage
100% and 100%, mutants 29 of 30 and 20 of 20 (survivor 2 as before), the early constraint check
on the global placement, and ``check_floorplan`` with no pending row on the floorplan::

    PASS starting utilization: 50.957% at the start of placement (target 50% within 1 point), 55.35% in this database

The same check at ``89668e1``, with the row gone from ``signoff/pending``, on route-p's
databases (release 1.3's netlist: power grid and global placement) fails::

    FAIL starting utilization: 51.005% at the start of placement (target 50% within 1 point), 55.39% in this database
    check_floorplan: 1 checks failed

The bench's ``starve`` test printed the same figures as on release 1.3: longest waits of 17, 14,
15 and 37 cycles with at most 11, 8, 9 and 31 other loads of the bank issued ahead, on every
bank. The workload figure stayed at 2999 loads per 1,000 cycles.

Flow
====

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis to placement
     - 8.7 min
     - 54,628 synthesized cells, 62,029 placed, 10,598 scan flops, 56.1% utilization; setup
       +2.4 ps at placement (route-p: -4.4 ps)
   * - clock tree, repair in shift, shift_gated and mbist
     - 20.3 min
     - setup -1.1 ps, hold +7.2 ps at FF after the tree; shift hold +1.4 ps at SS and +2.2 ps
       at FF after its repair, shift_gated +10.1 ps at FF, mbist +9.6 ps at FF
   * - global route
     - 10.4 min
     - no overflow, setup -21.4 ps after repair (route-p: -15.6)
   * - detailed route
     - 59.0 min, 32.6 GB
     - 55,471 violations in the first pass, 0 after 10 passes (route-p: 87.0 min)
   * - ECO sessions with their extractions
     - 22.1 min
     - func -85.4 to +14.7 ps on its reading (126 cells added, 53 Vt swaps), shift hold -39.1
       ps at SS and -25.5 ps at FF to +5.7 and +5.1 ps (28 cells), shift_gated and mbist none to
       repair
   * - ECO route
     - 24.7 min, 32.0 GB
     - 1,130 nets, 11,825 violations in the first pass, 0 after 8
   * - closing check 1
     - 11.3 min
     - func and mbist setup -55.8 ps at SS, a slew miss of 26.6 ps in every mode, hold met
   * - round 2: sessions, ECO route (64 nets, 19.2 min, 32.4 GB)
     - 41.1 min
     - func: two cells resized and one load split for the slew, nine Vt swaps, two hold
       buffers; shift one hold buffer; 788 violations in the first pass, 0 after 5
   * - closing check 2
     - 13.2 min
     - func setup +14.8 ps at SS, hold +5.4 ps at FF, slew +1.3 ps
   * - finish and GDS, then views, own checks and the sign-off command side by side
     - 50 min
     - ended at 15:24

The worst path of closing check 1, read again in a scratch session on the same database and
parasitics (-55.8 ps, as the check printed), is of the kind that route-p's check 1 met: from
``u_fast_picker.valid_q[1]`` through the placement buffers on the picker's write select to
``g_entry[21].entry_q[13]``. A BUFx16f that the func session added (``load_slew16609``) drives
``place11207`` 195.6 ps later, a wire that the session saw only as its placement estimate::

     9   37.1   26.6   97.5  965.3 ^ load_slew16609/Y (BUFx16f_ASAP7_75t_R)
     4    8.7   57.0  195.6 1160.9 ^ place11207/Y (BUFx3_ASAP7_75t_R)
    12   20.7  171.3  101.2 1262.1 ^ place11206/Y (BUFx2_ASAP7_75t_R)
    11   23.7  188.9  170.2 1432.3 ^ place11205/Y (BUFx2_ASAP7_75t_R)
    ...
                             -55.8   slack (VIOLATED)

The slew miss was the input of a repair buffer that the func session had added
(``wire16603/A``, 346.6 ps against 320). Round 2's func session resized two cells and moved the
buffer's load to a new buffer; the closing check then read +1.3 ps of slew slack.

Sign-off
========

``SIGNOFF PASS fennel_ldq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Every own check passed: ``check_floorplan`` (starting utilization 50.957%, nothing
listed in ``signoff/pending`` for the floorplan), ``check_slvt`` (63,736 placed standard cells,
0.279% SLVT), ``port_skew``, ``scan_shift`` (16 chains, 10,598 flops, four captures),
``reset_four_state``, ``mbist_netlist`` (five runs), both activity runs, ``power_ir`` and
``shift_timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-p (release 1.3)
     - route-q (release 1.4)
   * - starting utilization (``check_floorplan``)
     - 51.005%
     - 50.957%
   * - synthesized cells (flow; sign-off ``size`` counts 54,616)
     - 54,700
     - 54,628
   * - setup slack, worst mode and corner
     - +14.7 ps (``last_taken_q`` to ``select_rob_id_q``)
     - +14.8 ps (``g_bank[2].last_taken_q[2]`` to ``select_valid_q[1]``)
   * - hold slack
     - +5.9 ps
     - +5.4 ps at FF (``u_tracker.g_move[2].move_q[7]`` to ``g_bank[2].g_entry[26].kind_q``)
   * - registers clocked in shift
     - 10,608 clock pins, every register
     - 10,608 clock pins, every register
   * - timed endpoints
     - 83,608
     - 83,482
   * - worst slew (limit 320 ps)
     - 316.5 ps at FF
     - 318.7 ps at SS (``place13034/A``)
   * - clock pin slew at TT (limit 60 ps)
     - 52.9 ps
     - 59.1 ps (``g_bank[3].g_entry[29].rob_id_q[6]/CLK``)
   * - port-register skew on ``clk`` at SS (limit 62.5 ps)
     - 35.6 ps
     - 27.6 ps
   * - placed standard cells
     - 63,677
     - 63,736
   * - standard-cell power at SS (own ``power_ir``, limit 22.0 mW)
     - 21.45 mW
     - 21.47 mW
   * - IR drop at 1.25 times full load (own), VDD and VSS
     - 1.40%, 1.33%
     - 1.40%, 1.28%
   * - sign-off ``ir``, VDD and VSS (limit 2.4%)
     - 1.15%, 1.13%
     - 1.15%, 1.09%
   * - sign-off ``power``
     - 42.97 mW
     - 42.98 mW
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup path at sign-off is still the requeue select: from bank 2's ``last_taken_q``
through the above-last compare, the choice of request and the search to the select stage's
valid bit (+14.8 ps at SS). The clock pin slew at TT came within 0.9 ps of its limit (59.1 ps against
route-p's 52.9 ps), at a slow-queue key register; the cause was not examined.

``make check_views`` on route-q's nine views passed afterwards. In func at SS,
``disp_valid[0]`` reaches its setup check in the model with 147.7 ps of slack (140.3 ps with the
5% derate), where route-p's read 53.7 ps: the port SDC's input delay is 919.7 ps (reference
register ``u_dispatch.g_d2[3].slot_q[12]``, late arrival 359.7 ps) against 974.7 ps (414.7 ps),
and the model's setup arc is 154.9 ps against 196.0 ps. The views were not read further.

The picture of the final database is ``doc/images/final.png``; route-p's is kept as
``images/route-p-final.png``.

Release run, and what was not compared
======================================

- route-q was not compared with another run of equal inputs.
- ``signoff run --release`` on route-q's build, run after the make call (15:27 to 16:05, beside
  ``make check_views`` and ci-20), gave ``SIGNOFF PASS`` with 29 checks passed; ``record``
  compared all 19 recorded figures, each equal to its record.
- The release run's mutant draw differs from the plain run's: 28 of 30 caught and 19 of 20 in
  control (limits 85% and 70%). Survivors: 2 (the skid register's pointer, as before), 14
  (``rtl/ldq_clocks.sv:45``, ``u_clocks.phase[1]`` stuck at 1 in ``~|phase[2:0]``) and 94
  (``rtl/ldq_clocks.sv:54``, ``scan_en`` stuck at 0 in ``test_mode & scan_en`` at
  ``u_dispatch.g_input[0].g_slot[0].u_input_gate``). 94 is the known gap of the test-mode bench
  (a missing force on the dispatch input gates alone); 14 is new. Neither has a better test yet.
