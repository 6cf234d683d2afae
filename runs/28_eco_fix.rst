Runs 28 and 29: the ECO fix stage on sign-off's extraction
==========================================================

Run 28 developed the ECO fix stage (``flow/eco_fix.tcl``, variant ``fix``)
on run 25's ECO layout and its sign-off extraction, in seven attempts.
Run 29 is ``make signoff`` from an empty build folder, started at commit
50af07d; its ECO stages ran the scripts of commit 92f3977 (the same
steps, with message numbers of their own), with the fix stage in two
rounds.

Diagnosis: the ECO's count against sign-off's
---------------------------------------------

Run 25's ECO met setup at -25.0 ps and hold at +10.1 ps by its own count,
and its sign-off read -17.3 ps (setup, SS, 14 endpoints) and -1.4 ps (hold,
FF, one endpoint). The ECO times the nets that it makes on placement
estimates. An ECO session opened on run 25's ECO layout with sign-off's
own extraction of that layout (read for every net after the estimate)
read exactly sign-off's figures, -17.3 and -1.4 ps, on the same endpoints.
A repair in that session therefore sees what sign-off sees on every net
that it does not change.

Of the 14 setup misses, 9 end at the tracker's sideband write registers
(``u_tracker.sb_wr_*``) on paths through one to three hold buffers of
earlier stages, whose outputs kept 25 to 38 ps of hold slack at FF; 5 end
at ``u_sema.count_q[*][12]`` on paths that were SLVT from end to end except
for the launching and capturing registers.

Run 28: seven attempts on run 25's ECO layout
---------------------------------------------

The logs of run 28 were on the build machine, which was replaced before
they were committed; the figures below are those read at the time.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Attempt
     - Change
     - Result
   * - 1 to 3
     - resizer setup repair (``repair_timing -setup``) on the extraction
     - worse: the worst path went from -3.8 to -13.9 ps, since every net
       that the resizer touches is timed on a placement estimate again
   * - 4
     - SLVT twins on the paths under 10 ps, then hold repair
     - stopped with EST-0104 (inconsistent parasitics state): the nets are
       estimated and the extraction read again after the swaps since
   * - 5
     - as 4, with that read
     - detailed route stopped with DRT-1231 on
       ``u_rob.g_write_pair[3].data_q[92]/SI``, a pin of a net that the edits
       had not touched, and 4 trunks had lost their wire in the incremental
       global route; the route is retried since (FLW-0951) and a trunk that
       lost its wire is routed with the signals and named (FLW-0954)
   * - 6
     - as 5
     - stopped: its script was changed while it ran
   * - 7
     - as 5, with the retry
     - ran through in 22 minutes: 17 of 18 hold buffers on paths under the
       setup margin bypassed, 39 cells swapped to their SLVT twins, setup
       +4.7 ps and hold +15.0 ps by the stage's own count, 111,300 cells
       locked in legalisation, 3,796 nets routed again (most of them SRAM
       nets), zero violations, no trunk lost

Attempt 7's whole ``signoff run`` (not recorded; ``-D variant=fix``):
``electrical`` passed (the slew row of run 25 closed by
``repair_design -slew_margin 10``), and ``slack`` stayed open on three
rows:

- setup/func/SS -17.7 ps on one endpoint, ``u_apb.cfg_bank_lsb[0]`` to
  ``u_tracker.sb_wr_sig_id[1]``: after the bypass the path was above the
  swap margin, and hold repair then put a delay buffer of 69 ps (at SS) at
  its register's input where the estimate showed setup room; the
  legaliser moved the new cells by up to 23.8 um.
- hold/func/FF and hold/shift/FF -1.2 ps at
  ``u_rob.g_sideband[13].entry_q[8][13]/SI``, from
  ``u_tracker.rob_wr_data[254]``, on a 79 um net that the stage had not
  buffered although its hold repair had counted the endpoint as met. The
  cause was not found before the machine was replaced.

An ECO session on attempt 7's layout with its own sign-off extraction
read sign-off's figures exactly again.

Changes for run 29 (commit 50af07d)
-----------------------------------

- Hold repair keeps 20 ps of setup slack (``-setup_margin 20``), so that it
  does not spend the room of a path that the legaliser's moves may take.
- After legalisation the nets that the stage made are estimated at their
  cells' legal places, and the paths under the setup margin take SLVT
  twins again.
- ``make signoff`` runs the stage twice: the second round (variant ``fix2``)
  repairs on sign-off's extraction of the first round's layout, so the
  cells and nets that the first round made are timed on their routed
  wires.

Run 29: make signoff from a clean build folder
----------------------------------------------

The flow from synthesis to the routed layout took 1 hour 45 minutes
(09:17 to 11:02) and repeated run 25's route (the same violation counts in
every iteration, 32,493 to 0); the ECO repeated run 25's ECO (setup -36.2
and hold -1.4 ps at its start, 4,322 nets routed again, 6,615 violations
to 0). The whole ``make signoff`` ended at 12:58, about 3 hours 40 minutes
after it started.

First round (variant ``fix``), from its log:

.. code-block:: text

   worst slack max -17.3
   worst slack min -1.4
   [INFO FLW-0957] ECO fix: 17 of 18 hold buffers on paths under the setup margin bypassed
   [INFO FLW-0953] ECO fix: setup round 1, 39 cells on paths under 10 ps took their SLVT twins
   worst slack max 10.7
   [INFO RSZ-0032] Inserted 103 hold buffers.
   worst slack min 15.0
   [INFO FLW-0952] ECO: 111300 unchanged cells locked while the new and resized cells are legalised
   worst slack max 10.7
   worst slack min -1.4
   [INFO FLW-0980] ECO: 3797 nets to route again

Second round (variant ``fix2``), on sign-off's extraction of the first:

.. code-block:: text

   worst slack max 10.6
   worst slack min -1.2
           0 |       0 |       0 |            0 |    +0.0% |  -1.200 |  -1.200 | u_rob.g_sideband[13].entry_q[8][13]$_DFFE_PP_/SI
       final |       0 |       2 |            0 |    +0.0% |  15.013 |   0.000 | u_tracker.beat_data_q[247]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 2 hold buffers.
   worst slack min 15.0
   worst slack max 10.6
   worst slack min -1.2
   [INFO FLW-0980] ECO: 3558 nets to route again
   [INFO DRT-0199]   Number of violations = 3051.
   [INFO DRT-0199]   Number of violations = 0.

Its recorded whole ``signoff run`` (``-D variant=fix2 --record``,
``runs/signoff.csv``): SIGNOFF FAIL, 26 checks passed. ``electrical`` and
``slack`` failed only on rows of signoff/pending that nothing fails under
any more (setup at SS and data slew, now removed), and on hold:

.. code-block:: text

   fail hold/func/FF: -0.001249 ns (at least 0), u_tracker.rob_wr_data[254]$_DFF_P_/QN to u_rob.g_sideband[13].entry_q[8][13]$_DFFE_PP_/SI; 1 of 40133 endpoints miss, by 0.001249 ns in all
   fail hold/shift/FF: (the same endpoint, -0.001249 ns)

Setup at SS is met, +10.4 ps (run 25: -17.3 ps on 14 endpoints), and no
pin is over the slew or capacitance limits (run 25: 2 pins). Power 85.9
mW. With the two stale rows removed, the same figures give SIGNOFF OPEN on
the hold row alone. The own checks: reset four-state simulation, scan
shift (16 chains, 113,842 cells) and the layout report pass (SLVT 7.7%,
8,740 of 113,831 cells; ``clk`` insertion 586.8 ps at WC and 392.6 ps at BC
on average, spread 121.1 and 108.8 ps); the rule report fails rule (c)
with 818 pieces of 11,448 on 170 trunk nets, and every bad input of the
own checks is rejected.

Why the hold miss stays: net ``_011279_`` (the launching register's
output, an inverter and the scan input) is the same in the ECO's, the
first round's and the second round's netlists. Hold repair counted the
endpoint met after putting its two buffers on other nets (``_012103_`` and
``_012257_``), and the count after legalisation, with the nets estimated
and the extraction read again, went back to -1.2 ps. The stage does not
act on that count yet. A delay cell at the pin of each endpoint still
under the margin at that point (``mend_hold``), with the trunk cells held
again for the second legalisation, is the next step; it was written but
not run, and is not in the flow.

What stays open
---------------

- Hold at FF: -1.2 ps at one sideband scan input, both modes (run 29).
- Rule (c): 818 pieces on 170 trunk nets (run 29). At the route stage's
  end there are already 817 on 163 nets: they are the trunk route's own
  track changes on M5, inside the obstructions that it sets (signoff/pending).
