# fennel-ldq

fennel-ldq is the two-level load scheduler of an SMT out-of-order server core. Rename dispatches up to
four loads a cycle. A hit-and-bank confidence table (four `fakeregfile_128x64` copies) steers confident
loads to the fast picker, an age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads, and loads that missed or met a busy bank, wait in the slow queue (payloads in
eight `fakeregfile_32x46` macros, wait keys in flops) until the L1D reports their fill or bank-free
event, and are then requeued. The block is one flat level in ASAP7 at 800 MHz, with staggered scan
shift clocks in four groups and memory BIST on all twelve macros.

![Placed fennel-ldq: table copies north, payload bank pairs in the middle band, flops coloured by scan group](doc/images/place.png)

The picture is the placed database of run `place-24b` (FAST_ENTRIES 24, commit `d9c3b3a`): the four
table copies under the north edge, the eight payload macros as four facing bank pairs, flops coloured by scan group
(four vertical strips of equal flop count), other cells grey.

## Status

RTL is **not frozen** and the block is **not signed off**. The first full pass is under way: the
clock tree, mode repair, global and detailed routing, fill, GDS, hand-off views and `make signoff`
are scripted. The first routed database (run `route-d`) finished detailed routing with no
violations and was filled and streamed to GDS. The sign-off command was run on it in two parts;
the figures below are what had finished when this was written (`runs/route.rst`), and the
clock, constraint and routing checks on it were still running. Every open item is listed in `signoff/pending`. Bench, coverage and
mutant figures come from the clean-clone CI run `ci-4` (commit `caa5326`), placement figures from
`place-24b` (commit `d9c3b3a`), clock-tree and routing figures from the runs in `runs/cts.rst` and
`runs/route.rst`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 3000 at 24 entries, 3000 at 40 | `ci-4` (24), `tests/run_entries.sh 40` |
| Event to woken load at the issue port | at most 7 cycles | 6 | `ci-4`, bench `+test=wakeup` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 60,929 at 24 entries before the clock tree (71,109 at 32) | `place-24b` (`place-32c`) |
| Setup slack in `func` at SS after placement (ideal clocks, 5% OCV, 35 ps) | about -60 ps or better | 0.0 ps | `place-24b` |
| Setup slack in `func` at SS, extracted parasitics | met | -119 ps (305 endpoints, picker gate enables), outputs -70 ps | `route-d`, sign-off |
| Hold slack at FF, extracted parasitics | met | func -52 ps (60 endpoints), shift -24 ps (31 endpoints) | `route-d`, sign-off |
| Setup and hold after global route and repair (estimated wires) | | -48.3 ps and -51.6 ps (`route-f` at density 0.55: -38.1 ps and -7.2 ps) | `route-d`, `route-f` |
| Global route overflow, M2 to M7 | none | 0 | `route-d`, `route-f` |
| Detailed route violations | none | 0 after 1 h 48 min on 10 threads | `route-d` |
| Slew limit (320 ps) | no pin over | 555 pins over at SS, worst 526 ps | `route-d`, sign-off |
| SLVT share of cells | at most 32% | 0.19% | `route-d`, `flow/check_slvt.tcl` |
| Static IR drop per rail at full load (the specification's 3% at 1.25 times) | at most 2.4% | 1.16% VDD, 1.17% VSS (sign-off); own script 1.52% at 1.25 times full load, shift 3.05 mW against 49.6 mW (`cts-a`, no SPEF) | `route-d`, sign-off |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 20 of 20 | `ci-4` |
| Line and branch coverage | 90% | 100% and 100% | `ci-4` |
| Equivalence, gate simulation, LVS, power, structure, placement, grid | pass | `equiv`, `lvs`, `power`, `ir`, `structure`, `placement`, `macros`, `grid` pass on the final database; `rtl` and `gatesim` on its globally routed netlist | `route-d`, sign-off |
| Scan shift through every chain, four-state reset (own scripts) | pass | pass on the final netlist (16 chains, 10,573 flops) | `route-d` |
| Core clock, register clock, scan clock | 1.25, 5.0, 10.0 ns | constrained in every mode; early check passes | `signoff run --early` |
| DRC | no marker beyond a stock block's | 0 judged markers (106,502 in the 15 rules that stock blocks break; 49 of 242 windows) | `route-d`, sign-off |
| Port-register skew (own script) | within 5% of the period of the mean | fails: 150.7 ps (`iss_load_q[77]`), reset synchronizers 137.6 ps early | `route-d`, `flow/port_skew.tcl` |
| Full-load power (sustained workload) | | 46.4 mW, 22.0 mW of it the macros at the specification's rate | `route-d`, sign-off |

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench and simulation models of the macros and the clock gate |
| `model/` | Murphi models of the replay protocol and the cycle-level reference model |
| `doc/` | specification, interface, plan review (reStructuredText) |
| `constraints/` | SDC for the `func`, `shift` and `mbist` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the floorplan check |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `tests/` | netlist simulations (scan shift, four-state reset, activity for power) and the entries runner |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the design
description, the bench, coverage and the mutants, beside the flow up to global placement, then the
early constraint check on the placed database and the floorplan check. A clean clone took 12 and 14
minutes (runs `ci-4`, `ci-5`).

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/flow/` |
| `make cts` | clock tree, timing repair in func, then hold and setup repair in shift and mbist |
| `make grt`, `make route` | global route with repair, then detailed route |
| `make eco` | the post-route ECO: leaf gates moved to their flops, repair on extracted wires in func, shift and mbist, and a detailed route of the touched nets |
| `make finish`, `make gds` | fill, final database, DEF and netlists, then the GDS |
| `make handoff` | GDS, LEF, netlist, SPEF, and a Liberty model and SDC for each mode and corner in `build/handoff/` |
| `make signoff` | everything above, then the project's own checks beside the sign-off command on the final database (`SIGNOFF_ARGS=--record` records the figures) |
| `make scan_shift`, `make reset_four_state` | scan shift through every chain, and the four-state reset run, on `build/flow/final.v` |
| `make power_ir`, `make port_skew`, `make check_slvt` | shift and full-load power with static IR drop, port-register skew, SLVT share |
| `make bench` | the twelve bench runs through the sign-off command |
| `make entries` | the sustained workload at 32 and 40 entries |
| `make model` | both Murphi models (outside CI, about six minutes) |
| `make images` | the layout picture of the placed database |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module, Debian's `rumur` for
the models, and the machine's `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` is kept out of the repository.

## Open

- No `make signoff` has run to the end yet, so there is no sign-off figure for timing with
  extracted parasitics, DRC, LVS, power or IR drop; `signoff/pending` lists every check. The first
  routed database (`route-d`) carries the clock tree of `cts-d`; the committed scripts build the
  better tree of `cts-e`.
- After global route and repair, `route-d` missed setup by 48 ps at SS and hold by 52 ps at FF on
  picker entry paths, where setup and hold meet. At a placement density of 0.55 (`route-f`, not
  yet detail routed) the misses fell to 38 ps and 7 ps. An ECO stage on the routed database is
  not written yet.
- The chains of `route-d` end on register-port flops in three places, which makes `scan_out[0]`,
  `[1]` and `[2]` crossings from `reg_clk` (sign-off `crossings`). The committed placement script
  puts those flops first in their chains instead; it has not been routed yet.
- Placed cells (60,929 before the clock tree) are above the planned 50,000 even at 24 entries,
  the smallest size the specification accepts. The fast picker holds about half the cells. The
  clock tree and hold repair add about 6,000 hold buffers, mostly on scan links between flops of
  different leaf gates.
- Mutant survivors: 2 (the skid register's pointer, which no port can tell apart, see the bench
  notes) and 14 (the phase ring, seen only through scan shift on the netlist).
- RTL freeze is not declared.
