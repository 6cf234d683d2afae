Run 31: the trunks' own route session through the whole flow
============================================================

Run 31 is ``make signoff`` at commit 2078aa1 in run 30's build folder. The
stages up to global routing did not run again: their inputs' content, and
so their hashes, are those of run 30 (synthesis to global route of run 30,
started from an empty build folder at commit 0477fbd). Everything from the
route stage on ran: the trunks' own session, the route stage, the final
stage, the extraction and ECO, two rounds of the ECO fix stage with an
extraction before each, the recorded whole ``signoff run``, the own checks
and their bad inputs. Beside it, probes of the trunk session ran on copies
of the global route (4 threads), and the route stage of a later trunk
session on a copy of the flow up to global routing (6 threads).

A first start and its stop
--------------------------

A first start (22:22, commit c3d4b87) took the route stage's result from a
second build folder in which the route stage of commit 5e18d3e had run with
the same input hash (the route stage's inputs did not change from 5e18d3e
to c3d4b87). Its first ECO stopped at 23:03: the detailed route ended its
second iteration with DRT-1231 (no access point) on
``u_rob.g_write_pair[3].data_q[92]/SI``, a net that the ECO had not
touched, and on the second attempt, which runs pin access again, pin access
crashed (signal 11 in ``updateDbAccessPoints``). The trunks were held as
special nets at that point, and pin access crashes with special nets, as in
the probes of run 30. Commit 2078aa1 releases the held trunks for that pin
access and holds them again after it (``eco_detailed_route``,
``flow/eco_common.tcl``). The same commit changed the trunk session
(below), so run 31 started again at 23:06 from the route stage.

The trunk session of commit 2078aa1
-----------------------------------

Run 30's trunk session left 322 pieces off M6 and M7 on run 30's global
route. Its openings in the M3 to M5 obstructions were 0.6 um around each
trunk pin, cut from strips one row high (up to 0.87 um), and the trunks'
guides came from the flow's global route, which had put parts of them on
M2 to M5. Commit 2078aa1:

- cuts the openings exactly (the die is swept between the openings' edges):
  0.3 um around each trunk pin on M3 and M4, 0.15 um on M5; the SRAMs' pins
  keep an opening on M4 only, their own layer, for pin access;
- routes the trunks again in a global route of their own on M6 and M7,
  after pin access and once the other nets are special, so that their
  guides lie below M6 only at their pins.

Probes of the trunk session on copies of run 30's ``5_1_grt.odb`` (4
threads; pieces as the rule report counts them):

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Trunk session
     - Pieces off M6 and M7
     - Route
   * - exact openings of 0.3 um, the flow's global route as the guides
     - not counted
     - stopped at 10 violations after 26 minutes
   * - exact openings of 0.3 um, the trunks' own global route on M6 and M7
     - 63 (M2 41, M5 19, M4 3)
     - 0 violations
   * - as above, with the router's lowest layer M3 (set before pin access)
     - none
     - stopped: DRT-0255 (no path) on clock tap nets
   * - as above, with openings of 0.15 um on M5 (commit 2078aa1)
     - 57 (M2 51, M5 5, M4 1)
     - 0 violations
   * - as above, with M2 blocked in the gaps 0.7 to 3 um wide between
       pins of one trunk net in one row
     - 40
     - 0 violations
   * - as above, with M2 blocked over the box of each pair of pins of one
       trunk net 0.6 to 3 um apart, but the 0.3 um openings
     - 9 (M5 5, M2 2, M4 1, M3 1)
     - 0 violations
   * - as the last, with openings of 0.05 um on M5 and the M2 blocks for
       pins up to 6 um apart (after run 31, 14 threads)
     - not counted
     - 6,464 violations after the third iteration; stopped, the openings
       on M5 too small for the trunks' climb to M6
   * - the flow after run 31 with openings of 0.10 um on M5 (14 threads)
     - not counted
     - 129 violations at the 36th iteration; stopped
   * - a second session that routes again only the nets with pieces off M6
       and M7, the other trunks held
     - not counted
     - did not converge (8,300 violations, then 38,490 with the held
       trunks' shapes kept clear of the obstructions); stopped

Of the 57 pieces of commit 2078aa1, 51 are M2 wires between two pins of
one clock tap net (a tap buffer's output and the clock gates and leaf
buffers that it drives) just over 1 um apart, which the router joined on M2
because M2 is open: obstructions on M2 over the whole die stopped pin
access with a crash in run 30's probes, but obstructions on M2 only between
neighbouring pins of one trunk net did not.

Run 31's trunk session: 163 trunk nets, 61,126 obstructions, 0 violations
at its end. Its route stage (14 threads): 21.5 minutes, 0 violations. The
rule report on its ``5_route.odb``: rule (c) 57 pieces of 12,702 on 163
trunk nets (run 30's route stage: 817), rules (a) and (b) 0.

ECO and fix rounds
------------------

The ECO started on sign-off's extraction of the routed layout at setup
-55.1 ps and hold +4.3 ps (run 30: -17.3 and -1.4 ps after its ECO), routed
3,839 nets again (0 new clock nets above the leaf level) to zero
violations. The first fix round started at -36.3 ps and +11.7 ps on
sign-off's extraction of the ECO's layout, bypassed all 18 hold buffers on
paths under the setup margin, gave 95 cells their SLVT twins in two rounds,
made no delay cell, and ended at +12.9 ps and +15.1 ps by its own count;
3,618 nets were routed again. The second round started at +12.6 ps and
+11.9 ps on sign-off's extraction of the first round's layout, changed
nothing and routed 3,554 nets again.

Sign-off and own checks
-----------------------

The recorded whole ``signoff run`` (``-D variant=fix2 --record``, about 01:25
to 01:49, 12 threads, ``runs/signoff.csv``): **SIGNOFF PASS, 28 checks
passed**; frozen, antenna, rebuilt, levels, faults and record had nothing
to judge.

.. code-block:: text

   setup/func/SS 0.012612 ns (at least 0), u_sema.g_port[3].id_q[0][1]$_DFFE_PP_/QN to u_sema.count_q[3][12]$_SDFFCE_PN0P_/D
   hold/func/SS 0.033303 ns (at least 0), u_sema.count_q[16][3]$_SDFFCE_PN0P_/QN to u_sema.count_q[18][1]$_SDFFCE_PN0P_/SI
   hold/func/TT 0.0231 ns (at least 0), g_addrgen[3].u_addrgen.release_dest[7]$_DFFE_PP_/QN to g_addrgen[3].u_addrgen.release_dest[8]$_DFFE_PP_/SI
   hold/func/FF 0.011887 ns (at least 0), u_rob.bank_addr_q[7][1]$_DFF_P_/QN to u_rob.g_bank[7].u_ram.u_macro/addr_in[1]
   port_skew/func/SS/clk 0.038914 ns (at most 0.0588)
   port_skew/func/TT/clk 0.029617 ns, port_skew/func/FF/clk 0.031188 ns
   slew/func/TT 42.096 ps (at most 60)
   drop/VDD 0.88371 % (at most 2), drop/VSS 1.1584 % (at most 2)
   total 85.93 mW on the run test=workload, mode func, corner TT

The own checks on the same layout: the four-state reset simulation, the
scan shift (16 chains, 113,695 cells, 18,020 scan flops, 1,260 cycles) and
the layout report pass (cells and macros 56.3% of the core, SLVT 8.0%,
9,138 of 113,684 cells; ``clk`` insertion 511.4 ps at WC and 331.7 ps at
BC on average, spread 104.4 and 72.6 ps; run 30: 586.6 and 392.5, spread
120.8 and 108.8); the rule report fails rule (c) with 57 pieces of 12,702
on 163 trunk nets (``runs/31_rules.txt``), the route stage's 57, rules (a)
and (b) 0; all 17 bad inputs of the own checks are rejected. ``make
signoff`` exits with an error because of the rule report.

Stage times from the database dates and the log (14 threads for the trunk
session, routing and the ECO stages): 23:06 to 23:34 the trunk session and
the route stage, then the final stage, the extraction and the ECO to 00:11,
the first fix round with its extraction to 00:48, the second to 01:24, the
whole ``signoff run`` to 01:49 and the own checks with their bad inputs to
02:00; about 2 hours 55 minutes from the route stage on, with probes of 4 to 6 threads beside it.

Views and release run
---------------------

``make views`` on run 31's layout (variant ``fix2``, with that run's
extraction): VIEWS CHECK PASS (``runs/31_views_check.txt``): Liberty
insertion at ``clk`` 404.2 to 513.8 ps against sign-off's register
latencies of 407.2 to 503.2 ps, 1,119 port arcs within 60 ps of sign-off
at SS, the largest difference 40.2 ps (``lmem_wr_addr[4]`` clock to
output); ``make views-faults`` rejects all 9 bad inputs on these views.
The release run on the same layout, ``signoff run
signoff/rosefinch_pfs.toml -D variant=fix2 --release`` (02:27 to 02:51,
``--out build/signoff_release``): SIGNOFF PASS, 29 checks passed, among
them ``record``. Release 1.0 is still not marked, since the rule report
fails rule (c).

The M2 blocks between neighbouring pins (branch of the flow)
------------------------------------------------------------

The last probe's form went into the trunk session after run 31's commit
(``block_m2_between_pins``, ``flow/trunk_hold.tcl``). On a copy of run
31's flow up to global routing (the same as run 30's), its trunk session
ended at 0 violations with the same 9 pieces, and its route stage (6
threads beside run 31, 39.5 minutes) at 0 violations; the rule report on
that ``5_route.odb``: rule (c) 9 pieces of 12,850, rules (a) and (b) 0. It
has not run through a whole ``make signoff``. The nine:

- five M5 jogs of 0.15 to 0.28 um between two M6 tracks, inside the
  openings of other trunks' pins, on ``clktrunk_root_clk``,
  ``clktrunk_repeater_1_clk``, ``clktrunk_1_0_clk``, ``clktrunk_4_8_clk``
  and ``clktrunk_4_9_clk``;
- M2 wires of 5.6 um (``clktap_10_1_0_clk``, pins more than 3 um apart) and
  1.9 um (``clktap_8_2_0_clk``), 1.7 um on M4 (``clktap_9_2_3_clk``) and
  1.7 um on M3 (``clktap_6_3_1_clk``), between pins of one tap net.

What stays open
---------------

- Rule (c): 57 pieces of 12,702 on 163 trunk nets on the signed-off layout of run 31. The flow's
  trunk session after the figures' commit leaves 9 at the route stage; a
  whole ``make signoff`` with it, and the five M5 jogs and four pin-to-pin
  pieces that remain, are the next steps.
