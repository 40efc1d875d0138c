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

RTL is **not frozen** and the block is **not signed off**. The trial netlist is complete: RTL,
testbench, protocol models, reference model, constraints and the flow through placement. Clock
tree, routing, GDS and the sign-off run of every mode are still to come. Every open item is listed
in `signoff/pending`. Bench figures come from the CI run on commit `0061843`, placement figures from run `place-24b` on
commit `d9c3b3a`, both recorded in `runs/`.

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Sustained issue rate, loads per 1000 cycles | at least 2970 | 3000 at 24 entries, 3000 at 40 | bench `+test=workload` (24), `tests/run_entries.sh 40` |
| Event to woken load at the issue port | at most 7 cycles | 6 | bench `+test=wakeup` |
| Placed cells (FAST_ENTRIES 24 to 40) | about 50,000 | 60,929 at 24 entries (71,109 at 32) | `place-24b` (`place-32c`) |
| Setup slack in `func` at SS after placement (ideal clocks, 5% OCV, 35 ps) | about -60 ps or better | 0.0 ps, worst `clk` endpoint +14.6 ps | `place-24b` |
| SLVT share of cells | at most 32% | 1 cell (0.0%) | `place-24b` |
| Core clock, register clock, scan clock | 1.25, 5.0, 10.0 ns | constrained in every mode; early check passes | `signoff run --early` |
| Hold in shift at SS and FF, IR drop, DRC, LVS | | not run yet (no clock tree, no routing) | |
| Mutants caught | 85% overall, 70% in control logic | 83% overall (25 of 30), 95% in control (19 of 20) | CI run on `e217e1c` |
| Line and branch coverage | 90% | passes (not yet in CI) | `signoff run --only coverage`, before the trainer rotation |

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
| `runs/` | table of runs and a record of each run that decided something |

## Use

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off command on the design
description, the bench and the mutants, beside the flow up to global placement, then the early
constraint check on the placed database and the floorplan check.

| Command | What it does |
|---|---|
| `make ci` | the CI checks above |
| `make place` | synthesis, floorplan, power grid, scan insertion and placement into `build/flow/` |
| `make bench` | the twelve bench runs through the sign-off command |
| `make entries` | the sustained workload at 32 and 40 entries |
| `make model` | both Murphi models (outside CI, about six minutes) |
| `make images` | the layout picture of the placed database |

Tools: Yosys with `read_slang`, OpenROAD, Verilator, KLayout's Python module, Debian's `rumur` for
the models, and the machine's `signoff` command, which is the project's sign-off. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7`. `build/` is kept out of the repository.

## Open

- Mutants: 25 of 30 caught overall, short of 85%. The survivors need directed cases for the skid
  queue pointer, the phase ring, the per-bank in-flight counts near their limit and the fill-event
  thread compare.
- The bench takes about 15 minutes to compile under the sign-off command (the testbench's timing
  coroutine is one large C++ function), which sets the CI time of about 31 minutes (measured on a clean clone of `e217e1c`).
- Placed cells (60,929) are above the planned 50,000 even at 24 entries, the smallest size the
  specification accepts. The fast picker holds about half the cells.
- The scan groups clone 217 leaf clock gates at the strip edges; at 32 entries a clone sat on a
  picker enable path 17 ps short. Timing repair after the clock tree has to cover them.
- Clock tree, routing, GDS, parasitics, hold in shift, IR drop, DRC and LVS: not started.
