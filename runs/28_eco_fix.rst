Runs 28 and 29: the ECO fix stage on sign-off's extraction
==========================================================

Run 28 developed the ECO fix stage (``flow/eco_fix.tcl``, variant ``fix``)
on run 25's ECO layout and its sign-off extraction, in seven attempts.
Run 29 is ``make signoff`` from a clean build folder at commit 50af07d,
with the stage in two rounds.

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

(figures follow the run)
