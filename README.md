# fennel-ldq

fennel-ldq is the two-level load scheduler of an SMT out-of-order server core. Rename dispatches up to
four loads a cycle. A hit-and-bank confidence table (four `fakeregfile_128x64` copies) steers confident
loads to the fast picker, an age-ordered queue in flops that issues three loads a cycle, one per load
pipe. Uncertain loads, and loads that missed or met a busy bank, wait in the slow queue (payloads in
eight `fakeregfile_32x46` macros, wait keys in flops) until the L1D reports their fill or bank-free
event, and are then requeued. The block is one flat level in ASAP7 at 800 MHz, with staggered scan
shift clocks in four groups and memory BIST on all twelve macros.

![Routed fennel-ldq: M2 to M7 over the cells, power straps on M6 and M7, the twelve register files outlined](doc/images/final.png)

The picture is the final GDS of run `route-g` (signed off at commit `da3f90b`), drawn by
`flow/write_gds_image.py` (`make images`): signal routing on M2 to M7 in colours of their own over
the cells' M1, with the wide M6 and M7 straps of the power grid; M8 and M9 are left out.
`doc/images/place.png` shows the placed database of run `place-24b` with flops coloured by scan
group.

## Status

**RTL freeze is declared** at commit `0061843`, the last that changed `rtl/` (FAST_ENTRIES 24). The
2:1 outline at 50% starting utilization gives a die of **211.68 x 105.84 um** (core 209.52 x
103.68 um) for the frozen netlist; the floorplan check measured 50.45% at the start of placement.
From here an RTL change needs a reason from a report, a review or a failing test.

The block is **not signed off**. The first full pass has run end to end: `make signoff
SIGNOFF_ARGS=--record` ran on `route-g` (the flow of `b06e4e9` to detailed route, the post-route
ECO of `23a9b05`, sign-off at `da3f90b`) and wrote `runs/signoff.csv`. The command's verdict was
`SIGNOFF FAIL`, with 19 checks passing, `slack`, `clocks` and `electrical` open, and seven checks
failing only on pending rows that had nothing left under them, which are now removed. The ECO's
gate move made timing worse; it is taken out, and placement now does that job before the clock
tree (`c85de60`), which has not been run yet. Every open item is in `signoff/pending`; the runs are
in `runs/route.rst`. Bench, coverage and mutant figures below come from `route-g`'s sign-off
(`da3f90b`); the clean-clone CI runs `ci-7` (`23a9b05`) and `ci-8` (`c85de60`) passed in 12.6 and
13.1 minutes.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 3000 at 24 entries, 3000 at 40 | `route-g` sign-off (24), `tests/run_entries.sh 40` |
| Event to woken load at the issue port | at most 7 cycles | 6 | `route-g` sign-off, bench `+test=wakeup` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 63,312 at 24 entries before the clock tree, 71,677 routed (71,109 at 32 before the tree) | `route-g` (`place-32c`) |
| Setup slack in `func` at SS, extracted parasitics | met | -434 ps (729 endpoints, picker gate enables), outputs -194 ps; -167 ps before the ECO | `route-g`, sign-off; `eco-g2` |
| Hold slack at FF, extracted parasitics | met | func -266 ps (294 endpoints), shift -105 ps (8 endpoints) | `route-g`, sign-off |
| Setup and hold after global route and repair (estimated wires) | | -38.1 ps and -7.2 ps | `route-g` |
| Global route overflow, M2 to M7 | none | 0 | `route-g` |
| Detailed route violations | none | 0 (1 h 26 min on 10 threads), and 0 after the ECO route (64 min) | `route-g` |
| Slew and capacitance limits (320 ps, Liberty's capacitance) | no pin over | 299 pins over the slew limit at SS, worst 1.2 ns on moved gates; 7 over capacitance | `route-g`, sign-off |
| Clock pin slew at TT (ASAP7 60 ps) | at most 60 ps | 65 ps on 8 of 10,583 pins | `route-g`, sign-off |
| SLVT share of cells | at most 32% | 0.184% | `route-g`, `flow/check_slvt.tcl` |
| Static IR drop per rail (the specification's 3% at 1.25 times) | at most 2.4% at full load (sign-off) | 1.19% VDD, 1.38% VSS (sign-off); own script at 1.25 times full load (47.5 mW): 1.46% VDD, 1.68% VSS; shift 2.82 mW, 0.16% | `route-g` |
| Mutants caught | 26 of 30 overall, 14 of 20 in control | 28 of 30, 20 of 20 | `route-g` sign-off |
| Line and branch coverage | 90% | 100% (753 of 753) and 100% (207 of 207) | `route-g` sign-off |
| Equivalence, gate simulation, LVS, DRC, routing, power, structure, placement, grid, crossings, constraints | pass | all pass on the final database and netlist | `route-g`, sign-off |
| Scan shift through every chain, four-state reset (own scripts) | pass | pass on the final netlist (16 chains of 660 and 661, 10,573 flops) | `route-g` |
| Core clock, register clock, scan clock | 1.25, 5.0, 10.0 ns | constrained in every mode; `sdc`, `constrained`, `exceptions` pass | `route-g`, sign-off |
| Port-register skew | within 5% of the period (62.5 ps) of the mean | 283 ps (`iss_load_q[271]`, sign-off and own script), `bank_busy_q[0]` 81.5 ps; reset synchronizers 13.5 and 15.5 ps | `route-g` |
| Full-load power (sustained workload) | | 46.9 mW at SS (sign-off) | `route-g`, sign-off |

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
minutes (runs `ci-4`, `ci-5`), and 12.6 and 13.1 minutes (`ci-7`, `ci-8`).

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

- Timing is not closed. `route-g` read setup -167 ps at SS and hold -6 ps at FF on extracted
  wires before its ECO. The ECO's first session moved 267 leaf clock gates to their flops, up to
  155 um, without buffering the tree's wires to them; their clock pins then saw slews over 1 ns,
  and sign-off read setup -434 ps and hold -266 ps. The ECO sessions could not see it, because a
  moved gate's nets have no wires until the ECO route. That session is taken out, and the
  placement step now centres each split group's first gate on its flops before the tree is built
  (`c85de60`); the flow has not been rerun with it. The same ECO without the gate move, run by
  hand on `route-g`'s routed database (`eco-g2` in `runs/route.rst`, timing checks only), reached
  setup -15 ps at SS (24 endpoints), met hold in func and mbist, and left shift hold -24 ps on the
  reset synchronizer's input, port skew 89 ps and clock pin slew up to 209 ps at TT on the far
  first gates' flops.
- The ECO repairs in one mode a session. Hold buffers that shift adds are not seen by func's setup
  repair in that run; OpenSTA's modes (`read_sdc -mode`, `define_scene`) were tried and stopped on
  the SDC's own check of input delays across modes.
- `u_fast_picker.u_issue_gate` drives its issue-port flops through a repair buffer on its gated
  clock net, and those flops lie up to 283 ps after the clock mean (`clocks`, own `port_skew`).
- `make signoff` rebuilds every stage whose inputs changed; the recorded run reused the stages up
  to detailed route that `make route` had built at the same scripts. It has not run from an empty
  `build/` in one go (that takes about five hours here).
- Placed cells (63,312 before the clock tree, 71,677 routed) are above the planned 50,000 even at 24
  entries, the smallest size the specification accepts. The fast picker holds about half the
  cells. The clock tree and repairs add about 7,500 hold buffers, mostly on scan links between
  flops of different leaf gates.
- Mutant survivors: 2 (the skid register's pointer, which no port can tell apart, see the bench
  notes) and 14 (the phase ring, seen only through scan shift on the netlist).
- The floorplan check's routing-layer rule was first exercised on `route-g`'s database, where it
  passed; it has not been seen to fail on a bad input.
