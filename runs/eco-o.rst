=====================================================================
route-o and eco-o: release 1.2, the scan shift gating ECO
=====================================================================

Release 1.2 changes the leaf clock gates' test-mode force from ``test_mode`` to
``scan_shift = test_mode & scan_en`` (specification, Clock gates), so that the sign-off timer
clocks every flop in shift, and brings the change into release 1.1's routed database as an ECO.
Two make calls in one clean clone next to the folder that holds the lock, with an empty
``build/``, at four threads (fourteen for detailed route and the ECO routes), made it:

- **route-o**: ``make signoff SIGNOFF_ARGS=--record`` at ``178a81c`` (release 1.1's RTL and
  constraints, flow with ``059efc0``), 11:50 to 14:48 (2 hours 58 minutes). It builds the ECO's
  start database, ``build/flow/final.odb``.
- **eco-o**: ``make eco_signoff SIGNOFF_ARGS=--record`` at ``6b6aaae`` in the same build,
  14:58 to 16:59 (2 hours 1 minute). No stage of route-o was run again, since their inputs were
  equal. ``make signoff`` at the head runs both in one call.
- **eco-o2**: the same command at ``667c33f`` in the same build, after eco-o's one failure
  (below), started at 17:12.

route-o
=======

route-o gave **SIGNOFF PASS** (28 checks passed; ``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable) and every own check passed. It is the
first clean run with ``059efc0`` (a Vt swap keeps its nets' wires, and the func session's setup
repair reads the extracted wires again after each pass): the func session read -81.0, -46.5,
-35.1 and +15.0 ps after its four passes, and the closing check met every mode on the first
reading (func setup +12.2 ps at SS, hold +5.0 ps at FF), so no further round ran. route-n
needed two more rounds. The figures that ``--record`` wrote are kept in
``runs/route-o.signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-n (1.1)
     - route-o
   * - placed cells
     - 63,141
     - 63,132
   * - setup, hold (ps)
     - +14.4, +5.1
     - +12.4, +5.0
   * - hold in shift at FF (ps)
     - +12.4
     - +12.4
   * - power, leakage (mW)
     - 43.05, 0.874
     - 43.04, 0.874
   * - IR drop (sign-off)
     - 1.17%
     - 1.17%
   * - wire (um)
     - 792,824
     - 792,158
   * - timed endpoints
     - 49,743
     - 49,743

Run time: synthesis to placement 5.9 min, clock tree 8.7 min, shift and mbist repair 4.8 min,
global route 7.3 min, detailed route 58.6 min (32.1 GB), ECO sessions 27.5 min with their
extractions, ECO route 23.7 min (32.2 GB), closing check about 12 min, finish and GDS 2 min,
views, own checks and sign-off side by side about 28 min.

Repeatability
-------------

route-o's global-route database is byte for byte route-m's, and so is its routed database:
detailed route at fourteen threads repeated exactly, first pass 54,739 violations in both.
route-n's first pass read 54,984 because its input differed: route-n and route-o hold equal
placed databases and equal clock tree stamps (``cts.inputs``), yet different clock tree
databases. So synthesis, floorplan, global placement, placement and detailed route repeated
exactly on equal inputs at a fixed thread count, and the clock tree stage did not. route-n's
record said that route-m and route-n started detailed route from the same global route, which
was wrong.

eco-o
=====

eco-o was ``make eco_signoff SIGNOFF_ARGS=--record`` at ``6b6aaae`` in route-o's build, 14:58 to
16:59. It gave **SIGNOFF FAIL** on one check,
``frozen``, and passed the other 28, with every own check passed::

    FAIL  frozen       5 of 7 items passed, 209 s
        fail placement: 1 changes: input14065 (was 21.168 104.49 MX, is 21.06 104.49 MX)
        fail listed: 1 frozen.except names that match no change: FILLER_*

The ECO stage's repair had resized a port buffer (``HB4xp67`` on ``disp_uop[5]``, to
``BUFx2``, with a hold buffer in front of it), and the legalizer then moved it one site. The
stage's own database shows it (``scan_shift_eco.odb``), so neither ECO round did it. The fill
came back exactly as it was, so the except on fill cells matched nothing. ``046e656`` held every
start cell ``dont_touch`` while the stage repaired, made the stage fail if a start cell moved,
and dropped the except. That stopped the stage in eco-o2's first try, since repair_design cannot
buffer ``scan_shift`` in front of a ``dont_touch`` load (RSZ-3006). ``667c33f`` instead gives a
start cell that the repair resized to another footprint its old master back in its place
(a Vt swap stays), and locks every start cell for legalization. eco-o2 runs the ECO again with
it. The
views (``make eco_handoff``) did not run in eco-o: two makes on the ECO folder wrote its library
stamp at once, and ``6b77cf4`` and ``83ab137`` run them in one make.

ECO stage
---------

``flow/scan_shift_eco.tcl`` on route-o's final database and SPEF, in the shift constraints with
the kit's Liberty, as sign-off times shift (``scan_shift_eco_summary.txt``)::

    before: 10 registers clocked in shift, 10578 unclocked
    targets: 1623 leaf gate enables, 24 macro gates left as they are
    test_mode tree: 6 nets, 5 buffers
    enable cones: 640 cells between test_mode and the leaf gate enables, 28 of them shared with other logic
    rewiring: 28 clones, 176 loads moved to clones, 33 inputs of cells edited in place
    repair_design: 3 cells added
    [INFO RSZ-0046] Found 354 endpoints with hold violations.
    hold repair: 215 cells added
    after: 10588 registers clocked in shift, 0 unclocked

Synthesis had merged the force with the other uses of ``test_mode`` (the reset bypass, the
macro deselect, the group test enables), so the 640 cells on the way from ``test_mode`` to a
gate enable are not all the gates' own. The 612 whose loads are all gate enables or other such
cells took ``scan_shift`` in place of ``test_mode`` (33 inputs), and the 28 that also feed other
logic were cloned, the clone taking the enable side. One ``AND2x2`` forms ``scan_shift`` beside
the ``test_mode`` and ``scan_en`` port buffers. The macro gates keep their enables, which the
macro deselect holds low in test mode anyway.

Timing every flop in shift showed 354 hold misses at FF, up to -21.1 ps at SS and -18.9 ps at
FF (``scan_in[11]`` to ``u_fast_picker.g_entry[10].entry_q[27]``, ``l1d_res_bank[0]`` to
``res_bank_q[0]``). They are port-to-register paths. The shift port budgets sit at the mean clock
arrival of the registers, and the kit's Liberty makes the 1,647 clock gates registers too, whose
clock pins are reached a gate delay before the flops, so the mean lies earlier than in the
flow's plain-gate view, which read those paths met. The stage repaired them with 215 hold
buffers, and the closing check then found that three of them, in front of inputs that are near
their func budget, cost func setup:

.. list-table::
   :header-rows: 1

   * - Reading
     - func setup SS
     - func hold FF
     - shift hold SS, FF
     - worst slew slack
   * - ECO route 1 (1,438 nets, 0 violations, 19.6 min, 33.1 GB)
     - -50.2 ps (``l1d_res_fill_id[5]``, a third ``HB4xp67`` on the path)
     - +5.0
     - +14.5, +5.0
     - +18.5
   * - round 2: func Vt-swapped 6 cells (+15.0 on its reading), shift 1 hold buffer; ECO route 89 nets, 0 violations, 16.6 min
     - +15.3
     - +5.0
     - +13.5, +5.0
     - +18.5

Sign-off
--------

Against route-o (sign-off figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - route-o (1.1 database)
     - eco-o
   * - registers clocked in shift (``clocks`` ``tree/shift``)
     - 10
     - 10,588
   * - timed endpoints
     - 49,743
     - 83,394
   * - shift setup SS, hold SS, hold FF
     - +5087, +31.7, +12.4 ps
     - +2710, +13.5, +5.0 ps (FF: the scan link ``g_entry[10].entry_q[41]`` to ``g_entry[18]``)
   * - shift port registers over the skew bar
     - 0 of 7
     - 0 of 10,585
   * - setup, hold (every mode)
     - +12.4, +5.0 ps
     - +15.2, +5.0 ps
   * - worst slew (320 ps limit)
     - 310.4 ps (``u_dispatch.g_input[0].g_slot[0].slot_q[29]/D``)
     - 301.5 ps (``_81784_/A1``)
   * - placed cells
     - 63,132
     - 63,380 (248 added)
   * - cell area, utilisation
     - 10,273 um2, 56.75%
     - 10,300 um2, 56.88%
   * - power (sign-off), leakage
     - 43.04, 0.874 mW
     - 43.08, 0.875 mW
   * - standard-cell power at SS (own ``power_ir``; at most 22.0 mW)
     - 21.49 mW
     - 21.53 mW
   * - IR drop, sign-off and own (VDD, VSS)
     - 1.17%; 1.42%, 1.33%
     - 1.17%; 1.42%, 1.33%
   * - clock pin slew TT, port skew
     - 48.5 ps, 69.4 ps
     - 48.5 ps, 38.1 ps
   * - wire, vias
     - 792,158 um, 1,117,011
     - 793,604 um, 1,119,066

``equiv`` compared the ECO's netlist with the patched RTL synthesized again and passed (6 of
6), with ``test_mode`` and ``scan_en`` held at 0 as ``[[inserted]]`` says, so it does not see the
test-mode side of the change. That side is covered by the register count of the ECO stage, the
clock pin count of sign-off's shift view, the netlist scan shift run with its captures, and the
test-mode bench at RTL. ``rtl``, ``gatesim``, ``structure``, ``crossings``, ``drc``, ``lvs``,
``routing``, ``grid``, ``power``, ``ir`` and the timing checks passed. The own checks passed:
``check_floorplan``, ``check_slvt`` (0.197% SLVT), ``port_skew``, ``scan_shift`` (with
``SCAN CAPTURE PASS 4 captures, 10578 flops clocked and took D at each``), ``reset_four_state``,
``mbist_netlist``, both activity runs, ``power_ir`` and ``shift_timing``.

.. image:: images/eco-o-final.png

eco-o's final database, drawn by ``flow/write_floorplan_image.py`` from its DEF. The 248 new
cells are too few to see at this scale.

Testbench and mutants
=====================

Release 1.1's twelve bench runs pass unchanged on the patched RTL (sign-off ``bench``, 17 of 17
items). The bench may hold no more than twelve runs, so the test-mode runs are a second bench of
the same top, ``eco/tb/fennel_ldq_scan_tb.sv``, listed under ``[[extra_bench]]`` of the ECO's
configuration. Such a bench counts for coverage and mutants but not at a release. Its two runs
check at every ``scan_clk`` edge, through the ports only, which groups take the edge (the ring's
rotation from the interface specification, Scan, followed through capture), that an output of
group *g* stays still at an edge that does not clock *g* while the functional enables are driven
high (``rst_n`` low, ``reg_req`` high, and full traffic in the second run), that capture clocks
every group with the functional enables low, and that a ``scan_phase_clear`` pulse restarts the
ring, 247 times in the middle of a rotation:

- ``+test=rotation +seed=1``: 24 rounds of reset and table clear in capture, then 24 to 72 shift
  edges.
- ``+test=traffic +seed=2``: the same, then 400 to 700 edges of mixed shift and capture with
  traffic on every port.

``make ci-eco-function`` (sign-off ``--only lock,design,bench,mutants,coverage`` on the ECO's
configuration) passed: lines and branches 100%, mutants 29 of 30 and 20 of 20 in control. The
phase ring mutant (``u_clocks.phase[1]`` stuck at 1 in ``~|phase[2:0]``), which survived
release 1.1's bench, is caught by the rotation run, and so is a mutant of the new gate
(``scan_en`` stuck at 0 in ``test_mode & scan_en``), which release 1.1's twelve runs let
through. Without the extra bench, mutants 2, 14 and 94 of the same draw survived. Planted faults in a scratch copy
of the RTL (the force removed, the force missing on single gates, capture not opening a group,
swapped test enables, a wrong clear) failed the runs, with two exceptions that stay as
weaknesses: a fault in the capture enable of groups 2 or 3 alone, and a missing force on the
dispatch input gates alone, pass both runs, because no output comes from flops of those groups
or gates that the runs can make move then. The runs cannot tell release 1.1's RTL from 1.2's,
since both give the same gated clocks.

The one survivor is the skid register's pointer (``u_dispatch.in_head_q`` stuck at 1 in
``in_occupied[in_head_q] ? ~in_head_q : in_head_q``, the logic of ``in_tail``). The mutation sits
on the else arm, so the mutant differs only when the head register is empty and the head is 0.
``in_head_next`` moves the head to the other register whenever the head register will be empty
and the other not, so an empty head register means that both are empty. ``in_tail`` is read only
under ``port_accept``, so the mutant's one difference is that a group accepted into an empty
skid pair goes to register 1 instead of register 0, and in the same edge the head moves to 1.
The mutant is then in the original's state with the two registers swapped, and everything that
reads them is symmetric under the swap: D1 reads at ``in_head_q``, the head update and the flush
kill compare are per register, ``in_written_q`` feeds a count that ORs both, and both registers
of a slot sit behind gates of the same group. The stale contents of the empty register reach only
``table_raddr`` and ``table_field_select`` while D1 is empty and ``table_ren`` is 0. So no port
sequence tells the mutant apart. A co-simulation of the patched RTL against both forms of the
mutant, with identical random pins over 3 seeds of 200,000 func cycles and 25,000 test-mode edges
each, saw no output difference, while the same harness found one from about cycle 200 on a
non-equivalent variant (the index stuck).

The netlist scan shift run takes, after its two flushes, four captures with ``scan_en`` low for
one edge, one in each ring state, each unloaded by the next load. For every scan flop the bench
checks that its clock pin rose at the capture edge and that the unloaded bit equals the D that it
sampled just before the edge, and it fails if any flop misses or a group takes no edge. On
release 1.1's netlist it passed (10,578 flops took D at each capture). Two broken copies of that
netlist failed it: one leaf gate's ``SE`` tied low (flush and capture fail), and one gate's
``SE`` on a ring bit instead of its group test enable (flush passes, capture fails in three of
the four ring states). 1,426 flops never changed value over the four captures, so for them the
check rests on the clock pin.

eco-o2
======

eco-o2 is ``make eco_signoff SIGNOFF_ARGS=--record`` at ``667c33f`` in route-o's build, from
17:12. Its ECO stage put one resized start cell back (``input14065 (BUFx2_ASAP7_75t_R to
HB4xp67_ASAP7_75t_R)``) and otherwise made the same edit as eco-o (247 cells added, every
register clocked in shift). The closing check read func setup -50.8 ps after the first ECO route
and +15.2 ps after the second round (five Vt swaps), with every mode met. The views were built,
every own check passed (``own checks passed``), and sign-off ended at 19:33 with::

    SIGNOFF PASS fennel_ldq-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``frozen`` passed 6 of 6 items. Figures: setup +14.5 ps, hold +5.0 ps (every mode, shift at FF
included), ``tree/shift`` 10,588 clock pins, 83,394 timed endpoints, worst slew 301.5 ps
(``_81784_/A1``), 63,380 placed cells, power 43.08 mW, IR drop 1.17%. ``--record`` wrote
``runs/signoff.csv``.
