=============================================
base-j: where the cells and the power of 1.0 go
=============================================

base-j is release 1.0 (``89ba3cf``) built again from an empty ``build/`` with ``make eco`` in a
clean clone, at four threads and ten for detailed route, because route-i's databases were not kept.
Up to global route it repeats route-i exactly: 54,750 synthesized cells, 63,167 placed before the
tree, hold buffers 2,146, 718, 51 and 96, and -14.4 ps of setup at SS after the global-route repair.
The ECO then added 151 cells in route-i, for 66,771 at sign-off.

Cells by origin
===============

``make cell_origins`` (``flow/cell_origins.tcl``) counts the standard cells of each stage's
database by the name that the stage gave them, where they first appear::

    cells first seen in      synth   gplace    place      cts    shift    mbist      grt
    synthesized logic        43480        -        -        -        -        -        -
    ties                       412        -        -        -        -        -        -
    flops                    10583        -        -        -        -        -        -
    leaf gates                 275     2095        -        -        -        -        -
    port buffers                 -      785        -        -        -        -        -
    placement buffers            -     4723        -        -        -        -        -
    repair buffers and clones    -        -      847        -        -        -       16
    hold buffers                 -        -        -     2146      718       51       96
    clock tree                   -        -        -      430        -        -        -
    cells in the database    54750    62320    63167    65741    66459    66509    66620

Yosys's own count of the synthesized netlist is 54,762, because it counts the twelve macros too.
The sign-off figure ``synth_cells`` (54,750) leaves them out, as every count in this record does.

- Of the 412 ties, 368 held the write masks of the eight payload macros high, one tie a pin.
- The 2,095 leaf gates added at global placement are 226 copies for flops across scan-group
  edges and 1,869 copies from splitting gates to 16 flops within 20 um.
- The placement buffers are those that timing-driven global placement keeps from its virtual
  repair. They sit in 2,200 nets. The 345 nets with 64 loads or more take 2,534 of them (the
  picker's candidate bits with about 115 loads each, the flush ROB index, ``mbist_mode_q``, the
  dispatch head pointer and the payload write data). The other 2,189 are one or two a net in nets
  of fewer than 64 loads.

Hold buffers by endpoint
========================

Each hold buffer was traced through buffers to the pins it feeds and back to its source.
"Port register" is a flop fed from an input port, "logic input" a buffer in front of a gate
whose path ends at a flop::

    stage (mode)      port register  logic input  scan link across gates  across groups  macro pins  other
    cts (func)                1,467          352                     177            120          21      9
    repair (shift)              291          292                      53             61           0     21
    repair (mbist)                3           36                       4              8           0      0
    grt (func)                   22           48                      13             11           0      2

In func, 1,218 of the 1,467 port-register buffers sit on the 352 dispatch inputs, three or four
each. A hold path at FF shows why::

    205.6 v disp_uop[5] (in)            input delay 0 at the mean clock arrival (204.9 ps)
    ...   three BUFx2 hold buffers, the port buffer and one more hold buffer
    269.3 v u_dispatch.g_input[0].g_slot[0].slot_q[29]/D
    237.5   clock network delay of that register, 32.6 ps after the mean
    252.1   data required time (8.0 ps uncertainty, 6.5 ps hold)

The input registers sit under the north edge, where the tree reaches them about 30 ps after the
mean arrival that the port budgets count from, and every BUFx2 gives only 11 to 13 ps at FF.
The scan links are checked in func as well, because the scan flop's SI hold check has no
condition on SE.

Full-load power by group
========================

From the clock-tree database with placement parasitics, at SS, with the workload activity of a
netlist simulation of that database (400 cycles, every pin annotated). The route-i sign-off
figure, on extracted wires with 151 more cells, was 24.48 mW for the standard cells::

    group                 cells  internal  switching  leakage   total (mW)
    flops                 10583     5.573      1.039    0.280   6.891
    leaf gates             2370     1.684      1.244    0.086   3.014
    clock tree              430     1.164      2.119    0.011   3.295
    synthesized logic     43463     3.147      2.166    0.475   5.788
    placement buffers      4721     0.431      2.715    0.010   3.157
    repair buffers          847     0.082      0.162    0.009   0.254
    port buffers            785     0.103      0.301    0.001   0.405
    hold buffers           2146     0.258      0.171    0.002   0.431
    total                                                       23.234

Leakage is 0.875 mW, 0.853 mW of it in LVT cells. The clock network (tree, leaf gates and the
flops' internal power, most of which is their clock pins) takes 13.2 mW, over half.

Clock gates at full load
========================

The activity of each leaf gate's output against its flops' outputs gives how many flops are
clocked per cycle and how often they change. Of 10,573 flops, 4,451 are clocked each cycle and
1,644 change. The 15 stage gates of the tracker lines are open every cycle, because at full load a
load enters every pipe every cycle, and they clock 1,455 flops, a third of all clocked flops, to
shift each load through four stages. The slow queue's control gate is open every cycle and its
129 flops did not change in the run. The picker's control gate (247 flops, 29 changes a cycle)
and the issue registers (291 flops, 127 changes) follow. The 152 entry gates of the picker, with
their superset enable (review row P3), clock 364 of their 4,376 flops a cycle for 172 changes, so
the superset costs about 190 clocked flops a cycle, under a twentieth of the total.

ECO route stop
==============

base-j's detailed route took 135 minutes at ten threads (8,086 s, 30.4 GB) and ended with no
violation. The ECO sessions repeated route-i (func -24.8 ps before the ECO, 30, 120 and 1 cells
added). The first ECO route session then stopped where route-i's had, 8 minutes into the first
pass of detailed route::

    eco route: 187 cells changed, 367 row neighbours, 907 more nets stripped
    eco route: 1304 nets to route
        Completing 40% with 2814 violations.
    [ERROR DRT-1231] Pin u_dispatch.g_d3\[0\].load_q\[64\]/SE does not have access point

The stop repeats exactly. What was seen before the cause was found:

- The flop and its row are unchanged. Every cell within 2 um of it has the same master, place and
  orientation as in the routed database, and the flop has no abutting neighbour.
- The pin's net (``net14276``, 70 scan-enable pins behind a BUFx24) has the same pins and keeps its
  wires. The ECO did not touch it.
- The session's pin access reported no pin without an access point (``#stdCellPinNoAp = 0``).
- Every net carries global-route guides, so track assignment and the first pass cover the whole
  block (723,329 wires), not only the 1,304 stripped nets.
- Clearing every cell's stored pin access index and preferred access points before the route
  (attempt x1) stopped on the same pin at the same point.
- Clearing the guides of every net that keeps its wires (attempt x2) cut track assignment to 26,569
  wires, but stopped on the same pin at the same point too.

- ``pin_access`` run afresh on the ECO database, with the stored data cleared, gives the pin the
  same preferred access point as on the global-route database before any detailed route (M1, 225
  and 45 nm from the cell origin).
- The pin's shape crosses the line x = 245 x 570 nm of the global-route grid, a line on which the
  first pass's workers of 7 by 7 grid cells meet, by 11 nm, and its access point lies 3 nm across
  it. Route-i's second stop, ``slot_q[77]/SI`` in the third pass, crosses x = 268 x 570 nm by 2 nm,
  and 268 lies where the third pass's workers meet if they are shifted by five cells. But 2,569
  other pins cross a first-pass line with their access point within 12 nm of it, and route-i's
  second session, on the same cells, passed its first pass with all of them. This is a lead, not
  the cause.

- Stripping only the pin's net, ``net14276``, before the route (attempt x3) took the session past
  that point. It then stopped in the third pass on ``slot_q[77]/SI``, the pin of route-i's second
  stop, whose net (``_08978_``, 3 pins) the ECO had not touched either and which kept its wires.

Both stops are on a net that keeps its wires from the main route, at a pin that straddles a line
where the workers of that pass meet, and stripping that net lets the router give the pin its
access point. Why the router then found none is given below.

Cause, found afterwards. The routed database (``route.odb``) was written out as DEF and both nets
were read there:

- ``net14276`` reaches its pin on M2 from the left, and its wire is cut at x = 139,650 nm, exactly
  the line 245 x 570 nm, into ``( 139545 92385 ) ( 139650 * )`` and ``( 139650 92385 ) ( 139653 * )``.
  The cut point lies on the pin's M2 bar (x 139,639 to 140,657), and the pin's only access point
  is (139,653, 92,385), 3 nm across the line.
- ``_08978_`` reaches ``slot_q[77]/SI`` on M2 from the right, and its wire is cut at x = 152,760 nm
  (268 x 570 nm) into ``( 152757 102483 ) ( 152760 * )`` and ``( 152760 102483 ) ( 153045 * )``.
  The cut point lies on the pin's M2 bar (x 152,639 to 152,762), and the pin's access point is at
  x = 152,685 nm, across the line.

The main route cuts each wire where one of its windows ends, and windows start on lines of the
global-route grid (570 nm here). Where a cut point lies on the net's own pin shape and the pin's
access points lie across that line, the window of the ECO route that holds the point reads the
pin as a terminal of the net, finds none of its access points inside, and stops with DRT-1231.
The scan flops' D, SE and SI pins have M2 bars up to 1 um long, which is why both stops are on them.

A scan of ``route.odb`` for wire points on a grid line that lie on a pin shape of the same net,
away from the pin's preferred access point, found 42 nets, both stop nets among them: 18 on D,
13 on SE and 11 on SI pins, all M2 bars. The ECO route now strips those nets before it routes
(``acc8624``, ``flow/eco_route.tcl``). On base-j's ECO database it found 38 (four were already
stripped as row neighbours) and routed 1,342 nets in one session (attempt x4): no DRT-1231 in
any pass, 9,314, 1,055, 674, 50, 3 and 0 violations, 0 at the end, 60 minutes at ten threads
(31.1 GB), wire 772,834 um against route-i's 772,839. The retry stays as a guard.

What followed
=============

- Hold repair takes the kit's hold cells, which give 13 to 37 ps at FF for about the area of a
  BUFx2 (``repair_hold`` in ``flow/common.tcl``). On base-j's placement this alone gave 1,063,
  495 and 34 hold buffers in the three tree-stage repairs instead of 2,146, 718 and 51 (cts-j1).
- The port buffer of each dispatch, flush and register-port input is a hold cell.
- Leaf gates are split to 24 flops within 30 um and use ICGx5. On base-j's placement this gives
  1,609 gates instead of 2,346.
- The ties on one macro's pins are merged into one.
- The tracker line became five slots written in turn (``70f53f2``), so each load is clocked in
  once.

Tried and dropped:

- Synthesis to RVT only, for leakage, left the drivers weaker. Timing-driven placement then kept
  6,545 buffers instead of 4,723, 1,822 more cells (place-j0).
- Global placement that keeps none of its virtual repair (``-keep_resize_below_overflow 0``)
  left the buffering to the repair after placement, which inserted 6,724 buffers instead of
  5,570.
- Repair without the BUFx2 to BUFx4 sizes inserted 3,762 buffers in the same 585 nets, the same
  count with larger cells.
- ABC with a looser delay target or in its area mode mapped to the same 54,762 cells.

Not tried: leakage recovery on paths with slack after route (``repair_timing -recover_power``).
Leakage is 0.9 mW of the 23.2 mW, and the changes above were expected to meet the power target
without it.
