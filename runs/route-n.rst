==============================================================
route-n: release 1.1, signed off in one make call
==============================================================

route-n is ``make signoff SIGNOFF_ARGS=--record`` at ``e567ede`` in a clean clone next to the folder
that holds the lock, with an empty ``build/``, in one make call, at four threads (fourteen for
detailed route and the ECO routes). It started at 03:27 and ended at 08:29 (5 hours 2 minutes).

It gave **SIGNOFF PASS**: 28 checks passed (``frozen``, ``antenna``, ``rebuilt``, ``levels``,
``faults`` and ``record`` not applicable), and every own check passed (``own checks passed``).
The flow carries, against route-m: the slew split of ``2eb0dda``. ``runs/signoff.csv`` holds the
figures that ``--record`` wrote; route-i's are kept in ``runs/route-i.signoff.csv``.

.. image:: images/route-n-final.png

The final database, drawn by ``flow/write_floorplan_image.py`` from its DEF.

Run time
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid, global placement, placement
     - 7.1 min
   * - clock tree and func repair; shift and mbist repair
     - 11.4 min; 6.2 min
   * - global route with repair
     - 10.9 min
   * - detailed route (14 threads, 32.4 GB peak)
     - 59.8 min, 0 violations
   * - ECO sessions (func, shift, shift_gated, mbist) with their extractions; ECO route (33.2 GB)
     - 22 min; 26.6 min, 0 violations
   * - closing check 1; round 2 sessions; its ECO route
     - 11 min; 23 min; 23.2 min, 0 violations
   * - closing check 2; round 3 sessions; its ECO route
     - 14 min; 22 min; 21.5 min, 0 violations
   * - closing check 3 (every mode met), finish and GDS
     - 12 min
   * - views, own checks and the sign-off command (``-j 6``, 26 min) side by side
     - 29 min

Up to global route the run repeats route-m: 54,059 synthesized cells, -29.1 ps of setup at SS
and +0.8 ps of hold at FF after the global-route repair, no overflow. Detailed route passes:
54,984, 21,900, 20,028, 2,401, 580, 208, 86, 31, 26, 26, 14, 14 and 0 violations (route-m's
first pass read 54,739). The two global routes were not the same: route-n's clock tree stage
gave another database than route-o's from equal inputs, and route-o's global and detailed
routes then equalled route-m's byte for byte (``eco-o.rst``, Repeatability).

ECO
===

Setup at SS and hold at FF on the extracted wires before each session, and on the session's own
reading after it::

    func         setup -75.8 -> +15.7   hold +0.4 -> +5.2    73 cells; slew split 3 nets
    shift        hold SS -55.0 -> +6.7, FF -33.9 -> +5.8     56 hold buffers
    shift_gated  hold SS -9.1 -> +31.8, FF -7.5 -> +12.5     2 hold buffers (reset synchronizer inputs)
    mbist        hold FF -1.6 -> +5.8                        1 hold buffer

Closing checks and rounds::

    check 1: func/mbist setup SS -65.5, hold FF +5.0; shift hold +10.0/+5.0; shift_gated
             +31.7/+12.4; slew -87.1 ps (place12603/A, 407.1 ps)
    round 2: func split 4 nets (net16606, net16597, net16577, net16602), resized 7 cells
             (-65.5 -> +15.3 on its reading); shift, shift_gated, mbist changed nothing
    check 2: func/mbist setup SS -53.5; every hold met; slew +4.7 ps
    round 3: func swapped 5 cells to SLVT (-53.5 -> +15.2 on its reading)
    check 3: func/mbist setup SS +14.4, hold FF +5.1; shift +10.0/+5.1; shift_gated +31.7/+12.4;
             slew +4.7 ps: every mode met, finish

The slew split worked as meant: the net that check 1 found over the limit (``net16606``, driven
by ``load_slew16622``, a buffer that the first func session's slew repair put at x = 47 um, to
loads out to x = 149 um, the same kind of net as route-m's ``net16598``) had two of its nine loads
taken by a buffer at (85.1, 23.5) um in round 2, and no pin was over the limit after.

Setup took two rounds more than in route-m. The worst path of checks 1 and 2 ran from
``u_fast_picker.valid_q[2]`` through ``wire16599``, a BUFx12 that the first func session's repair
put at x = 92 um, over ``net16583`` to placement buffers at x = 163 and 167 um. On the extracted
wires that net holds 32.6 fF and 83 ps of wire delay (routed about twice its half perimeter); on
the placement estimate 15.1 fF and 20 ps. In round 2 the setup repair swapped ``place10210``, one
load of that net, to SLVT, which re-estimated the net from placement, and read the path through
the other load (``place10213``) met while it was not. In round 3 it swapped five cells to SLVT,
``place10213`` among them; the same five swaps, made after the run in a session from round 2's
database, read +41.2 ps on that path with every net's extracted wires, and check 3 read +14.4 ps
at the worst endpoint. Seen in a session
after the run: the setup repair strips the wires of a swapped cell's nets (a bare ``swapMaster``
keeps them), so the ECO route routed them again. ``059efc0``, after the run, keeps such wires and
reads the SPEF again after each setup pass; it has not been through an ECO route or sign-off.

One round with ``059efc0``, after the run
-----------------------------------------

``059efc0`` copies every wire before a session's edits and puts back the wires of nets whose cells
only took a master of the same footprint, and ends each setup pass of the func session by reading
the SPEF again. One round of it was run by hand (the four sessions, the ECO route and the closing
check, with the flow's scripts and settings at ``059efc0``) from route-n's round-1 routed database
(``eco.odb``) and check 1's SPEF, the inputs of route-n's round 2::

    func     slew split the same 4 nets; setup passes read -49.7, -27.9 and +15.3 ps with the SPEF
             read again; 5 cells added, 10 swapped within their footprint, 7 nets stripped, wires
             of 24 nets put back
    shift, shift_gated, mbist: no change
    ECO route: 6 cells changed, 71 nets routed (route-n's round 2: 12 and 114), 0 violations
    check:   func/mbist setup SS +15.1, hold FF +5.1; shift hold +10.0/+5.1; shift_gated
             +31.8/+12.6; slew +3.0 ps: every mode met

The session's last pass read +15.3 ps and the check on the routed result +15.1 ps, where route-n's
round 2 read +15.3 and -53.5: from the inputs of route-n's round 2, the round closed every mode.
This round was not followed by finish or sign-off, and ``059efc0`` has not been through a clean
``make signoff``.

Sign-off
========

::

    SIGNOFF PASS fennel_ldq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack:      setup/func/SS +15.2 ps (valid_q[2] to g_entry[14].entry_q[31]), output_setup +14.4 ps;
                hold/func/FF +5.1 ps (tracker load_q[4] to train_q[6]/D); shift hold +12.4 ps at FF
    electrical: 0 pins over; worst slew place12483/A 315.3 ps at SS (limit 320), worst capacitance
                _68204_/Y 21.68 of 23.04 fF
    clocks:     clock pin slew 48.6 ps at TT (limit 60), 0 of 10,588 over; port skew clk 32.8 ps at SS
                (limit 62.5), 0 of 1,061 port registers over
    ir:         VDD 1.17%, VSS 1.12% (limit 2.4% at the measured power)
    power:      43.05 mW (workload, func, SS, 100% of 268,057 pins annotated)
    routing:    0 of 64,255 nets open, 0 shorts, 0 violations; lvs clean
    figures:    synth_cells 54,059, cell_area 10,274 um2, wire_length 792,824 um, timed_endpoints 49,743

``tree/shift`` reads 10 clock pins, as in route-l2 and route-m: the sign-off command still clocks only
the flops before the clock gates in shift, so the own check ``shift_timing`` stands in for the scan
paths (see ``signoff/pending``).

Own checks on the final database and netlist: ``check_floorplan``, ``check_slvt`` (63,141 placed
standard cells, 117 SLVT, 0.185%), ``port_skew``, ``scan_shift`` (16 chains of 661 and 662,
10,578 flops), ``reset_four_state``, ``mbist_netlist`` (5 runs), ``shift_activity``,
``workload_activity``, ``power_ir`` and ``shift_timing`` (plain view hold +10.0 ps at SS, +5.1 ps
at FF; gated view +31.7 and +12.4 ps; slew +4.7 ps) passed.

After the run, ``signoff run --release`` on the same build (its own ``--out``) gave **SIGNOFF PASS**
with 29 checks passed: the 28 above and ``record``, which compared all 19 items with the figures
that route-n recorded.

After the run, ``make check_views`` in the same build read the nine hand-off views (func, shift
and mbist at SS, TT and FF) as integration would, and passed.

Cells by origin
===============

``make cell_origins`` on route-n's databases (cells first seen in each stage's database)::

    cells first seen in   synth  gplace  place   cts  shift  mbist  grt  eco_func  eco_shift  eco_gated  eco_mbist  eco_final
    synthesized logic     42784       -      -     -      -      -    -         -          -          -          -          -
    ties                    412       -      -     -      -      -    -         -          -          -          -          -
    flops                 10588       -      -     -      -      -    -         -          -          -          -          -
    leaf gates              275    1372      -     -      -      -    -         -          -          -          -          -
    port buffers              -     785      -     -      -      -    -         -          -          -          -          -
    placement buffers         -    4882      -     -      -      -    -         -          -          -          -          -
    repair buffers            -       -    739     -      -      -   12        48          -          -          -          1
    hold buffers              -       -      -   662    449     22  111        22         56          2          1          -
    clock tree                -       -      -   309      -      -    -         -          -          -          -          -
    other (slew split)        -       -      -     -      -      -    -         3          -          -          -          4
    cells in the database 54059   60704  61443 62413  62862  62882 63004     63077      63133      63135      63136      63141

Against 1.0 (``runs/base-j.rst``): hold buffers 1,325 against 3,162 (the tree stage's func repair
662 against 2,146), leaf gates 1,647 against 2,370, clock tree 309 against 430, synthesized logic
42,784 against 43,480; placement buffers 4,882 against 4,723.

Full-load power by group
========================

Own ``power_ir`` on the final database with the extracted wires, at SS, with the workload
activity of the netlist simulation (99.7% of pins annotated)::

    group                      cells  internal  switching  leakage   total (mW)
    clock tree                   309     0.707      1.616    0.007    2.331
    flops                      10588     4.407      0.918    0.287    5.613
    leaf gates                  1647     1.273      1.064    0.080    2.417
    synthesized logic          42766     3.398      2.593    0.485    6.476
    placement buffers           4878     0.468      3.244    0.014    3.726
    repair buffers and clones    800     0.109      0.254    0.010    0.373
    port buffers                 785     0.081      0.369    0.001    0.452
    hold buffers                1325     0.057      0.054    0.001    0.112
    other                          7     0.000      0.001    0.000    0.002
    standard cells                                                  21.500
    leakage by Vt: LVT 0.852, RVT 0.019, SLVT 0.013 mW

1.0's groups in ``runs/base-j.rst`` were read on the clock-tree database with placement
estimates (23.23 mW there, 24.48 mW at sign-off), so only the totals compare directly.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (route-i)
     - 1.1 route-m (not signed off)
     - 1.1 route-n (signed off)
   * - standard cells (``check_slvt``; target at most 60,000)
     - 66,771
     - 63,135
     - 63,141 (missed)
   * - synthesized cells (``synth_cells``)
     - 54,750
     - 54,059
     - 54,059
   * - full-load power of the standard cells at SS (own ``power_ir``; target at most 22.0 mW)
     - 24.48 mW
     - 21.49 mW
     - 21.50 mW (internal 10.501, switching 10.114, leakage 0.885)
   * - sign-off ``power`` (with the macros)
     - 45.95 mW
     - 43.05 mW
     - 43.05 mW
   * - shift power (own ``power_ir``)
     - 2.74 mW
     - 2.59 mW
     - 2.60 mW
   * - static IR drop at 1.25 x full load, VDD and VSS (own; limit 2%)
     - 1.47% and 1.40%
     - 1.42% and 1.33%
     - 1.42% and 1.33%
   * - sign-off ``ir``
     - 1.20% and 1.19%
     - not read
     - 1.17% and 1.12%
   * - worst setup and hold slack (sign-off)
     - +12.9 and +5.5 ps
     - +15.4 and +6.0 ps
     - +14.4 and +5.1 ps
   * - worst slew (sign-off, SS; limit 320 ps)
     - 306.5 ps
     - 362.7 ps
     - 315.3 ps
   * - cell area (sign-off)
     - 10,493 um2
     - 10,273 um2
     - 10,274 um2
   * - wire length (sign-off)
     - 772,839 um
     - 792,456 um
     - 792,824 um
