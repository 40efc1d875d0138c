# fennel-ldq

fennel-ldq is the two-level load scheduler of an SMT out-of-order server core. Rename dispatches up to
four loads a cycle. A hit-and-bank confidence table (four `fakeregfile_128x64` copies) steers confident
loads to the fast picker, an age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads, and loads that missed or met a busy bank, wait in the slow queue (payloads in
eight `fakeregfile_32x46` macros, wait keys in flops) until the L1D reports their fill or bank-free
event, and are then requeued. The block is one flat level in ASAP7 at 800 MHz, with staggered scan
shift clocks in four groups and memory BIST on all twelve macros.

![fennel-ldq at hand-off: placed cells coloured by unit, the twelve macros named, pins on the north, south and west edges, M8/M9 straps faint](doc/images/final.png)

The picture is the final database of run `route-q` (release 1.4, `make signoff` in a clean clone, see
below), drawn by `flow/write_floorplan_image.py` (`make images`) from its DEF: cells coloured by
unit, the four table copies under the north edge and the eight payload macros in facing pairs
across the middle, the pin sides, and the M8/M9 power straps as faint lines. `doc/images/place.png`
shows the placed database of run `place-24b` with flops coloured by scan group.

## Status

| Release | Commit | Run | Verdict |
|---|---|---|---|
| 1.0 | `89ba3cf` | `route-i` | signed off: `SIGNOFF PASS`, own checks passed |
| 1.1 | `e567ede` | `route-n` | signed off: `SIGNOFF PASS`, own checks passed; the cell target missed |
| 1.2 | `667c33f` | `route-o` + `eco-o2` | ECO signed off: `SIGNOFF PASS` (29 checks, `frozen` included), own checks passed |
| 1.3 | `a621b2e` (flow inputs of `4b11133`) | `route-p` | `SIGNOFF PASS` (28 checks passed), every own check passed, one make call from an empty build, `--release` 29 passed; not fully signed off: the cell target and the starting utilization are missed (`signoff/pending`) |
| 1.4 | `07b59fc` | `route-q` | `SIGNOFF PASS` (28 checks passed), every own check passed, one make call from an empty build, `--release` 29 passed; the cell target of release 1.1 is missed (`signoff/pending`) |

Release 1.4 builds the slow queue's requeue select with one lowest-ready search per bank. Each
bank keeps the index of the entry that it took last and takes the lowest ready entry above it, or
the lowest ready entry when none is above, so at most 31 other loads of the bank are requeued
ahead of a ready entry (specification, Requeue; interface, Ordering and conflicts). The index
stops a thread that keeps inserting ready loads on a bank from holding back the other thread's
ready entries: a select of the lowest ready entry alone frees the lowest free entry, which takes
the next insert and is taken again. The one search runs on the ready entries above the index when
any of them is ready, else on all ready entries. The bench's `starve` test, run after `wakeup`,
holds the bound on every bank. The function is release 1.3's; the structure brings the starting
utilization to 50.957%, inside the band that `check_floorplan` holds.

Release 1.2's scan shift gating is part of `rtl/` and `tests/`, so one flow builds the release:
every leaf gate's functional enable is forced off by `scan_shift = test_mode & scan_en`, and
sign-off clocks every register in shift. The flow repairs hold in the kit's shift view right
after the clock tree. Release 1.2's ECO files stay in `eco/` (`scan_shift.patch`,
`scan_shift_eco.tcl`, `fennel_ldq_eco.toml`), outside the build and CI; they run at `f025504`
(`make eco_signoff` there).

`route-q` was `make signoff SIGNOFF_ARGS=--record` in a clean clone of `07b59fc` next to the
lock with an empty `build/`, at four threads (fourteen for detailed route and the ECO routes). It
ran from 11:03 to 15:24 (4 hours 21 minutes) and gave `SIGNOFF PASS` with 28 checks passed
(`frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable), and every own
check passed, `check_floorplan` with nothing listed. The closing check met every mode after one
more ECO round (func setup -55.8 ps and a slew miss of 26.6 ps, then +14.8 ps and +1.3 ps).
`runs/signoff.csv` holds its recorded figures (release 1.3's are in `runs/route-p.signoff.csv`).
`make check_views` on its nine views then passed (`disp_valid[0]` in func at SS: 147.7 ps of
slack in the model, 140.3 ps with the 5% derate). `signoff run --release` on its build then gave
`SIGNOFF PASS` with 29 checks passed (`record` compared all 19 recorded figures). The record is
`runs/route-q.rst`.

| Target (the specification's) | Limit | route-q (release 1.4) | Source |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 2999 at 24 entries | sign-off bench |
| Event to woken load at the issue port | at most 7 cycles | 6 | sign-off bench `+test=wakeup,starve` |
| Requeue bound (interface, Ordering and conflicts) | at most 31 other loads of the bank ahead | at most 31 (backlog of 32), 17 cycles or less for backlogs of 5 to 8, every bank | sign-off bench `+test=wakeup,starve` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 62,029 at 24 entries before the clock tree, 63,736 at sign-off | flow logs, `check_slvt` |
| Standard cells at sign-off (release 1.1 target) | at most 60,000 | 63,736: missed (pending) | `check_slvt` |
| Starting utilization | 50% (held within 1 point) | 50.957% | `check_floorplan` |
| Setup slack, every mode and corner, extracted parasitics | met | +14.8 ps (func SS, `last_taken_q` to `select_valid_q`, the requeue select) | sign-off `slack` |
| Hold slack, every mode, SS and FF | met | +5.4 ps (func, shift and mbist at FF); every register clocked in shift (10,608 clock pins) | sign-off `slack`, `clocks` |
| Port-register skew | within 5% of the period of the mean | 27.6 ps of 62.5 on `clk`, 35.3 ps of 500 in shift; 0 port registers over | sign-off `clocks`, own `port_skew` |
| Clock pin slew at TT | at most 60 ps | 59.1 ps, 0 of 10,608 pins over | sign-off `clocks` |
| Slew and capacitance limits (320 ps, Liberty's capacitance) | no pin over | worst 318.7 ps at SS, 0 pins over | sign-off `electrical` |
| Routing, LVS, parasitics, DRC | no open, no short, no class beyond a stock block's | 0 of 64,852 nets open, 0 shorts, LVS and DRC pass | sign-off |
| Global route overflow, detailed route violations | none | 0; 0 after the detailed route and both ECO routes | flow logs |
| SLVT share of cells | at most 32% | 0.279% | own `check_slvt` |
| Full-load power of the standard cells at SS (release 1.1 target) | at most 22.0 mW | 21.47 mW, leakage 0.90 mW (sign-off `power`: 42.98 mW with the macros) | own `power_ir`, sign-off `power` |
| Static IR drop per rail at 1.25 times the greater power | 3% (the block holds 2%) | full load 1.40% VDD, 1.28% VSS (estimate: typical-only macro model); shift 0.09% at 2.59 mW; sign-off `ir` 1.15% and 1.09% against 2.4% at the measured power | own `power_ir`, sign-off `ir` |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 29 of 30, 20 of 20 (own bench alone 93.3% and 95.0%); the `--release` draw 28 of 30, 19 of 20 | sign-off `mutants` |
| Line and branch coverage | 90% | 100% and 100% | sign-off `coverage` |
| Equivalence, gate simulation, structure, placement, grid, crossings, constraints, macros | pass | pass | sign-off |
| Scan shift through every chain, four-state reset, MBIST March test with injected faults | pass | pass on the final netlist (16 chains of 662 and 663, 10,598 flops, four captures; all twelve macros, four injected faults each reported) | own `scan_shift`, `reset_four_state`, `mbist_netlist` |
| Die area (fixed at RTL freeze) | 22,403 to 22,405 um2 | 22,404 um2 | sign-off `goals` |

The outline is fixed at **211.68 x 105.84 um** since RTL freeze (`0061843`). Changes after freeze
each have their reason and rows in `doc/design_review.rst`: the picker's entry gate enable (P1 to
P3), the tracker's slot line (T1 to T4), the scan shift gating (G1 to G7) and the requeue select's
start index (Q1 to Q7). `signoff/pending` holds one row of the project's own: the cell target of
release 1.1 (see Open). Earlier releases' tables and records are in
`runs/README.rst` and the records it lists.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, the test-mode bench, and simulation models of the macros and the clock gate |
| `model/` | Murphi models of the replay protocol, the rotating-select patch of the pipeline model, and the cycle-level reference model |
| `doc/` | specification, interface, integration notes, plan review (reStructuredText) |
| `constraints/` | SDC for the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration (`fennel_ldq_block.toml` shared, `fennel_ldq.toml`), the locked limits and the open items |
| `eco/` | release 1.2's ECO (patch, ECO stage script, sign-off configuration), outside the build; it runs at `f025504` |
| `tests/` | netlist simulations (scan shift, four-state reset, MBIST March test, activity for power) and the entries runner |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the design
description, the bench (with the test-mode bench as an extra bench), coverage and the mutants,
beside the flow up to global placement, then the early constraint check on the placed database
and the floorplan check. A clean clone with an empty environment took 12.8 minutes (`ci-20`, at
`89668e1`), with the starting utilization at 50.957% and nothing listed for the floorplan in
`signoff/pending`.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/flow/` |
| `make cts` | clock tree, timing repair in func, then hold and setup repair in shift (both views) and mbist |
| `make grt`, `make route` | global route with repair, then detailed route |
| `make eco`, `make eco_final` | the post-route ECO: repair on extracted wires in func, shift and mbist and a detailed route of the touched nets; then every mode read again on the ECO-routed wires, and one more round for any mode with negative slack |
| `make finish`, `make gds` | fill, final database, DEF and netlists, then the GDS |
| `make handoff` | GDS, LEF with the M8/M9 bump pins, netlists with and without supply pins, SPEF, and a Liberty model and port SDC for each mode and corner in `build/handoff/` |
| `make check_views` | reads the hand-off views as integration would and reports one port-to-register path per mode and corner |
| `make signoff` | everything above, then the project's own checks beside the sign-off command on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make scan_shift`, `make reset_four_state`, `make mbist_netlist` | scan shift through every chain, the four-state reset run, and the March test with injected faults, on `build/flow/final.v` |
| `make power_ir`, `make port_skew`, `make check_slvt` | shift and full-load power with static IR drop per rail and drop maps, power by cell origin and leakage by Vt, port-register skew, SLVT share |
| `make shift_timing` | both shift views (plain clock gates, and the kit's gates that sign-off reads) at SS and FF on the final database and its extracted wires; fails on negative setup, hold or slew slack |
| `make bench` | the twelve bench runs through the sign-off command |
| `make entries` | the sustained workload at 32 and 40 entries |
| `make model` | both Murphi models (outside CI, about four minutes) |
| `make model_rotating` | the pipeline model with the block's rotating requeue select (outside CI, about eight minutes) |
| `make images` | the pictures of the placed and of the final database |
| `make cell_origins` | standard cells of each stage's database, by the stage that added them |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, Icarus, KLayout's Python module, Debian's
`rumur` for the models, and the machine's `signoff` command, which is the project's sign-off. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. `build/` is kept out of the repository.

## Open

- The cell target of release 1.1 (at most 60,000 standard cells) is missed: 63,736 on route-q's
  final database (63,677 on route-p's, 63,141 on route-n's). `signoff/pending` lists the attempts
  and what sets the count (`runs/base-j.rst`).
- No Murphi model checks the requeue bound (review row Q4). `make model_rotating` runs the
  pipeline model with the block's select (no error, 486 s, past the five-minute limit of `make
  model`), with no invariant on the wait; the bench's `starve` test checks the bound.
- Mutant 2 (the skid register's pointer) survives; no port can tell it apart (argument in
  `runs/eco-o.rst`). The `--release` run draws other mutants and caught 28 of 30 and 19 of
  20: besides mutant 2, mutant 14 (`u_clocks.phase[1]` stuck at 1 in the phase ring's
  `~|phase[2:0]`) and mutant 94 (`scan_en` stuck at 0 in `test_mode & scan_en`, at one dispatch
  input gate) survive; neither has a better test yet. A stuck-at-1 on the requeue select's above-last compare at entries 16 to 31
  is not caught by the bench (scratch sweep, `runs/route-p.rst`). The test-mode bench cannot see a
  fault in the capture enable of groups 2 or 3 alone, or a missing force on the dispatch input
  gates alone.
- D3 inserts lose a bank's write port to tracker moves, so an insert waits while the bank returns
  a miss or conflict every cycle (review row Q7); whether the L1D can keep that up was not
  settled.
- Repeatability: at fixed thread counts synthesis, floorplan, global placement, placement and
  detailed route repeated exactly on equal input in earlier runs; the clock tree stage did not
  (`runs/eco-o.rst`). route-q was not compared with another run.
- The ECO's setup repair no longer removes buffers, because the incremental global router
  stopped on a removed placement buffer (GRT-0703) in route-m (`runs/route-m.rst`); the rule that
  picks such buffers is not known.
- Timing and power figures on paths through the macros are estimates, because the macros have
  typical-only models.
