=====================================
grt-j2: the 1.1 changes to global route
=====================================

grt-j2 is ``make grt`` at ``bcfeec5`` from an empty ``build/``, at four threads. It carries the
tracker's slot line (``70f53f2``) and the flow changes that base-j led to: hold cells for hold
repair, a hold cell as port buffer on the dispatch, flush and register-port inputs, leaf gates of
up to 24 flops within 30 um on ICGx5, and one tie a macro. Detailed route, the ECO and sign-off
have not run on it.

Cells
=====

``make cell_origins`` on both builds, cells where they first appear::

    origin                     base-j   grt-j2
    synthesized logic          43,480   42,784
    ties                          412       36 (412 before the merge)
    flops                      10,583   10,588
    leaf gates                  2,370    1,647
    port buffers                  785      785
    placement buffers           4,723    4,882
    repair buffers and clones     863      752
    hold buffers, tree stage    2,146      656
    hold buffers, shift           718      508
    hold buffers, mbist            51       18
    hold buffers, global route     96       64
    clock tree                    430      307
    at global route            66,620   63,005

The tracker line took 696 cells out of synthesis, most of them the inverters between the shift
stages of the QN-only scan flops, and added 159 placement buffers for the slot write data. The
hold cells give 13 to 37 ps at FF each where a BUFx2 gave 11 to 13 ps. In func the dispatch inputs
took 145 hold cells behind their port buffers, where base-j put 1,218 buffers on them, and 813
endpoints failed hold after the tree against 1,477.

A fresh ``pin_access`` on cts-j1's database, which holds 1,588 hold cells, found a preferred access
point for every signal pin. Sign-off's ``electrical`` check, run alone on a copy of base-j's routed
database whose 357 dispatch port buffers were swapped to the hold cell, passed its port item
("0 ports meet logic with no buffer or pad between"), so the hold cell counts as a port buffer.

Power
=====

Full-load power of the standard cells at SS from the clock-tree database, with placement
parasitics and the workload activity of a netlist simulation of the same database, as in base-j::

    group                 base-j   grt-j2 (mW)
    flops                  6.891    5.510
    leaf gates             3.014    2.351
    clock tree             3.295    2.218
    synthesized logic      5.788    6.109
    placement buffers      3.157    3.293
    repair buffers         0.254    0.296
    port buffers           0.405    0.436
    hold buffers           0.431    0.060
    total                 23.234   20.273
    leakage                0.875    0.874

The flops' power fell by 1.4 mW, 1.2 mW of it internal, because the tracker's 1,455 payload flops are now
clocked once in five cycles. In the workload run 3,292 flops are clocked a cycle, 31% of them,
against 4,451 (42%) in base-j. The tree has 723 fewer leaf gates to drive. Base-j's 23.23 mW at this
point became 24.48 mW at sign-off in route-i, on extracted wires and with the ECO's cells, which
would put grt-j2 near 21.4 mW. That is an estimate until sign-off.

Timing
======

::

    stage                      setup SS     hold FF
    tree, before repair         -82.9 ps    -46.3 ps
    tree, after repair           -7.8 ps     +9.4 ps
    global route, before repair -91.9 ps     -0.4 ps
    global route, after repair  -34.2 ps     +1.7 ps

Global route has no overflow, with 932,946 um of wire against 917,097 um in base-j. The worst
paths after the repair end at the enable of the slow queue's front gate copies, from the flush
ROB index through the flush compare and a chain of four long-wire buffers::

    flush_rob_id_q[1]/QN                   541.7
    place11790/Y (BUFx3, 21 loads)         802.6   191.0 ps, slew 132 ps
    ...
    u_slow_queue.u_front_gate.u_icg_group3_part2/ENA   1566.4, required 1532.2, slack -34.2

The repair had brought this endpoint to +0.8 ps before the second global route, which moved its
wire. The clock pin slew at TT on placement estimates is at most 38.6 ps (42.8 ps in base-j).
The own ``port_skew`` check on this database with placement parasitics passed, the worst port
register in func lying 26.0 ps from the mean against 62.5 ps, and ``check_slvt`` counted 63,005
cells with 0.076% SLVT.
