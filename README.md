# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

Release 1.1's change, the 213 cells that its ECO added to release 1.0's layout (green, near the
block's west end), on the cells of its repaired layout (run 36,
`make flow-eco1-image`):

![release 1.1 cells](runs/eco1_routed.png)

Release 1.0 (commit 9052d74) is **signed off by the `signoff` command**. Run 35 rebuilt it
with `make signoff` of commit bb02d7f, which carries release 1.0's flow, scripts and RTL
unchanged, from a fresh clone with an empty build folder and an empty HOME: every database
from synthesis to the final repair round has the checksum of another machine's clean rebuild
of the release, but the global route's, whose bytes differ only in stored pin-access points
that the route stage computes again (run record "Run 35"). Its whole `signoff run` ends
**SIGNOFF PASS** (28 checks passed) with the recorded figures of `runs/signoff.csv` unchanged:
setup at SS +10.8 ps, hold +10.6 ps (FF), +23.3 ps (TT) and +33.4 ps (SS), no slew or
capacitance over its limit, DRC, LVS and IR drop clean. The project's own manufacturability
rule report passes all three rules.

Release 1.1 adds the read-only register `ERROR_TAG` as an ECO on release 1.0's layout
(section Release). Run 36 ran release 1.1's stages of `make signoff` one by one on run 35's
rebuilt release layout, and the ECO configuration's whole `signoff run` on the repaired layout
ends **SIGNOFF PASS** (28 checks passed): setup at SS +10.8 ps, hold +10.4 ps (FF), frozen
ports, pins, outline, placement and clock tree, 213 cells added and 455 nets rerouted (goals
1,074 and 600); `signoff run --release` on it also ends SIGNOFF PASS (29 passed, `record` 19 of
19). Release 1.1 is **not released yet**: no `make signoff` has run release 1.0 and
the ECO together from an empty build folder, which is what makes a commit release 1.1. The
tool `signoff` is required.

## Targets and results

The table gives release 1.1's figures from run 36 (its whole `signoff run` on the ECO's repaired
layout, variant `eco1_fix`, recorded in `runs/signoff.csv` under `rosefinch_pfs_eco1`, and the
own checks on that layout; run record "Run 36") beside release 1.0's from run 34 (recorded
under `rosefinch_pfs`; run 35's clean rebuild recorded the same figures).

| target | specification | release 1.1, run 36 | release 1.0, run 34 | from |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | met: setup +10.8 ps; +10.9 ps after the ECO's route, before repair | met: setup +10.8 ps (run 25: -17.3 ps on 14 endpoints) | `signoff run` |
| hold | met at every corner | met: +30.2 ps (SS), +20.0 ps (TT), +10.4 ps (FF); before repair -15.3 ps at FF on 7 new scan inputs | met: +33.4 ps (SS), +23.3 ps (TT), +10.6 ps (FF) (run 29: -1.2 ps at FF) | `signoff run` |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 996 | 996, with descriptor reads inside the window | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | bench `arbiter` passes on the patched RTL | 21 reads, 15 back-to-back pairs of different channels before the first response; no cycle lost to the arbiter | bench `arbiter` |
| outline | fixed at RTL freeze, 56,190 to 56,215 um2 | die 502.79 x 111.78 um, 56,202.3 um2; `frozen` outline 0 changes | die 502.79 x 111.78 um, 56,202.3 um2 | `signoff run` (goals, frozen) |
| size | about 50,000 cells | 97,172 at synthesis; 113,898 placed | 96,635 at synthesis, 88,055 logic cells without buffers and ties; 113,685 placed | `signoff run` and layout report |
| ECO (release 1.1) | no release 1.0 cell moved or removed; cells added and nets rerouted within the plan's bounds | 0 moved, 0 removed, 213 added (at most 1,074), 455 nets rerouted (at most 600); ports, pins, pin order, outline, placement and clock tree frozen but the 36 new flops | | `signoff run` (frozen, goals) |
| SLVT share | at most 28% | 8.0% (9,155 of 113,898 cells) | 8.1% (9,155 of 113,685 cells) | layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | `clk` insertion 510.8 ps (WC) and 331.2 ps (BC) on average, spread 101.3 and 71.8 ps over 17,968 registers; clock slew at TT 43.6 ps; port skew 38.8 ps (SS), 29.4 ps (TT), 30.9 ps (FF) against 58.8 ps | `clk` insertion 510.6 ps (WC) and 331.1 ps (BC) on average, spread 101.2 and 72.3 ps over 17,932 registers (run 19: 334 and 215); clock slew at TT 42.3 ps, none over 60 ps; port skew 38.6 ps (SS), 29.5 ps (TT), 31.2 ps (FF) against 58.8 ps (run 19: 95.7 ps) | layout report and `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | met: 0 of 12,896 pieces | met: 0 of 12,896 pieces of the 163 trunk nets off M6 and M7 away from their pins (excerpt `runs/34_rules.txt`; run 33: 7, run 31: 57, run 30: 818) | rule report |
| scan | 16 chains, one on `pclk`, shift checked | 18,056 scan flops in the same 16 chains; the shift simulation passes on the final netlist (1,277 cycles) | 15 chains of `clk` flops and one of `pclk` flops (18,020 scan flops); the shift simulation passes on the final netlist (1,260 cycles) | own checks |
| layers | signals M1 to M7, power M8 and M9 | held | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held (`frozen` pins and pin order 0 changes) | held | floorplan check, `signoff run` |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 35,093 padded cells and 541,262 M6 and M7 shapes | 0 violations of 35,023 padded cells and 541,268 M6 and M7 shapes (excerpt `runs/34_rules.txt`) | rule report |
| detailed routing | clean | 0 router violations (the ECO's and the repair's routes); `routing` passes | 0 router violations with no iteration cap (both trunk sessions, the route, the ECO's and both fix rounds' routes); `routing` passes | run records |
| LVS | clean | passes | passes | `signoff run` |
| DRC | no class of error beyond a stock block's | passes | passes | `signoff run` |
| static IR drop | at most 2% per rail | VDD 0.88% (6.2 mV), VSS 1.16% (8.1 mV) | VDD 0.88% (6.2 mV), VSS 1.16% (8.1 mV) | `signoff run` |
| data slew and capacitance | Liberty's limits | met: none over (worst slew 0.285 ns of 0.32 at SS); run 36's first repair left 23 pins at 0.379 ns | met: none over (run 25: 2 pins at 323.1 ps) | `signoff run` |
| power on the workload | recorded | 86.0 mW (TT) | 85.9 mW (TT) | `signoff run` |
| equivalence with the RTL | proved | `rtl` and `equiv` pass against the patched RTL and its synthesis | `rtl` and `equiv` pass | `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): the RTL stands as at commit fac7d7b,
and a later change needs a reason from a report, a review finding or a failing test. The
outline is fixed (the plan, section Outline).

Closed:

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- All eleven bench runs pass, coverage and mutants reach the command's bars, and gatesim
  passes on the synthesized and the final netlist (run 34). CI runs them.
- The whole `signoff run` on run 34's layout: SIGNOFF PASS, 28 checks passed (setup +10.8 ps
  at SS, hold +10.6 ps, DRC, LVS, IR drop 0.88% and 1.16%, equivalence with the RTL, structure,
  crossings, placement, grid, macros, routing, parasitics, corners, power, clocks, electrical,
  SDC, constraints and exceptions), as on runs 33 (setup +10.9 ps, hold +10.6 ps), 31 and 30.
  The hold miss of runs 25 to 29 (-1.2 ps at FF on a sideband scan input) closed with a delay
  cell at the endpoint's pin after the fix stage's legalisation, where hold repair had counted
  the endpoint met on its estimates (run record "Run 30").
- The manufacturability rule report passes on the signed-off layout (run 34): rules (a) and
  (b) 0, and rule (c) 0 of 12,896 trunk pieces (run 33: 7, run 31: 57, run 30: 818). The trunks
  are routed in sessions of their own (`flow/trunk_route.tcl`) with M3 to M5 blocked but around
  their pins and a global route of their own on M6 and M7; M2 is blocked between neighbouring
  pins of one trunk net, steps on M5 between M6 tracks are drawn on M7 where they keep their
  distances, and a second session narrows the openings of the nets that still run below M6
  and blocks M5 over each step that found no M7 track (run record "Run 34"). The ECO writes
  the trunk pieces below M6 after each route pass: 0 after all six of run 34's.
- The four-state reset simulation passes and fails on its bad input. The scan shift
  simulation passes on run 34's netlist (16 chains, 1,260 cycles), and the layout report
  passes (cells and macros 56.3% of the core, SLVT 8.1%). All 17 bad-input cases of the own
  checks are rejected (run 34).
- Port skew at SS, TT and FF (run 34: 38.6, 29.5 and 31.2 ps against 58.8; run 19: 95.7 ps on
  214 of 966 port registers at SS). The trunk reached the strip's west columns up to 88 ps
  before the east ones, because east of the centre its nodes sit off the mid-height line
  around the SRAMs. The ECO takes the SLVT twin of every clock cell whose registers are all
  within 40 ps of the mean or later, and delays the taps still more than 45 ps early by a
  stage (flow/clock_balance.tcl).
- Clock slew at TT: 42.3 ps, none over 60 ps (run 34; run 19: 53.9 ps).
- Detailed routing converges to zero violations with no cap on its iterations (run 34's two
  trunk sessions and route: 30 minutes on 14 threads), and antenna repair runs (the kit has no
  antenna rules).
- The flow repeats itself: run 30, on a new machine, repeated run 29's route (32,493
  violations after its first iteration, 0 at its end), its ECO (4,322 nets routed again, 6,615
  violations to 0) and its first fix round's figures, and a clean clone's placement and
  detailed route had the same checksums as run 25's.
- Hand-off views from run 34's signed-off layout (`make views`, variant `fix2`): the views
  check passes (LEF outline, pins and reserved tracks; Liberty pins at SS and FF; both SDCs;
  Liberty insertion at `clk` 403.9 to 510.4 ps against sign-off's 406.8 to 500.1 ps; 1,119
  port arcs within 60 ps of sign-off at SS, largest difference 38.3 ps), excerpt in
  `runs/34_views_check.txt`, and all 9 bad-input cases of the check are rejected on run 34's
  views (`make views-faults`).

Open:

- Release 1.1 is signed off on run 36's layout but not released (section Release): no `make
  signoff` has run release 1.0 and the ECO together from an empty build folder (about 6 hours
  30 minutes), and its present form has not run end to end.
- Whether the second trunk session's M5 blocks converge on another global route is not known:
  they were needed once, for one step (run record "Run 34").
- The design is about twice the planned 50,000 cells.

## Release

### Release 1.0

Release 1.0 is commit 9052d74. Its flow, scripts and RTL are those of commit c88e021, whose
`make signoff` (run 34, from the route stage on) gave the figures above. `signoff run
signoff/rosefinch_pfs.toml -j 12 -D variant=fix2 --release` on run 34's layout gave **SIGNOFF
PASS**, 29 checks passed with the release bars, among them `record` (19 of 19 figures equal to
`runs/signoff.csv`). Run 35 is the release's clean rebuild: `make signoff` of commit bb02d7f
(release 1.0 and documents after it) from a fresh clone with an empty build folder and an empty
HOME, 19:27 to 00:30 on 8 and 14 threads. Its databases have the checksums of another
machine's clean rebuild of the release up to the last repair round (`fix2/6_final.odb`, MD5
2620e2951ad9b4f2b049ebb219c3bd21), but the global route's, whose difference does not reach
the routed layout. Its whole `signoff run` ends SIGNOFF PASS (28 passed) and rewrote
`runs/signoff.csv` without a difference. `signoff/release_1.0.digest` holds the released
layout's digest, part by part (`make release-1.0-digest`, `scripts/layout_digest.tcl`), and
`make signoff` stops before the ECO when the rebuilt layout differs from it (`make
release-1.0-check`; a copy with one cell moved by one site fails it).

### Release 1.1

Release 1.1 adds `ERROR_TAG` at APB offset 0x018, which captures the response error that sets
`UNKNOWN_TAG` or `TAG_SEQUENCE` while both are clear (interface specification, section Error
capture). It is made as an ECO on release 1.0's layout, as the plan's section Release 1.1
describes: the RTL and bench change is `eco/error_tag.patch`, which make applies to a copy of
the checkout (`build/eco1/tree`); the netlist additions (`eco/rpfs_error_tag_eco.v`) are
synthesized apart, 200 cells of which 36 flops; `flow/eco_error_tag.tcl` adds them to the
release layout and routes the changed nets, and `flow/eco_error_tag_fix.tcl` repairs slew,
setup and hold on sign-off's extraction of the result. `signoff/rosefinch_pfs_eco1.toml`
judges it from the patched copy, with the same locked limits, a `[frozen]` table that starts
from release 1.0's layout, and goals on cells moved, removed and added and on nets rerouted.

No commit is release 1.1 yet. Run 36 (run record "Run 36") ran release 1.1's stages of `make
signoff` one by one on run 35's rebuilt release layout (`fix2`, the released checksum): the
ECO at commit 84f8070, the repair at commit 26bc32b, whose scripts are those of this commit.

- The ECO: 200 cells added, each D-pin driver at its register, 24 D pins rewired, 345 nets
  routed again to 0 router violations, 0 trunk wires below M6. Sign-off's slack after the
  ECO's route and before repair: setup +10.854 ps at SS (release 1.0's own worst path), hold
  -15.3 ps at FF on 7 scan inputs of new flops.
- The repair: 3 buffers on the read term of `ERROR_TAG`, whose 23 AND-OR loads missed the slew
  limit at 0.379 ns in the run without them, and 10 hold delay cells; 24 nets routed again to
  0 violations.
- The ECO configuration's whole `signoff run` on the repaired layout (variant `eco1_fix`,
  `--record`): **SIGNOFF PASS**, 28 passed. Setup +10.8 ps at SS, hold +10.4 ps (FF), +20.0
  ps (TT), +30.2 ps (SS); `frozen` 0 changes to ports, pins, pin order, outline, placement and
  clock tree but the 36 new flops; goals: cells moved 0, removed 0, added 213 (at most 1,074),
  nets rerouted 455 (at most 600); `equiv` against the patched synthesis and `rtl` against the
  patched RTL, bench (12 runs, among them `error_tag`), coverage, mutants and gatesim on the
  ECO's netlist, DRC, LVS, IR drop and electrical pass. Its 17 figures are in
  `runs/signoff.csv` under `rosefinch_pfs_eco1`.
- `signoff run signoff/rosefinch_pfs_eco1.toml -j 12 -D variant=eco1_fix --release` on that
  layout (own output folder): **SIGNOFF PASS**, 29 checks passed with the release bars,
  among them `record` (19 of 19 figures equal to `runs/signoff.csv`).
- The own checks on that layout pass: four-state reset, scan shift through all 16 chains
  (18,056 scan flops), layout report and rule report (excerpt `runs/36_rules.txt`).
- `make views VIEWS_RELEASE=1.1`: the views check passes on release 1.1's views, and their LEF
  equals release 1.0's in size, 896 pins and 2,425 obstruction lines (excerpt
  `runs/36_views_check.txt`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `eco/` | release 1.1: the RTL and bench patch, the netlist additions and their synthesis script |
| `model/` | Murphi models of the message protocol and of the semaphore pipeline (`make model`) |
| `flow/` | ORFS configuration (`config.mk` to placement, `layout.mk` from the clock tree on, `route.mk` for detailed routing), floorplan, grid, rules, scan, the clock tree and the ECO stage; `flow/constraints/` the SDC by mode |
| `scripts/`, `tests/` | the project's own checks and their bad-input tests; `tests/cases/` their inputs |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | run table, run records, sign-off figures and the layout pictures |

## Tools

The build needs the installed OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, `jq`, `patch`, and the `signoff` command,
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
| 1 | `ci-function` | `signoff run --only lock,design,bench,coverage,mutants`, then release 1.1's `--only lock,design,bench` on the patched copy (`make eco1-bench`) | 4 |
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

At commit 9812b77, with release 1.1's bench on the patched copy added to `ci-function`, the
same run from a clean clone took 12.2 minutes, 8.7 of them in `ci-function`.

`make signoff` took about 4 hours 20 minutes in run 30 on this machine from an empty build
folder, counted without its stop (run record "Run 30"): synthesis 3 minutes, floorplan 1 and
placement 14 on 8 threads, the tree stage 19 and global routing 47 on 8 threads, the trunk
route and detailed routing 25 and the final stage 5 on 14 threads, the extraction, ECO and
report 40, and each round of the ECO fix stage about 30 with its extraction 6 to 7 on 14
threads, the whole `signoff run` 25 on 12 threads and the own checks 11. Run 31, from the
route stage on, took about 2 hours 55 minutes (trunk session and route 28 minutes on 14
threads; run record "Run 31"). Run 33, from the route stage on, took 3 hours 26 minutes
(04:42 to 08:08; two trunk sessions and the route 39 minutes on 14 threads), of which about
23 minutes were an extraction and ECO that were stopped and run again (run record "Runs 32
and 33"). Run 34, from the route stage on, took 2 hours 36 minutes (09:05 to 11:41; two
trunk sessions and the route 30 minutes on 14 threads, with a 4-thread probe beside them for
its first 23 minutes). Probes of 4 to 6 threads, and in run 33 another whole run, ran beside
them. Run 35 built release 1.0's layout from an empty build folder in 4 hours 21 minutes
(19:27 to 23:48), and its whole `signoff run` and own checks took about 40 more. Release 1.1's
stages took about 1 hour 40 minutes in run 36 (extraction 7 minutes, ECO 30, extraction and
slack 8, repair 32 with one DRT-1231 retry, whole `signoff run` 28 with the own checks beside
it). Release 1.0's whole run beside release 1.1's ECO took the machine to 42 of its 47 GB, so
`make signoff` runs release 1.0's whole run first and only its own checks beside release
1.1's stages, whose ECO then reads that run's extraction: about 6 hours 30 minutes from an
empty build folder. It has not run in that form.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | `signoff-1.0-layout` with release 1.1's synthesis beside it, then `release-1.0-check` (stops on a difference), then `signoff-1.0-run`, then `signoff-releases`: `signoff-1.0-checks` and `signoff-1.1` side by side (their output goes to `build/signoff_logs` and is printed when both have ended), then `eco1-record`; any failure fails it |
| `make signoff-1.0-layout` | builds release 1.0's layout to GDS, extracts it with `signoff run --only parasitics`, repairs it by the ECO stage on that extraction, then by two rounds of the ECO fix stage, each on sign-off's extraction of the layout before it (variant `fix2`) |
| `make signoff-1.0-run` | the whole `signoff run` on `fix2` with `--record` (writes release 1.0's rows of `runs/signoff.csv`, and the extraction that release 1.1's ECO reads) |
| `make signoff-1.0-checks` | the own checks on `fix2` and the bad inputs of the own checks and of the layout digest; `make signoff-1.0` runs `signoff-1.0-run` and this |
| `make release-1.0-check` | the digest of `fix2/6_final.odb` against `signoff/release_1.0.digest` |
| `make signoff-1.1` | after `signoff-1.0-run`: the patched copy and its synthesis (variant `eco1_synth`), the netlist additions, the ECO on `fix2` (variant `eco1`), sign-off's extraction and slack of that layout (before repair), the repair (variant `eco1_fix`), the whole `signoff run` of `signoff/rosefinch_pfs_eco1.toml` from the patched copy with `--record` and beside it the own checks on the ECO's layout (reports in `build/reports/eco1`) |
| `make eco1-record` | release 1.1's recorded rows from the patched copy's `runs/signoff.csv` into the checkout's |
| `make own-checks` | four-state reset simulation, scan shift through every chain of the final netlist, layout report (utilization, skew, insertion delay, SLVT share) and manufacturability rule report |
| `make views` | hand-off views in `build/views/` from release 1.0's layout (variant `fix2`), or with `VIEWS_RELEASE=1.1` in `build/views_1.1/` from the ECO's (variant `eco1_fix`), whose LEF must then equal release 1.0's (`scripts/lef_compare.sh`): GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, the sign-off run's SPEF at SS and FF, and each mode's SDC written back as plain SDC, then their check (`scripts/check_views.py`); `make views-faults` runs the check's bad inputs |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow up to each stage; a stage reruns only when the content of its inputs changes |
| `make flow-eco` | the scripted ECO on the routed database, on sign-off's extraction in `build/signoff/eco_input`; its result is the variant `eco` (`signoff run signoff/rosefinch_pfs.toml -D variant=eco`). `make signoff` calls `flow-eco-only`, which does not re-evaluate the flow's stages |
| `make flow-route-image` | the routed picture `runs/routed.png` and a picture of the clock nets |
| `make flow-eco1-image` | the picture `runs/eco1_routed.png` of release 1.1's layout, with the cells that are not in release 1.0's layout highlighted |
| `make model`, `make channel-count`, `make coverage`, `make mutants` | Murphi models, the channel-count script, and two sign-off checks alone |
