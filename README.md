# fennel-ldq

fennel-ldq is the two-level load scheduler of an SMT out-of-order server core. Rename dispatches up to
four loads a cycle. A hit-and-bank confidence table (four `fakeregfile_128x64` copies) steers confident
loads to the fast picker, an age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads, and loads that missed or met a busy bank, wait in the slow queue (payloads in
eight `fakeregfile_32x46` macros, wait keys in flops) until the L1D reports their fill or bank-free
event, and are then requeued. The block is one flat level in ASAP7 at 800 MHz, with staggered scan
shift clocks in four groups and memory BIST on all twelve macros.

![fennel-ldq at hand-off: placed cells coloured by unit, the twelve macros named, pins on the north, south and west edges, M8/M9 straps faint](doc/images/final.png)

The picture is the final database of run `route-n` (release 1.1, `make signoff` in a clean clone, see below),
drawn by `flow/write_floorplan_image.py` (`make images`) from its DEF: cells coloured by unit, the
four table copies under the north edge and the eight payload macros in facing pairs across the
middle, the pin sides, and the M8/M9 power straps as faint lines. `doc/images/place.png` shows the
placed database of run `place-24b` with flops coloured by scan group.

## Status

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `89ba3cf` | `route-i` | signed off: `SIGNOFF PASS`, own checks passed |
| 1.1 | `e567ede` | `route-n` | signed off: `SIGNOFF PASS` (28 checks passed), own checks passed, one make call from an empty build; the cell target missed (see below) |
| 1.2 | `667c33f` | `route-o` + `eco-o2` | **ECO signed off**: `SIGNOFF PASS` with 29 checks passed (`frozen` included), own checks passed; two make calls in one build (release 1.1's database at `178a81c`, then the ECO); `--release` and `check_views` not yet run |

Release 1.2 changes the leaf clock gates' test-mode force from `test_mode` to `scan_shift =
test_mode & scan_en` (specification, Clock gates), so that sign-off times every scan path in
shift, and brings the change into release 1.1's routed database as a scripted ECO. Release 1.1's
RTL, constraints and flow stay in `rtl/`, `constraints/` and `flow/` and build the ECO's start
database in `build/flow`; the RTL change and the netlist test change are `eco/scan_shift.patch`,
which make applies to a copy in `build/eco/src`. `flow/scan_shift_eco.tcl` edits the routed
database (one `AND2x2` beside the `test_mode` and `scan_en` port buffers, the 640 cells between
`test_mode` and the 1,623 flop gate enables moved to `scan_shift`, 28 of them cloned because they
also feed other logic, and the hold repair that timing every flop in shift asks for), the touched
nets are routed again, and the ECO's closing check and rounds, fill, GDS, views and own checks
run in `build/eco/flow`. `signoff/fennel_ldq_eco.toml` signs the ECO off with the same limits, a
`[frozen]` table (ports, pins, pin order, outline, clock tree and placement of the start) and the
test-mode bench as an extra bench; `equiv` compares the ECO's netlist with the patched RTL
synthesized again. `make signoff` runs both: release 1.1's database, then the ECO.

`route-o` was `make signoff SIGNOFF_ARGS=--record` at `178a81c` in a clean clone next to the lock
with an empty `build/` (11:50 to 14:48): `SIGNOFF PASS` with 28 checks passed and every own check
passed, the first clean run with `059efc0`, whose closing check met every mode after the first
ECO round. `eco-o` was `make eco_signoff SIGNOFF_ARGS=--record` at `6b6aaae` in the same build
(14:58 to 16:59), which ran no stage of route-o again. Sign-off then clocked all 10,588
registers in shift (10 on route-o) and timed 83,394 endpoints (49,743), and passed every check
but `frozen`: the ECO stage's repair had resized a port buffer to another footprint, which the
legalizer moved one site. `667c33f` puts such a cell's master back, and `eco-o2` runs the ECO
again with it. Figures and causes are in `runs/eco-o.rst`.

| Release 1.2 bar | Limit | route-o (1.1 database, sign-off) | eco-o (sign-off) |
|---|---|---|---|
| Registers clocked in sign-off's shift view | every register | 10 of 10,588 | 10,588 of 10,588 |
| Setup, hold, every mode and corner | met | +12.4 ps, +5.0 ps | +15.2 ps, +5.0 ps; shift hold +5.0 ps at FF on a scan link |
| Worst slew (320 ps) | no pin over | 310.4 ps | 301.5 ps |
| Standard cells (check_slvt) | at most 60,000 | 63,132 | 63,380: missed (pending) |
| Standard-cell power at SS (own `power_ir`) | at most 22.0 mW | 21.49 mW | 21.53 mW |
| IR drop, sign-off and own (VDD, VSS) | 2% (block) | 1.17%; 1.42%, 1.33% | 1.17%; 1.42%, 1.33% |
| Clock pin slew at TT, port skew | 60 ps, 5% | 48.5 ps, 69.4 ps of 500 in shift | 48.5 ps, 38.1 ps in shift; 0 of 10,585 port registers over |
| Frozen start (ports, pins, pin order, outline, clock tree, placement) | unchanged | | **failed**: one start cell moved one site; fixed in `667c33f`, not yet run to sign-off |
| Mutants (with the test-mode bench) | 26 of 30, 14 of 20 | | 29 of 30, 20 of 20 (`make ci-eco-function`, and eco-o's sign-off) |

Release 1.0 is **signed off**. `route-i` was `make signoff SIGNOFF_ARGS=--record` in a clean clone
with an empty `build/`, at four threads (ten for detailed route), in two make calls. The first, at
`ba6363d`, stopped in the ECO's detailed route on a pin without an access point (DRT-1231). The
same make command was started again in the same build at `dbd9eac`, whose flow differs only in
the ECO route, and stages whose inputs were unchanged in content were not run again. The run wrote
`runs/signoff.csv` (now `runs/route-i.signoff.csv`) and is recorded in `runs/route-i.rst`. `signoff run --release` on its final
database gave `SIGNOFF PASS` with 28 checks passed. Releases and their runs are listed in
`runs/README.rst`.

Release 1.1 takes cells and power out of the same design at the same size, outline, clocks,
constraints and targets, and is **signed off** at `e567ede`. `route-n` was `make signoff
SIGNOFF_ARGS=--record` in a clean clone next to the lock, with an empty `build/`, in one make call
of 5 hours 2 minutes at four threads (fourteen for detailed route and the ECO routes). It gave
`SIGNOFF PASS` with 28 checks passed, and every own check passed; the ECO loop closed setup and
slew in three rounds (`runs/route-n.rst`). `signoff run --release` on its build then gave
`SIGNOFF PASS` with 29 checks passed (`record` compared all 19 recorded figures). `runs/signoff.csv` holds its recorded figures, and
route-i's are kept in `runs/route-i.signoff.csv`. The runs that failed on the way (`route-k`,
`route-l`, `route-l2`, `route-m`) and what each found are in `runs/`. The breakdown of 1.0 that
led to the 1.1 changes is in `runs/base-j.rst`, and the run to global route in `runs/grt-j2.rst`.
Commits after `e567ede` up to `178a81c` went through `route-o` (release 1.2 above).

| Target of release 1.1 | Limit | 1.0 (`route-i`, sign-off) | 1.1 (`route-n` at `e567ede`, sign-off) | Source |
|---|---|---|---|---|
| Standard cells at sign-off | at most 60,000 | 66,771 | 63,141: missed, in `signoff/pending` with what limits it | `check_slvt` |
| Full-load power of the standard cells at SS | at most 22.0 mW | 24.48 mW (sign-off `power`: 45.95 mW with the macros) | 21.50 mW: met (sign-off `power`: 43.05 mW with the macros; leakage 0.885 mW) | own `power_ir`, sign-off `power` |
| Every bar of 1.0 in every mode and corner | met | met | met: setup +14.4 ps, hold +5.1 ps, worst slew 315.3 ps, clock pin slew 48.6 ps, port skew 32.8 ps, IR 1.42%/1.33% (own), 1.17%/1.12% (sign-off), scan shift hold +5.1 ps at FF across every link (own `shift_timing`; the sign-off command clocks only 10 flops in shift, see Open), SLVT 0.185%, 16 chains in four groups, issue rate 3000, wakeup 6 cycles | sign-off; own checks; `runs/route-n.rst` |

RTL freeze was declared at `0061843`. Two changes followed, each with its reason and a row in the
review table: the picker's entry gate enable (`b44945e`, rows P1 to P3 of `doc/design_review.rst`)
and the tracker's slot line (`70f53f2`, rows T1 to T4). The outline is fixed at
**211.68 x 105.84 um**. `signoff/pending` holds two rows of the project's own: the release 1.1
cell target, and the `tool:` row on sign-off's shift timing (see Open).

The table below is release 1.0. Every figure is from `route-i` (sign-off and own scripts on its final
database and netlist) unless the row says otherwise.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 3000 at 24 entries, 3000 at 32 and 40 | sign-off bench; `make entries` (clean clone at `ba6363d`) |
| Event to woken load at the issue port | at most 7 cycles | 6 | sign-off bench `+test=wakeup` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 63,167 at 24 entries before the clock tree, 66,771 at sign-off (71,109 at 32 before the tree, `place-32c`) | flow logs, `check_slvt` |
| Setup slack, every mode, SS, extracted parasitics | met | +12.9 ps | sign-off `slack` |
| Hold slack, every mode, SS and FF | met | +5.5 ps; shift +8.3 ps at FF on the ten flops that sign-off clocks in shift (the scan flops' shift paths were repaired and read in the flow's plain-gate view, see Open) | sign-off `slack` |
| Port-register skew | within 5% of the period (62.5 ps) of the mean | 21.4 ps; 0 of 1,061 port registers over | sign-off `clocks`, own `port_skew` |
| Clock pin slew at TT | at most 60 ps | 49.0 ps, 0 of 10,583 pins over | sign-off `clocks` |
| Slew and capacitance limits (320 ps, Liberty's capacitance) | no pin over | worst 306.5 ps at SS, 0 pins over | sign-off `electrical` |
| Routing, LVS, parasitics | no open, no short | 0 of 67,885 nets open, 0 shorts, LVS clean | sign-off `routing`, `lvs`, `parasitics` |
| Global route overflow, detailed route violations | none | 0 and 0 (92 min at 10 threads), 0 after the ECO route | flow logs |
| DRC | no class beyond a stock block's | pass | sign-off `drc` |
| SLVT share of cells | at most 32% | 0.078% | own `check_slvt` |
| Static IR drop per rail at 1.25 times the greater power | 3% (the block holds 2%) | full load 1.47% VDD, 1.40% VSS at 46.48 mW (estimate: typical-only macro model); shift 0.10% at 2.74 mW; sign-off `ir` 1.20% and 1.19% against 2.4% at the measured power | own `power_ir` (`runs/ir-i.rst`), sign-off `ir` |
| Full-load power (sustained workload) | | 45.95 mW at SS | sign-off `power` |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage` |
| Equivalence, gate simulation, structure, placement, grid, crossings, constraints | pass | pass | sign-off |
| Scan shift through every chain, four-state reset, MBIST March test with injected faults (own scripts) | pass | pass on the final netlist (16 chains of 660 and 661, 10,573 flops; all twelve macros, four injected faults each reported) | own `scan_shift`, `reset_four_state`, `mbist_netlist` |
| Core clock, register clock, scan clock | 1.25, 5.0, 10.0 ns | constrained in every mode; `sdc`, `constrained`, `exceptions` pass | sign-off |
| Die area (fixed at RTL freeze) | 22,403 to 22,405 um2 | 22,404 um2 | sign-off `goals` |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the macros and the clock gate |
| `model/` | Murphi models of the replay protocol and the cycle-level reference model |
| `doc/` | specification, interface, integration notes, plan review (reStructuredText) |
| `constraints/` | SDC for the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configurations (`fennel_ldq_block.toml` shared, `fennel_ldq.toml` for release 1.1's database, `fennel_ldq_eco.toml` for the release 1.2 ECO), the locked limits and the open items |
| `eco/` | the release 1.2 change: `scan_shift.patch` (RTL and netlist scan shift test) and the test-mode bench `tb/fennel_ldq_scan_tb.sv` |
| `tests/` | netlist simulations (scan shift, four-state reset, MBIST March test, activity for power) and the entries runner |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the design
description, the bench, coverage and the mutants (for release 1.1's configuration and for the ECO's), beside the flow up to global placement, then the
early constraint check on the placed database and the floorplan check. A clean clone took 12 and 14
minutes (runs `ci-4`, `ci-5`), 12.6 and 13.1 minutes (`ci-7`, `ci-8`), 12.9 minutes (`ci-10`), 15.1 minutes (`ci-11`) and 13.5 minutes (`ci-12`, at `dbd9eac`), 18.6 minutes (`ci-13`, at `6c1cb1f`), 23.6 minutes (`ci-14`, at `5cd9851`) 20.9 minutes (`ci-15`, at `61a93f3`) and 22.6 minutes (`ci-16`, at `e605cd8`, with the ECO configuration's function checks added, beside an ECO route at fourteen threads).

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/flow/` |
| `make cts` | clock tree, timing repair in func, then hold and setup repair in shift and mbist |
| `make grt`, `make route` | global route with repair, then detailed route |
| `make eco`, `make eco_final` | the post-route ECO: repair on extracted wires in func, shift and mbist and a detailed route of the touched nets; then every mode read again on the ECO-routed wires, and one more round for any mode with negative slack |
| `make finish`, `make gds` | fill, final database, DEF and netlists, then the GDS |
| `make handoff` | GDS, LEF with the M8/M9 bump pins, netlists with and without supply pins, SPEF, and a Liberty model and port SDC for each mode and corner in `build/handoff/` |
| `make check_views` | reads the hand-off views as integration would and reports one port-to-register path per mode and corner |
| `make signoff` | everything above, then the project's own checks beside the sign-off command on the final database, then the same for the release 1.2 ECO (`SIGNOFF_ARGS=--record` records the ECO's figures) |
| `make eco_signoff` | the release 1.2 ECO on `build/flow/final.odb`: the patched copy, its synthesis, the ECO stage and routes, closing check, fill, GDS, views and own checks in `build/eco/`, and the sign-off command on `signoff/fennel_ldq_eco.toml` |
| `make ci-eco-function` | the ECO configuration's function checks (lock, design, bench, mutants, coverage), as CI runs them |
| `make scan_shift`, `make reset_four_state`, `make mbist_netlist` | scan shift through every chain, the four-state reset run, and the March test with injected faults, on `build/flow/final.v` |
| `make power_ir`, `make port_skew`, `make check_slvt` | shift and full-load power with static IR drop per rail and drop maps, power by cell origin and leakage by Vt, port-register skew, SLVT share |
| `make shift_timing` | both shift views (plain clock gates, and the gated view that sign-off reads) at SS and FF on the final database and its extracted wires; fails on negative setup, hold or slew slack |
| `make bench` | the twelve bench runs through the sign-off command |
| `make entries` | the sustained workload at 32 and 40 entries |
| `make model` | both Murphi models (outside CI, about six minutes) |
| `make images` | the pictures of the placed and of the final database |
| `make cell_origins` | standard cells of each stage's database, by the stage that added them |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module, Debian's `rumur` for
the models, and the machine's `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` is kept out of the repository.

## Open

- Release 1.1 is signed off with one target missed: 63,141 standard cells against at most 60,000
  (`signoff/pending` lists the attempts and what sets the count). Its power target is met (21.50 mW
  against 22.0 mW).
- Release 1.2's ECO is signed off by eco-o2 (`make eco_signoff SIGNOFF_ARGS=--record` at
  `667c33f` in route-o's build, 17:12 to 19:33): `SIGNOFF PASS`, 29 checks passed, `frozen`
  included, every own check passed, views built. Setup +14.5 ps, hold +5.0 ps (shift at FF too),
  10,588 clock pins in shift, worst slew 301.5 ps, 63,380 cells. eco-o before it failed `frozen`
  alone (`runs/eco-o.rst`). `runs/signoff.csv` now holds eco-o2's figures (route-n's are in
  `runs/route-n.signoff.csv`). Not yet run: `signoff run --release` and `make check_views` on the
  ECO, and one `make signoff` from an empty build at the head (route-o and eco-o2 were two make
  calls, at `178a81c` and `667c33f`, whose release 1.1 stages had equal inputs).
- Timing every flop in shift showed 354 hold misses on port-to-register paths (the shift port
  budgets sit at the mean arrival of the registers, and the kit's Liberty counts the 1,647 clock
  gates among them). The ECO stage's 215 hold buffers mended them, and three of them cost func
  setup on inputs near their budget (-50.2 ps), which the ECO's second round closed with six Vt
  swaps (+15.3 ps at the closing check).
- `059efc0` (a Vt swap keeps its nets' wires, and the func session's setup repair reads the SPEF
  again after each pass) went through `route-o`'s clean run: its first ECO round read +15.0 ps in
  the session and the closing check met every mode, where route-n needed two more rounds.
- `flow/scan_shift_eco.tcl` repeats about 26 lines of `flow/eco.tcl` (the nets to route again).
  Sharing them would change `flow/eco.tcl`, an input of release 1.1's stages, and rebuild the
  ECO's start database, so the copy stays while release 1.1's scripts are frozen.
- Repeatability: at fixed thread counts synthesis, floorplan, global placement and placement
  repeated exactly, and so did detailed route at fourteen threads on an equal global route
  (route-o's global-route and routed databases equal route-m's byte for byte, 54,739 violations
  in the first pass of both). The clock tree stage did not: route-n and route-o gave different
  databases from equal inputs, which is why route-n's first pass read 54,984. The ECO stages were
  not compared.
- The ECO's setup repair stopped on route-m's routed database in the incremental global router
  (GRT-0703, no segment of a net's route at a pin) when it removed a buffer, and a placement
  buffer's net there had a route to 1 of its 8 pins (RSZ-0074). The ECO's setup repair no longer
  removes buffers. `make probe_buffer_removal` showed that the stop is in the router's merge of a
  removed buffer's two routes, on the same 4 of 200 placement buffers whether the routes come from
  the stored guides or from a fresh global route (`runs/route-m.rst`); the rule that picks those
  buffers is not known, and another move on such a net could stop a session again. Estimating the
  func session's nets from global routes instead of placement was tried once and stopped at
  RSZ-0074 on another net, also after a fresh global route.
- Release 1.1's sign-off times shift with the kit's Liberty, through which OpenSTA passes no clock
  edge of an integrated clock gate with an enable held constant (`ENA` at 0, or `SE` at 1), and
  release 1.1 forces `ENA` to 0 for the whole of test mode. Its shift views therefore clock 10 of
  10,588 registers (route-o: `tree/shift` 10 clock pins), and the scan paths are read only by the
  own check `shift_timing` (plain-gate and gated views at SS and FF; it passed on route-n and
  route-o). This stays in `signoff/pending` as a `tool:` row for release 1.1's database. Release
  1.2 removes the cause (the force on `scan_shift`), and eco-o's sign-off clocked all 10,588.
- `make check_views` passed on route-n's nine hand-off views, run after the make call in its build
  (`runs/route-n.rst`).
- The fixes since `route-l` (`bd87338`, `d1a5a63`, `4c2fc2a`, `2517e44`, `2eb0dda`) went through
  `route-n`'s one make call: the root muxes stayed at their clock pins, the gated shift session
  mended the reset path, the slew split closed the kind of net that `repair_design` had judged
  on its placement estimate (route-m's `place11843/A`), and the loop closed setup in three rounds.
- The release 1.1 target of 60,000 standard cells is missed: route-n's final database holds
  63,141, of which 10,588 are flops, 42,784 synthesized logic and 4,882 buffers that placement
  inserts in nets of high fanout (the picker's candidate bits, the flush ROB index, the dispatch
  and payload write data); hold buffers fell from 3,162 in 1.0 to 1,325 (`runs/route-n.rst`). The
  attempts and what each gave are in `runs/base-j.rst`.
- Placed cells are above the planned 50,000 even at 24 entries, the smallest size the
  specification accepts (specification, Size). Nothing is padded or cut.
- The ECO route stopped on pins without an access point (DRT-1231) in route-i and base-j. The
  cause was found: the main route cuts wires on the lines of the global-route grid, and where a
  cut point lies on the net's own M2 pin bar with the pin's access point across the line, the ECO
  route finds no access point for it (`runs/base-j.rst`, ECO route stop). The ECO route now strips
  the 42 nets of that kind first, and base-j's ECO then routed in one session with no stop
  (attempt x4). The clean 1.1 runs' ECO routes (`route-k`, `route-l`, `route-m`, `route-n`) and
  every round of `route-l2` also ran in one session each, with no stop. The retry stays as a guard.
- The ECO's sessions see the nets that they add or change without extracted wires, and read setup
  optimistic there. The closing check reads every mode on extracted wires after the ECO route and,
  since `bd87338`, runs up to three more rounds while a mode misses (`route-h` needed one,
  `route-i` none, `route-l2` and `route-m` three, `route-n` two more after the first).
- Timing and power figures on paths through the macros are estimates, because the macros have
  typical-only models.
- Mutant survivors: release 1.1's bench leaves 2 (the skid register's pointer) and 14 (the phase
  ring). Release 1.2's test-mode bench catches 14 and the new gate's mutant 94, and the ECO's
  sign-off counted 29 of 30 with it; at a release only the design's own bench binds (93.3% and
  95.0% there). Mutant 2 no port can tell apart: the argument from the RTL and a co-simulation
  are in `runs/eco-o.rst`. The test-mode bench cannot see a fault in the capture enable of groups
  2 or 3 alone, or a missing force on the dispatch input gates alone.
- The netlist benches share the block's pins (`tests/common/dut_pins.svh`, since `576edc3`); the
  locked sign-off bench keeps a port list of its own.
