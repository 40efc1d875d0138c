=====================================================================
route-m: the third make signoff of release 1.1, in two make calls
=====================================================================

route-m is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone next to the folder that holds
the lock, with an empty ``build/``, at four threads (fourteen for detailed route and the ECO
routes). The first make call, at ``4c2fc2a``, started at 21:34 and stopped at 23:08 in the first
ECO session. The second, at ``2517e44``, whose flow differs from the first only in the ECO's func
session, started at 23:34 in the same build; the stages whose inputs were unchanged in content
(synthesis to detailed route) were not run again. This is not the one make call that the release
asks for.

The flow carries, against route-l's ``6a104a2``: the ECO loop (``bd87338``), the root muxes put
back at their clock pins after the tree (``d1a5a63``), slew in the closing check and slew repair
in the test-mode sessions (``d1a5a63``), the ``shift_gated`` session and check (``4c2fc2a``) and,
in the second call, setup repair without buffer removal in the func session (``2517e44``).

The second call ended at 03:15. It gave **SIGNOFF FAIL**: 27 checks passed, ``electrical``
failed on slew alone, and ``slack`` passed every one of its 45 items (setup +15.4 ps, hold +6.0 ps).
Of the own checks, every one passed except ``shift_timing``, on the same slew. Release 1.1 is not
signed off.

.. image:: images/route-m-final.png

The final database, drawn by ``flow/write_floorplan_image.py`` from its DEF.

Run time
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid, global placement, placement
     - 7.7 min
   * - clock tree and func repair; shift and mbist repair
     - 11.7 min; 6.3 min
   * - global route with repair
     - 8.1 min
   * - detailed route (14 threads, 32.4 GB peak)
     - 55.4 min, 0 violations
   * - ECO sessions (func, shift, shift_gated, mbist) with their extractions
     - 19.2 min
   * - ECO route (14 threads, 32.8 GB peak)
     - 22.8 min, 0 violations
   * - closing check (four modes); second round's sessions; its ECO route
     - 10.4 min; 19.0 min; 17.6 min
   * - closing check; third round's sessions; its ECO route; closing check
     - 10.0 min; 17.5 min; 15.1 min; 10.0 min
   * - fourth round, closing check, finish, GDS, views, own checks and the sign-off command
     - see Sign-off

Synthesis to global route: 54,059 synthesized cells as in route-l; after the global-route repair
-29.1 ps of setup at SS (total -492.6 ps) and +0.8 ps of hold at FF, no overflow (route-l: -34.2
and +1.7 ps). The root muxes: the tree stage moved both beside their clock pins, the tree builder
moved ``clk_root``'s to (105.7, 52.9) um and ``reg_clk_root``'s to (3.1, 65.2) um, and the stage
put them back at (3.2, 36.8) and (3.2, 38.5) um after the clock net repair (``cts.log``).

Detailed route passes: 54,739, 22,013, 20,053, 2,349, 500, 266, 93, 17, 17, 1, 1 and 0 violations.

The stop in the first call
==========================

The func session's setup repair stopped at its first moves::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

It repeated from the same inputs (``route.odb``, ``eco_func.spef``) at ``4c2fc2a`` and with the ECO
script of ``770ab86`` (route-l's order of parasitics and constraints), so the order change of
``4c2fc2a`` did not cause it. With ``repair_timing -verbose`` it stopped after 36 iterations with
no buffer yet removed; with ``-skip_buffer_removal`` the session ran to the end (+15.0 ps at SS
on its own estimate); without the slew repair before it, the same session stopped on a placement
buffer's net whose route from the incremental global router reached 1 of its 8 pins (RSZ-0074). The
routes that the incremental mode starts from are therefore not consistent with every net of the
routed database; the first move that touches such a net stops the session. ``2517e44`` leaves
buffer removal out of the ECO's setup repair.

Found after the run: ``make probe_buffer_removal`` (``flow/probe_buffer_removal.tcl``) reads
route-m's ``route.odb`` in func mode, starts the incremental global router as the ECO sessions do,
and removes the first 200 placement buffers one by one with ``remove_buffers``. Four of the 200
removals stopped with GRT-0703, always the same four (``place9301``, ``place9308``, ``place9331``,
``place9413``). The routes that the router starts from did not matter: from the guides that the
database holds (64,102 of 64,118 signal nets have them), the same four stopped; from a full global
route made in the session first, the same four stopped; with the guides cleared, three of the first
five stopped. Both nets of each of the first three buffers have guides over the buffer's pins, and
the input and output pins of two of them lie in neighbouring GCells. The stop is therefore in the
router's merge of the two nets' routes when the resizer removes a buffer (the binary holds
``GlobalRouter::mergeNetsRouting``), on particular buffers, and not in stale routes of the routed
database. The router's source was not read; the rule that picks those buffers is not known.

ECO
===

Extracted from the routed database, before each session's repair, and after it (nets that the
session touched estimated from placement in func, as pin loads in the others)::

    func         setup SS -75.6 -> +15.0 ps      hold FF +0.5 -> +5.1 ps   68 cells, 325 nets
    shift        hold  SS -11.0 -> +8.1 ps       hold FF -8.2 -> +5.2 ps   57 cells, 114 nets
    shift_gated  hold  SS  -9.1 -> +31.8 ps      hold FF -7.5 -> +12.5 ps   2 cells, 4 nets
    mbist        hold  FF  -1.6 -> +5.2 ps                                  1 cell, 2 nets

``shift_gated`` found the two reset synchronizer inputs that route-l failed at sign-off and gave
each a hold buffer. The ECO route changed 211 cells' rows and routed the touched nets in one
session with no stop.

Closing check and rounds
========================

::

    check 1: func/mbist setup SS -7.0, hold FF +4.8; shift hold +9.2/+4.8; shift_gated +31.7/+12.4;
             slew -42.7 ps in every mode
    round 2: func resized 9 cells for 28 setup endpoints and added 2 hold buffers; shift 1 hold
             buffer; repair_design found 3 slew violations in every session and changed nothing
    check 2: func/mbist setup SS +13.8, hold FF +6.0; shift +9.2/+6.0; shift_gated +31.8/+12.5;
             slew -42.7 ps
    round 3: func resized 5 cells for 3 setup endpoints within its 15 ps margin; nothing else
    check 3: func/mbist setup SS +15.2, hold FF +6.0; shift +9.2/+6.0; shift_gated +31.6/+12.4;
             slew -42.7 ps

The slew miss is ``place11843/A``, 362.7 ps against 320 ps: the net ``net16598`` is driven by
``load_slew16614``, a BUFx16f that the first func session's slew repair put at x = 67 um, and
runs to five placement buffers out to x = 173 um. repair_design judged the net on its placement
estimate, which the routed wire exceeds, and counted it repaired without a change in every later
session, so the loop could not close it. ``2eb0dda`` (after this run) splits such a net.

Round 4 (the last that ``ECO_ROUNDS`` = 3 allows) changed nothing that moved a figure, and check 4
read what check 3 read; the database went on to finish with the slew miss.

Sign-off
========

::

    SIGNOFF FAIL fennel_ldq (not signed off): 27 passed; failed: electrical; not applicable:
    frozen, antenna, rebuilt, levels, faults, record
    fail slew/func/SS: 6 pins over; worst place11843/A 0.3627 ns (at most 0.32), place11844/A 0.3605 ns
    (TT and FF 2 pins over; shift and mbist the same)
    PASS slack 45 of 45 items; setup_slack_ns 0.015438, hold_slack_ns 0.005996

``runs/route-m.signoff.csv`` holds the figures that ``signoff run --record`` wrote.
``runs/signoff.csv`` stays route-i's. Both over-limit pins are loads of ``net16598``.

Own checks on the final database and netlist: ``check_floorplan``, ``check_slvt`` (63,135 placed
standard cells, 0.171% SLVT), ``port_skew``, ``scan_shift``, ``reset_four_state``,
``mbist_netlist`` (5 runs), ``shift_activity``, ``workload_activity`` and ``power_ir`` passed;
``shift_timing`` failed on slew -42.7 ps in both shift views, with setup and hold met (plain view
hold +9.2 ps at SS, +6.0 ps at FF; gated view +31.7 and +12.4 ps).

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (route-i)
     - 1.1 route-l
     - 1.1 route-m
   * - standard cells (``check_slvt``)
     - 66,771
     - 63,116
     - 63,135
   * - synthesized cells (``synth_cells``)
     - 54,750
     - 54,059
     - 54,059
   * - full-load power of the standard cells at SS (own ``power_ir``)
     - 24.48 mW
     - 21.49 mW
     - 21.49 mW (internal 10.500, switching 10.110, leakage 0.884)
   * - sign-off ``power`` (with the macros)
     - 45.95 mW
     - 43.04 mW
     - 43.05 mW
   * - shift power
     - 2.74 mW
     - 2.59 mW
     - 2.59 mW
   * - static IR drop at 1.25 x full load, VDD and VSS (limit 2%)
     - 1.47% and 1.40%
     - 1.42% and 1.32%
     - 1.42% and 1.33%
   * - worst setup and hold slack (sign-off)
     - +12.9 and +5.5 ps
     - -52.4 and -12.2 ps
     - +15.4 and +6.0 ps
   * - pins over the 320 ps slew limit (SS)
     - 0
     - 3
     - 6 (worst 362.7 ps)
   * - wire length (sign-off)
     - 772,839 um
     - 791,438 um
     - 792,456 um
