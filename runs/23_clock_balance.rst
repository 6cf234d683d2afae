Runs 23 to 27: clock balance in the ECO
=======================================

Runs 23 and 24 are ECO stages on run 18's routed database (commit 9d915ac,
the same database as run 19's ECO). Run 25 is the route stage of the head
commit's tree (the span-limited groups of commit c2a53c4, run 21) with the
ECO stage of commit 65ce920 and its whole ``signoff run``, recorded. Runs
26 and 27 are later ECO stages on run 25's routed database. The head
commit's ECO script is run 25's.

Diagnosis: where the early port registers come from
---------------------------------------------------

Run 19 left 214 of 966 port registers more than 58.8 ps ahead of the
registers' mean clock arrival at SS, all of them early. Sign-off's register
arrivals at SS (run 19), grouped by the tap above each register, showed
where:

- Within a tap, gated and ungated registers differ by 11.7 ps on average
  (the clock gate is the faster leaf driver), and a leaf net's registers
  by 0.8 ps. The leaf level is balanced.
- The taps' means spread over 159 ps (standard deviation 43 ps): those of
  columns 0 to 3 lie 49 to 78 ps ahead of the mean, those of columns 8 to
  11 up to 81 ps after it. Every port register over the limit sits on a tap
  of columns 0, 2 or 3; the port registers of the east columns reach
  +50 ps.
- The arrivals at the trunk buffers' inputs (an own session on run 19's
  extraction at SS) show the cause. The column buffers of columns 0 to 7
  take the clock at 418 to 438 ps, those of columns 8 to 12 at 492 to
  506 ps. East of the centre the trunk's nodes sit off the mid-height line,
  around the SRAMs (clktrunk_2_2 at y = 30 um, clktrunk_3_5 and
  clktrunk_3_6 at y = 82 um), so its nets run up to twice as long:

.. code-block:: text

   hop                          wire delay at SS
   clktrunk_2_0 -> clktrunk_3_0        3 ps   (west)
   clktrunk_2_1 -> clktrunk_3_3        1 ps   (west)
   clktrunk_2_2 -> clktrunk_3_4       30 ps   (east)
   clktrunk_2_2 -> clktrunk_3_5       19 ps   (east)
   clktrunk_0_0 -> clktrunk_1_0       42 ps   (west half)
   clktrunk_0_0 -> clktrunk_1_1       60 ps   (east half, 185 ps slew)

- The tree stage's own estimate shows the same order with half the spread
  (west and east column buffers 39 ps apart, against 69 ps routed), so a
  balance built on it at the tree stage would leave about half the skew.
  The balance therefore runs in the ECO, on sign-off's extraction.

Run 23: a delay stage on every early tap
----------------------------------------

The first attempt searched the logic from the ports for the port registers
and delayed the taps whose earliest port register was more than 40 ps
ahead. The search cannot see the functional mode's case analysis, and it
took 6,618 registers for port registers where sign-off counts 966. The
setup repair then stopped at its first move:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Buffer removal merges two nets' global routes, and the new nets of the
delay stages were in the incremental route (run 20 stopped at the same
place). The second attempt judged every tap by its earliest register and
ran setup repair without buffer removal. Three passes delayed 1,198 leaf
nets (36, 28 and 16 taps), which moved the mean from 613 to 638 ps and the
earliest register from -105 to -45 ps against it, in the ECO's view. Setup
repair ended at -24.2 ps on 158 endpoints, and each of the 1,198 nets
between a leaf driver and its delay buffer is a new net above the leaf
level that the trunk rule judges. The run was stopped before routing.

Run 24: SLVT twins for the late branches
----------------------------------------

flow/clock_balance.tcl, from commit a797d25: every clock cell whose
registers are all within 40 ps of the mean or later takes its SLVT twin,
which has the same footprint and pins, so no wire changes, and is about
16% faster at SS (BUFx12 at 20 ps input slew and 46 fF: 48.1 ps LVT, 40.4
ps SLVT; 14% at TT, 11% at FF). The late part of the tree, most of the
registers, then comes earlier, and with it the mean; a tap whose earliest
register is still more than 45 ps ahead gets a BUFx4 behind each of its
leaf drivers. The swap runs before the incremental global route starts:
its first attempt swapped with the route running, which marked the trunk
nets of the swapped buffers for a new route and took their wires away
(FLW-0991 at the trunk hold).

.. code-block:: text

   [INFO FLW-0997] Clock balance: mean arrival 613.1 ps; 1824 clock cells whose registers are all within 40 ps of it or later take their SLVT twin
   [INFO FLW-0994] Clock balance: 17932 registers, mean arrival 579.1 ps, registers from -71.3 to 177.2 ps against it; 3 taps delayed by one stage on 12 leaf nets
   [INFO FLW-0994] Clock balance: 17932 registers, mean arrival 579.5 ps, registers from -44.5 to 176.8 ps against it; 0 taps delayed by one stage on 0 leaf nets

(The message numbers were 997 and 994 in the run; the committed script
uses 986 and 985.) The ECO's repair design timed its new nets as if on M2,
the most resistive routing layer, since run 19's ECO had driven 14
clock-gate scan enables over 114 um from one BUFx24 that met the slew
limit on the platform's average wire and reached 344 ps routed. Setup
repair met +0.8 ps and hold repair +10.1 ps by the ECO's own count. The
ECO route converged to zero violations.

Its whole ``signoff run`` (not recorded; ``-D variant=eco_sl``) ended
SIGNOFF FAIL, 26 checks passed:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Run 19
     - Run 24
     - Limit
   * - Port skew, ``clk`` at SS / TT / FF
     - 95.7 / 77.9 / 67.9 ps
     - 44.0 / 42.9 / 44.4 ps
     - 58.8 ps
   * - Port registers over
     - 214 / 105 / 1
     - 0 / 0 / 0
     - 0
   * - Data slew, worst (FF)
     - 344.3 ps, 8 pins over
     - 319.0 ps, none over
     - 320 ps
   * - Setup (SS)
     - +6.6 ps
     - -6.5 ps, 3 endpoints
     - 0
   * - Hold (FF)
     - +1.0 ps
     - +4.6 ps
     - 0
   * - Clock slew at TT
     - 53.9 ps
     - 85.2 ps, 1 pin
     - 60 ps
   * - IR drop VDD / VSS
     - 0.94 / 1.22%
     - 0.94 / 1.43%
     - 2%
   * - Power (workload, TT)
     - 84.1 mW
     - 85.0 mW
     -

The setup miss is the path that the ECO met at +0.8 ps
(``u_apb.cfg_bank_lsb[2]`` to ``u_tracker.sb_wr_sig_id[2]``), so setup
repair now keeps 10 ps of margin (commit 65ce920). The clock slew pin
sits on a split buffer of a reorder-buffer sideband gate that drives three
flops spread over 48 by 58 um, a group of run 18's tree; the span-limited
groups of commit c2a53c4 do not make such groups.

Run 25: the head commit's tree, routed, with the balance
--------------------------------------------------------

The route stage of the span-limited tree (variant ``b``, run 21's global
route) converged with no cap, the trunk route with 163 nets:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32493.
   [INFO DRT-0199]   Number of violations = 2504.
   [INFO DRT-0199]   Number of violations = 1045.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

``make signoff FLOW_VARIANT=b`` extracted it, and the ECO of commit 65ce920
and the recorded ``signoff run`` followed by hand with the same commands
(the first ECO start, with no setup margin, was stopped):

.. code-block:: text

   [INFO FLW-0986] Clock balance: mean arrival 622.6 ps; 2132 clock cells whose registers are all within 40 ps of it or later take their SLVT twin
   [INFO FLW-0985] Clock balance: 17932 registers, mean arrival 587.0 ps, registers from -56.7 to 80.4 ps against it; 2 taps delayed by one stage on 7 leaf nets
   [INFO FLW-0985] Clock balance: 17932 registers, mean arrival 587.1 ps, registers from -40.5 to 80.3 ps against it; 0 taps delayed by one stage on 0 leaf nets

Setup repair ended at -25.0 ps by the ECO's own count (10 ps margin), hold
repair at +10.1 ps. Sign-off: SIGNOFF FAIL, 26 checks passed, ``clocks``
passed whole (port skew 39.8, 43.5 and 46.8 ps at SS, TT and FF, each at
``u_rob.lmem_wr_data[161]``, now a late register; clock slew at TT 42.9 ps),
and ``slack`` and ``electrical`` failed:

.. code-block:: text

   fail setup/func/SS: -0.017319 ns (at least 0), u_apb.cfg_bank_lsb[0]$_SDFFE_PP1P_/QN to u_tracker.sb_wr_dest[5]$_DFFE_PP_/D; 14 of 40133 endpoints miss, by 0.1015 ns in all
   fail hold/func/FF: -0.001419 ns (at least 0), u_tracker.rob_wr_data[254]$_DFF_P_/QN to u_rob.g_sideband[13].entry_q[8][13]$_DFFE_PP_/SI; 1 of 40133 endpoints miss, by 0.001419 ns in all
   fail slew/func/SS: 2 pins over; worst u_rob.g_write_pair[0].data_q[190]$_DFF_P_/D 0.3231 ns (at most 0.32), u_rob.g_write_pair[1].data_q[190]$_DFF_P_/D 0.3226 ns (at most 0.32)

The setup misses are paths from the west columns, launched on LVT
branches, into registers that the SLVT twins now clock earlier: the worst
is launched at 555.6 ps and captured at 526.5 ps (after the period), where
before the balance the east capture came later than the west launch. Each
of the five worst passes one to three hold buffers of about 27 ps, put
there by the hold repair of earlier stages. The slew pins are on a net
that the ECO did not change (``net20161``, a BUFx2 driving three write-pair
registers). IR drop 0.89% and 1.47%, power 85.9 mW.

Run 25, second ECO, and run 26: less swap, spare hold buffers
-------------------------------------------------------------

Both ran on run 25's routed database and extraction, each into a variant
of its own, and both stopped at the trunk hold before detailed routing:

.. code-block:: text

   [ERROR FLW-0991] Clock trunk clktrunk_4_12_clk is not routed     (run 25, second ECO)
   [ERROR FLW-0991] Clock trunk clktrunk_0_0_clk is not routed      (run 26)

The nets' pins had not changed (the repaired database still had their
wires), so the incremental global route, which ran for about 15 minutes
over 5,548 and 6,079 changed nets, had taken the wires. From commit 838b90d
the trunks are held before that route ends.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO's own count
     - Run 25
     - Run 25, second
     - Run 26
   * - SLVT twins (swap threshold)
     - 2,132 (40 ps)
     - 2,132 (40 ps)
     - 1,644 (20 ps)
   * - Mean arrival before and after
     - 622.6, 587.0 ps
     - 622.6, 587.0 ps
     - 622.6, 601.1 ps
   * - Taps delayed, leaf nets
     - 2, 7
     - 2, 7
     - 4, 39
   * - Earliest register against the mean
     - -40.5 ps
     - -40.5 ps
     - -44.6 ps
   * - Hold buffers bypassed
     - no step
     - 1 of 17 (40 ps room)
     - 3 of 17 (30 ps room)
   * - Setup after repair (10 ps margin)
     - -25.0 ps
     - -28.3 ps
     - -11.8 ps
   * - Hold after repair
     - +10.1 ps (10 ps margin)
     - +15.0 ps (15 ps margin)
     - +15.0 ps (15 ps margin)

The second ECO of run 25 also kept 10% slew margin in repair design and 15
ps of hold margin, which took 122 hold buffers against 9. Run 26 swapped
only the cells whose registers all lie within 20 ps of the mean or later,
and setup repair ended 13 ps better than run 25's.

Run 27: run 26's settings with the trunks held before the route ends
--------------------------------------------------------------------

Commit 838b90d holds the trunks before the incremental global route ends.
The ECO then ran through (its repair identical to run 26's: setup -11.8 ps
and hold +15.0 ps by its own count), but its detailed route began with
35,341 violations, against 6,615 in run 25's ECO, and converged to zero
over five iterations. Sign-off (not recorded; ``-D variant=eco4``) read
much worse wires than the ECO had assumed:

.. code-block:: text

   fail setup/func/SS: -0.0587 ns (at least 0), u_apb.cfg_bank_lsb[0]$_SDFFE_PP1P_/QN to u_tracker.sb_wr_sig_id[2]$_DFFE_PP_/D; 18 of 40133 endpoints miss, by 0.2897 ns in all
   fail slew/func/SS: 4 pins over; worst _099588_/B 0.3572 ns (at most 0.32), place18673/A 0.3546 ns (at most 0.32)

Hold passed at every corner. The rule report found 818 pieces off M6 and
M7 on 202 trunk nets (39 of them the new nets of the tap delays). The ECO
script went back to run 25's (commit 65ce920), which is the head commit's.

Clean checkout
--------------

``make signoff`` ran from a clean clone of commit 5206114 with an empty
HOME, beside runs 26 and 27. Its placement database (3_place.odb) has the
same checksum as variant ``b``'s, and its detailed route (5_2_route.odb)
too, so the flow from synthesis to the routed layout repeats run 25's
exactly at the pinned thread counts. It was stopped at the ECO stage,
which by then ran run 27's script (pulled into the clone, a change to the
ECO script and the records alone), so it has no sign-off of its own.

What stays open
---------------

- Setup at SS (run 25: -17.3 ps on 14 endpoints) and hold at FF (-1.4 ps
  on one), both brought by the clock balance in the ECO; data slew on two
  pins of a net that the ECO did not touch (323.1 ps). Each is a row in
  signoff/pending.
- The balance belongs in the tree stage, where the flow's own repairs
  would see the balanced clocks. The tree stage's estimate shows half of
  the routed east-west offset, so a balance there would be built from the
  estimate and finished in the ECO. Not run.
- Rule (c): 818 pieces on 170 trunk nets (run 25).
