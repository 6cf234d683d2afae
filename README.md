# Rosefinch-PFS

Rosefinch-PFS is a tensor prefetch scheduler for one compute cluster. Its channels walk linked
lists of 128-bit descriptors, read 2D tensor tiles from DRAM over the NoC in 64-byte reads,
reorder the returning beats per channel in eight SRAM banks and write them into the cluster's
local memory at one 256-bit beat per core cycle. Thirty-two 16-bit semaphore counters, shared
with four compute-core ports, order each descriptor against the work around it. The block is
one flat level, `rosefinch_pfs`, in ASAP7 at 850 MHz with eleven SRAM macros, built on
OpenROAD-flow-scripts.

![placed layout](runs/placed.png)

The design is **not signed off**: it is placed with its clock tree and globally routed, and
detailed routing has not converged yet (see Status).

## Targets and results

The figures come from the flow at commit e2339fb, whose RTL is the frozen RTL of commit fac7d7b: the
bench through `signoff run --only lock,design,bench`, the clock tree from run 07 of the run
records (Clock tree and scan chains), and routing from run 08 (First detailed route).

| target | specification | measured | from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 850 MHz (1.176 ns) | met after repair at the clock tree (placement parasitics) and at global routing (+0.1 ps, global-route parasitics); not yet routed in detail | runs 07, 08 |
| hold at FF | met | +9.9 ps after the clock tree and +10.0 ps after repair at global routing (10 ps margin, 857 more hold buffers); not yet routed in detail | runs 07, 08 |
| local-memory rate, all channels active | at least 990 beats per 1000 cycles | 1000 | bench `workload` |
| semaphore increment to dependent read | at most 10 cycles | 9 | bench `sem_latency` |
| issue arbiter | different channels back to back | fails, see Status | bench `arbiter` |
| outline | 4.5:1 at 52% | die 502.79 x 111.78 um (4.498:1), core 500.63 x 109.62 um, 52.0% | run 07, the plan's Outline |
| size | about 50,000 cells | 96,612 at synthesis (24 channels), 112,729 after the clock tree | runs 01, 07 |
| SLVT share | at most 28% | 7.1% after the clock tree | run 07 |
| clock tree | trunk on M6 and M7, skew and insertion recorded | H-tree from the tree builder; `clk` insertion 639 ps (WC) and 430 ps (BC) on average, spread 208 and 169 ps over all registers; trunk rule not met | run 07 |
| scan | 16 chains, one on `pclk`, shift checked | 15 chains of 1,195 or 1,196 `clk` flops and one of 90 `pclk` flops, stitched after the tree; the shift simulation passes on the tree-stage netlist | run 07 |
| layers | signals M1 to M7, power M8 and M9 | held | floorplan check, rule report on the tree-stage database |
| pins | NoC south, local memory and semaphores north, APB, clocks and scan west | held | floorplan check |
| placement padding, reserved M6 and M7 tracks | rules applied | 0 violations after the clock tree | rule report, run 07 |
| detailed routing, GDS | clean | not converged (46,667 violations after the first pass) | run 08 |
| static IR drop | at most 2% per rail | not run | |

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
- Constraints by mode pass the early sign-off checks (sdc, constrained, exceptions, taps).
- Scan chains stitched by location after the clock tree, and a shift simulation of every
  chain (`scripts/scan_shift.sh`) that fails on a broken chain and on a gate without its test
  enable.
- The clock tree with cloned clock gates and SRAM clock buffers; setup met and hold at +9.9 ps
  after repair at the tree stage (run 07).
- The layout report (utilization, skew, insertion delay, SLVT share) and the
  manufacturability rule report, each failing on its bad inputs.
- `make signoff`, `make views` and a scripted ECO stage (`make flow-eco`) exist.

Open:

- The bench run `arbiter` fails (listed in `signoff/pending`). While responses stream, every
  first beat takes the single-port tracker SRAM for its lookup, so reads issue one every
  second cycle, as the plan's SRAM-port table budgets; the run asks for half of them back to
  back. Because a run fails, the sign-off checks coverage, mutants and gatesim cannot run, and
  coverage is not in CI.
- Detailed routing has not converged (run 08): its first pass left 46,667 violations, two
  thirds on M2. The global route now moves a quarter of the M2 demand up and meets setup after
  repair, but detailed routing, fill, the GDS, the ECO stage, the whole sign-off run, the power
  and IR figures and `make views` have not run on it.
- Clock nets above the leaf level route on M4 to M7, not on M6 and M7 alone as the rule asks
  (the plan, section Clock tree).
- The design is about twice the planned 50,000 cells, and the clock tree adds 4,765 hold
  buffers, mostly on scan links between branches.
- The SRAMs are not all clocked early: against the registers' mean at the fast corner the ROB
  banks range from 71 ps early to 51 ps late.
- CI (`make ci`) took 49 minutes from a clean clone on 8 threads, against an aim of 20.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM simulation models |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the message protocol and of the semaphore pipeline (`make model`) |
| `flow/` | ORFS configuration (`config.mk` to placement, `layout.mk` from the clock tree on), floorplan, grid, rules, scan and clock hooks; `flow/constraints/` the SDC by mode |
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

It runs the testbench through `signoff run --only lock,design,bench`, the four-state reset
simulation and its bad-input case, the flow through placement with its constraint and supply
checks, `signoff run --early` on the placed database, the floorplan and scan target check, and
the bad-input cases of the CI, floorplan and scan shift checks.

Other targets:

| target | what it does |
|---|---|
| `make signoff` | builds the layout to GDS, runs `signoff run` with `--record` (writes `runs/signoff.csv`), then the own checks and their bad inputs |
| `make own-checks` | four-state reset simulation, scan shift through every chain of the final netlist, layout report (utilization, skew, insertion delay, SLVT share) and manufacturability rule report |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC |
| `make flow-place`, `flow-cts`, `flow-grt`, `flow-route`, `flow-final` | the flow up to each stage; a stage reruns only when the content of its inputs changes |
| `make model`, `make channel-count`, `make coverage`, `make mutants` | Murphi models, the channel-count script, and two sign-off checks alone |
