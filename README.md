# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

The design is **not signed off**. Its latest layout (run 19) is routed to a GDS and repaired
by a scripted ECO. The recorded whole `signoff run` of it ends SIGNOFF OPEN: 26 checks pass,
among them slack at every corner in both modes, DRC, LVS, IR drop and clock slew, and two stay
open. Port skew (`clocks`): 214 of 966 port registers are clocked up to 95.7 ps ahead of the
registers' mean at SS, against 58.8 ps (105 at TT, 1 at FF). Data slew (`electrical`): eight
clock-gate scan-enable pins are over the 320 ps limit, at up to 344 ps. The manufacturability
rule report fails rule (c): 657 clock trunk pieces lie off M6 and M7. Each open item is in
`signoff/pending` with its figure; release 1.0 is not marked.

## Targets and results

The figures come from run 19 unless marked. Run 18 is the flow from the floorplan to GDS at
commit 9d915ac, on run 12's netlist (synthesis did not change). Run 19 is the ECO stage of
commit 0d9248b on run 18's routed database, with its whole `signoff run`. The run records
12 to 18 and `runs/signoff.csv` hold them. At the head commit the floorplan and route stages
are run 18's and the ECO script is run 19's (fa1efe0 only makes it re-read the extraction
also when no net was split). The tree stage differs: commit c2a53c4 limits the span of the
clock gates' and leaf buffers' groups, judged at global route only (run 21).

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | setup met at SS, TT and FF in both modes: +6.6 ps worst (SS) | run 19, `signoff run` |
| hold | met at every corner | met: +1.0 ps worst (FF, a sideband scan input), output hold +26.8 ps | run 19, `signoff run` |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 996, with descriptor reads inside the window | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | 21 reads, 15 back-to-back pairs of different channels before the first response; no cycle lost to the arbiter | bench `arbiter` |
| outline | fixed at RTL freeze, 56,190 to 56,215 um2 | die 502.79 x 111.78 um, 56,202.3 um2 | `signoff run` (goals) |
| size | about 50,000 cells | 96,635 at synthesis, 88,055 logic cells without buffers and ties; 113,327 placed | run 19, `signoff run` |
| SLVT share | at most 28% | 5.6% (6,386 of 113,327 cells) | run 19, layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | `clk` insertion 612 ps (WC) and 395 ps (BC) on average, spread 334 and 215 ps over 17,932 registers (layout report); clock slew at TT 53.9 ps, none over 60 ps; port skew 95.7 ps (SS), 77.9 ps (TT), 67.9 ps (FF) against 58.8 ps | run 19, `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | 657 pieces of 9,902 off M6 and M7, on 125 of 153 trunk nets (excerpt `runs/19_rules.txt`) | runs 18 and 19, rule report |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of `clk` flops and one of `pclk` flops (18,020 scan flops); the shift simulation passes on the final netlist (1,260 cycles) | run 19, own checks |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 34,647 padded cells and 537,148 M6 and M7 shapes | run 19, rule report |
| detailed routing | clean | 0 router violations with no iteration cap (run 18, 24.5 minutes on 14 threads; the ECO route too); `routing` passes | runs 18 and 19 |
| LVS | clean | passes | run 19, `signoff run` |
| DRC | no class of error beyond a stock block's | passes: no marker outside the 16 rules that stock blocks break, in the 123 of 612 windows read | run 19, `signoff run` |
| static IR drop | at most 2% per rail | VDD 0.94% (6.56 mV), VSS 1.22% (8.52 mV) | run 19, `signoff run` |
| data slew and capacitance | Liberty's limits | 8 pins over 320 ps (up to 344 ps at FF), none over capacitance | run 19, `signoff run` |
| power on the workload | recorded | 84.1 mW (TT) | run 19, `signoff run` |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | run 19, `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): the RTL stands as at commit fac7d7b,
and a later change needs a reason from a report, a review finding or a failing test. The
outline is fixed (the plan, section Outline).

Closed:

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- All eleven bench runs pass, coverage and mutants reach the command's bars, and gatesim
  passes on the synthesized and the final netlist (run 19). CI runs them.
- The four-state reset simulation passes and fails on its bad input. The scan shift
  simulation passes on run 19's netlist (16 chains, 1,260 cycles), and the layout report
  passes (cells and macros 56.1% of the core, SLVT 5.6%).
- Hand-off views from run 19 (`make views`): the views check passes (LEF outline, pins and
  reserved tracks; Liberty pins at SS and FF; both SDCs; 1,041 port arcs within 60 ps of
  sign-off at SS, largest difference 39.4 ps), excerpt in `runs/19_views_check.txt`. The
  views come from a layout that is not signed off.
- Slack: setup, hold, recovery, removal, output hold and pulse width at SS, TT and FF in both
  modes (run 19).
- DRC (run 19): the rail via has two cuts, so the router no longer takes it for signals
  (V1.M1.EN.1, 354 markers in run 14), and the stacks' M8 pads keep clear of straps of both
  nets (M8.S.1, 16 markers).
- IR drop: 0.94% and 1.22% (run 19; run 14: 2.08% and 2.21%); the trunk buffers sit under
  supply pairs whose straps both lie over their rows.
- Clock slew at TT: 53.9 ps, none over 60 ps (run 19; run 14: 85.0 ps on 19 pins), with the
  leaf splits moved to the tree stage.
- Equivalence with the RTL (`rtl`), structure, crossings, equivalence of the final netlist,
  placement, grid, macros, routing, LVS, parasitics, corners, power, SDC, constraints and
  exceptions pass in the whole sign-off run (run 19).
- Detailed routing converges to zero violations with no cap on its iterations (run 18), and
  antenna repair runs (the kit has no antenna rules).

Open (each with its figure in `signoff/pending`):

- Port skew at SS, TT and FF. Every register over the limit is clocked ahead of the mean: the
  tree stage's leaf splits put part of the registers behind up to three more buffers, which
  moved the mean later. Delaying the early port registers in the ECO (run 20) cost the
  semaphore count paths, which those registers launch, 33 ps of setup, and was taken out.
  The span-limited groups of commit c2a53c4 need 159 leaf splits instead of 337, and hold
  after the tree reads 0.0 ps instead of -58.2 ps (run 21, to global route); they are not yet
  routed.
- Data slew on 8 scan-enable pins of clock gate clones in two channels.
- Clock trunk layers (rule (c) of the rule report): 125 of the 153 trunk nets jog below M6
  away from their own pins (657 pieces, runs 18 and 19). Neither pin-sized openings (run 18)
  nor routing the offending trunks again in groups with only their own openings free (run
  21: 138 nets before, 137 after) stopped it. The next step is trunks drawn on M6 and M7
  tracks by the project's own script.
- A second ECO round on run 19's layout, for the eight slew pins, stopped in repair (run
  22).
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

From a clean clone with an empty HOME (`.ci/run`), CI took 9.5 minutes on 8 threads at
commit 032ad46 with nothing else running, against an aim of 20:

| stage | longest job | minutes |
|---|---|---|
| 1 | `ci-function` (bench, coverage and mutants), with `ci-floorplan` (4.6) beside it | 6.5 |
| 2 | `ci-global-place` | 1.2 |
| 3 | `ci-early` | 1.8 |
| all | | 9.5 |

`make signoff` has not been timed as one run. Its stages took, in runs 18 and 19: the
floorplan 2 minutes and placement 16 on 8 threads, the tree stage 25 and global routing 37 on
8 threads, detailed routing with the trunk route 24.5 and the final stage 8 on 14 threads,
the extraction for the ECO 6 on 12 threads, the ECO 22 on 12 threads, and the whole
`signoff run` 25 to 33 on 10 to 12 threads: about three hours from the floorplan, with
synthesis (about 15 minutes) before it on a clean checkout.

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
