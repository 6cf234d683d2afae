Runs 18 to 21: rail via, supply pairs, leaf splits, port registers
==================================================================

Run 18 is the flow from the floorplan to GDS at commit 9d915ac, on run
12's netlist (synthesis did not change), with the ECO stage of commit
7e95367 and its whole ``signoff run`` (recorded). Runs 19 and 20 are later
ECO stages on run 18's routed database, each with a whole ``signoff run``.
Run 21 is the tree stage of commit c2a53c4, judged at global route, and its
route stage with the stray trunk pass of commit 0d9248b.

Changes of run 18 and what they were for
----------------------------------------

- Rail via with two cuts (flow/power_stacks.tcl). The router offers only
  single-cut vias at cell pins, so it stops taking the grid's rail via for
  signal connections, whose M1 lacked the enclosure of V1.M1.EN.1 (354
  markers in run 14). The cuts lie 18 nm apart along the rail (V1.S.1)
  under an M2 bar that reaches 5 nm beyond them (V1.M2.EN.2).
- M8 pads of the stacks keep 40 nm from straps of either net. The 16
  M8.S.1 markers of runs 12 and 14 were pads 32 nm from a strap of their
  own net, which the old test did not look at.
- Trunk buffers on free supply pairs (flow/clock_trunk.tcl). Each BUFx12
  sits under an M9 pair whose two straps both lie over its row, one per
  pair in three rows. Run 14's worst IR cells were a tap pushed out of an
  SRAM halo to a row end whose VDD strap lay over the SRAM (14.6 mV), and
  two trunk buffers legalized side by side on one rail (15.4 mV on VSS).
- Leaf splits at the tree stage (flow/clock_split.tcl, three passes at 50
  ps of estimated slew at SS): 219, 77 and 41 nets. The ECO's own split at
  70 ps now finds 6.
- Pin-sized openings for the trunk route (0.6 um around each pin, one row
  high).
- The platform's dont-use list in the project's own tree and ECO scripts;
  hold repair alone may use HB4xp67. Run 14's ECO had driven long wires
  with HB1xp67.
- The ECO estimates every net from placement before it reads sign-off's
  extraction, so that repair estimates the nets it makes, and it mends
  endpoints that hold repair leaves under the margin with a delay cell at
  the pin (up to four rounds).

Run 18: the flow
----------------

The floorplan placed 71,685 supply stacks with no rail or stripe left
without one. After the tree stage setup read -51.0 ps and hold repair
stalled at -58.2 ps on a sideband scan input after 3,126 buffers; global
routing and its repair ended at -29.9 ps setup and -7.6 ps hold (the
repair aims at 20 ps of hold margin). The trunk route took 153 nets
with 32,256 obstructions to zero violations in four iterations, and the
full route converged with no cap:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32479.
   [INFO DRT-0199]   Number of violations = 2343.
   [INFO DRT-0199]   Number of violations = 1032.
   [INFO DRT-0199]   Number of violations = 14.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The route took 24.5 minutes on 14 threads, global routing 37 minutes on 8.

The ECO on sign-off's extraction (7e95367) split 6 leaf nets, repaired
setup from -13.7 to +1.6 ps and hold from -23.1 to +10.1 ps, routed 4,420
nets again, and converged to zero violations (5,166, 104, 23, 0).

Whole sign-off run of run 18
----------------------------

SIGNOFF FAIL with 23 checks passed. Against run 14:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 14
     - Run 18
   * - Setup, worst
     - +3.3 ps
     - -26.3 ps at SS, 86 endpoints, input ``lmem_wr_ready`` to clock
       gate enables
   * - Hold, registers
     - -30.2 ps
     - met (+24.1 ps at SS)
   * - Output hold
     - met
     - -9.6 ps at FF on 7 scan outputs
   * - Clock slew at TT
     - 85.0 ps, 19 pins
     - 53.8 ps, none over 60 ps
   * - Port skew at SS
     - 58.96 ps, 1 register
     - 96.1 ps, 216 of 966 port registers
   * - Data slew and capacitance
     - 60 pins, 1 pin
     - 3 pins at 320.6 ps, none
   * - Static IR drop, VDD and VSS
     - 2.08%, 2.21%
     - 0.94%, 1.22%
   * - DRC markers judged in the windows read
     - 370
     - 0
   * - Power on the workload
     - 83.5 mW
     - 84.1 mW

``drc``, ``ir`` and the hold item failed only because their pending rows
no longer matched a miss. The setup and output-hold misses are paths to
and from ports: the ECO timed them against the constraints written at the
tree stage, whose port budgets count from that stage's mean clock arrival,
and met them by its own count. The port skew grew because the tree stage's
leaf splits put part of the registers behind one to three more buffers:
the ``clk`` spread at WC grew from 215 to 335 ps (layout report), the mean
moved later, and 189 port registers, 155 of them in the semaphore unit,
were left more than 58.8 ps ahead of it, none after it.

Own checks on run 18: the layout report passes (cells and macros 56.1% of
the core, SLVT 5.6%, 113,163 cells); the rule report passes rules (a) and
(b) and fails (c) with 657 trunk pieces off M6 and M7 (645 in run 12): the
pin-sized openings did not help. 125 of the 153 trunk nets have such a
piece, and the first offenders lie on the root net tens of microns from its
pins, in other trunks' openings.

.. code-block:: text

   clock  corner registers       min       max      mean      skew
   clk    WC        17,932     506.3     841.0     611.5     334.8
   clk    BC        17,932     319.8     534.8     394.1     215.0

Run 19: the ECO against the layout's own mean arrival
-----------------------------------------------------

The ECO of commit 0d9248b on run 18's routed database differs from run
18's in two points: it reads the functional constraints again ahead of
sign-off's extraction, so that the port budgets count from the layout's own
mean clock arrival, and its repair_design keeps 5% of slew and capacitance
margin. It now saw setup at -58.1 ps where run 18's ECO had seen -13.7 ps,
repaired it to +0.4 ps, and hold to +10.1 ps; its route converged to zero
violations. The run stopped at its very end because its script was edited
while it ran; the database had been written, and the constraints file and
the final report were made from it by hand (``do-6_report do-gds``).

Whole sign-off run of run 19: SIGNOFF FAIL with 26 checks passed, on port
skew at SS, TT and FF and on ``record`` (the recorded figures were run
18's), with data slew open. With pending rows for port skew at all three
corners, the run again with ``--record`` (25 minutes on 10 threads) ended
SIGNOFF OPEN: 26 passed, ``clocks`` and ``electrical`` open.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Run 18
     - Run 19
   * - Setup, worst
     - -26.3 ps
     - +6.6 ps (SS)
   * - Hold, worst
     - +24.1 ps (SS)
     - +1.0 ps (FF)
   * - Output hold
     - -9.6 ps
     - +26.8 ps
   * - Data slew over 320 ps
     - 3 pins, 320.6 ps
     - 8 scan-enable pins, 344.3 ps at FF
   * - Port skew, SS, TT and FF
     - 96.1, 78.2, 68.2 ps
     - 95.7, 77.9, 67.9 ps (214, 105 and 1 of 966 registers)
   * - Clock slew at TT
     - 53.8 ps
     - 53.9 ps, none over 60 ps
   * - Static IR drop, VDD and VSS
     - 0.94%, 1.22%
     - 0.94%, 1.22%
   * - DRC markers judged
     - 0
     - 0
   * - Power on the workload
     - 84.1 mW
     - 84.1 mW

.. code-block:: text

   fail port_skew/func/SS/clk: 0.095708 ns (at most 0.0588), u_core_reset.g_stretch.stretch_q[1]$_SDFFE_PN0P_/CLK at 0.4789, mean 0.5746; 214 of 966 port registers over
   fail slew/func/FF: 8 pins over; worst g_channel[20].u_channel.u_position_gate.u_icg_clone7/SE 0.3443 ns (at most 0.32)

The eight slew pins are the scan-enable inputs of the position gates'
clones in channels 10 and 20, which the ECO's repair did not see on its
mix of extraction and estimates.

Run 20: port registers delayed in the ECO
-----------------------------------------

The ECO of commit f7aeb4c added one step to run 19's: every port flop
clocked more than 50 ps ahead of the registers' mean (late arrival at the
slow corner) moved behind a BUFx4 of its own on its leaf net, two in series
beyond 85 ps. It moved 382 registers behind 60 buffers on 57 leaf nets, and
kept 5 ps of setup margin. Setup repair then stalled at -33.0 ps on the
semaphore count paths, which the delayed port registers launch, and
stopped with GRT-0703 (no routed segment at a pin). The step was taken out
(commit 6c92873) and the ECO is run 19's again; the run has no sign-off.

Run 21: span-limited groups, judged at global route
---------------------------------------------------

Commit c2a53c4 splits a clock gate's flops into clone groups of at most 12
that also span at most 25 um, and a band's leaf groups at most 20 um. On
run 18's placement:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - After
     - Run 18
     - Run 21
   * - Gate clones
     - 1,317
     - 1,693
   * - Leaf splits, three passes
     - 219, 77, 41
     - 151, 8, 0
   * - Tree stage: setup, hold
     - -51.0 ps, -58.2 ps (stalled)
     - -51.1 ps, 0.0 ps
   * - Global route: setup, hold
     - -29.9 ps, -7.6 ps
     - -27.4 ps, +14.2 ps

Its route stage (commit 0d9248b) routed the trunks alone (163 nets, 36,728
obstructions), then the 138 trunks with pieces off M6 and M7 away from
their own pins again, in 8 groups whose openings kept 2 um apart, with the
other trunks held. Afterwards 137 trunks still had such pieces:

.. code-block:: text

   [INFO FLW-0988] Clock trunks: 138 nets with pieces off M6 and M7 away from their pins, routed again in 8 groups
   [INFO FLW-0988] Clock trunks: 137 nets with pieces off M6 and M7 away from their pins, routed again in 8 groups

So the trunks do not only drop into other trunks' openings: with only
their own group's openings free they still jog below M6. The round took
about half an hour on 6 threads, and the run was stopped in its second
round; the pass was taken out again (commit 30ef1b6). What would meet the
rule is a trunk drawn on M6 and M7 tracks by the project's own script, with
the router left only the stacks down to the pins; it is not written.

Run 22: a second ECO round
--------------------------

The ECO stage was run again on run 19's layout with run 19's extraction,
to mend the eight slew pins on the wires that the first round had timed on
estimates. With no leaf net to split it skipped its second estimate and
extraction, and repair_design stopped with EST-0104 (inconsistent
parasitics state); the ECO now re-reads them in every case (commit
fa1efe0). Run again, repair_design found the one slew violation and setup
repair then stopped with RSZ-0074 (the global routes of ``net16172`` reach
1 of its 20 pins). A second round needs the global routes of the first
round's layout rebuilt first; it was not pursued in this run.
