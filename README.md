# fennel-ldq

fennel-ldq is the two-level load scheduler of an SMT out-of-order server core. Rename dispatches up to
four loads a cycle. A hit-and-bank confidence table (four `fakeregfile_128x64` copies) steers confident
loads to the fast picker, an age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads, and loads that missed or met a busy bank, wait in the slow queue (payloads in
eight `fakeregfile_32x46` macros, wait keys in flops) until the L1D reports their fill or bank-free
event, and are then requeued. The block is one flat level in ASAP7 at 800 MHz, with staggered scan
shift clocks in four groups and memory BIST on all twelve macros.

![fennel-ldq at hand-off: placed cells coloured by unit, the twelve macros named, pins on the north, south and west edges, M8/M9 straps faint](doc/images/final.png)

The picture is the final database of run `route-h` (`make signoff` at commit `246e1c9`), drawn by
`flow/write_floorplan_image.py` (`make images`) from its DEF: cells coloured by unit, the four
table copies under the north edge and the eight payload macros in facing pairs across the middle,
the pin sides, and the M8/M9 power straps as faint lines. `doc/images/place.png` shows the placed
database of run `place-24b` with flops coloured by scan group.

## Status

The block is **not signed off**. The last full run, `route-h`, went from synthesis through the
post-route ECO to `make signoff SIGNOFF_ARGS=--record` at commit `246e1c9` (flow of `39067b4`)
and wrote `runs/signoff.csv`. Timing is closed: setup, hold and port-register skew pass in
`func`, `shift` and `mbist` at SS and FF, hold in shift with no exception. The sign-off verdict
was `SIGNOFF FAIL` on one open net and four slew pins:

- `routing`, `lvs` and `parasitics` fail on `scan_clk`, left open at its west port pin by the
  ECO route. Every west pin sat half a track off the M4 grid; `16429a7` fixes the floorplan
  script, and the flow has not been rerun with it.
- `electrical` is open with 4 pins over the 320 ps slew limit at SS (worst 330.6 ps, the clk root
  mux's test-mode input). `162503b` keeps the root muxes beside their clock pins and gives the
  ECO's slew repair a margin, also not yet run.

`make signoff` has not yet run from an empty `build/` in one go. Each open item is in
`signoff/pending`; the run is recorded in `runs/route-h.rst`. RTL freeze was declared at
`0061843`; one change followed, with its sign-off reason (`b44945e`, the picker's entry gate
enable, see `doc/design_review.rst` rows P1 to P3). The outline is fixed at **211.68 x 105.84
um**. The clean-clone CI runs `ci-10` (`246e1c9`) and `ci-11` (`62d4b1a`) passed in 12.9 and 15.1 minutes.

Every figure below is from `route-h` (sign-off at `246e1c9`, own scripts on its final database
and netlist) unless the row says otherwise.

| Target (the specification's) | Limit | Measured | Source |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 3000 at 24 entries, 3000 at 40 | sign-off bench; `tests/run_entries.sh 40` (route-g) |
| Event to woken load at the issue port | at most 7 cycles | 6 | sign-off bench `+test=wakeup` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 63,022 at 24 entries before the clock tree, 66,673 at sign-off (71,109 at 32 before the tree, `place-32c`) | flow logs, `check_slvt` |
| Setup slack, every mode, SS, extracted parasitics | met | +17.7 ps | sign-off `slack` |
| Hold slack, every mode, SS and FF | met | +7.6 ps (shift across group boundaries included, no exceptions) | sign-off `slack` |
| Port-register skew | within 5% of the period (62.5 ps) of the mean | 19.4 ps; 0 of 1,061 port registers over | sign-off `clocks`, own `port_skew` |
| Clock pin slew at TT | at most 60 ps | 48.3 ps, 0 of 10,583 pins over | sign-off `clocks` |
| Slew and capacitance limits (320 ps, Liberty's capacitance) | no pin over | 4 pins over at SS, worst 330.6 ps; TT and FF pass | sign-off `electrical` (open) |
| Routing, LVS, parasitics | no open, no short | `scan_clk` open at its port pin; every other net connects | sign-off (failed) |
| Global route overflow, detailed route violations | none | 0 and 0 (84 min at 10 threads), 0 after both ECO routes | flow logs |
| DRC | no class beyond a stock block's | pass | sign-off `drc` |
| SLVT share of cells | at most 32% | 0.079% | own `check_slvt` |
| Static IR drop per rail at 1.25 times the greater power | 3% (the block holds 2%) | full load 1.47% VDD, 1.46% VSS at 46.35 mW (estimate: typical-only macro model); shift 0.10% at 2.73 mW; sign-off `ir` 1.21% and 1.22% against 2.4% at the measured power | own `power_ir` (`runs/ir-h.rst`), sign-off `ir` |
| Full-load power (sustained workload) | | 45.8 mW at SS | sign-off `power` |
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
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `tests/` | netlist simulations (scan shift, four-state reset, MBIST March test, activity for power) and the entries runner |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the design
description, the bench, coverage and the mutants, beside the flow up to global placement, then the
early constraint check on the placed database and the floorplan check. A clean clone took 12 and 14
minutes (runs `ci-4`, `ci-5`), 12.6 and 13.1 minutes (`ci-7`, `ci-8`), 12.9 minutes (`ci-10`) and 15.1 minutes (`ci-11`).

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
| `make signoff` | everything above, then the project's own checks beside the sign-off command on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make scan_shift`, `make reset_four_state`, `make mbist_netlist` | scan shift through every chain, the four-state reset run, and the March test with injected faults, on `build/flow/final.v` |
| `make power_ir`, `make port_skew`, `make check_slvt` | shift and full-load power with static IR drop per rail and drop maps, port-register skew, SLVT share |
| `make bench` | the twelve bench runs through the sign-off command |
| `make entries` | the sustained workload at 32 and 40 entries |
| `make model` | both Murphi models (outside CI, about six minutes) |
| `make images` | the pictures of the placed and of the final database |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module, Debian's `rumur` for
the models, and the machine's `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` is kept out of the repository.

## Open

- `scan_clk` is open at its port pin in `route-h` (`routing`, `lvs`, `parasitics`). The floorplan
  script put every west pin half a track off the M4 grid; the main route reached them all, and the
  ECO route, after stripping `scan_clk` as a row neighbour's net, did not. Fixed in `16429a7`,
  not yet run.
- 4 pins over the slew limit at SS (`electrical`), worst 330.6 ps on the clk root mux's test-mode
  input; the mux had been placed at the die centre. Fixed in `162503b` with a slew margin for the
  ECO, not yet run.
- `make signoff` has not run from an empty `build/` in one go (about five hours here). The
  `route-h` sign-off ran in two make calls at the same scripts. While its own checks ran, a commit
  to `flow/floorplan.tcl` made their sub-make start rebuilding `build/flow`; it was stopped, and the
  last four own checks were run by hand on the final database, the shift simulation with chains
  traced from that database.
- The hand-off views have been written from `route-h`'s final database and read back by
  `make check_views` (`runs/views-h.rst`). `signoff run --release` on that database gave
  `SIGNOFF FAIL` (25 passed; routing, lvs, parasitics and electrical failed, `runs/route-h.rst`),
  so no release is tagged.
- The ECO's sessions see the nets that an earlier session touched without wires, and read setup
  optimistic there: `route-h` estimated +16.7 ps after the ECO and read -17.6 ps after the ECO
  route, which the closing check's second round mended.
- Placed cells (63,022 before the clock tree, 66,673 at sign-off) are above the planned 50,000 even
  at 24 entries, the smallest size the specification accepts (specification, Size).
- Mutant survivors: 2 (the skid register's pointer, which no port can tell apart, see the bench
  notes) and 14 (the phase ring, seen only through scan shift on the netlist).
- `duplicates` lists the new testbenches' port lists and DUT instances as alike to the other
  benches'; they are left as they are.
