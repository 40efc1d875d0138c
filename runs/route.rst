==================================
route-d: first global and detailed route
==================================

The first route runs on the clock tree of cts-d (placement and tree from the
scripts of ``caa5326``, routing from ``675c06c``), with 8 threads for global
route and 10 for detailed route.

Global route
============

The first try, with capacity adjustments of 0.5 on M2, 0.3 on M3 and 0.2 to
0.25 above (on the tree of cts-b), ended after 50 extra rounds with 119
overflows, all beside the table copy ``g_table[1]`` and the channel between
payload macros 2 and 3 (x 76 to 96 um, y 50 to 70 um)::

    M4    524002   323602   61.76%    4 /  0 / 25
    M6    398425   177515   44.55%    4 /  0 / 47
    Total 2702928 1368538   50.63%   11 / 12 / 119

With 0.4 on M2, 0.25 on M3 and 0.1 to 0.15 above, route-d reached no
overflow after eleven extra rounds. An incremental route after timing
repair then ended with overflow in the same tiles, so the stage now routes
the whole design again after repair, which also ended with none::

    M2    388608   236919   60.97%    0 /  0 /  0
    M3    643495   354413   55.08%    0 /  0 /  0
    M4    586765   311038   53.01%    0 /  0 /  0
    Total 3024227 1310379   43.33%    0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - after global route
     - -76.9 ps
     - +134.7 ps
     - -16.2 ps
     - -30.3 ps
   * - after repair and the second route
     - -48.3 ps
     - +115.3 ps
     - -26.7 ps
     - -51.6 ps

Hold repair reported its 703 endpoints fixed to +4.9 ps with 12 buffers
and "Unable to repair all hold checks within margin", and the second route
moved the wires under it. The worst hold path runs between picker entries
(``u_fast_picker.g_entry[21].entry_q[66]`` to ``g_entry[4].entry_q[71]``),
where setup is tight too.

Detailed route
==============

The router took 1 hour 48 minutes on 10 threads, with a peak of 30.8 GB::

    [INFO DRT-0199]   Number of violations = 63117.     (round 0, 18 minutes)
    [INFO DRT-0199]   Number of violations = 26530.     (round 1)
    [INFO DRT-0199]   Number of violations = 25351.     (round 2)
    [INFO DRT-0199]   Number of violations = 3594.      (round 3)
    [INFO DRT-0199]   Number of violations = 1034.      (round 4)
    ...
    [INFO DRT-0199]   Number of violations = 1.         (one M3 spacing marker, nine rounds)
    [INFO DRT-0199]   Number of violations = 0.
    detailed route: 0 violations

Most of round 0's markers were end-of-line keep-outs on M2 (18,861), and
rounds 1 and 2 hardly moved. Lower placement density around the picker and
the macro channels is the first thing to try for a shorter route.

Fill first failed on rows of LVT and SLVT cells ("No fillers found for
LVTN"), because only RVT fillers were listed. Fillers of all three Vts
placed 285,315 instances.

Sign-off checks on the globally routed database
===============================================

``signoff run --only gatesim,equiv,rtl,structure,crossings,placement,macros,grid,size`` on a
copy of the globally routed database (``-D flow=build/flow_dg``):

- ``equiv`` passes: the placed netlist with its tree and repairs equals the
  synthesized one, with scan held off. ``rtl`` passes against the RTL, with
  107 of 33,656 compare points (the dispatch bank-room registers among them)
  resting on 20,000 random cycles instead of a proof. ``gatesim`` passes every
  bench run on the synthesized and the placed netlist from random and all-one
  starts (24 of 25 items; the 25th was the stale row in ``signoff/pending``).
  ``size``, ``placement``, ``macros`` and ``grid`` pass.
- ``structure`` lists 15 unread inputs, ``reg_wdata[30:16]``, which no
  register uses. They are now listed under ``[[allow]]``.
- ``crossings`` finds ``scan_out[0]``, ``[1]`` and ``[2]`` driven by
  register-port flops on ``reg_clk`` while ``scan_out`` is timed on ``clk`` in
  func, because the chains put those flops last. The placement script now
  puts them first.

route-f: lower placement density
================================

The same flow at commit ``b4ee8df`` (register-port flops first in their
chains) with ``PLACE_DENSITY`` 0.55 instead of 0.62, taken to global route
only. Global route ended with no overflow both times, after 13 and 7
extra rounds (route-d needed 11 and 17), with M2 at 64% and M3 at 56%. After repair, setup at SS
was -38.1 ps (total -811.8 ps) and hold at FF -7.2 ps, against -48.3 ps and
-51.6 ps in route-d. Shift needed 1,692 hold buffers and mbist 327. Its
detailed route has not been run.

Sign-off on the final database
==============================

``signoff run`` on the filled database, its GDS and SPEF (``-D flow=build/flow_d``), split into a
timing part and a layout part that ran side by side. What had finished when this was written:

- ``equiv``, ``lvs`` (metal and vias traced to every pin; the register files are black boxes),
  ``drc`` (no judged marker; 106,502 markers in the 15 rules that stock blocks break, on 49 of
  the 242 windows), ``power`` (46.4 mW, 22.0 mW of it the macros), ``ir``, ``structure``,
  ``placement`` (72,034 placed cells, 59.4%), ``macros``, ``grid`` and ``corners`` pass. IR
  drop at full load is 7.31 mV on VDD (1.16%) and 7.38 mV on VSS, against the limit of 2.4%.
- ``crossings`` stays open on ``scan_out[0..2]`` (see above).
- ``slack``::

      setup/func/SS  -0.119 ns  u_fast_picker.valid_q[1]/QN to ...g_entry[12].u_entry_gate.u_icg_part7/ENA; 305 of 24306 endpoints miss
      output_setup/func/SS  -0.070 ns  u_fast_picker.iss_load_q[181]/QN to iss_uop[115]; 16 of 299
      hold/func/FF  -0.052 ns  ...g_entry[21].entry_q[66]/QN to ...g_entry[4].entry_q[71]/SI; 60 of 24301
      hold/shift/FF  -0.024 ns  scan_en to ...g_age_column[16].u_age_gate.u_icg/SE; 31 of 2198

  Extraction cost setup 71 ps against the global-route estimate, most of it on the leaf gate
  enables of the picker.
- ``electrical``: 555 pins over the 320 ps slew limit at SS (135 at FF), worst 526 ps.
- The project's own checks on the final netlist: ``scan_shift`` passes (5,290 edges, 16 chains,
  10,573 flops), ``reset_four_state`` passes, ``check_slvt`` passes (0.190%), and the workload runs
  on the netlist with ``BENCH PASS``.

- The own ``port_skew`` fails: ``u_fast_picker.iss_load_q[77]`` lies 150.7 ps after the ``clk``
  mean at SS (bar 62.5 ps), and the reset synchronizers, which hang on the root tree without a
  gate, 137.6 ps before it.

Not finished when this was written: ``clocks``, ``sdc``, ``constrained``, ``exceptions``,
``parasitics``, ``routing`` and the own ``power_ir`` run.

route-g: the committed flow to a routed database, and the first ECO
===================================================================

The whole flow from synthesis at commit ``b06e4e9`` with 4 threads for every
stage and 10 for detailed routing (``ROUTE_THREADS``), in ``build/flow``.
Synthesis, floorplan, power grid, placement and the clock tree gave files
equal to route-f's (the stamps matched), so route-f's global-route figures
stand for it: no overflow (M2 64%, M3 56%), setup -38.1 ps at SS and hold
-7.2 ps at FF after repair, 63,312 placed cells at 56.3%. The clock tree
stage inserted 5,354 hold buffers in func, mode repair 1,692 in shift and
327 in mbist, and global route 188 more.

Detailed route ended with no violation after 1 h 26 min (85.6 min, peak
30.8 GB on 10 threads): 54,713 violations after the first pass, 20,519,
18,890, then 0.

The ECO (``make eco``, scripts of ``8895165`` and ``23a9b05``), session by
session, on wires extracted from each session's input database (figures
from each session's summary; nets that a session touches have no wires
until the ECO route, so the "after" figures are a guide only)::

    gates  267 leaf gates moved to the centre of their flops, up to 155 um
           and 39 um on average; 703 nets stripped
    func   before: setup -91.5 ps SS (total -1.38 ns), hold -23.5 ps FF
           repair_design 37 buffers; 9 delay buffers on each reset
           synchronizer's clock (469.9 ps against the clk mean of 457.0);
           47 cells resized; 227 hold buffers
           after: setup +15.1 ps SS, hold +5.0 ps FF
    shift  before: hold -76.8 ps SS, -44.0 ps FF; 74 hold buffers; after +5.0
    mbist  before: setup +20.0 ps SS, hold +5.0 ps FF; nothing to do

Before the gates were moved, route-d's database read setup -119 ps at SS
(total -12.5 ns), as sign-off did on it. The first leaf gate of a split
group stays where placement put the whole group's gate (flow/place.tcl
moves only the copies to their parts), up to 168 um from its flops.

Sign-off of route-g
-------------------

``make signoff SIGNOFF_ARGS=--record`` at commit ``da3f90b`` on the stages
built above (each stage's stamp matched, so only finish, GDS, extraction,
the views and the checks ran), with the ECO of ``23a9b05`` in it. The
command's verdict was ``SIGNOFF FAIL``: 19 checks pass; ``crossings``,
``routing``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions`` and
``record`` failed only because their pending rows had nothing left under
them (the rows are removed); ``slack``, ``clocks`` and ``electrical`` stay
open. Figures are in ``runs/signoff.csv``. Excerpts::

    setup/func/SS     -0.434 ns  u_fast_picker.valid_q[1]/QN to ...g_entry[23].u_entry_gate.u_icg_part8/ENA; 729 of 24389 endpoints miss
    output_setup/func/SS  -0.194 ns  u_fast_picker.iss_load_q[166]/QN to iss_uop[100]; 5 of 299
    hold/func/FF      -0.266 ns  ...g_entry[16].entry_q[84]/QN to ...g_entry[4].entry_q[84]/SI; 294 of 24383
    hold/shift/FF     -0.105 ns  u_clocks.phase[3]/QN to ...g_entry[8].u_entry_gate.u_icg/SE; 8 of 2292
    clocks port_skew/func/SS/clk  0.283 ns (at most 0.0625)  u_fast_picker.iss_load_q[271]/CLK; 7 of 1061 port registers over
    clocks slew/func/TT  65.1 ps (at most 60)  8 of 10583 clock pins over
    electrical slew/func/SS  299 pins over; worst ...g_entry[23].u_entry_gate.u_icg/ENA 1.197 ns, .../CLK 1.059 ns (at most 0.32)
    electrical capacitance/func/SS  7 pins over; worst 70.7 fF (at most 46.1)

Passing: lock, design, bench, coverage, mutants, gatesim, rtl, equiv,
size, structure, crossings (the chains now start with the register-port
flops), placement, macros, grid, routing, lvs, drc, corners, parasitics,
power (46.9 mW), ir, sdc, constrained, exceptions, goals.

The ECO made timing worse, and the cause is its first session: the 267
leaf gates it moved kept their clock inputs on the tree's leaf buffers,
now up to 155 um away, and those wires carry clock slews over 1 ns (the
worst slew pins above are all moved gates). The later sessions did not see
it, because a moved gate's nets had no wires, and so no parasitics, until
the ECO route. Before any ECO the same routed database read setup -167 ps
at SS (total -13.8 ns) and hold -6.1 ps at FF on extracted wires (the func
session of the run eco-g2 below). The gate move is taken out of the ECO,
and placement now centres each split group's first gate on its flops
before the tree is built (``c85de60``, not yet run).

The project's own checks on the final database and netlist
(``make signoff`` ran them beside the command):

- ``check_slvt`` passes (132 SLVT cells of 71,677, 0.184%);
- ``scan_shift`` passes (16 chains of 660 and 661, 10,573 flops);
- ``reset_four_state`` passes; the workload runs on the netlist with
  ``BENCH PASS``;
- ``power_ir`` passes: shift 2.82 mW and full load 47.5 mW at SS (macros
  at the specification's full-rate power), worst static drop at 1.25 times
  full load 10.6 mV on VSS (1.68% of 0.63 V, limit 3%), 1.46% on VDD;
  shift 0.16%;
- ``port_skew`` fails: ``u_fast_picker.iss_load_q[271]`` lies 283.2 ps
  after the ``clk`` mean at SS and ``bank_busy_q[0]`` 81.5 ps (bar
  62.5 ps); the reset synchronizers, delayed by the ECO, now lie 13.5 and
  15.5 ps from it (137.6 ps early in route-d);
- ``check_floorplan`` stopped on the finished database (fill counted in the
  macro pin strips, a wire method that odb lacks, a repair buffer on a
  gated clock net); fixed in ``b82274e``, it then passed on the same
  database.

eco-g2: the ECO without the gate move, on route-g's routed database
-------------------------------------------------------------------

The sessions of ``flow/eco.tcl`` as committed in ``c85de60`` (func, shift,
mbist; no gate move), run by hand on a copy of route-g's ``route.odb`` in
``build/flow_g2`` with the same settings, outside make (the committed
placement no longer gives that database). The func session read, on wires
extracted from the routed database::

    before  setup -167.1 ps SS (total -13.8 ns), hold -6.1 ps FF (total -26.6 ps)
            repair_design 47 buffers; 9 delay buffers on each reset
            synchronizer's clock (472.0 ps against the clk mean of 465.9);
            212 cells resized (168 by Vt); 13 hold buffers
    after   setup +15.0 ps SS, hold +5.1 ps FF (touched nets without wires)

Then the ECO route (the committed ``flow/eco_route.tcl``): 304 cells
changed, 556 row neighbours, 2,036 nets to route, 0 violations after 51
minutes, one attempt. Fill, extraction and the GDS as in the flow, then
``signoff run -D flow=build/flow_g2 --only slack,clocks,electrical``
(``SIGNOFF PARTIAL``)::

    setup/func/SS   -0.015 ns  u_fast_picker.valid_q[2]/QN to ...g_entry[16].u_entry_gate.u_icg_part6/ENA; 24 of 24389 miss (mbist the same)
    hold, func and mbist, every corner: pass
    hold/shift/FF   -0.024 ns  rst_n to u_clocks.u_core_rst_sync.first/D; 2 of 2292 (the ECO's delay on that flop's clock)
    clocks port_skew/func/SS/clk  0.089 ns (at most 0.0625)  u_fast_picker.iss_load_q[271]/CLK; 5 of 1061 over
    clocks slew/func/TT  209 ps (at most 60)  u_fast_picker.g_entry[1].entry_q[72]/CLK; 274 of 10583 pins over
    electrical slew/func/SS  47 pins over, worst 0.52 ns; capacitance 1 pin over (23.8 fF against 23.0)

So without the gate move the ECO took this database from -167 ps setup
and -6 ps hold to -15 ps and met hold in func. The clock slews at TT are
the flops of split groups' first gates, up to 168 um from their gate,
which the placement change of ``c85de60`` addresses before the tree.
