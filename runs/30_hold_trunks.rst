Run 30: delay cells after legalisation, and the trunk route's obstructions
=========================================================================

Run 30 is ``make signoff`` from an empty build folder on a new machine,
started at 16:15 at commit 0477fbd, with the ECO fix stage of commit
7b49819 (the same steps; the late delay cells keep 5 ps of margin instead
of 15). It stopped in the first fix round's final report and was resumed
from that round at commit 8b4dad8 with the rest of ``make signoff``'s
recipe (below). Beside it, four probes of the clock trunk route ran on
copies of its global route, and the route stage of the trunk change ran on
a copy of its flow up to global routing.

The hold miss: a delay cell after legalisation
----------------------------------------------

Run 29 left -1.2 ps at FF at ``u_rob.g_sideband[13].entry_q[8][13]/SI``:
hold repair counted the endpoint met on its placement estimates, and the
stage's own re-time on the extraction after legalisation read the miss
again but did not act on it. The fix stage now puts a delay cell
(``HB4xp67_ASAP7_75t_L``, ``mend_hold``) at the pin of every endpoint still
under 5 ps on the extraction at that point, holds every cell placed so far
and the trunk cells, and legalises the new cells alone. 5 ps: on the nets
that it had not changed that re-time read what sign-off read to 0.05 ps
(run 29), so the margin covers only the estimates of the stage's own nets.

The flow repeated run 29 up to the first fix round exactly (the ECO ended
at setup -17.3 ps and hold -1.4 ps at 18:43). The first fix round then
read, from its log:

.. code-block:: text

   [INFO FLW-0957] ECO fix: 17 of 18 hold buffers on paths under the setup margin bypassed
   [INFO FLW-0953] ECO fix: setup round 1, 39 cells on paths under 10 ps took their SLVT twins
   worst slack max 10.7
   [INFO RSZ-0032] Inserted 103 hold buffers.
   worst slack min 15.0
   [INFO FLW-0952] ECO: 111300 unchanged cells locked while the new and resized cells are legalised
   worst slack max 10.7
   worst slack min -1.4
   [INFO FLW-0979] ECO: hold round 1, 1 delay cells at endpoints under the margin
   worst slack min 8.9
   [INFO FLW-0958] ECO fix: 1 delay cells at endpoints under the hold margin after legalisation

The delay cell went onto net ``_011279_``, the miss's net. In that first
attempt the stage recorded the cells to hold after it had made the delay
cell, so the legaliser held the delay cell as well (``Total cells: 0``) and
left it off the rows, at its pin's place; the fix round's final report
stopped with PSM-0069 (``fix_hold_late_137787/VDD`` unconnected). Commit
8b4dad8 records the cells to hold before the delay cells are made, and the
rest of ``make signoff``'s recipe ran again from the fix stage
(``flow-fix-only``, the extraction of its layout, ``flow-fix2-only``, the
recorded ``signoff run``, the own checks and their bad inputs), from 19:37.
Its legaliser moved the one delay cell (``Total cells: 1``).

The second round (variant ``fix2``) started on sign-off's extraction of
the first round's layout at setup +9.5 ps and hold +8.9 ps, bypassed one
more hold buffer (``hold36199``, 27.6 ps of hold left), inserted no hold
buffer and no delay cell, and ended at +10.9 and +8.9 ps by its own count;
3,557 nets were routed again, to zero violations.

Its recorded whole ``signoff run`` (``-D variant=fix2 --record``, 20:43 to
21:08, ``runs/signoff.csv``): **SIGNOFF PASS, 28 checks passed**; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   setup/func/SS 0.010738 ns (at least 0), u_apb.cfg_bank_lsb[0]$_SDFFE_PP1P_/QN to g_addrgen[0].u_addrgen.release_column[6]$_DFFE_PP_/D
   hold/func/SS 0.002435 ns (at least 0), scan_in[11] to u_sema.count_q[21][4]$_SDFFCE_PN0P_/SI
   hold/func/FF 0.008977 ns (at least 0), u_rob.bank_addr_q[7][1]$_DFF_P_/QN to u_rob.g_bank[7].u_ram.u_macro/addr_in[1]
   port_skew/func/SS/clk 0.039444 ns (at most 0.0588)
   slew/func/TT 42.924 ps (at most 60)
   drop/VDD 0.88629 % (at most 2), drop/VSS 1.4666 % (at most 2)
   total 85.86 mW on the run test=workload, mode func, corner TT

The hold rows of signoff/pending were removed before that run, once the
second round's count on the extraction read +8.9 ps (a row under which
nothing fails makes the verdict fail). The own checks on the same layout:
reset four-state simulation, scan shift (16 chains, 113,841 cells, 18,020
scan flops, 1,260 cycles) and the layout report pass (cells and macros
56.4% of the core, SLVT 7.7%, 8,740 of 113,830 cells; ``clk`` insertion
586.6 ps at WC and 392.5 ps at BC on average, spread 120.8 and 108.8 ps);
the rule report fails rule (c) with 818 pieces of 11,448 on 170 trunk
nets (``runs/30_rules.txt``), the same as run 29, and all 17 bad inputs of
the own checks are rejected.

Stage times of run 30 on this machine (14 threads for routing and the ECO
stages, 8 before), from its logs: synthesis 3 minutes, floorplan 1,
placement 14, tree 19, global route 47, trunk route and detailed route 25,
final stage 5, the first extraction with the ECO and its report 40, the
next extraction 7, each fix round about 30 and the extraction between them
6, the whole ``signoff run`` 25 and the own checks 11: about 4 hours 20
minutes without the stop, with probes of 4 to 6 threads beside it for most of the time.

Rule (c): the trunk route's obstructions were never seen
---------------------------------------------------------

The trunk route (``route_trunks_alone``, ``flow/trunk_hold.tcl``) ran pin
access for every net first and made the M2 to M5 obstructions after it,
in the route stage's own session. The detailed router reads the design,
obstructions included, when it first loads it, which pin access does; a
later ``detailed_route`` in the same session only updates what changed in
cells and nets. So the trunk route never saw its obstructions: on run 30's
global route (the same as run 29's) it ended with 0 violations while its
wires ran through them, and the rule report counted 817 pieces off M6 and
M7 on 163 trunk nets, the figure of run 29's route stage. This also holds
for the earlier attempts on rule (c) (runs 18 and 21): their obstructions
were made after pin access as well, so they changed nothing.

The pieces that the rule report counts (more than 1 um from every pin of
their net; vias and the router's patches are not counted), by kind, for the
flow's own trunk route and for the route with the obstructions made before
pin access (probes on run 30's global route, below):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Kind
     - Obstructions after pin access
     - Before pin access
   * - M5 jog between two M6 tracks (VIA56, M5, VIA56), 0.15 to 1.62 um long
     - 219
     - 91
   * - other M5 pieces, most of them a descent to a pin (VIA45 below)
     - 192
     - 22
   * - M4
     - 143
     - 27
   * - M3
     - 213
     - 135
   * - M2
     - 50
     - 47
   * - all
     - 817
     - 322

Four probes, each on a copy of run 30's ``5_1_grt.odb`` with the trunk
route alone (4 threads):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Probe
     - Pieces off M6 and M7
     - Result
   * - the flow's own order (pin access, then obstructions on M2 to M5)
     - 817 of 11,428
     - route clean (0 violations)
   * - each M5 jog drawn again on M7 after that route, by script, where the
       new shapes keep 0.05 um from every other shape
     - 817 (1 of 246 jogs moved)
     - the reserved M7 tracks' obstructions, one track from the jog, were
       held to the 0.05 um as well, so nearly no jog found room; not pursued
   * - obstructions on M2 to M5 made before pin access
     - none
     - pin access stopped with a crash (signal 11 in
       ``updateDbAccessPoints``), also with M2 left open, while the other
       nets were special
   * - obstructions on M3 to M5 before pin access, the other nets made
       special after it
     - 322 of 11,887
     - route ended with 7 violations, all against the obstructions (5
       shorts and 2 spacing on M3 to M5 at two pins of ``clktrunk_0_0_clk``
       and ``clktrunk_2_2_clk``), which do not exist in the layout

An obstruction made before pin access stays in the router's design for the
rest of the session, so the route stage cannot make them and then route
the other nets in the same session. The trunks are therefore routed in a
session of their own ahead of the route stage (``flow/trunk_route.tcl``),
which writes their wires out as paths (``5_1_trunks.tcl``: layers, points,
vias and patches by name); the route stage reads them back in, holds them
and routes the other nets. Written out from the probe's route and read
into a fresh copy of the global route, every trunk net's shapes were the
same as the probe's, patches included.

The release run on the same layout, ``signoff run
signoff/rosefinch_pfs.toml -D variant=fix2 --release`` (21:10 to 21:32,
``--out build/signoff_release``): SIGNOFF PASS, 29 checks passed, among them
``record`` (every recorded figure measured again and equal). Release 1.0
is still not marked, since the rule report fails rule (c).

Route stage with the trunks' own session (run 30, branch of the flow)
--------------------------------------------------------------------

The route stage of commit 4df945d (trunk session, then the route stage
reading the trunks' wires) ran on a copy of run 30's flow up to global
routing, on 6 threads beside run 30. The trunk session ended with the 7
violations against its obstructions, as the probe did; the route stage read
the 163 trunk nets, held them and reached zero violations in its detailed
route, and then stopped with a crash (signal 11 in
``updateDbAccessPoints``) while the router wrote the access points: with
the trunks held as special nets and no pin access run before, that write
fails, as it did in the probes with special nets. Commit 5e18d3e runs pin
access for every net after the trunks are read and before they are held,
as the flow did before; a second run of the route stage was stopped for the
release run. A third, at commit 5e18d3e on 14 threads (21:35 to 22:06),
ran through: the trunk session ended with its 7 violations against the
obstructions, the route stage read and held the 163 trunk nets and its
detailed route went from 32,599 violations after its first iteration to 0.
The rule report on its ``5_route.odb``: rule (c) 322 pieces of 11,887 on
163 trunk nets (run 30's route stage: 817), rules (a) and (b) 0. It has not
yet run through a whole ``make signoff``.

What stays open
---------------

- Rule (c): 818 pieces on 170 trunk nets on the signed-off layout (run
  30). The trunks' own session leaves 322 pieces at the route stage's end;
  a whole ``make signoff`` with it is the next run, then the 91 M5 jogs and the M2 to M4 pieces that remain.
