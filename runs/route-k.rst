=====================================================
route-k: the clean make signoff of release 1.1 (open)
=====================================================

route-k is ``make signoff SIGNOFF_ARGS=--record`` at ``acc8624`` in a clean clone with an empty
``build/``, in one make call, at four threads (ten for detailed route). The clone lies next to the
folder that holds the lock, so that sign-off's ``lock`` check compares it. It carries the changes
of grt-j2 (``bcfeec5`` and ``70f53f2``) and the ECO route's strip of the nets whose kept wire has
a cut point on their own pin shape (``acc8624``, base-j.rst, ECO route stop).

**The run did not end.** It had reached the second ECO round's detailed route after 6 hours
20 minutes, and the machine was stopped before that route ended; the figures below are those
of the stages that had finished. Sign-off, the own checks and the hand-off views have not run on it, and release 1.1
is not signed off.

Flow to global route
====================

Synthesis to global route repeated grt-j2 exactly: the global-route summary is identical line for
line (setup -34.2 ps at SS and hold +1.7 ps at FF after repair, no overflow). Global route took
991 s.

Detailed route
==============

0 violations after 10,317 s (172 minutes) at ten threads, 31.1 GB, 790,230 um of wire. base-j
took 135 minutes for the same stage; here its passes had 54,763, 21,121 and 19,618 violations
against base-j's 52,284, 19,286 and 16,862, and during the first two passes one single-thread
session a time of a view test ran beside it.

ECO
===

Extracted from the routed database, ``func`` read -70.6 ps of setup at SS and ``shift`` -17.3 ps
of hold at SS and -14.7 ps at FF::

    eco func: 53 cells added, 246 nets touched, 193 stripped of their wires
    eco shift: 48 cells added, 96 nets touched, 37 stripped of their wires
    eco mbist: 1 cells added, 2 nets touched, 0 stripped of their wires

The func session read +15.3 ps at SS after its repair, with the touched nets counted without
parasitics. The ECO route then ran in one session, with no DRT-1231 and no retry::

    eco route: 163 cells changed, 283 row neighbours, 749 more nets stripped
    eco route: 20631 wire points on grid lines, 30 on a pin shape of their net, those nets stripped
    eco route: 1111 nets to route
    detailed route: 0 violations

It took 3,721 s at ten threads (31.0 GB), and left 791,003 um of wire.

Closing check
=============

Every mode read again at both corners on wires extracted from the ECO-routed database::

    func SS setup -54.6      func FF hold 4.8
    shift SS hold 17.9       shift FF hold 3.6
    mbist SS setup -54.6     mbist FF hold 4.8
    eco check: modes with negative slack: func mbist

The worst path runs from ``u_fast_picker.valid_q[2]`` to ``g_entry[14].entry_q[31]/D``. On it, a
BUFx2 that the func session inserted (``wire16598``) drives 32.0 fF at 161.5 ps of slew once
routed, and the placement buffer behind it then takes 206.3 ps. The session had sized that
buffer on a net without wires, which the closing check exists to catch.

The second round added 8 cells in func (33 nets touched, +15.1 ps read on the same terms) and
none in mbist, and its detailed route had 172 nets to route, 18 of them for pins on a grid line.
That route was still running when the machine was stopped, and the run ended there, without a
result.

What the run says about the time of a clean sign-off
====================================================

Up to the second round the stages took: synthesis to global route 80 minutes, detailed route 172,
the three ECO sessions with their extractions 30, the ECO route 62, the closing check 12, the
second round's sessions 8. A second detailed route of the ECO costs about an hour again, since
each ECO route processes the whole block in its first pass (718,472 track-assignment wires in
the second round's route of 172 nets, 723,329 in base-j's of 1,304). With finishing, GDS, views, own checks and the
sign-off command, a clean ``make signoff`` on this machine runs longer than eight hours.
