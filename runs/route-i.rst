=========================================
route-i: make signoff from an empty build
=========================================

route-i is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an empty ``build/``, at
four threads (ten for detailed route). It started at ``ba6363d`` and carries the two fixes that
route-h left unrun: west pins on the M4 grid (``16429a7``) and root muxes beside their clock pins
with a 5% slew margin in the ECO's repair (``162503b``). The RTL is that of ``b44945e``.

The make call stopped once, in the ECO route, and was started again in the same build after a
fix to the ECO route script (below). Stages whose inputs did not change were not run again, so
synthesis to the ECO sessions ran once. Before the sign-off step, the clone was brought to
``dbd9eac``, whose flow scripts differ from ``ba6363d`` only in the ECO route, and whose
``signoff/pending`` is empty.

Flow up to detailed route
=========================

.. list-table::
   :header-rows: 1

   * - Figure
     - route-h
     - route-i
   * - starting utilization (floorplan log)
     - 49.85%
     - 49.85%
   * - placed cells before the tree (taps aside)
     - 63,022
     - 63,167
   * - shift links between flops of different leaf gates (of 10,557)
     - 2,267
     - 2,340
   * - hold buffers, clock-tree stage (func)
     - 2,177
     - 2,146
   * - hold buffers, shift and mbist mode repair
     - 962
     - 769
   * - hold buffers, global route
     - 20
     - 96
   * - setup WNS at SS after global-route repair
     - -3.0 ps
     - -14.4 ps
   * - global-route overflow
     - 0
     - 0
   * - detailed route
     - 0 violations, 84 min
     - 0 violations, 92 min, no DRT-0421

The router warned about no pin off its track (route-h had DRT-0421 on all 116 west pins). The
clock-tree stage moved both root muxes and their input gates beside their clock pins::

    root mux of clk_root and 2 input gates moved beside clk
    root mux of reg_clk_root and 2 input gates moved beside reg_clk

ECO
===

Extracted from the routed database, ``func`` read -24.8 ps of setup at SS and ``shift``
-13.4 ps of hold at FF::

    eco func: 30 cells added, 158 nets touched, 128 stripped of their wires
    eco shift: 120 cells added, 240 nets touched, 118 stripped of their wires
    eco mbist: 1 cells added, 2 nets touched, 0 stripped of their wires
    eco route: 187 cells changed, 367 row neighbours, 907 more nets stripped

The first ECO route stopped in its first pass::

    [ERROR DRT-1231] Pin u_dispatch.g_d3\[0\].load_q\[64\]/SE does not have access point

No cell within 8 um of that flop had changed, and its nets all had wires. The script's retry
had looked for the pin in the command's error text, which holds only the message code, and so
it failed the stage. ``dbd9eac`` captures the router's output, writes each such pin to a file
and ends the session with code 3. The make recipe then starts a new session, which strips every
net of those pins' cells before routing, up to four sessions. The second session stopped in its
third pass on ``u_dispatch.g_input[0].g_slot[2].slot_q[77]/SI``, beside a new hold buffer in the
next row. The third routed clean::

    eco route: 1311 nets to route
    detailed route: 0 violations

A probe on the ECO database ran ``pin_access`` afresh. Both pins kept the preferred access point
stored by the main route, so a fresh pin access pass would not have avoided the stops. The two
stopped sessions cost 9 and 30 minutes.

The closing check read every mode at both corners on wires extracted from the ECO-routed
database, and no mode needed a second round::

    func SS setup 12.9       func FF hold 5.5
    shift SS hold 12.4       shift FF hold 4.8
    mbist SS setup 12.9      mbist FF hold 5.5
    eco check: modes with negative slack: none

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` wrote ``runs/signoff.csv`` (kept since release 1.1 as ``runs/route-i.signoff.csv``)::

    SIGNOFF PASS fennel_ldq: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults, record

``lock`` had nothing to compare in the clone, which holds no lock folder; the limits file is the
locked one. Every other check that does not apply names its reason in the log. The worst figures:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-h
     - route-i
   * - setup slack at SS, worst mode
     - +17.7 ps
     - +12.9 ps (func and mbist, ``g_d3[1].load_q[1]`` to ``g_age_column[13].older_q[7]``)
   * - hold slack, worst mode and corner
     - +7.6 ps
     - +5.5 ps (func FF, ``g_move[2].move_q[43]`` to a payload macro's ``wdata_in[2]``)
   * - hold slack in shift, SS and FF
     - met
     - +34.6 ps and +8.3 ps, no exception across groups
   * - port-register skew, worst (limit 62.5 ps)
     - 19.4 ps
     - 21.4 ps (SS, ``u_fast_picker.iss_load_q[122]``)
   * - clock pin slew at TT, worst (limit 60 ps)
     - 48.3 ps
     - 49.0 ps, 0 of 10,583 pins over
   * - data pin slew, worst (limit 320 ps)
     - 330.6 ps at SS, 4 pins over
     - 306.5 ps at SS (``_91290_/A2``, the clk root mux), 0 over
   * - open nets
     - 1 (``scan_clk``)
     - 0 of 67,885
   * - static IR drop, sign-off ``ir`` (limit 2.4%)
     - 1.21% and 1.22%
     - 1.20% and 1.19%
   * - full-load power at SS (sign-off)
     - 45.8 mW
     - 45.95 mW
   * - synthesized cells
     - 54,750
     - 54,750
   * - placed standard cells at sign-off (``check_slvt``)
     - 66,673
     - 66,771

The root mux's test-mode input is still the worst data pin, now 13.5 ps inside the limit with the
mux beside its clock pin. Timing paths that touch the macros are estimates, because the macros'
timing views are typical only.

Own checks on the final database and netlist
============================================

All nine ran inside the same ``make signoff`` on its final database and netlist and passed::

    PASS starting utilization: 50.38% at the start of placement (target 50% within 1 point),
    57.76% in this database
    CHECK_SLVT PASS: 0.078% SLVT
    PORT_SKEW PASS
    SCAN SHIFT PASS 16 chains, 10573 flops, lengths 660 to 661
    RESET PASS control outputs disp_ready, iss_valid[2:0] and reg_ack known at every sample
    mbist_netlist: PASS, 5 runs (185 s)
    POWER_IR PASS

The March test ran clean and with four injected faults (``table2_sa0``, ``table0_sa1``,
``payload5_sa1``, ``payload7_sa0``), each reported on its own fail bit. The IR figures are in
``ir-i.rst``.

Release run
===========

``signoff run signoff/fennel_ldq.toml --release`` on route-i's final database in the same clone,
at ``dbd9eac`` with ``signoff/pending`` empty::

    SIGNOFF PASS fennel_ldq: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
    faults

Its ``record`` check compared all 19 items with ``runs/signoff.csv`` of route-i and found them
equal. The release is tagged ``v1.0``.

Commands from the README in a clean clone
=========================================

Beside route-i, a second clean clone at ``ba6363d`` with an empty ``build/`` ran the commands
that the flow run does not cover:

- ``make model`` first stopped with "rumur not found (apt-get install rumur)", since the machine
  had lost the package. After ``apt-get install rumur`` both models ran with no error found.
- ``make entries`` gave 3000 issues per 1000 cycles at 32 and at 40 entries.
- ``make bench``: 17 of 17 items passed.

In route-i's clone, ``make check_views`` passed on its views (``views-i.rst``) and ``make images``
drew both pictures. ``make ci`` ran in a third clean clone as CI runs it.

Correction (added with release 1.1 work)
----------------------------------------

The row "hold slack in shift" above gives sign-off's figures, and sign-off's shift views clock only
the ten flops before the clock gates (the phase ring and the reset synchronizers): with the kit's
Liberty the timer passes an integrated gate's output as CLK and ENA alone, and ENA is held at 0 in
shift. The scan flops' shift paths, "across groups" among them, were repaired and read in the
flow's plain-gate view, not by sign-off. This was found on route-l2's shift views (10 of 10,600
registers clocked); ``signoff/pending`` lists it, and the own check ``shift_timing`` stands in.
