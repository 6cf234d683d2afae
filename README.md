# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

The design is **not signed off**. Its latest layout is routed to a GDS and repaired by a
scripted ECO, and the whole `signoff run` of it passes 23 checks and ends SIGNOFF FAIL on
hold, data slew, clock slew and port skew, DRC and IR drop; each miss stands in `signoff/pending` with its figure (run 14; see
Status).

## Targets and results

The figures come from run 12, the flow at commit 588d081 (synthesis to GDS), and run 14, the
ECO stage of commit 1b33669 on run 12's routed database, with its whole `signoff run`
(`runs/signoff.csv`, the run records 12 to 17). The later commits change the flow so that a
clean build needs no ECO renaming, and have not been run to GDS.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | setup met at SS, TT and FF in both modes: +3.3 ps worst (run 12: +7.0 ps) | run 14, `signoff run` |
| hold | met at every corner | missed on 7 (SS), 10 (TT) and 16 (FF) scan inputs in `u_rob.g_sideband[11]`, worst -30.2 ps; met in run 12 (+1.8 ps) before the ECO split its clock nets | runs 12 and 14, `signoff run` |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 996, with descriptor reads inside the window | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | 21 reads, 15 back-to-back pairs of different channels before the first response; no cycle lost to the arbiter | bench `arbiter` |
| outline | fixed at RTL freeze, 56,190 to 56,215 um2 | die 502.79 x 111.78 um, 56,202.3 um2 | `signoff run` (goals) |
| size | about 50,000 cells | 96,635 at synthesis, 111,216 after the ECO (7,503 hold buffers after the tree) | run 14, layout report |
| SLVT share | at most 28% | 5.4% (6,004 of 111,216 cells) | run 14, layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | `clk` insertion 664 ps (WC) and 440 ps (BC) on average, spread 215 and 138 ps over 17,932 registers; SRAM clocks from 50 ps ahead of the mean to 2 ps after it (WC); clock slew at TT 85.0 ps against 60 ps on 19 of 18,024 pins; port skew 58.96 ps against 58.8 ps on 1 of 966 port registers | run 14, layout report and `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | 645 pieces of 9,988 off M6 and M7, on 153 trunk nets | runs 12 and 14, rule report |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of 1,195 or 1,196 `clk` flops and one of 90 `pclk` flops; the shift simulation passes on the ECO netlist (1,260 cycles) | run 14 |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 34,647 padded cells and 537,154 M6 and M7 shapes | run 14, rule report |
| detailed routing | clean | 0 router violations with no iteration cap (run 12, 31 minutes on 14 threads; run 14's ECO route too); the sign-off check `routing` passes | runs 12 and 14 |
| LVS | clean | passes | run 14, `signoff run` |
| DRC | no class of error beyond a stock block's | 354 V1.M1.EN.1 and 16 M8.S.1 markers in the 123 of 612 windows read | run 14, `signoff run` |
| static IR drop | at most 2% per rail | VDD 2.08% (14.6 mV), VSS 2.21% (15.4 mV) | run 14, `signoff run` |
| power on the workload | recorded | 83.5 mW | run 14, `signoff run` |
| equivalence with the RTL | proved | `rtl` passes (registers kept their names through synthesis); `equiv` (final against synthesized netlist) passes | run 14, `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): the RTL stands as at commit fac7d7b,
and a later change needs a reason from a report, a review finding or a failing test. The
outline is fixed (the plan, section Outline).

Closed:

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- All eleven bench runs pass, coverage and mutants reach the command's bars, and gatesim
  passes on the synthesized and the final netlist (run 14). CI runs them.
- The four-state reset simulation passes and fails on its bad input; the scan shift
  simulation passes on the ECO netlist.
- Equivalence with the RTL (`rtl`), structure, crossings, equivalence of the
  final netlist, placement, grid, macros, routing, LVS, parasitics, corners, power, SDC and
  exceptions pass in the whole sign-off run (run 14).
- Detailed routing converges to zero violations with no cap on its iterations (run 12), and
  antenna repair runs (the kit has no antenna rules).
- The own clock tree's clock slew at TT fell from 214 ps on 6,828 pins (run 11) to 111.6 ps
  on 134 pins (run 12) and 85.0 ps on 19 pins after the ECO (run 14). Removal in shift is met
  at the release flops (run 12).
- The power grid: static IR drop from 5.5% and 7.4% (run 11) to 2.08% and 2.21% (run 14); the
  M1 spacings, the V5 to V8 cut spacings and M5.S.2 of run 11 are gone.
- CI takes 14 minutes on 8 threads (see Use).

Open (each with its figure in `signoff/pending`):

- Hold: the ECO split 63 leaf clock nets for clock slew, and its hold repair could not see
  the new nets' wires, which it had no parasitics for. Run 12 met hold before the split.
- DRC V1.M1.EN.1: the router takes the grid's own rail via, whose M1 stays inside the rail,
  for signal connections too, where its M1 lacks the enclosure the deck wants. Drawn as
  rectangles, the rail vias broke the power grid analysis (run 13).
- DRC M8.S.1: 16 markers where two stacks' M8 pads meet a strap at (171.7, 63.6) um.
- IR drop 2.08% and 2.21% against 2%, worst at clock taps and trunk buffers.
- Clock trunk layers: 645 pieces off M6 and M7 although the trunks are routed alone with M2
  to M5 blocked away from their pins. The openings around the pins are shared by all trunk
  nets and widened to 2 um strips, so a trunk can drop into another trunk's opening.
- Data slew (60 pins over 320 ps at SS, mostly scan enable inputs of clock gates) and one
  capacitance.
- Clock slew at TT: 85.0 ps against 60 ps on 19 pins, and port skew 0.16 ps over on one port
  register.
- The design is about twice the planned 50,000 cells.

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

From a clean clone, CI took 13.1 minutes on 8 threads at commit 0d87584 with nothing else
running, against an aim of 20. At commit aeb36ba, with the layout flow beside it on 8 more
threads, it took 14.1 minutes:

| stage | longest job | minutes |
|---|---|---|
| 1 | `ci-function` (mutants 9.1, with bench and coverage beside them) | 9.1 |
| 2 | `ci-global-place` | 1.8 |
| 3 | `ci-early` | 3.2 |
| all | | 14.1 |

`make signoff` has not been timed as one run. Its stages took, in runs 12 and 14: synthesis
to placement 30 minutes and the tree with global routing 38 on 8 threads, detailed routing
with the trunk route 37 and the final stage 8 on 14 threads, the ECO 26 on 14 threads, and
the whole `signoff run` 32 on 12 threads, about three hours with the extraction for the ECO.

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
