================================================================
route-l: the second clean make signoff of release 1.1 (not passed)
================================================================

route-l is ``make signoff SIGNOFF_ARGS=--record`` at ``6a104a2`` in a clean clone with an empty
``build/``, in one make call, at four threads (fourteen for detailed route and the ECO routes).
The clone lay next to the folder that holds the lock, and sign-off's ``lock`` check passed. The
commit carries route-k's flow with two changes: the ECO sessions estimate every net from placement
before reading the extracted wires, and detailed route runs at 14 threads.

The make call started at 15:04 and ended at 18:28, 3 hours 24 minutes, on a machine about twice as
fast as route-k's. It gave **SIGNOFF FAIL**: 26 checks passed, ``slack`` and ``electrical`` failed.
Of the project's own checks, ``check_floorplan`` failed through a defect of its own (below); every
other own check passed. Release 1.1 is not signed off.

.. image:: images/route-l-final.png

The final database, drawn by ``flow/write_floorplan_image.py`` from its DEF. The fast picker
(orange) fills the southern half from the west to the east edge; the select logic of the failing
paths sits near x = 53 um and entry 14's logic near x = 163 to 181 um.

Run time
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid, global placement, placement
     - 7.4 min
   * - clock tree and func repair; shift and mbist repair
     - 10.0 min; 5.8 min
   * - global route with repair
     - 9.4 min
   * - detailed route (14 threads, 32.5 GB peak)
     - 70.5 min, 0 violations
   * - ECO sessions with their extractions
     - 12.6 min
   * - ECO route (14 threads)
     - 26.0 min, 0 violations
   * - closing check; second round's sessions
     - 7.0 min; about 9 min
   * - second ECO route
     - 16.9 min, 0 violations
   * - finish and GDS
     - 2.1 min
   * - views, own checks and the sign-off command, side by side
     - 27.6 min (the command)

Synthesis to global route repeated grt-j2 exactly: -34.2 ps of setup at SS (total -200.8 ps) and
+1.7 ps of hold at FF after the global-route repair, no overflow.

Detailed route passes: 54,754, 21,133, 20,387, 2,065, 575, 340, 212, 172, 155, 74, 43, 42, 42 and
0 violations; 788,947 um of wire.

ECO
===

Extracted from the routed database, ``func`` read -69.3 ps of setup at SS and ``shift`` -17.1 ps
of hold at SS and -14.5 ps at FF, ``mbist`` -1.6 ps of hold at FF::

    eco func: 59 cells added, 234 nets touched, 175 stripped of their wires
    eco shift: 49 cells added, 98 nets touched, 38 stripped of their wires
    eco mbist: 0 cells added, 0 nets touched, 0 stripped of their wires
    eco route: 161 cells changed, 295 row neighbours, 762 more nets stripped
    eco route: 19995 wire points on grid lines, 32 on a pin shape of their net, those nets stripped
    eco route: 1115 nets to route
    detailed route: 0 violations

The func session read +15.4 ps after its repair, with the nets that it added or changed estimated
from placement. The mbist session added nothing and still read +5.4 ps after it (below, "hold
sessions"). The ECO route ran in one session, with no DRT-1231 stop and no retry.

Closing check and second round
==============================

::

    func SS setup -65.2      func FF hold 5.3
    shift SS hold 18.5       shift FF hold 3.4
    mbist SS setup -65.2     mbist FF hold 5.3
    eco check: modes with negative slack: func mbist

The worst path is route-k's: ``u_fast_picker.valid_q[2]`` to ``g_entry[14].entry_q[31]/D``. The
AND gate ``_68017_`` at x = 53 um drives two placement buffers at x = 163 and 167 um. The func
session put a BUFx12 (``wire16599``) half way; the placement estimate of its output net was 15.1 fF,
and the routed net was 35.5 fF, because the router took 173 um of wire for a net of about 88 um of
Steiner length. The wire delay to the next buffer read 19.7 ps on the estimate and 76.8 ps on the
extracted wires::

    estimate:  wire16599/Y 16.3 fF 27.4 ps slew   place10210/A  66.4 ps slew  +19.7 ps
    extracted: wire16599/Y 36.6 fF 33.7 ps slew   place10210/A 232.7 ps slew  +76.8 ps

The second round ran func (2 buffers for slew, 8 cells resized, 1 hold buffer; +15.2 ps read on the
same terms) and mbist (nothing to do), then routed 23 + 30 nets more in 16.9 minutes.

Sign-off
========

::

    SIGNOFF FAIL fennel_ldq (not signed off): 26 passed; failed: slack, electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

    fail setup/func/SS: -52.4 ps, u_fast_picker.valid_q[2]/QN to g_entry[14].entry_q[7]/D;
        37 of 23756 endpoints miss, by 945.8 ps in all (mbist the same)
    fail hold/shift/FF: -12.2 ps, reg_rst_n to u_clocks.u_reg_rst_sync.first/D; 1 of 1633
        endpoints (SS -1.0 ps, TT -8.0 ps)
    fail slew/func/SS: 3 pins over 320 ps: u_slow_queue.back_load_q[10]/SI 352.0 ps,
        _91067_/A2 346.2 ps, _91065_/Y 334.3 ps (shift and mbist the same)

Why each miss is there:

- **Setup.** The second round estimated its new nets from placement too, and the routed wires
  were again slower. The cause is the net's length and the router's detour on it, which a
  placement estimate does not see. The flow ran one round after the closing check and had no
  check after it.
- **Shift hold.** The closing check read shift at +3.4 ps at FF. The second round ran func and
  mbist only, and func's setup repair changed the reset input's port-buffer net, which shift's
  reset synchronizer shares; no shift session ran after it.
- **Slew.** ``back_load_q[10]/SI`` is the first flop of chain 10, 142 um from the ``scan_in[10]``
  port buffer (a BUFx2) at the west edge; the ECO route stripped and routed that net again with
  205 um of wire. ``_91067_`` is the ``clk_root`` mux and ``_91065_`` the test-mode inverter in
  front of it. The clock-tree stage moves both beside the ``clk`` pin, but a probe of that stage on
  route-l's placed database showed ``clock_tree_synthesis`` moving the mux back to (105.7, 52.9) um,
  the centre of its tree, while the inverter stays at the west edge, 124 um of wire away. The
  ``reg_clk_root`` mux moves too (to y = 65.2 um). The net is constant under every mode's case
  analysis, and the ECO's ``repair_design`` did not repair it. route-i's worst slew, 306.5 ps on
  the same pin of its mux, was likely this, under the limit.

``runs/route-l.signoff.csv`` holds the figures that ``signoff run --record`` wrote in this run.
``runs/signoff.csv`` stays route-i's, the record of release 1.0.

Own checks
==========

On the final database and netlist: ``check_slvt`` (79 SLVT of 63,116 cells, 0.125%),
``port_skew``, ``scan_shift`` (16 chains of 661 and 662 flops), ``reset_four_state``,
``mbist_netlist`` (5 runs, four injected faults reported), ``shift_activity``,
``workload_activity`` and ``power_ir`` passed. ``check_floorplan`` failed: its chain tracer saw
through BUF cells only, and 1.1's hold buffers are HB cells, so it traced 248 of 10,578 flops and
then stopped on an empty group. ``8d2e5ac`` lets it see through HB cells; run at that commit on
route-l's final database it passed every item (16 chains of 661 and 662, 10,578 of 10,578 flops,
2,645, 2,645, 2,644 and 2,644 flops per group). The hand-off views were written.

``make check_views`` on route-l's views, after the run, failed in shift at TT and FF: the check
required the OCV derate to lower the port's setup slack inside the model, and there it rose
(5613.4 to 5613.9 ps at TT, 5701.9 to 5702.9 ps at FF). The check now requires the derate to move
the slack by more than 0.05 ps either way; with that form, at the current head, every one of the
nine views passed, the derate moving func and mbist at SS from 79.0 to 68.6 ps and shift at SS from
5453.2 to 5452.9 ps. The case of late derates of 1.0, with which the first form was seen to fail,
was not run again with the second; the slack is then unchanged, which the second form also fails.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (route-i; power by group from base-j)
     - 1.1 (route-l)
   * - standard cells at sign-off (``check_slvt``)
     - 66,771
     - 63,116
   * - synthesized cells (sign-off ``synth_cells``)
     - 54,750
     - 54,059
   * - full-load power of the standard cells at SS (own ``power_ir``)
     - 24.48 mW
     - 21.49 mW
   * - full-load power, sign-off ``power`` (with the macros)
     - 45.95 mW
     - 43.04 mW
   * - shift power
     - 2.74 mW
     - 2.59 mW
   * - leakage (LVT, RVT, SLVT)
     - 0.881 mW (0.853, 0.023, 0.005)
     - 0.881 mW (0.853, 0.019, 0.009)
   * - static IR drop at 1.25 x full load, VDD and VSS (own; limit 2%)
     - 1.47% and 1.40%
     - 1.42% and 1.32%
   * - worst setup slack at SS (sign-off)
     - +12.9 ps
     - -52.4 ps (func, mbist)
   * - worst hold slack (sign-off)
     - +5.5 ps
     - -12.2 ps (shift FF)
   * - data pins over the 320 ps slew limit
     - 0 (worst 306.5 ps)
     - 3 (worst 352.0 ps)
   * - wire length (sign-off)
     - 772,839 um
     - 791,438 um
   * - cell area (sign-off)
     - 10,492.7 um2
     - 10,271 um2

Cells by origin (``flow/cell_origins.tcl`` on each stage's database of route-l)::

    cells first seen in      synth  gplace  place    cts  shift  mbist    grt  eco_func eco_shift eco2_func
    synthesized logic        42784       -      -      -      -      -      -        -         -         -
    ties                       412       -      -      -      -      -      -        -         -         -
    flops                    10588       -      -      -      -      -      -        -         -         -
    leaf gates                 275    1372      -      -      -      -      -        -         -         -
    port buffers                 -     785      -      -      -      -      -        -         -         -
    placement buffers            -    4882      -      -      -      -      -        -         -         -
    repair buffers and clones    -       -    739      -      -      -     13       44         -         2
    hold buffers                 -       -      -    656    508     18     64       15        49         1
    clock tree                   -       -      -    307      -      -      -        -         -         -
    cells in the database    54059   60704  61443  62405  62913  62929  63005    63064     63113     63116

For 1.0 (base-j, which repeats route-i): 54,750 after synthesis, 62,320, 63,167, 65,741, 66,459,
66,509 and 66,620 at the same stages, 66,771 after its ECO, with 2,146, 718, 51, 96, 1, 120 and 1
hold buffers. Hold buffers fell from 3,133 to 1,311.

Full-load power of the standard cells by group, at SS on the final database's extracted wires with
the workload activity of its netlist (``make power_ir`` at ``2e6339e`` on route-l's final database;
1.0 from base-j's ECO-routed database with the same groups, from an earlier form of the same
breakdown that was not kept)::

    group (mW)                1.0 cells    1.0     1.1 cells    1.1
    flops                       10,583    6.994       10,588    5.612
    clock tree                     430    3.428          307    2.329
    leaf gates                   2,370    3.118        1,647    2.418
    synthesized logic           43,463    6.065       42,766    6.470
    placement buffers            4,721    3.550        4,878    3.720
    repair buffers and clones      847    0.305          798    0.374
    port buffers                   785    0.422          785    0.452
    hold buffers                 3,132    0.598        1,311    0.117
    total                                24.480                21.491

Shift hold: the flow's view and sign-off's
==========================================

The closing check read shift at +3.4 ps of hold at FF, and the same check run on route-l's final
state (``eco_final.odb`` with ``final.spef``, ``d1a5a63``) reads +3.5 ps, where sign-off reads
-12.2 ps on ``reg_rst_n`` to ``u_clocks.u_reg_rst_sync.first/D``. In sign-off's path the input
delay counts from the scan clock's arrival at the phase ring (221 ps at FF, through the ring's
delay buffers) and the capture clock runs through the ``reg_clk_root`` mux. A probe to print the
flow's own path for the same pins did not finish, so why the two views differ on this path is not
known. Until it is, the flow can pass a shift hold path that sign-off fails.

Found after the run (``4c2fc2a``, on route-l2's final database): sign-off's shift views, on the
kit's Liberty, clock only the ten flops before the clock gates, because the timer passes a gate's
output as CLK and ENA alone and ENA is held at 0 in shift. The shift constraints place the port
budgets at the mean clock arrival of the clocked flops: 240.5 ps at FF over those ten in sign-off's
view, 277.5 ps over every flop in the flow's plain-gate view. The reset input's budget therefore
counted from a register 36 ps later in the flow, which read the path at +23.2 ps where sign-off read
-13.1 ps. A ``shift_gated`` ECO session and closing check on the kit's Liberty now read the path as
sign-off does.

What follows
============

``bd87338`` loops the closing check: while a mode reads negative slack, a round of every mode's
session and a detailed route, up to three rounds; and it keeps the placement estimate to the func
session. ``d1a5a63`` puts the root muxes back beside their clock pins after the tree is built,
adds the worst slew slack to the closing check (it reads -32.0 ps in func and shift on route-l's
final state) and repairs slew in the shift and mbist sessions. route-l2 (``route-l2.rst``) is
route-l's build at ``bd87338`` from the ECO onward; its third round closed setup (+13.9 ps at
sign-off), and the shift hold and slew misses remained.
