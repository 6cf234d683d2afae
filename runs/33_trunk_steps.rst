Runs 32 and 33: the last clock trunk pieces off M6 and M7
==========================================================

Run 31 left 57 pieces of the clock trunks off M6 and M7 on its signed-off
layout (rule (c) of the manufacturability rule report). Commit ad43597
(merged in 139a184) blocks M2 between neighbouring pins of one trunk net;
run 32 is its whole ``make signoff``. Commit 22c52f7 draws the trunks'
remaining M5 steps on M7 and routes the trunks a second time with narrowed
openings for the nets that still ran between their own pins; run 33 is its
whole ``make signoff``.

Both ran from the route stage on. Run 32 ran in the main build folder at
commit 5fa4f6e (flow of 139a184) from 03:30, run 33 in a second build
folder at commit 22c52f7 from 04:42, side by side from then on. In both folders the stages up to
global routing have the input hashes of run 30's, which started from an
empty build folder at commit 0477fbd, and did not run again.

Run 32 (commit 5fa4f6e)
-----------------------

Its trunk session: 163 nets, 78,034 obstructions, 323, 8, 1 and 0
violations over its first four iterations, the same wires as the probe on
run 30's global route byte for byte (14 threads against 4). The route
stage (14 threads, 22 minutes): 0 violations; on its ``5_route.odb`` 9
trunk wires of 12,850 lie below M6 more than 1 um from their own pins
(counted by a probe script with the rule report's criterion, a piece
off M6 and M7 not within 1 um of one of its net's pins). The ECO started on sign-off's
extraction at setup -53.8 ps and hold +4.3 ps and routed 3,866 nets again;
the first fix round started at -39.9 ps and +10.4 ps, bypassed 17 hold
buffers on paths under the setup margin, gave 101 cells their SLVT twins
and ended at +10.9 ps and +15.1 ps by its own count (3,619 nets routed
again); the second round started at +10.9 ps and +10.6 ps and changed
nothing. Run 32 was stopped at 05:50 during the second round's route (3,554
nets), before its ``signoff run``: its ECO route and run 33's ECO route held
22.5 GB each of the machine's 47 GB, and run 33 carries the later flow. The
stop also ended run 33's first ECO (below). Run 32 has no sign-off figures.

The nine pieces
---------------

Run 32's trunk session (the same wires as the probe on run 30's global
route, byte for byte, at 14 threads against 4) left nine pieces:

- five M5 wires of 0.15 to 0.28 um, each a step between two M6 tracks
  (for example ``clktrunk_root_clk`` from y = 56.016 to 56.208 um at
  x = 77.388 um, between an M6 wire from the west and one to the east),
  inside the 0.15 um openings on M5 around other trunks' pins;
- four wires between pins of one clock tap net below M6: on
  ``clktap_6_3_1_clk`` 1.73 um of M3 up a column of clock gates whose
  ``CLK`` pins stand 0.54 um apart, so that their 0.3 um openings merge
  into one slot; on ``clktap_9_2_3_clk`` 1.68 um of M4 along a row of two
  clock gates 0.6 um apart, openings again merged; on ``clktap_8_2_0_clk``
  1.85 um of M2 0.16 um below a pair of pins, outside the 0.1 um margin of
  the M2 block between them; on ``clktap_10_1_0_clk`` 5.6 um of M2 between
  two pins of one row 5.8 um apart, beyond the 3 um reach of the M2 blocks.

Openings smaller than 0.15 um on M5 for every pin had not converged
(0.05 um: 6,464 violations after three iterations; 0.10 um: 129 at the
36th; run record "Run 31").

The fix (commit 22c52f7)
------------------------

- After the trunks' detailed route, each M5 wire of a trunk that lies more
  than 1 um from the net's own pins and is a step between two vias up to M6
  wires is drawn on the nearest M7 track within 0.2 um where it keeps its
  distances (``trunk_jogs_to_m7``, ``flow/trunk_hold.tcl``): the M5 wire
  becomes an M7 wire, its two M5-M6 vias M6-M7 vias (``VIA67``), and the
  M6 wires' ends move to that track. The distances are the technology
  LEF's M6 and M7 rules (spacing 0.032 um along a run, end to end 0.04 um,
  corner 0.04 um, end-of-line keep-out 0.048 um on the next track) and the
  sign-off deck's V6 cut spacing (0.045 um), against every net's wires,
  the supply's shapes and the reserved tracks' obstructions. A candidate
  track that fails is logged with the shape in its way (FLW-0967).
- The session then lists the trunk nets that still have a wire below M6
  more than 1 um from their own pins, as the rule report judges them
  (FLW-0969). If there are any, the route stage runs the trunk session a
  second time from the global route, with those nets' openings narrowed:
  each pin's opening grows by 0.3 um (0.15 um on M5) but by less where
  another pin of the same net is near, so that neighbouring openings keep
  0.12 um of obstruction between them (never below 0.12 um), and M2 is
  blocked between their pins up to 6 um apart with a margin of 0.2 um.

Probes
------

Trunk sessions on copies of run 30's ``5_1_grt.odb`` (4 threads, beside
run 32):

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Trunk session
     - Pieces off M6 and M7
     - Route
   * - the M5 steps drawn on M7, on run 32's trunk wires (a session that
       reads them, 20 seconds)
     - 4 (M2 2, M4 1, M3 1); the five steps moved
     - not routed
   * - narrowed openings for every trunk net (0.1 um at least), M2 blocks
       up to 6 um at 0.2 um margin
     - not counted
     - 575 violations after the first iteration, 37 from the fourth on at
       12 minutes an iteration and 27 GB; stopped
   * - narrowed openings (0.12 um at least) and the wider M2 blocks for the
       four tap nets alone, then the M5 steps drawn on M7
     - 0 of 12,896
     - 341, 8, 1, 0 violations (as run 32's session: 323, 8, 1, 0)

Run 33 (commit 22c52f7)
-----------------------

Route stage (14 threads, 04:42 to 05:21): the first trunk session (78,034
obstructions) ended as run 32's at 0 violations, drew the five M5 steps on
M7 (FLW-0966, FLW-0968) and listed 4 wires below M6 away from their pins
on 4 nets (FLW-0969: ``clktap_10_1_0_clk``, ``clktap_9_2_3_clk``,
``clktap_8_2_0_clk``, ``clktap_6_3_1_clk``); the second (86,107
obstructions, 4 nets narrowed) ended at 0 violations after 341, 8 and 1,
drew the five steps on M7 again and listed none. The route stage: 0
violations after 25 minutes. On its ``5_route.odb`` no trunk wire lies
below M6 more than 1 um from its own pins (0 of 12,896), and none on the
final stage's database either (the same probe count).

The ECO's first start ended at 05:50 with run 32's stop. ``make signoff``
started again at 05:50 from the extraction before the ECO (the flow's
stages were up to date): the ECO from -54.8 ps setup and +4.3 ps hold,
3,850 nets routed again (0 violations), ECO layout at 06:22; the first fix
round from -39.8 ps and +10.6 ps, 17 hold buffers bypassed, 112 cells given
their SLVT twins, +10.9 ps and +15.0 ps by its own count (3,619 nets), at
06:54; the second round from +10.9 ps and +10.6 ps, no change (3,554 nets),
at 07:28; the whole ``signoff run`` to 07:54 and the own checks with their
17 bad inputs (all rejected) to 08:08.

The recorded whole ``signoff run`` (``-D variant=fix2 --record``, 12
threads, ``runs/signoff.csv``): **SIGNOFF PASS, 28 checks passed**; frozen,
antenna, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   setup/func/SS 0.010912 ns (at least 0), u_sema.g_port[1].id_q[0][2]$_DFFE_PP_/QN to u_sema.count_q[25][10]$_SDFFCE_PN0P_/D
   hold/func/SS 0.033251 ns (at least 0), u_sema.count_q[16][3]$_SDFFCE_PN0P_/QN to u_sema.count_q[18][1]$_SDFFCE_PN0P_/SI
   hold/func/TT 0.023035 ns (at least 0), u_sema.count_q[1][12]$_SDFFCE_PN0P_/QN to u_sema.count_q[6][11]$_SDFFCE_PN0P_/SI
   hold/func/FF 0.010564 ns (at least 0), u_rob.bank_addr_q[7][1]$_DFF_P_/QN to u_rob.g_bank[7].u_ram.u_macro/addr_in[1]
   port_skew/func/SS/clk 0.038651 ns (at most 0.0588), u_rob.lmem_wr_data[220]$_DFF_P_/CLK at 0.4407, mean 0.4793
   port_skew/func/TT/clk 0.029489 ns, port_skew/func/FF/clk 0.031177 ns
   slew/func/TT 42.336 ps (at most 60), g_channel[1].u_channel.row_base[0]$_DFF_P_/CLK
   drop/VDD 0.88457 % (at most 2), 6.19 mV; drop/VSS 1.1587 % (at most 2), 8.11 mV
   total 85.92 mW on the run test=workload, mode func, corner TT

Own checks on the same layout: the four-state reset simulation, the scan
shift (16 chains, 113,697 cells, 18,020 scan flops, 1,260 cycles) and the
layout report pass (cells and macros 56.3% of the core, SLVT 8.1%, 9,164
of 113,686 cells; ``clk`` insertion 510.7 ps at WC and 331.2 ps at BC on
average, spread 101.1 and 72.3 ps). The rule report (``runs/33_rules.txt``):
rules (a) and (b) 0 (35,023 padded cells; 541,263 M6 and M7 shapes of
116,279 routed nets); **rule (c) fails with 7 pieces of 12,898 on 3 trunk
nets** (run 31: 57): ``clktrunk_root_clk`` (M4 3.29 um and two M5 pieces
at x = 74.1 to 77.4 um, y = 56.0 to 56.2 um), ``clktrunk_1_0_clk`` (M4
2.42 um and M5 pieces at x = 74.4 to 76.8 um) and ``clktrunk_2_0_clk`` (one
M5 step at x = 75.564 um). ``make signoff`` exits with an error because of
the rule report.

Where the seven came from
~~~~~~~~~~~~~~~~~~~~~~~~~

The final stage's database has none of them; the ECO's has all seven
(the probe count on each stage's ``6_final.odb``). The ECO routes the changed nets
with the trunks held, then releases them and routes again so that the
router sees the trunks' shapes as its own and repairs what it did not
count while they were held (``flow/eco_common.tcl``). In that second pass
the router rerouted parts of three trunks in one place, around the M7 step
that the trunk session had drawn for ``clktrunk_root_clk`` at x = 77.392
um: the root's step is on M5 again at x = 77.388 um, and the M7 steps that
the router itself had made for ``clktrunk_1_0_clk`` and ``clktrunk_2_0_clk``
at x = 75.600 um became M4 and M5 wires. The ECO session has no trunk
obstructions, so nothing keeps the repair on M6 and M7. The other four
steps drawn on M7 were left as drawn.

The root's step was the only one drawn with less than 0.048 um between a
line end on M6 and another net's shape ahead of it on the same track: its
M6 end at x = 77.392 um stands 0.042 um from ``clktrunk_3_1_clk``'s via
pad at x = 77.461 um, which the end-to-end rule of 0.04 um accepts. With
0.048 um required along the track (an earlier form of the probe, on run
32's trunk wires), the root's step found no track and the other four were
still drawn on M7. The router's
own end-of-line keep-out (0.048 um forward) is the likely rule, but this
is inferred: the second pass's log reports 0 violations after its first
iteration and does not say why it routed those pieces again.

Views and release run
---------------------

``make views`` on run 33's layout (variant ``fix2``, with that run's
extraction), beside the release run: VIEWS CHECK PASS
(``runs/33_views_check.txt``): Liberty insertion at ``clk`` 403.9 to 510.3
ps against sign-off's register latencies of 406.8 to 500.0 ps, 1,119 port
arcs within 60 ps of sign-off at SS, the largest difference 38.5 ps
(``lmem_wr_addr[4]`` clock to output); ``make views-faults`` rejects all 9
bad inputs on these views. The release run on the same layout, ``signoff
run signoff/rosefinch_pfs.toml -j 12 -D variant=fix2 --release`` (07:55 to
08:15, ``--out build/signoff_release``): SIGNOFF PASS, 29 checks passed,
among them ``record`` (19 of 19 items). Release 1.0 is still not marked,
since the rule report fails rule (c).

What stays open
---------------

- Rule (c): 7 pieces of 12,898 on 3 trunk nets on run 33's signed-off
  layout. The commit after the figures' commit keeps 0.048 um ahead of a
  line end for drawn steps; on run 32's trunk wires the root's step then
  stays on M5 (one piece of 0.216 um) and the other four are drawn on the
  same M7 tracks as in run 33 (a session that reads the wires, 20 seconds).
  It has not run through a whole ``make signoff``. Next: narrow the M5
  openings of the pins that a kept step runs through in the second
  session, and check the trunks' wires after the ECO's released pass, so
  that a repair there that leaves M6 and M7 is seen at the ECO rather than
  at the rule report.
- Release 1.0 is not marked.
