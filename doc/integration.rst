======================
fennel-ldq integration
======================

``fennel_ldq`` is a hard block of 211.68 x 105.84 um in ASAP7, placed 64
times on the processor. Each copy holds the load scheduler at 24 fast-picker
entries, twelve register files and its own power grid up to M9, and takes
its supply from bumps directly above it. Every input is captured in a flop
at the boundary and every output comes straight from a flop. The block
therefore meets its neighbours only through the port budgets and the clock
arrival at its port registers.

The block is release 1.4. Its sign-off command passed every check, with one
target of the project's own missed (see Open items). The figures come from
run route-q (``make signoff`` in a clean clone) unless they name another
run.


Outline and pins
================

The die is fixed at 211.68 x 105.84 um (22,404 um²), with the core 1.08 um
inside every edge. Cells use M1 and signals route on M2 to M7. M8 and M9
carry only the power grid. The abstract obstructs M1 to M7 over the whole
block and M8 and M9 everywhere outside the supply pins, so the chip routes
nothing across the block and reaches it only at its pins.

=====  ===========================================  ====  =====  ==================  =========
Edge   Ports                                        Pins  Layer  Span (um)           Step (um)
=====  ===========================================  ====  =====  ==================  =========
north  dispatch, ``disp_ready``, flush              368   M5     x from 5 to 206.68  0.548
south  issue, results, events, ``l1d_bank_busy``    319   M5     x from 5 to 206.68  0.632
west   register port, clocks, resets, test          116   M4     y from 100.84 to 5  0.826
east   none                                         0
=====  ===========================================  ====  =====  ==================  =========

The pins of an edge are spread evenly over its length less 5 um at each
corner, and each then moves to the nearest track of its layer (0.048 um on
M4 and M5). A pin is 0.024 x 0.192 um and touches the die edge. Along each
edge the ports follow the data flow, with the buses of a group in name
order and the bits ascending:

* north, west to east: dispatch slot 0, slot 1, the shared pins
  (``disp_ready``, ``disp_thread``, ``flush_*``), slot 2 and slot 3, each
  slot over its own table copy
* south, west to east: load pipe 0 (its ``iss_*`` and ``l1d_res_*`` pins
  side by side), pipe 1, the events and ``l1d_bank_busy``, then pipe 2
* west, north to south: ``reg_req``, ``reg_we``, ``reg_addr``,
  ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_clk``, ``reg_rst_n``,
  ``clk``, ``rst_n``, ``scan_clk``, ``test_mode``, ``mbist_mode``,
  ``scan_en``, ``scan_phase_clear``, ``scan_in`` and ``scan_out``


Clocks
======

============  =================  =========================================  ==========================================
Clock         Period             Modes                                      Relation
============  =================  =========================================  ==========================================
``clk``       1.25 ns (800 MHz)  func, mbist                                asynchronous to ``reg_clk``, ``scan_clk``
``reg_clk``   5.0 ns (200 MHz)   func, mbist                                asynchronous to ``clk``, ``scan_clk``
``scan_clk``  10.0 ns (100 MHz)  shift, and the phase ring in every mode    asynchronous to both
============  =================  =========================================  ==========================================

The chip needs no relation between the clocks. The constraints declare no
clock groups. Instead, every path between ``clk`` and ``reg_clk`` passes a
two-flop synchronizer or starts at a register held stable under one (request,
command, acknowledge and read data of the register port), and is bounded to
1.25 ns with no hold check. Outside shift the phase ring is the only logic on
``scan_clk``, and case analysis on ``test_mode`` removes its paths.
``scan_clk`` may therefore run or stop in func and mbist. In shift both root
muxes select ``scan_clk``, and the ``clk`` and ``reg_clk`` pins end at the
muxes without a clock declared on them.

Every clock carries 35 ps of setup and 8 ps of hold uncertainty, and clock
pins must stay under the specification's 60 ps slew at TT.

Port budgets count from the mean clock arrival at the registers of that clock
inside the block, not from the clock pin, and the constraints name the flop
nearest that mean as the reference. The own port skew check read the ``clk``
mean at 348.2 ps at SS in route-q, and the models, written with propagated
clocks, include it.
The specification requires every port register to lie within 5% of the period
of the mean (62.5 ps on ``clk``).


Resets
======

Both resets are active low and pass two flops of their destination clock,
so assertion and release both act synchronously. The clocks must run while
a reset is held. A reset must stay low for at least 4 cycles of its clock,
and the outputs reach their reset values within 3 cycles of their clock
after the pin falls. Each pin is bounded to 1.25 ns up to its first
synchronizer stage, without a hold check.

=============  ========================================================  ========================================================
Reset          What it does alone                                        First access after release
=============  ========================================================  ========================================================
``rst_n``      Empties every queue and pipeline stage, returns the core  The table clear writes 128 rows, and ``disp_ready`` rises
               registers and counters to their reset values, stops the   128 to 136 ``clk`` cycles after release in func mode,
               MBIST engine and clears ``MBIST_STATUS``. ``iss_valid``   when ``STATUS.init_done`` is set. A register request that
               and ``disp_ready`` are 0 while it is held, and results,   arrived during the reset is performed after it, on the
               events, flushes and ``l1d_bank_busy`` are ignored. An     reset values. A new access may start in the first
               access that the core has already performed completes.     ``reg_clk`` cycle after release.
``reg_rst_n``  Abandons the access in progress and holds ``reg_ack`` at  A new access may start in the first ``reg_clk`` cycle
               0. Core registers and counters keep their values, and a   after release.
               write in progress may or may not have been performed.
               ``reg_req`` is ignored while it is held.
=============  ========================================================  ========================================================

In test mode the synchronizers are bypassed. Every synchronous reset
follows the ``rst_n`` pin directly, timed on ``scan_clk``, and
``reg_rst_n`` is ignored. The tester holds ``rst_n`` at 1 for capture
unless it tests reset.


Modes
=====

=====  =============  ===========  ==============  ======================  ============================================
Mode   ``test_mode``  ``scan_en``  ``mbist_mode``  Clocks                  Behaviour
=====  =============  ===========  ==============  ======================  ============================================
func   0              0            0               ``clk``, ``reg_clk``    normal operation
shift  1              0 or 1       0               ``scan_clk``            chains shift or capture, macros deselected
mbist  0              0            1               ``clk``, ``reg_clk``    BIST engine owns the macros, dispatch closed
=====  =============  ===========  ==============  ======================  ============================================

``test_mode`` and ``mbist_mode`` are static and never both 1, and
``scan_en`` must be 0 whenever ``test_mode`` is 0. A mode change must
follow this order, which the testbench asserts:

1. Pull ``rst_n`` and ``reg_rst_n`` low and hold both for at least 4 cycles
   of each clock of the current mode.
2. Change ``test_mode`` or ``mbist_mode``.
3. Hold both resets low for at least 4 cycles of each clock of the new mode
   (``scan_clk`` in shift).
4. Release the resets.

Both resets are needed because leaving scan with only ``rst_n`` low would
let the register front end act on a request bit left over from the last
shifted pattern.


Port budgets
============

The block spends a port budget only on the wire and buffers between the pin
and its port register. The table gives what the block assumes of its
neighbours, as the maximum external input or output delay against the mean
clock arrival. Every minimum is 0, and the block carries the hold margin of
its inputs itself. Inputs are constrained with a ``BUFx4_ASAP7_75t_R`` driver
and outputs with a 10 fF load.

===========  ==================================================  ============  =======  ========  ======  =====
Modes        Ports                                               Clock         In (ns)  Out (ns)  Period  Share
===========  ==================================================  ============  =======  ========  ======  =====
func, mbist  ``disp_*`` in, ``disp_ready`` out                   ``clk``       0.560    0.560     1.25    44.8%
func, mbist  ``flush_*``                                         ``clk``       0.500              1.25    40%
func, mbist  ``l1d_*`` (results, events, bank busy)              ``clk``       0.812              1.25    65.0%
func, mbist  ``iss_*``                                           ``clk``                0.812     1.25    65.0%
func, mbist  ``reg_req``, ``reg_we``, ``reg_addr``,              ``reg_clk``   2.0      2.0       5.0     40%
             ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
func, mbist  ``rst_n``, ``reg_rst_n``                            ``clk``       0.500              1.25    40%
func, mbist  ``scan_in``, ``scan_en``, ``scan_phase_clear``,     ``scan_clk``  4.0                10.0    40%
             ``test_mode``, ``mbist_mode``
func, mbist  ``scan_out``                                        ``clk``                0.500     1.25    40%
shift        every input except ``scan_clk``, every output       ``scan_clk``  4.0      4.0       10.0    40%
===========  ==================================================  ============  =======  ========  ======  =====

The south edge is the tight one. On ``l1d_*`` and ``iss_*`` the block keeps
403 ps after the external delay and the setup uncertainty, for the clock
insertion to the port register, its setup or clock-to-output, and the wire
to the pin. Outside shift ``scan_out`` carries the last flop of each chain,
which runs on ``clk``, and is timed on that clock.


Scan
====

Full scan runs in 16 chains in four groups. The flow stitches the chains
after synthesis, and in the RTL ``scan_in`` is unused and ``scan_out`` is
tied to 0. Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``, and
chains 4\ *g* to 4\ *g* + 3 belong to group *g*. The flops are ranked west
to east and cut into four strips of equal count, one per group, and a chain
takes the flops of one leaf gate after another within its strip. The phase
ring and the reset synchronizers are the only flops outside the chains.

In route-q the chains held 10,598 flops. Lengths differ by one at most.
Chains 0, 1, 4, 5, 8 and 12 hold 663 flops and the others 662.

=====  ========  ==================================  ==================================
Group  Chains    Strip                               Shift edges after a clear at *n*
=====  ========  ==================================  ==================================
0      0 to 3    westernmost quarter of the flops    *n* + 1 + 4\ *j*
1      4 to 7    second quarter                      *n* + 2 + 4\ *j*
2      8 to 11   third quarter                       *n* + 3 + 4\ *j*
3      12 to 15  easternmost quarter                 *n* + 4 + 4\ *j*
=====  ========  ==================================  ==================================

A four-state phase ring on ``scan_clk`` selects the group that shifts. Its
state is unknown until ``scan_phase_clear`` has been 1 at one edge, and it
keeps turning during capture, so the tester pulses ``scan_phase_clear`` for
one cycle before each load. After a clear at edge *n*, with ``scan_en`` at 1,
group *g* shifts at edges *n* + 1 + *g* + 4\ *j*. Bit *j* of the load for
chain *c* must be on ``scan_in[c]`` at the edge of its group, and
``scan_out[c]`` changes only just after those edges. ``scan_en``,
``scan_phase_clear`` and ``scan_in`` are driven just after a rising edge of
``scan_clk`` and sampled at the next.

Each group shifts at 25 MHz, and only a quarter of the flops switch at any
edge. A load or unload of chains of length *L* ends at edge *n* + 4\ *L*,
which for chains of 663 flops is 2,652 ``scan_clk`` cycles (26.52 us) per
pattern. With ``scan_en`` at 0 every group is clocked on the same edge, and
capture takes one edge for the whole block.


Register port
=============

An access is a four-phase handshake on ``reg_clk``. The master holds
``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from raising ``reg_req``
until it sees ``reg_ack``, and raises the next request only after
``reg_ack`` has fallen. Outside reset ``reg_ack`` rises within 12
``reg_clk`` cycles of ``reg_req`` rising and falls within 12 of it falling.
Unmapped addresses read 0 and ignore writes.

============  ================  ==========  ==================================================================
Addr          Register          Access      Fields
============  ================  ==========  ==================================================================
0x00          ``ID``            RO          [31:16] 0x4C44, [15:0] ``FAST_ENTRIES`` (0x4C44_0018 at 24)
0x01          ``CTRL``          RW          [0] force_slow, [1] force_fast
0x02          ``THRESH``        RW          [2:0] hit, [10:8] bank, reset 0x0000_0204
0x03          ``TIMEOUT``       RW          [15:0] period in ``clk`` cycles, 0 stops it, reset 0x0000_0400
0x04          ``STATUS``        RO, W1C     [0] init_done, [1] tag_error (W1C), [2] ``mbist_mode`` pin
0x08 to 0x0E  ``CNT_*``         RW, clear   32-bit event counters, any write clears
0x10          ``MBIST_CTRL``    RW          [11:0] macro select, [31] start (reads 0)
0x11          ``MBIST_STATUS``  RO          [11:0] fail per macro, [16] done, [17] busy
============  ================  ==========  ==================================================================


MBIST
=====

The engine runs March C- with solid words on each selected macro, in three
sessions one after the other. Select bits 0 to 3 are the table copies of
dispatch slots 0 to 3, and bits 4 to 11 are payload macros 0 to 7.

=======  ===========  ==============================================  ======  ===========
Session  Select bits  Macros                                          Cycles  Macro power
=======  ===========  ==============================================  ======  ===========
0        3:0          table copies (``fakeregfile_128x64``)           768     10 mW
1        7:4          payload macros 0 to 3 (``fakeregfile_32x46``)   192     6 mW
2        11:8         payload macros 4 to 7                           192     6 mW
=======  ===========  ==============================================  ======  ===========

A run from the register port goes as follows:

1. Enter mbist mode by the order under Modes.
2. Write ``MBIST_CTRL`` with the select mask in bits 11:0 and bit 31 set.
   The write sets ``busy`` and clears ``done`` and every fail bit.
3. Poll ``MBIST_STATUS`` until ``busy`` is 0 and ``done`` is 1. With all
   twelve macros selected this takes at most 1,200 ``clk`` cycles.
4. Read the fail bits. Bit *m* is 1 when any read of macro *m* returned a
   wrong word.
5. Return to func mode by the same order. The core reset there clears the
   table, which must happen before the block is used.

A start outside mbist mode, or any write of ``MBIST_CTRL`` while ``busy``
is 1, is ignored. A core reset stops the engine and clears
``MBIST_STATUS``, and in mbist mode ``STATUS.init_done`` stays 0.


Power grid and bumps
====================

=======  ==========  ==========  ==============================================================
Layer    Width (um)  Pitch (um)  Use
=======  ==========  ==========  ==============================================================
M1, M2   0.018       0.54        rails along the rows
M5       0.12        2.16        straps over cells and macros, joined to the macros' M4 pins
M6       0.288       4.32        spreading between M5 and the top pair
M7       0.544       5.4         spreading between M5 and the top pair
M8, M9   1.6         5.4         VDD and VSS interleaved 1.1 um apart, supply pins on M9
=======  ==========  ==========  ==============================================================

Each pitch holds one VDD and one VSS strap. The bumps sit on a 50 um
checkerboard of 16 um pads, starting half a pitch in from the block's lower
left corner, with VDD where the column and row numbers add up to an even
number. On the fixed outline this gives eight bumps, four of each net, and
each pad lands on the three M9 straps of its net under it. The bump array of
the chip must put a pad of the right net at each of these positions, in block
coordinates, for every copy of the block.

======  ==========  ==========  ===========  ===========
y (um)  x = 25 um   x = 75 um   x = 125 um   x = 175 um
======  ==========  ==========  ===========  ===========
75      VSS         VDD         VSS          VDD
25      VDD         VSS         VDD          VSS
======  ==========  ==========  ===========  ===========

The specification allows a static drop of 3% per rail at 1.25 times the
greater of full-load and shift power, which is 18.9 mV at the 0.63 V slow
corner. Full load sets it (43.47 mW against 2.59 mW in shift). The drop of the
block is analysed from feed points on the straps of each pad at three heights,
and covers the path from the bump down to the cells. The drop in the grid and
package of the chip ahead of the bumps adds to it on the same rail. We hold
the block to 2% and leave 1% to the chip.

=====  =======================  ==========================  =======================
Rail   Full load (sign-off)     1.25 times full load        Left for the chip
=====  =======================  ==========================  =======================
VDD    1.15%                    1.40% (8.84 mV)             1.60%
VSS    1.09%                    1.28% (8.06 mV)             1.72%
=====  =======================  ==========================  =======================

The figures come from route-q and rest partly on the typical-only macro model,
and they are therefore estimates. The last column is 3% less the block's drop
at 1.25 times full load, of which the chip is given 1%. Sign-off holds the
drop at the measured power to 2.4%, the same 3% scaled back by 1.25. The drop
in shift was 0.09%, and sign-off put full-load power at 42.98 mW at SS, 22 mW
of it the specification's fixed macro power.


Hand-off views
==============

``make handoff`` writes the views from the final database.

==================================  ===================================================================================
View                                Contents
==================================  ===================================================================================
``fennel_ldq.gds``                  Layout streamed from the final DEF with the kit's cell layouts. The register files
                                    have no layout, so their cells are empty, and LVS treats them as black boxes.
``fennel_ldq.lef``                  Abstract with the 803 signal pins on M4 and M5. VDD and VSS pins lie on the M8 and
                                    M9 straps of their net under each bump pad, over the length of the pad, and the
                                    rest of those straps is obstruction.
netlists                            ``fennel_ldq.v`` without supply pins, and a netlist with supply pins that the
                                    finish stage writes beside it. Fillers are removed from both.
``fennel_ldq.spef``                 Extracted parasitics. ASAP7 has one set of extraction rules, and one file serves
                                    every corner.
``fennel_ldq_<mode>_<corner>.lib``  Timing model of each mode at SS, TT and FF, nine in all.
``fennel_ldq_<mode>_<corner>.sdc``  Port constraints that the model of the same name was timed against.
==================================  ===================================================================================

=====  =========================================  ===================================================================
Model  Serves                                     Held by case analysis
=====  =========================================  ===================================================================
func   functional timing on ``clk``, ``reg_clk``  ``test_mode``, ``scan_en``, ``mbist_mode``, ``scan_in`` at 0
mbist  memory test from the register port         ``mbist_mode`` at 1, ``test_mode``, ``scan_en``, ``scan_in`` at 0
shift  scan shift and capture on ``scan_clk``     ``test_mode`` at 1, ``mbist_mode`` at 0, ``scan_en`` left free
=====  =========================================  ===================================================================

Each model is written from the constraints of its mode without their driving
cell, because the timer would otherwise count the driver of the constraints on
the clock port into every arc. The chip drives the ports with its own cells.
The shift models are written from Liberty copies in which the clock gates are
plain cells, as the flow's shift sessions read them. The gate enables keep
their checks.

The SDC beside each model holds the clocks, uncertainties, case analysis,
output loads and the port budgets of the table under Port budgets. A parent
cannot see the reference flop inside the block, so every delay is moved to
count from the clock port. The mean clock arrival at that corner is added to
each input delay and taken off each output delay, and the header of the file
gives the arrivals. Exceptions inside the block and derates are left out.

The views of route-q were read back as chip integration would read them, with
the abstract over the kit LEFs and each model with its SDC under a
one-instance top level. At SS in func, ``disp_valid[0]`` reaches its setup
check in the model with 147.7 ps of slack, and 140.3 ps with the derate below.

The models carry no OCV derate, because ``write_timing_model`` takes its arcs
without one. The block was signed off with 5% early and late derates on
cells and nets, 10% on the macros. A parent should derate the instance of
``fennel_ldq`` as it derates its own cells, so that every arc of the model
gets the same 5%::

    set_timing_derate -early -cell_delay 0.95 [get_cells <instance>]
    set_timing_derate -late -cell_delay 1.05 [get_cells <instance>]
    set_timing_derate -early -cell_check 0.95 [get_cells <instance>]
    set_timing_derate -late -cell_check 1.05 [get_cells <instance>]

An arc of the model lumps the clock tree, the cells and the wires of its path
into one delay, so this derate also covers the wires inside the block. It
does not give the same figure as the block's own analysis, which derates the
launch and capture clock paths apart. The port budgets below were met with the
block's derates, so a parent that keeps to them needs no extra margin.


Open items
==========

* The block holds more cells than planned, 62,029 placed before the clock
  tree and 63,736 at sign-off against about 50,000, and above the 60,000
  of release 1.1's target.
* One mutant survives, 29 of 30 caught; the release run's draw of mutants
  leaves three, 28 of 30 caught.
* Timing and power through the macros rest on their typical-only models and
  are estimates.
