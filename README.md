# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

The design is **not signed off**. Its latest layout (run 29, `make signoff` started at commit
50af07d with the ECO stages of commit 92f3977) is the flow routed to a GDS, repaired by the
scripted ECO and by two rounds of the ECO fix stage on sign-off's own extraction. Its recorded
whole `signoff run` ends SIGNOFF FAIL: 26 checks pass, among them `clocks`, DRC, LVS and IR
drop; setup at SS is met (+10.4 ps) and no pin is over the slew limit, so `slack` and
`electrical` fail on two pending rows that nothing fails under any more (removed since) and on
one hold miss: 1.2 ps at FF on one sideband scan input, in both modes. The manufacturability
rule report fails rule (c): 818 clock trunk pieces lie off M6 and M7. Each open item is in
`signoff/pending` with its figure; release 1.0 is not marked. The tool `signoff` is required.

## Targets and results

Rows marked run 29 come from the run record "Runs 28 and 29" and `runs/signoff.csv` (recorded, run 29). The other figures come from run 25 unless marked, and the run record "Runs 23 to 27" holds them with
`runs/signoff.csv` (recorded). Run 25 is the head commit's flow: the tree stage of commit c2a53c4
(span-limited groups, run 21), routed, with the ECO stage of commit 65ce920, which is the head
commit's ECO script. A clean clone of commit 5206114 (`make signoff`, empty HOME) repeated its
placement and detailed route byte for byte; that run was stopped at the ECO stage and has no
sign-off of its own. Run 24 is the same ECO on run 18's routed database.

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | met: setup +10.4 ps at SS (run 25: -17.3 ps on 14 endpoints) | run 29, `signoff run` |
| hold | met at every corner | **missed** by 1.2 ps at FF on one sideband scan input (run 25: 1.4 ps) | run 29, `signoff run` |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 996, with descriptor reads inside the window | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | 21 reads, 15 back-to-back pairs of different channels before the first response; no cycle lost to the arbiter | bench `arbiter` |
| outline | fixed at RTL freeze, 56,190 to 56,215 um2 | die 502.79 x 111.78 um, 56,202.3 um2 | `signoff run` (goals) |
| size | about 50,000 cells | 96,635 at synthesis, 88,055 logic cells without buffers and ties; 113,733 placed | run 25, layout report |
| SLVT share | at most 28% | 7.7% (8,702 of 113,733 cells) | run 25, layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | `clk` insertion 587 ps (WC) and 393 ps (BC) on average, spread 121 and 109 ps over 17,932 registers (run 19: 334 and 215); clock slew at TT 42.9 ps, none over 60 ps; port skew 39.8 ps (SS), 43.5 ps (TT), 46.8 ps (FF) against 58.8 ps (run 19: 95.7 ps) | run 25, layout report and `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | **not met**: 818 pieces of 11,448 off M6 and M7, on 170 trunk nets; 817 already at the route stage, the trunk route's own M5 track changes (run 25 excerpt `runs/25_rules.txt`) | run 29, rule report |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of `clk` flops and one of `pclk` flops (18,020 scan flops); the shift simulation passes on the final netlist (1,260 cycles) | run 25, own checks |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 35,023 padded cells and 534,987 M6 and M7 shapes | run 25, rule report |
| detailed routing | clean | 0 router violations with no iteration cap (run 25's route and its ECO route); `routing` passes | run 25 |
| LVS | clean | passes | run 25, `signoff run` |
| DRC | no class of error beyond a stock block's | passes | run 25, `signoff run` |
| static IR drop | at most 2% per rail | VDD 0.89% (6.2 mV), VSS 1.47% (10.3 mV) | run 25, `signoff run` |
| data slew and capacitance | Liberty's limits | met: none over (run 25: 2 pins at 323.1 ps) | run 29, `signoff run` |
| power on the workload | recorded | 85.9 mW (TT) | run 25, `signoff run` |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | run 25, `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): the RTL stands as at commit fac7d7b,
and a later change needs a reason from a report, a review finding or a failing test. The
outline is fixed (the plan, section Outline).

Closed:

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- All eleven bench runs pass, coverage and mutants reach the command's bars, and gatesim
  passes on the synthesized and the final netlist (run 25). CI runs them.
- The four-state reset simulation passes and fails on its bad input. The scan shift
  simulation passes on run 25's netlist (16 chains, 1,260 cycles), and the layout report
  passes (cells and macros 56.3% of the core, SLVT 7.7%). The bad-input tests of the own
  checks pass.
- Port skew at SS, TT and FF (run 25; run 19: 95.7 ps on 214 of 966 port registers at SS).
  The trunk reached the strip's west columns up to 88 ps before the east ones, because east of
  the centre its nodes sit off the mid-height line around the SRAMs. The ECO now takes the
  SLVT twin of every clock cell whose registers are all within 40 ps of the mean or later,
  and delays the taps still more than 45 ps early by a stage (flow/clock_balance.tcl).
- Clock slew at TT: 42.9 ps, none over 60 ps (run 25; run 19: 53.9 ps).
- DRC, LVS, IR drop (0.89% and 1.47%), equivalence with the RTL (`rtl`), structure,
  crossings, equivalence of the final netlist, placement, grid, macros, routing, parasitics,
  corners, power, SDC, constraints and exceptions pass in the whole sign-off run (run 25).
- Hand-off views from run 25 (`make views`): the views check passes (LEF outline, pins and
  reserved tracks; Liberty pins at SS and FF; both SDCs; 1,113 port arcs within 60 ps of
  sign-off at SS, largest difference 37.5 ps), excerpt in `runs/25_views_check.txt`, and all 9
  bad-input cases are rejected (`make views-faults`). The views come from a layout that is not
  signed off.
- Detailed routing converges to zero violations with no cap on its iterations (run 25's
  route: 28 minutes on 14 threads, with other runs beside it), and antenna repair runs (the kit has no antenna rules).
- The flow repeats itself: a clean clone's placement and detailed route have the same
  checksums as run 25's.

Open (each with its figure in `signoff/pending`):

- Hold at FF: -1.2 ps on one sideband scan input, both modes (run 29; run 25: -1.4 ps). Hold
  repair in both rounds of the ECO fix stage counted it met while putting its buffers on other
  nets; a delay cell at the endpoint's pin after legalisation is the next step (run record
  "Runs 28 and 29"). Setup at SS (run 25: -17.3 ps) and data slew (run 25: 2 pins) are met in
  run 29 by the ECO fix stage.
- Data slew on two register inputs of a net that the ECO did not change, 323.1 ps (run 25).
- Clock trunk layers (rule (c) of the rule report): 818 pieces off M6 and M7 on the 170 trunk
  nets (run 25; run 19: 657 on 153). Neither pin-sized openings (run 18) nor routing the
  offending trunks again in groups with only their own openings free (run 21: 138 nets
  before, 137 after) stopped it. The next step is trunks drawn on M6 and M7 tracks by the
  project's own script.
- No `make signoff` ran end to end from a clean checkout: the clean clone was stopped at
  the ECO stage.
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

From a clean clone with an empty HOME (`.ci/run`), CI took 10.5 minutes on 8 threads at
commit 5482016 with nothing else running, against an aim of 20:

| stage | longest job | minutes |
|---|---|---|
| 1 | `ci-function` (bench, coverage and mutants), with `ci-floorplan` (5.1) beside it | 7.1 |
| 2 | `ci-global-place` | 1.4 |
| 3 | `ci-early` | 2.0 |
| all | | 10.5 |

`make signoff` has not been timed as one run. Its stages took, in runs 18, 19 and 25: the
floorplan 2 minutes and placement 16 on 8 threads, the tree stage 25 to 35 and global routing
37 to 48 on 8 threads, detailed routing with the trunk route 24.5 to 28 and the final stage 4
to 8 on 14 threads, the extraction for the ECO 6 on 12 threads, the ECO 22 to 30 on 14
threads, and the whole `signoff run` 22 to 33 on 10 to 12 threads: about three hours from the
floorplan, with synthesis (about 4 minutes) before it on a clean checkout. The clean clone of
run 25's commit reached the ECO stage about two hours after it started, beside other runs.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | builds the layout to GDS, extracts it with `signoff run --only parasitics`, repairs it by the ECO stage on that extraction, runs the whole `signoff run` on the ECO's layout with `--record` (writes `runs/signoff.csv`), then the own checks and their bad inputs |
| `make own-checks` | four-state reset simulation, scan shift through every chain of the final netlist, layout report (utilization, skew, insertion delay, SLVT share) and manufacturability rule report |
| `make views` | hand-off views in `build/views/` from the ECO's layout (after `make signoff`): GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, the sign-off run's SPEF at SS and FF, and each mode's SDC written back as plain SDC, then their check (`scripts/check_views.py`); `make views-faults` runs the check's bad inputs |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow up to each stage; a stage reruns only when the content of its inputs changes |
| `make flow-eco` | the scripted ECO on the routed database, on sign-off's extraction in `build/signoff/eco_input`; its result is the variant `eco` (`signoff run signoff/rosefinch_pfs.toml -D variant=eco`). `make signoff` calls `flow-eco-only`, which does not re-evaluate the flow's stages |
| `make flow-route-image` | the routed picture `runs/routed.png` and a picture of the clock nets |
| `make model`, `make channel-count`, `make coverage`, `make mutants` | Murphi models, the channel-count script, and two sign-off checks alone |
