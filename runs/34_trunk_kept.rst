Run 34: the last trunk step blocked on M5, rule (c) met
=======================================================

Run 33 left 7 clock trunk pieces off M6 and M7 on its signed-off layout
(rule (c) of the manufacturability rule report), all made by the ECO's
second route pass around the root's step that the trunk session had drawn
on M7 with its M6 line end 0.042 um from another trunk's via pad (run
record "Runs 32 and 33"). Commit 89b0389 keeps 0.048 um ahead of a drawn
step's line ends; commit c88e021 blocks M5, in the second trunk session,
over each piece that the first kept, and writes the trunk pieces below M6
after each ECO route pass. Run 34 is the whole ``make signoff`` of
c88e021.

It ran from the route stage on (14 threads), in the build folder of run
33, whose stages up to global routing have the input hashes of run 30's,
which started from an empty build folder at commit 0477fbd, and did not
run again.

First attempt at 89b0389 (stopped)
----------------------------------

``make signoff`` at 89b0389 started at 08:50. Its first trunk session
(78,034 obstructions; 323, 8, 1 and 0 violations) drew four of the five
M5 steps on M7 and kept the root's (FLW-0968: 4 drawn, 1 kept); every M7
track within 0.2 um of it failed (FLW-0967):

.. code-block:: text

   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.392 um: M6 of clktrunk_3_1_clk at (77.461, 56.0)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.328 um: M7 of an obstruction at (77.312, 0.0)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.456 um: M6 of clktrunk_3_1_clk at (77.468, 56.0)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.264 um: M7 of clktrunk_4_2_clk at (77.248, 56.128)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.52 um: M6 of clktrunk_3_1_clk at (77.468, 56.0)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.2 um: M6 of clktrunk_4_2_clk at (77.248, 56.128)
   clktrunk_root_clk step at (77.388, 56.016) not on the M7 track at 77.584 um: M7 of an obstruction at (77.568, 0.0)

The second session (the root and the four tap nets narrowed, 86,107
obstructions) routed the root the same way, kept the same step and listed
one piece (FLW-0969: ``clktrunk_root_clk``). The narrowed openings act on
the net's own pins, and the step lies in another trunk's opening, more
than 1 um from the root's pins. With that piece the rule report would fail
whatever the ECO did, so the run was stopped at 09:05 in its route stage.

The fix (commit c88e021)
------------------------

- The first trunk session writes each M5 piece that it kept (a step that
  found no M7 track, or an M5 piece that is not a step between two M6
  wires) to ``5_1_trunks_kept.txt`` as its net, x and y range. The second
  session blocks M5 over each such piece: over the piece's own track and
  the next one on each side (x +/- one M5 pitch, 0.048 um) and over its
  length. The block ends 0.036 um from a wire on the track after the next,
  more than M5's spacing (0.024 um), so another net's via pad there keeps
  it (``block_kept_pieces``, ``flow/trunk_hold.tcl``; ``flow/trunk_route.tcl``,
  ``flow/flow.mk``).
- The ECO and both fix rounds write the trunk pieces below M6 more than
  1 um from their pins after the held and after the released route pass
  (FLW-0932, ``flow/eco_common.tcl``), so that a repair that leaves M6 and
  M7 shows at the ECO.

A probe on run 33's routed layout (``6_final.odb`` of the route stage, 4
threads): the released pass alone, with every trunk given routing guides
over its own wires and vias, ended at 0 violations (3 after its first
iteration) and left 7 pieces on ``clktrunk_root_clk`` and
``clktrunk_3_1_clk``, so guides do not keep the router's repair of a
violation between two trunks on M6 and M7, and the ECO gives the trunks
none. The same pass without guides was stopped before its end (memory,
beside run 34's route).

Run 34 (commit c88e021)
-----------------------

``make signoff`` started again at 09:05. Route stage: the first trunk
session as the stopped attempt's (1 step kept; 5 nets listed), the second
(86,108 obstructions, 5 nets narrowed, one M5 block) 341, 8, 1 and 0
violations, four steps drawn on M7 and none kept (FLW-0968), and:

.. code-block:: text

   [INFO FLW-0968] Clock trunks: 4 steps on M5 drawn on M7, 0 kept
   [INFO FLW-0969] Clock trunks: 0 wires below M6 away from their pins on 0 nets:

The trunk sessions took 6 and 7 minutes, the route 16 minutes (0
violations, 18.0 GB peak). The final stage's database has no trunk piece
below M6 away from its pins (probe count with the rule report's
criterion).

The ECO (09:48 to 10:14) from -54.7 ps setup and +4.3 ps hold, 3,860 nets
routed again, 0 violations; the first fix round (10:21 to 10:45) from
-39.7 ps and +10.4 ps, 17 hold buffers bypassed, 104 cells given their SLVT
twins, +10.8 ps and +15.0 ps by its own count, 3,617 nets; the second
(10:51 to 11:14) from +10.8 ps and +10.6 ps, no change, 3,554 nets. Each of
the three wrote, after its held and its released pass:

.. code-block:: text

   [INFO FLW-0932] ECO: 0 trunk wires below M6 away from their pins on 0 nets after the held route:
   [INFO FLW-0932] ECO: 0 trunk wires below M6 away from their pins on 0 nets after the released route:

The recorded whole ``signoff run`` (``-D variant=fix2 --record``, 12
threads, 11:14 to 11:31, ``runs/signoff.csv``): **SIGNOFF PASS, 28 checks
passed**; frozen, antenna, rebuilt, levels, faults and record had nothing
to judge.

.. code-block:: text

   setup/func/SS 0.010821 ns (at least 0), u_sema.g_port[1].id_q[0][2]$_DFFE_PP_/QN to u_sema.count_q[25][10]$_SDFFCE_PN0P_/D
   hold/func/SS 0.033368 ns (at least 0), u_sema.count_q[16][3]$_SDFFCE_PN0P_/QN to u_sema.count_q[18][1]$_SDFFCE_PN0P_/SI
   hold/func/TT 0.023269 ns (at least 0), u_sema.count_q[16][3]$_SDFFCE_PN0P_/QN to u_sema.count_q[18][1]$_SDFFCE_PN0P_/SI
   hold/func/FF 0.010561 ns (at least 0), u_rob.bank_addr_q[7][1]$_DFF_P_/QN to u_rob.g_bank[7].u_ram.u_macro/addr_in[1]
   port_skew/func/SS/clk 0.03861 ns (at most 0.0588), u_rob.lmem_wr_data[220]$_DFF_P_/CLK at 0.4407, mean 0.4793
   port_skew/func/TT/clk 0.029529 ns, port_skew/func/FF/clk 0.031188 ns
   slew/func/TT 42.339 ps (at most 60), g_channel[1].u_channel.row_base[0]$_DFF_P_/CLK
   drop/VDD 0.88371 % (at most 2), 6.19 mV; drop/VSS 1.159 % (at most 2), 8.11 mV
   total 85.92 mW on the run test=workload, mode func, corner TT

Own checks on the same layout (to 11:41): the four-state reset simulation,
the scan shift (16 chains, 113,696 cells, 18,020 scan flops, 1,260 cycles)
and the layout report pass (cells and macros 56.3% of the core, SLVT 8.1%,
9,155 of 113,685 cells; ``clk`` insertion 510.6 ps at WC and 331.1 ps at
BC on average, spread 101.2 and 72.3 ps). The rule report
(``runs/34_rules.txt``): **RULES PASS**, rule (a) 0 of 35,023 padded
cells, rule (b) 0 in 541,268 M6 and M7 shapes of 116,278 routed nets, rule
(c) 0 of 12,896 pieces of the 163 trunk nets. All 17 bad inputs of the own
checks are rejected. ``make signoff`` ended without an error.

Against run 33 (same stages to global routing, same ECO scripts but the
report lines): setup +10.8 against +10.9 ps, hold at FF +10.6 ps on the
same SRAM address input, port skew and IR drop within 0.1 ps and 0.01%.

Views and release run
---------------------

``make views`` on run 34's layout (variant ``fix2``, 11:45 to 11:51):
VIEWS CHECK PASS (``runs/34_views_check.txt``): Liberty insertion at
``clk`` 403.9 to 510.4 ps against sign-off's register latencies of 406.8
to 500.1 ps, 1,119 port arcs within 60 ps of sign-off at SS, the largest
difference 38.3 ps (``lmem_wr_addr[4]`` clock to output); ``make
views-faults`` rejects all 9 bad inputs on these views. The release run
on the same layout is in the README, section Release.

What stays open
---------------

- Nothing of rule (c) on this layout. Whether the second session's M5
  block converges on another global route is not known; the route stage
  fails no check if a piece stays, but the rule report then fails.
- The ECO's released pass can still reroute a trunk if two trunks'
  shapes break a rule between them; the counts after each pass now show
  it at the ECO.
- A clean clone of the release commit, in an empty build folder, ran the
  flow through global routing (12:23 to 13:38, 8 threads): the synthesized
  netlist equals the one run 34 started from but for the source paths in
  its attributes; ``2_floorplan.odb``, ``3_place.odb``, ``4_1_cts_tree.odb``
  and ``4_cts.odb`` have the same MD5 sums; ``5_1_grt.odb`` does not, and
  where it differs has not been examined.
