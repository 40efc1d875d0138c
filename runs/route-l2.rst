=====================================================
route-l2: route-l's build with the ECO loop
==========================================

route-l2 is ``make signoff SIGNOFF_ARGS=--record`` in a clone at ``bd87338``, next to the lock
folder, whose ``build/`` held a copy of route-l's ``flow`` and ``lib`` folders. Every stage up to
detailed route had inputs of the same content, so make ran again from the ECO sessions on
route-l's routed database. It is not a clean run and cannot sign off a release; it tests the ECO
loop and the func-only placement estimate on the real routed block. The clock-tree and slew
changes of ``d1a5a63`` are not in it.

ECO and rounds
==============

::

    eco func: 59 cells added, 234 nets touched, 175 stripped of their wires
    eco shift: 49 cells added, 98 nets touched, 38 stripped of their wires
    eco mbist: 1 cells added, 2 nets touched, 0 stripped of their wires
    eco route: 1118 nets to route, 0 violations, 1,435 s

Without the placement estimate, the mbist session added the hold buffer that route-l's session
had left out (-1.6 ps at ``ren_in`` before, +5.4 ps after). The rounds of the closing check:

.. list-table::
   :header-rows: 1

   * - Check on extracted wires
     - func SS setup
     - func FF hold
     - shift FF hold
     - round that followed
   * - after the ECO route
     - -66.5 ps
     - +3.9 ps
     - +3.9 ps
     - func 2 cells (read +15.3 ps), shift 2, mbist 0; 292 nets routed, 0 violations, 923 s
   * - after round 2
     - -53.6 ps
     - +5.3 ps
     - 
     - func 0 cells added, 12 nets touched (read +15.0 ps), shift and mbist nothing

   * - after round 3
     - +15.0 ps
     - +5.2 ps
     - +5.2 ps
     - none; the loop handed the database on

Rounds 1 and 2 read about +15 ps on their estimates and the routed wires then gave -66.5 and
-53.6 ps on the picker path (``valid_q[2]`` to ``g_entry[14]``), where the net from the half-way
BUFx12 to the placement buffers at x = 163 um carries 37.6 fF once routed. Round 3 resized cells
only (12 nets touched, no new net), and its estimate held once routed: +15.0 ps.

Sign-off on the database that the loop handed on::

    SIGNOFF FAIL fennel_ldq (not signed off): 26 passed; failed: slack, electrical
    setup: +13.9 ps worst (met in every mode)
    fail hold/shift/FF: -13.1 ps, reg_rst_n to u_clocks.u_reg_rst_sync.first/D (SS -2.5, TT -9.1)
    fail slew: 3 pins over, u_slow_queue.back_load_q[10]/SI 350.8 ps, _91067_/A2 346.0 ps

The loop closed setup. The shift hold miss is the path that the flow's shift view reads as met
(+5.2 ps at FF here, route-l.rst), and the slew misses are the two that ``d1a5a63`` addresses
and that this run does not carry. Sign-off ``power`` 43.05 mW, wire 791,460 um.
