=====================================================
route-l2: route-l's build with the ECO loop (partial)
=====================================================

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

Each round's func session reads about +15 ps on its estimates and the routed wires then give
about -53 ps on the same path (``valid_q[2]`` to ``g_entry[14].entry_q[7]``): the net from the
half-way BUFx12 to the placement buffers at x = 163 um carries 37.6 fF once routed, and the wire
delay after it is about 100 ps. The loop converges on the other paths but not on this one, whose
cause is the length and the route of one net of the picker's select fan-out, which no estimate
of the ECO sees. Closing it needs the source of that fan-out placed or duplicated near entry 14's
logic, or repair before detailed route that sees the same wire.

The third round's route was running when this record was written; what the check after it reads,
and sign-off's verdict on the database that the loop hands on, are not part of this record.
