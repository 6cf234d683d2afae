# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![routed layout](runs/routed.png)

Release 1.1 is **signed off by the `signoff` command** on run 37's layout. Its whole `signoff
run` ends **SIGNOFF PASS** (28 checks passed): setup at SS +13.6 ps, hold +7.5 ps at FF, no slew
or capacitance over its limit, DRC, LVS and IR drop clean, equivalence with the RTL proved.
The own checks pass on the same layout: four-state reset, scan shift through all 16 chains,
layout report, and the manufacturability rule report with all three rules at 0. Release 1.1
adds the register `ERROR_TAG` and mends two faults of release 1.0's response input stage
(section Release); it is a new layout, not an ECO.

The SRAM macros have a view at TT alone. The constraints scale their delays and their setup
and hold times by the kit's own flop spread from TT to SS and FF (the plan, section Timing),
so every figure that a path into or out of a macro sets is an **estimate**: the setup figure
at SS and the slack of the macro paths below are such figures. The tool `signoff` is required.

## Targets and results

The figures come from run 37 (run record "Run 37"): `make signoff` in a build folder that was
empty when the run began, with the flow, RTL and bench of commit d82b2f2, its whole `signoff
run` on the last repair round's layout (variant `fix2`, recorded in `runs/signoff.csv` under
`rosefinch_pfs`) and the own checks on that layout. The run went through the route stage once
more after a change of the trunk sessions (commit b06b689), and the bench's list of runs in
`design.json` took its final form before the whole `signoff run`; synthesis of commit
d82b2f2 gives the same netlist byte for byte.

| target | specification | run 37 | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | met: setup +13.6 ps, an estimate, from the descriptor queue's macro `u_fetch.u_queue_lo` into `g_addrgen[2]`; +13.7 ps on the worst path between flops (`u_apb.cfg_bank_lsb[1]` into `g_addrgen[3]`) | `signoff run` |
| hold | met at every corner | met: +30.6 ps (SS), +19.1 ps (TT), +7.5 ps (FF), all between flops; into the macros +8.0 ps at FF (estimate) | `signoff run` |
| paths into and out of the SRAM macros | timed at SS and FF | estimates: setup at SS +208.1 ps into and +13.6 ps out of them; hold at FF +8.0 ps into and +101.5 ps out of them | `signoff run` timing tables |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 996 | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| response pairing after a core reset, unknown tag against a read not yet sent | interface specification, Response errors | checked in the bench runs `core_reset` and `errors`; both fail on the tracker before the mend | bench |
| outline | fixed at RTL freeze, 56,190 to 56,215 um2 | die 502.79 x 111.78 um, 56,202.3 um2 | `signoff run` (goals) |
| size | about 50,000 cells | 96,998 at synthesis; 113,814 placed | `signoff run` and layout report |
| SLVT share | at most 28% | 8.5% (9,716 of 113,814 cells) | layout report |
| clock tree | trunk on M6 and M7, skew and insertion recorded | `clk` insertion 518.9 ps (WC) and 339.5 ps (BC) on average, spread 86.7 and 64.1 ps over 17,968 registers; clock slew at TT 40.1 ps, none over 60 ps; port skew 39.0 ps (SS), 27.0 ps (TT), 27.4 ps (FF) against 58.8 ps | layout report and `signoff run` |
| clock trunk layers | only M6 and M7 above the leaf level | met: 0 of 13,201 pieces of the 167 trunk nets off M6 and M7 away from their pins (excerpt `runs/37_rules.txt`) | rule report |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of `clk` flops and one of `pclk` flops (18,056 scan flops); the shift simulation passes on the final netlist (1,262 cycles) | own checks |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations of 35,205 padded cells and 538,674 M6 and M7 shapes | rule report |
| detailed routing | clean | 0 router violations with no iteration cap (trunk sessions, route, ECO and both fix rounds); `routing` passes | run record |
| LVS | clean | passes | `signoff run` |
| DRC | no class of error beyond a stock block's | passes | `signoff run` |
| static IR drop | at most 2% per rail | VDD 0.77% (5.4 mV), VSS 1.35% (9.4 mV); SRAM power as Liberty states it, so an estimate | `signoff run` |
| data slew and capacitance | Liberty's limits | met: none over (worst slew 0.287 ns of 0.32 at SS) | `signoff run` |
| power on the workload | recorded | 85.8 mW (TT) | `signoff run` |
| equivalence with the RTL | proved | `rtl` and `equiv` pass | `signoff run` |

## Status

RTL freeze is declared (the plan, section RTL freeze): a change needs a reason from a report, a
review finding or a failing test. The release 1.1 RTL changes the register block and the
tracker for `ERROR_TAG` and for the two faults of the response input stage. The outline is
fixed (the plan, section Outline).

Closed (run 37):

- The specification (the interface specification and the plan), integration notes and review
  table. Both Murphi models pass (`make model`; not run again in run 37).
- Every unit at full size. `NUM_CHANNELS` is 24, nearest the planned size (run 01).
- All twelve bench runs pass, coverage and mutants reach the command's bars, and gatesim
  passes on the synthesized and the final netlist. CI runs the bench, coverage and mutants.
- The whole `signoff run`: SIGNOFF PASS, 28 checks passed.
- The manufacturability rule report passes on the signed-off layout: rules (a), (b) and (c)
  0. The trunks are routed in sessions of their own (`flow/trunk_route.tcl`) with M3 to M5
  blocked but around their pins and a global route of their own on M6 and M7; M2 is blocked
  between neighbouring pins of one trunk net, steps on M5 between M6 tracks are drawn on M7
  where they keep their distances, and up to three sessions narrow the openings of the nets
  that still run below M6 and block M5 over each step that found no M7 track (run 37: two
  sessions, 6 pieces after the first and 0 after the second).
- The four-state reset simulation passes and fails on its bad input, the scan shift
  simulation passes (16 chains, 1,262 cycles), the layout report passes (cells and macros
  56.4% of the core), and the bad inputs of the own checks are rejected.
- Detailed routing converges to zero violations with no cap on its iterations.
- Hand-off views were written from run 37's layout (`make views`): the views check passes (LEF
  outline, 896 pins and reserved tracks; Liberty pins at SS and FF; both SDCs; Liberty insertion
  at `clk` 415.4 to 508.5 ps against sign-off's 418.9 to 498.2 ps; 1,129 port arcs within 60 ps
  of sign-off at SS, largest difference 41.8 ps), excerpt `runs/37_views_check.txt`. All 10
  bad-input cases of the check are rejected on these views (`make views-faults`).

Open:

- Mutants that the command's sample left alive, outside the mended logic: 20
  (`rpfs_fetch.sv:229`), 104 (`rpfs_apb.sv:247`), 112 (`rpfs_channel.sv:211`) and 113
  (`rpfs_addrgen.sv:224`) have no better test yet; 28 (the reset of `drain_q`) cannot be
  killed by a legal reset, which lasts at least two cycles.
- The design is about twice the planned 50,000 cells.

## Release

### Release 1.1

Release 1.1 adds `ERROR_TAG` at APB offset 0x018, which captures the response error that sets
`UNKNOWN_TAG` or `TAG_SEQUENCE` while both are clear (interface specification, section Error
capture), and mends two faults of the tracker's response input stage that release 1.0 has
(plan, section Release 1.1):

- a response cut in two by a core reset shifted the pairing of every later beat by one, and
- a beat whose tag belonged to a read still waiting at the request port was taken as that
  read's response, and the tag was requested again while outstanding.

The bench's `core_reset` and `errors` runs check both; each fails on the tracker before the
mend and passes after it. Release 1.1 is a new layout, built by `make signoff` from its own
RTL with the constraints' SRAM derate taken from the kit's spread. Release 1.1 is commit
f20d0ef: its flow, scripts, RTL and bench are those of commit d82b2f2, at which run 37 ran,
and its documents give run 37's figures. The commits after it change documents only. `signoff run
signoff/rosefinch_pfs.toml -j 12 -D variant=fix2 --release` on run 37's layout: **SIGNOFF
PASS**, 29 checks passed with the release bars, among them `record` (19 of 19 figures equal to
`runs/signoff.csv`).

Release 1.1 was first made as an ECO on release 1.0's layout: run 36 signed that ECO off
(SIGNOFF PASS for the ECO configuration `signoff/rosefinch_pfs_eco1.toml`, 213 cells added,
455 nets routed again), but it carries both faults and the old SRAM derate. Its files stay in
the tree outside make and CI (`eco/`, `flow/eco_error_tag.tcl`, `flow/eco_error_tag_fix.tcl`,
`flow/eco_image.tcl`, `signoff/rosefinch_pfs_eco1.toml`), and so do the release 1.0 layout
digest and its checks (`signoff/release_1.0.digest`, `scripts/layout_digest.tcl`,
`scripts/layout_digest_check.sh`, `scripts/lef_compare.sh` and their bad inputs). They run at
commit d602683, whose `make signoff` builds release 1.0 and the ECO.

### Release 1.0

Release 1.0 is commit 9052d74. `make signoff` of its flow, scripts and RTL (run 34, and run 35
from an empty build folder) gave SIGNOFF PASS with setup +10.8 ps at SS and hold +10.6 ps at
FF, and `--release` SIGNOFF PASS. Those figures time the SRAM macros with delays derated by
1.10 and 0.90 and their setup and hold times at the TT view, which has no founded reason, and
its RTL has both faults above. Release 1.1 replaces it.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `eco/` | the ECO of release 1.1 on release 1.0's layout (commit d602683), outside make |
| `model/` | Murphi models of the message protocol and of the semaphore pipeline (`make model`) |
| `flow/` | ORFS configuration (`config.mk` to placement, `layout.mk` from the clock tree on, `route.mk` for detailed routing), floorplan, grid, rules, scan, the clock tree and the ECO stage; `flow/constraints/` the SDC by mode |
| `scripts/`, `tests/` | the project's own checks and their bad-input tests; `tests/cases/` their inputs |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `runs/` | run table, run records, sign-off figures and the layout picture |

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

`signoff` fails a job only with SIGNOFF FAIL or ERROR.

From a clean clone of commit d82b2f2 with an empty HOME (`.ci/run`), CI took 9.0 minutes on 8
threads, at a lower priority beside `make signoff`'s first fix round, against an aim of 20:
`ci-function` (bench, coverage and mutants) 6.4 minutes with `ci-floorplan` (4.0) beside it,
`ci-global-place` 1.1 and `ci-early` 1.6.

`make signoff` takes about 3 hours 5 minutes on this machine from an empty build folder
(run 37): synthesis 3 minutes, floorplan 1, placement 7, the tree stage 9 and global routing
14 on 8 threads, the two trunk sessions 12 and the route 20 on 14 threads, the final stage 4, then the extraction (6 minutes on 12 threads) and the ECO (23), the two fix
rounds with their extractions 57, the whole `signoff run` 18 and the own checks 10. Run 37
itself took longer, because it went through the route stage and its first ECO twice (run
record "Run 37").

Other targets:

| target | what it does |
|---|---|
| `make signoff` | `signoff-layout`, then `signoff-run` and `signoff-checks`; any failure fails it |
| `make signoff-layout` | builds the layout to GDS, extracts it with `signoff run --only parasitics`, repairs it by the ECO stage on that extraction, then by two rounds of the ECO fix stage, each on sign-off's extraction of the layout before it (variant `fix2`) |
| `make signoff-run` | the whole `signoff run` on `fix2` with `--record` (writes the rows of `runs/signoff.csv`) |
| `make signoff-checks` | the own checks on `fix2` and the bad inputs of the own checks |
| `make own-checks` | four-state reset simulation, scan shift through every chain of the final netlist, layout report (utilization, skew, insertion delay, SLVT share) and manufacturability rule report |
| `make views` | hand-off views in `build/views/` from the last repair round (variant `fix2`): GDS, LEF, Liberty at the slow and fast corners, netlist, scan DEF, the sign-off run's SPEF at SS and FF, and each mode's SDC written back as plain SDC, then their check (`scripts/check_views.py`); `make views-faults` runs the check's bad inputs |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow up to each stage; a stage reruns only when the content of its inputs changes |
| `make flow-eco` | the scripted ECO on the routed database, on sign-off's extraction in `build/signoff/eco_input`; its result is the variant `eco` (`signoff run signoff/rosefinch_pfs.toml -D variant=eco`). `make signoff` calls `flow-eco-only`, which does not re-evaluate the flow's stages |
| `make flow-route-image` | the routed picture `runs/routed.png` and a picture of the clock nets |
| `make model`, `make channel-count`, `make coverage`, `make mutants` | Murphi models, the channel-count script, and two sign-off checks alone |
