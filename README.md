# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

The design is **not signed off**: it is routed to a GDS and repaired by a scripted ECO, and a
whole `signoff run` of it in both modes ends SIGNOFF OPEN, every miss being on the pending
list (run 11; see Status).

## Targets and results

The figures come from the flow at commit 563b55e with the ECO stage of commit faa07b2, whose RTL
is the frozen RTL of commit fac7d7b: the clock tree and global route of run 09 (Own clock
trunk), the routed layout of run 10 (First routed layout and whole sign-off run) and the ECO
and its whole sign-off run of run 11 (ECO on the routed database). The sign-off figures of run
11 are in `runs/signoff.csv`.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | met: setup +18.1 ps at SS, +157.9 ps at TT, +230.3 ps at FF | run 11, `signoff run` |
| hold | met at every corner | met: +12.0 ps (SS), +13.1 ps (TT), +6.8 ps (FF); removal in shift missed by 5.4 ps (TT) at the core reset's release flops | run 11, `signoff run` |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 1000 | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | fails, see Status | bench `arbiter` |
| outline | 4.5:1 at 52% | die 502.79 x 111.78 um (4.498:1), core 500.63 x 109.62 um, 52.0% | the plan's Outline |
| size | about 50,000 cells | 96,601 at synthesis (24 channels), 101,796 after the ECO | run 11 |
| SLVT share | at most 28% | 7.3% after the ECO (7,384 of 101,796 cells) | run 11, layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | own trunk; `clk` insertion 629 ps (WC) and 402 ps (BC) on average, spread 201 and 144 ps over all registers; clock slew 214 ps against sign-off's 60 ps | run 11, layout report and `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | 280 pieces of 4,828 off M6 and M7, on 67 trunk nets | run 11, rule report |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of 1,195 or 1,196 `clk` flops and one of 90 `pclk` flops; the shift simulation passes on the routed and on the ECO netlist (1,260 cycles) | runs 07, 10, 11 |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 34,420 padded cells and 278,241 M6 and M7 shapes | run 11, rule report |
| detailed routing, GDS | clean | GDS written; 426 router violations, all M1 spacings between signals and the supplies; no short, and LVS finds none | run 11 |
| DRC | clean | 462 markers in the 123 of 612 windows read, 446 of them at the grid's via stacks | run 11, `signoff run` |
| static IR drop | at most 2% per rail | VDD 5.51%, VSS 7.42% | run 11, `signoff run` |
| power on the workload | recorded | 78.7 mW | run 11, `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): the RTL stands as at commit fac7d7b,
and a later change needs a reason from a report, a review finding or a failing test. The
outline follows from the frozen netlist (the plan, section Outline).

Closed:

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- Ten of the eleven bench runs pass. Over those ten, coverage is 99.8% of lines and of
  branches, and 28 of 30 plus 16 of 20 mutants are caught (measured by `signoff` with the
  arbiter run left out, so these are not sign-off figures).
- The four-state reset simulation passes and fails on its bad input.
- Scan chains stitched by location after the clock tree, and a shift simulation of every
  chain (`scripts/scan_shift.sh`) that fails on a broken chain and on a gate without its test
  enable.
- The project's own clock tree (`flow/clock_trunk.tcl`, run 09): a BUFx12 trunk and H-tree
  along the strip, taps per column and band, leaf buffers and cloned clock gates of at most 24
  flops. Its 63 nets above the leaf level are the only clock nets that the global router sees
  as such, and take M6 and M7 alone with no overflow. Hold buffers fell from 5,622 to 1,715.
- A routed layout to GDS (run 10), and the scripted ECO on it (`make flow-eco`, run 11): on
  the sign-off run's own parasitics it met hold at every corner, cleared the slew misses and
  the shorts, and left 426 router violations. Whole `signoff run`s in both modes at SS, TT and
  FF read both layouts; every miss of the ECO layout is listed in `signoff/pending` with its
  figure. Passed: lock, design, size, grid, structure, placement, macros, crossings, equiv,
  parasitics, corners, power, constrained, exceptions, sdc and goals.
- The layout report and the manufacturability rule report on the routed database, each
  failing on its bad inputs; `make views` wrote the GDS, LEF, Liberty at WC and BC, netlist,
  SPEF and SDC of the run 10 layout.

Open (each with its figure in `signoff/pending`):

- The bench run `arbiter` fails. While responses stream, every first beat takes the
  single-port tracker SRAM for its lookup, so reads issue one every second cycle, as the
  plan's SRAM-port table budgets; the run asks for half of them back to back. Because a run
  fails, coverage and mutants cannot run in sign-off, gatesim fails on that run alone, and
  coverage is not in CI.
- Routing stalls at 426 M1 spacings between signals and VDD or VSS, which the router cannot
  move (372 in a route from scratch).
- Removal in shift misses by 5.4 ps at the core reset's release flops; the ECO closed the same
  check at the APB reset's.
- Clock slew: 214 ps at TT against 60 ps. The leaf buffers and clock gates drive up to 24
  flops each and are too weak for that limit.
- The clock trunk rule: the detailed router leaves 280 short pieces of trunk nets on M3 to M5,
  mostly jogs between M6 tracks.
- Static IR drop of 5.5% (VDD) and 7.4% (VSS) against 2%, and DRC markers from the grid's own
  via stacks (M8 spacing, V5 to V8 cut spacing).
- The sign-off check `rtl`: 1,632 registers' next states and 69 SRAM inputs differ from the
  RTL, and 361 RTL registers have no partner; not yet analysed (runs 10 and 11).
- Port skew at SS: 78.5 ps against 58.8 ps at `u_core_reset.assert_q[0]`.
- The design is about twice the planned 50,000 cells.
- CI (`make ci`) took 49 minutes from a clean clone on 8 threads, against an aim of 20.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the semaphore pipeline (`make model`) |
| `flow/` | ORFS configuration (`config.mk` to placement, `layout.mk` from the clock tree on, `route.mk` for detailed routing), floorplan, grid, rules, scan, the clock tree and the ECO stage; `flow/constraints/` the SDC by mode |
| `scripts/`, `tests/` | the project's own checks and their bad-input tests; `tests/cases/` their inputs |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, and the `signoff` command,
which is the project's sign-off: only its `SIGNOFF PASS` counts as signed off. `make model`
also needs Debian's `rumur`.

## Use

The test command, which CI runs from a clean checkout:

    make ci

CI takes the flow through global placement and runs in three stages on `NUM_CORES` threads,
which the runner sets to 8. The jobs of a stage run side by side, and their thread counts add
up to at most 8. A stage starts when every job of the stage before has passed. Each job writes
its log to `build/ci/`, and CI fails when any job fails.

| stage | job | what it runs | threads |
|---|---|---|---|
| 1 | `ci-function` | `signoff run --only lock,design,bench,coverage,mutants` | 4 |
| 1 | `ci-xcheck` | the four-state reset simulation and its bad input | 1 |
| 1 | `ci-scan-faults` | the scan shift check on the broken copies of its own small netlist | 1 |
| 1 | `ci-floorplan` | the flow from synthesis to the floorplan | 2 |
| 2 | `ci-global-place` | the flow's global placement (`make flow-global-place`) | 8 |
| 3 | `ci-constraints` | constraints that match nothing, unconstrained endpoints, macros and supplies | 1 |
| 3 | `ci-targets` | the floorplan and scan targets | 1 |
| 3 | `ci-early` | `signoff run --early` | 4 |
| 3 | `ci-constraint-faults`, `ci-target-faults` | the bad inputs of those two checks | 1 each |

CI places without the placer's timing-driven and routability modes, which took 15 of the 17
minutes of global placement and serve placement quality, which CI does not judge. The layout
flow keeps them. The third stage reads the globally placed database (`3_3_place_gp.odb`),
whose cells are not yet legal. The checks differ from those on a legal placement as follows:

- Before it looks for unconnected supply pins, the constraint check applies the grid's global
  connections, as the flow does after detailed placement, because the buffers of global
  placement have none yet. Its grid check covers the grid and the fixed instances alone.
- The target check holds the rows, not the cells, clear of the macro halos and narrow channels.
- The legality of every cell and the one-site padding are left to `make signoff`, where the
  sign-off check `placement` and the rule report judge them on the final database.

`signoff` fails a job only with SIGNOFF FAIL or ERROR, so a row of the pending list shows as
open and CI passes.

From a clean clone at commit aeb36ba, CI took 14 minutes on 8 threads, against an aim of 20,
while the layout flow ran beside it on 8 more:

| stage | longest job | minutes |
|---|---|---|
| 1 | `ci-function` (mutants 9.1, with bench and coverage beside them) | 9.1 |
| 2 | `ci-global-place` | 1.8 |
| 3 | `ci-early` | 3.2 |
| all | | 14.1 |

Other targets:

| target | what it does |
|---|---|
| `make signoff` | builds the layout to GDS, extracts it with `signoff run --only parasitics`, repairs it by the ECO stage on that extraction, runs the whole `signoff run` on the ECO's layout with `--record` (writes `runs/signoff.csv`), then the own checks and their bad inputs |
| `make own-checks` | four-state reset simulation, scan shift through every chain of the final netlist, layout report (utilization, skew, insertion delay, SLVT share) and manufacturability rule report |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, SPEF and SDC, then their check (`scripts/check_views.py`); `make views-faults` runs the check's bad inputs |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow up to each stage; a stage reruns only when the content of its inputs changes |
| `make flow-eco` | the scripted ECO on the routed database, on sign-off's extraction in `build/signoff/eco_input`; its result is the variant `eco` (`signoff run signoff/rosefinch_pfs.toml -D variant=eco`) |
| `make flow-route-image` | the routed picture `runs/routed.png` and a picture of the clock nets |
| `make model`, `make channel-count`, `make coverage`, `make mutants` | Murphi models, the channel-count script, and two sign-off checks alone |
