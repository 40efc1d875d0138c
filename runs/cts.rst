=====================================
Clock tree: from stock trees to leaf gates
=====================================

Four clock-tree runs on the placed FAST_ENTRIES 24 database decided the clock
structure. All use the stage scripts of commit ``caa5326`` with the
differences given for each run. Slack is at SS and FF with 5% derates, 35 ps
setup and 8 ps hold uncertainty, parasitics estimated from placement, and a
10 ps hold margin in repair.

cts-a: stock trees below every gate
===================================

The tree builder ran on every clock net, so each of the 493 leaf gates got a
tree of its own starting with a BUFx24, and 171 delay buffers balanced them.

::

    SS   setup worst    -267.8 ps   (u_fast_picker.g_entry[16].u_entry_gate.u_icg_group2/ENA)
    SS   hold  worst    -276.7 ps  total    -43062.7 ps
    FF   hold  worst    -173.6 ps  total    -44159.8 ps
    [INFO RSZ-0032] Inserted 9151 hold buffers.

Flops sat at 512 to 547 ps (5th to 95th percentile) and the gates at 426 ps,
so every gate enable lost about 100 ps to the tree below its gate. The hold
misses were mostly scan links between neighbouring flops under different
gates, and the chain links from the register port's flops (reg_clk_root, 190
ps) into the core (530 ps).

cts-b: gates of at most 16 flops, trees on the root nets only
=============================================================

Placement split every leaf gate to at most 16 flops, sized them to
``ICGx3``, and the tree builder ran only on ``clk_root``, ``reg_clk_root`` and
``scan_clk``, so that each gate drives its flops directly.

::

    SS   setup worst    -108.5 ps   after repair -8.0 ps
    SS   hold  worst    -310.1 ps   after repair +15.9 ps (FF -2.4 ps)
    [INFO RSZ-0032] Inserted 6844 hold buffers.
    flops: 473 / 488 / 523 ps (5th, median, 95th percentile), 651 ps at worst

The gates' clock pins lay within 16 ps of each other, but a gate whose 16
flops were spread across a picker entry took up to 200 ps. Shift then
showed two faults of the structure. The phase ring launched the group test
enables from the short ``scan_clk`` tree, 390 ps before the gates latched them
(hold -389 ps at ``u_age_gate.u_icg/SE``). The 2,441 hold buffers of shift
repair went partly onto the register port's crossings into ``clk``, and mbist
then missed setup by 296 ps on ``u_regs.command_addr[7]`` to ``u_regs.count[33]``,
bounded by its 1.25 ns crossing delay.

cts-c: gates also limited to 20 um
==================================

The split now also halves a gate whose flops spread over more than 20 um of
half perimeter (1,719 copies instead of 425).

::

    SS   setup worst     -93.1 ps   after repair +3.3 ps
    SS   hold  worst    -315.3 ps   after repair +23.0 ps (FF +6.3 ps)
    [INFO RSZ-0032] Inserted 5580 hold buffers.

The stage's database was lost because its script was edited while it ran,
so the figures above come from its log.

cts-d: chain order and ring delay
=================================

Chains put the register port's flops last, so the one step between the two
trees in a chain runs from the deep tree to the short one. The phase ring's
clock is delayed by buffers until its edge lies 40 ps after the latest gate.

::

    phase ring: 22 delay buffers, ring clock 509.4 ps, latest gate clock 462.6 ps
    SS   hold  worst    -136.8 ps   after repair +23.0 ps (FF +6.3 ps)
    [INFO RSZ-0032] Inserted 5439 hold buffers.
    shift before repair: SS hold -295.8 ps (u_regs.launch to u_regs.u_launch_sync.first)
    [INFO RSZ-0032] Inserted 2301 hold buffers.      (shift)
    [INFO RSZ-0032] Inserted 86 hold buffers.        (mbist, setup -12.8 ps repaired to +0.7 ps)

The ring no longer shows in shift. What is left in shift are capture paths
from the register port into the core: both trees carry ``scan_clk`` then, and
``reg_clk_root`` reaches its gates at 220 ps against 600 ps for ``clk_root``,
where the mux gate alone took 176 ps driving the root buffer.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers (func, shift)
     - Setup after repair (SS)
     - Hold after repair (FF)
   * - cts-a
     - 9,151, not run
     - +4.6 ps
     - +6.5 ps
   * - cts-b
     - 6,844, 2,441
     - -8.0 ps
     - -2.4 ps
   * - cts-c
     - 5,580, not run
     - +3.3 ps
     - +6.3 ps
   * - cts-d
     - 5,439, 2,301
     - +3.3 ps
     - +6.3 ps
   * - cts-e
     - 5,343, 926
     - +3.3 ps
     - +6.3 ps

cts-e: register tree balanced, root muxes sized
===============================================

The mux gate that drives each root buffer is sized to x2, and the
``reg_clk_root`` tree is delayed at its root until its gates reach the mean
depth of the ``clk_root`` gates (commit ``675c06c``, on the placement of
cts-d).

::

    register: 14 delay buffers, mean clock arrival 400.0 ps, target 382.4 ps
    ring: 19 delay buffers, latest clock arrival 453.7 ps, target 441.3 ps
    [INFO RSZ-0032] Inserted 5343 hold buffers.                      (func)
    shift before repair: SS hold -37.1 ps, total -1180.8 ps
    [INFO RSZ-0032] Inserted 926 hold buffers.                       (shift)
    [INFO RSZ-0032] Inserted 243 hold buffers.                       (mbist)

The latest gate moved from 463 to 401 ps, and the shift hold misses
between the trees are gone. Of the 5,343 hold buffers in func, the last
buffer of a string drives a scan input in 2,493 cases, a flop's data input
in 806, other logic in about 1,240 and a macro pin in 26 (the remaining
1,485 drive the next buffer of a string). The scan links join flops of
different gates, whose delays differ by the spread of the gate loads.
Ordering each chain by clock arrival as well as by place would take many of
them away, and is not done yet.
