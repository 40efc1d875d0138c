=========================================
Closure by class: route-h against route-g
=========================================

route-h is the flow of ``39067b4`` with the RTL of ``b44945e``, run by make from synthesis to
detailed route at four threads (ten for detailed route). It carries one fix for each class of
miss that route-g and eco-g2 showed. Each fix was judged at placement, the clock tree or global
route before detailed routing started.

Port-register clocks
====================

route-g's 283 ps of port skew at ``u_fast_picker.iss_load_q[271]`` came from ``wire14361``, a
BUFx10 that ``repair_clock_nets`` put on ``u_fast_picker.issue_clk`` in the clock-tree stage.
The original issue gate then still stood where placement had put it for all of its flops, up to
168 um from the part it kept, and the long wire called for a buffer. Placement now centres that
gate on its part (``c85de60``), and the clock-tree stage sets every leaf gate's net dont_touch
before the tree is built, so no repair reaches a gated clock net::

    leaf gate nets kept from repair: 2296

The reset synchronizers' first flops were delayed to the ``clk`` flops' mean only after routing
in route-g, and the shift session could not see the new clock nets' wires, which left
-24 ps of shift hold at ``u_clocks.u_core_rst_sync.first/D`` in eco-g2. The delay now goes in in
the clock-tree stage, where every mode's hold repair sees it::

    u_clocks_u_core_rst_sync_first: 8 delay buffers, mean clock arrival 437.5 ps, target 419.9 ps

Clock pin slew
==============

The 209 ps clock pin slews of eco-g2 were all on flops of far first gates, the same cause as
above. With the gates centred, the worst clock pin slew at TT on placement estimates in
route-h's clock-tree database is 43.0 ps, on a slow-queue key gate of 17 pins, and no pin of
10,573 is over 60 ps. eco-g2's final database read through the same probe gave 274 pins over
60 ps, as its sign-off did, so the probe agrees with sign-off. The leaf gate settings
(16 flops, 20 um, ``ICGx3_ASAP7_75t_L``) stay.

Setup on the picker entry-gate enables
======================================

The exact write select ended at ``g_entry[*].u_entry_gate`` ENA in route-g (-434 ps at SS) and
eco-g2 (-15 ps). The RTL change of ``b44945e`` opens the gate on any free entry while a writer
requests, and leaves the exact select on the D side. After the clock tree the worst ``func``
setup path at SS is in the slow queue (+1.3 ps, ``g_bank[3].valid_q[1]`` to
``killed_keys_q[22]``), and no entry gate is among the worst twenty.

Hold buffers and scan order
===========================

Chains now take one leaf gate's flops after another::

    scan chains: 16 chains in 4 groups, 2267 shift links between flops of different leaf gates

.. list-table::
   :header-rows: 1

   * - Figure
     - route-g
     - route-h
   * - shift links between flops of different leaf gates (of 10,557)
     - 8,095
     - 2,267
   * - hold buffers, clock-tree stage (func)
     - 5,354
     - 2,177
   * - hold buffers, shift mode repair
     - 1,692
     - 897
   * - hold buffers, mbist mode repair
     - 327
     - 65
   * - hold buffers, global route
     - 188
     - 20
   * - placed cells before the tree (taps aside)
     - 63,312
     - 63,022
   * - setup WNS at SS after global-route repair
     - -38.1 ps
     - -3.0 ps
   * - global-route overflow
     - 0
     - 0

Detailed route and the ECO
==========================

Detailed route ended with 0 violations after 84 minutes at ten threads (peak 31 GB). Extracted
from the routed database, ``func`` read -63.7 ps of setup at SS, the worst path now on the D
side of the picker entries (``valid_q[5]`` to ``g_entry[12].entry_q[53]/D``), and the entry
gate enables -41.9 ps through the buffer chain of one enable net. Hold read -9.8 ps at FF in
shift and -3.4 ps in mbist. The ECO was small::

    eco func: 26 cells added, 104 nets touched, 78 stripped of their wires
    eco shift: 37 cells added, 74 nets touched, 36 stripped of their wires
    eco mbist: 2 cells added, 4 nets touched, 0 stripped of their wires
    eco route: 88 cells changed, 173 row neighbours, 469 more nets stripped
    detailed route: 0 violations after 1 attempts

The ECO route took 36 minutes. The new closing check then read every mode again on wires
extracted from the ECO-routed database::

    func SS setup -17.6      shift FF hold 4.6      mbist SS setup -17.6
    eco check: modes with negative slack: func mbist

Three D-side endpoints of ``g_entry[16]`` remained at -17.6, -11.5 and -4.7 ps, in func and in
mbist, which shares func's paths. The sessions' own estimate after the ECO had been +16.7 ps,
because the nets that a session touches have no wires until the ECO route. The closing check
ran one more session in each of the two modes and one more ECO route.

The second round touched one cell in func and none in mbist, and its ECO route (29 minutes)
ended with 0 violations.

Sign-off
========

``make signoff SIGNOFF_ARGS=--record`` at ``246e1c9`` (the flow scripts of ``39067b4`` up to
detailed route, unchanged since) wrote ``runs/signoff.csv``::

    SIGNOFF FAIL fennel_ldq (not signed off): 22 passed; failed: routing, lvs, parasitics,
    slack, clocks; open: electrical

``slack`` and ``clocks`` failed only on their pending rows, which had nothing left under them
and are removed: setup +17.7 ps and hold +7.6 ps, the worst over func, shift and mbist at SS and
FF; port skew 19.4 ps at most (``u_slow_queue.g_bank[0].g_entry[25].rob_id_q[0]``, 0 of 1,061
port registers over 62.5 ps); clock pin slew 48.3 ps at TT at most (0 of 10,583 pins over 60).
Shift hold is met at SS and FF across group boundaries with no exception.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - route-g
     - eco-g2 (hand run)
     - route-h
   * - setup slack at SS, worst mode
     - -434 ps
     - -15 ps
     - +17.7 ps
   * - hold slack at FF, worst mode
     - -266 ps (func), -105 ps (shift)
     - -24 ps (shift)
     - +7.6 ps
   * - port-register skew, worst
     - 283 ps
     - 89 ps
     - 19.4 ps
   * - clock pin slew at TT, worst
     - 65 ps (8 pins over 60)
     - 209 ps (274 pins over)
     - 48.3 ps (none over)
   * - data pins over the 320 ps slew limit at SS
     - 299
     - 47
     - 4 (worst 330.6 ps)
   * - hold buffers, all stages
     - about 7,560
     - 
     - 3,159 before routing, 40 in the ECO
   * - cells at sign-off (taps, fill and macros aside)
     - 71,677
     - 
     - 66,673
   * - full-load power (sign-off)
     - 46.9 mW
     - 
     - 45.8 mW

Three checks fail on one open net. Every west pin sat half a track off the M4 grid, because
``spread_pins`` snapped the distance from the top edge rather than the coordinate; the router
warned about all 116 (DRT-0421) and still reached them in the main route. The ECO route
stripped ``scan_clk`` as the net of a row neighbour of a changed cell, and did not reach the pin
again::

    fail opens: 1 of 67789 nets open: scan_clk (port scan_clk on M4 at 0.096 35.172 um does not
    reach clkbuf_regs_2_/A)

``routing``, ``lvs`` and ``parasitics`` (scan_clk's partial parasitics) fail on it. The snap is
fixed (``16429a7``); a floorplan of the same netlist puts the pin at y = 35.148 um, on a track.
``electrical`` keeps four pins over the slew limit at SS. The worst is the clk root mux's
test-mode input: placement had pulled the mux to the die centre, 104 um from the INVx1 that
drives it. The root muxes now move beside their clock pins before the tree (``162503b``), and
the ECO's slew repair gets a 5% margin. Neither fix has run through the flow yet.

Own checks on the final database and netlist
============================================

``check_floorplan`` (starting utilization 50.38%, 57.65% at the end), ``check_slvt``
(0.079%), ``port_skew``, ``scan_shift`` (16 chains of 660 and 661, 10,573 flops),
``reset_four_state``, ``mbist_netlist`` (clean and four injected faults, each on its own fail
bit), ``shift_activity``, ``workload_activity`` and ``power_ir`` pass. The last four had to be
run by hand after the others: a commit to ``flow/floorplan.tcl`` while the own checks ran made
their sub-make rebuild the flow from the floorplan, which was stopped after it had rewritten
``floorplan.odb``, ``pdn.odb``, ``global_place.odb`` and ``scan_chains.json``. The shift
simulation then used chains traced from the final database by a probe script, which reproduced
eco-g2's chain file exactly from eco-g2's database. ``build/flow`` must be rebuilt from the
floorplan before its next use.

Picker entry power
==================

``power_ir`` lists the picker entries (gates, copies and payload flops) in each report. In the
workload run the wider enable costs 0.20 mW:

.. list-table::
   :header-rows: 1

   * - Run
     - Gate enable
     - Picker entries, full load
     - Cells, full load
   * - eco-g2
     - exact write select
     - 1.525 mW (3,210 cells)
     - 25.18 mW
   * - route-h
     - free and any request
     - 1.722 mW (3,255 cells)
     - 24.35 mW

Release run
===========

``signoff run signoff/fennel_ldq.toml --release`` on route-h's final database, after the pending
rows of ``slack`` and ``clocks`` were removed::

    SIGNOFF FAIL fennel_ldq (not signed off): 25 passed; failed: routing, lvs, parasitics,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The four failures are the open net and the four slew pins above; the release bars accept no
pending row. No release is tagged.
