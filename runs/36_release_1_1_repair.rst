Run 36: release 1.1's ECO placed again, repaired and judged
===========================================================

Run 36 runs release 1.1's stages by hand, one after the other, on a copy of
run 35's rebuilt release layout (``fix2/6_final.odb``, MD5
2620e2951ad9b4f2b049ebb219c3bd21, the released checksum), in a build folder
that also holds the patched copy's synthesis. The stages are those that
``make signoff`` runs for release 1.1 (``flow-eco1-only``, the extraction,
``flow-eco1-fix-only``, the whole ``signoff run`` and the own checks), at
the commits named below. The machine has 15 cores and 47 GB; the ECO and
the repair route on 14 threads, and the sign-off runs use 12.

ECO
---

``make flow-eco1-only`` at commit 84f8070 (01:24 to 01:54): the ECO of
run 35 with each cell that drives a release 1.0 D pin placed at that
register before legalisation (FLW-1113, 24 cells).

- 200 cells added, 36 of them flops, 24 release 1.0 D pins rewired; every
  release 1.0 cell locked while they were legalised (111,276 cells).
- On placement estimates for the new nets and sign-off's extraction of
  ``fix2`` for the rest: setup +10.8 ps (release 1.0's own worst path),
  +34.0 ps through the new cells (into ``rdata_q[8]``, which missed by
  55.5 ps in run 35), hold -14.3 ps.
- 345 nets routed again. With the trunks held, the router went from 1,005
  violations after its first iteration to 154, 59 and then 0 (9 minutes
  27 seconds); the pass with them released took 3 minutes 29 seconds and
  found 0. FLW-0932 counted 0 trunk wires below M6 after both. Peak memory
  21.7 GB.

Sign-off's extraction and slack on that layout (``signoff run ... --only
parasitics,slack -D variant=eco1``, 4 threads) are the timing after the
ECO's route and before repair:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 436 s
   fail hold/func/SS: -0.013301 ns (at least 0), u_apb.g_head[20].head_q[22]$_SDFFE_PP0P_/QN to u_apb.error_beat_tag_q[5]$_SDFFE_PP0P_/SI; 6 of 40205 endpoints miss, by 0.05085 ns in all
   fail hold/func/TT: -0.013842 ns (at least 0), u_apb.g_head[20].head_q[22]$_SDFFE_PP0P_/QN to u_apb.error_beat_tag_q[5]$_SDFFE_PP0P_/SI; 6 of 40205 endpoints miss, by 0.06219 ns in all
   fail hold/func/FF: -0.015336 ns (at least 0), u_apb.g_head[20].head_q[22]$_SDFFE_PP0P_/QN to u_apb.error_beat_tag_q[5]$_SDFFE_PP0P_/SI; 7 of 40205 endpoints miss, by 0.07959 ns in all
   figures: period_ns=1.176 setup_slack_ns=0.010854 hold_slack_ns=-0.015336

Setup at SS after the ECO's route and before repair is therefore +10.854
ps, on release 1.0's own worst path (``u_sema.g_port[1].id_q[0][2]`` into
``u_sema.count_q[25][10]``, +10.821 ps on the release layout in run 35),
and no path through the new cells is worse. The paths of sign-off's setup
report at SS name no ``cfg_bank_lsb`` net, on the release layout or on
this one; their own slack was not read. The hold misses are the scan inputs of new flops, fed directly by
the release 1.0 flop ahead of them in the chain, in the functional and
shift modes alike.

Repair
------

The repair stage (flow/eco_error_tag_fix.tcl) had never run before. Its
first run stopped in hold repair with EST-0104 (inconsistent parasitics
state) after a setup repair that found nothing; the stage now estimates and
reads the parasitics again ahead of each repair, as release 1.0's repair
rounds do. Its second run repaired hold with 10 delay cells, and its route
stopped in the first iteration with DRT-1231 on
``u_tracker.skid_flit_q[1]/SE``, a pin of a net that the stage had not
touched, 2.7 um from a flop that the ECO had added
(``u_tracker.err_beat_tag[4]``) and 40 um and more from every repair
cell. The retry for that case
(eco_common.tcl) released the held trunks only when it was told which were
held, so pin access ran with them held and crashed (signal 11), as run 31's
had; the stage now names them. Why that pin loses its access point after
the ECO is not known; the retry routes its net again each time.

The third run (commit 22659f2, 02:17 to 02:43): 10 hold delay cells
(``HB4xp67``) at the scan inputs of new flops, from -15.3 ps to +10.4 ps
by the flow's count on sign-off's extraction; setup repair found no path
under its margin; 20 nets routed again, the DRT-1231 retry once, 0
violations, 0 trunk wires below M6.

The whole ``signoff run`` of the ECO configuration on that layout (variant
``eco1_fix``, with ``--record``, 02:44 to 03:10) ended SIGNOFF FAIL, 26
passed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 538 s
        fail slew/func/SS: 23 pins over; worst eco_tag_83/A2 0.3792 ns (at most 0.32), eco_tag_64/A2 0.3791 ns (at most 0.32)
   FAIL  slack        45 of 46 items passed, 548 s
        fail pending/*: nothing fails under the pending row rosefinch_pfs_eco1:slack: remove the row
   PASS  goals        8 of 8 items passed, 0 s
   figures: ... setup_slack_ns=0.010854 hold_slack_ns=0.010358 ...

Setup and hold passed at every corner (setup +10.854 ps at SS; hold
+10.358 ps at FF, +19.967 ps at TT, +30.226 ps at SS), and the pending row
for the ECO's slack was removed. Goals: cells moved 0, removed 0, added 210
(at most 1,074), nets rerouted 452 (at most 600). The slew misses are the
23 AND-OR gates that FLW-1113 placed at their ``rdata_q`` registers: one
new gate drives the read term of ``ERROR_TAG`` to all of them across the
register block. The repair stage had no slew repair; it now runs
``repair_design`` with the release 1.0 repair rounds' margins, resizing
only within a footprint.

The own checks on that layout passed: four-state reset simulation, scan
shift through all 16 chains (18,056 scan flops; chains 0 to 14 of 1,195 to
1,213 flops), layout report (SLVT 8.0%, 9,155 of 113,895 cells; ``clk``
insertion 510.8 ps (WC) and 331.2 ps (BC) on average, spread 101.3 and
71.9 ps over 17,968 registers) and rule report ((a) 0 of 35,093 padded
cells, (b) 0 in 541,258 M6 and M7 shapes, (c) 0 of 12,896 trunk pieces).

Repair with slew repair, and sign-off
-------------------------------------

The fourth run of the repair stage (commit 26bc32b, 03:10 to 03:42, beside
``make views`` of release 1.0) on the same ECO layout:

- ``repair_design`` found 1 net over its slew margin, the read term, and
  inserted 3 buffers on it; it resized nothing.
- Setup repair found no path under its 10 ps margin. Hold repair inserted
  the same 10 delay cells (-15.3 ps to +10.4 ps by the flow's count);
  ``mend_hold`` found no endpoint left under the margin.
- 24 nets routed again. DRT-1231 on ``u_tracker.skid_flit_q[1]/SE`` again
  in the first iteration, then one retry: 51 violations after its first
  iteration, 0 after its second; the pass with the trunks released found 0
  (3 minutes 50 seconds); 0 trunk wires below M6 after both. Peak memory
  23.0 GB.

The ECO configuration's whole ``signoff run`` on that layout (``cd
build/eco1/tree && signoff run signoff/rosefinch_pfs_eco1.toml -j 12 -D
variant=eco1_fix --record``, 03:42 to 04:10):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 501 s
   PASS  electrical   13 of 13 items passed, 502 s
   PASS  parasitics   3 of 3 items passed, 508 s
   PASS  slack        45 of 45 items passed, 514 s
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS rosefinch_pfs_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Figure
     - Release 1.0 (run 35, ``fix2``)
     - ECO before repair (``eco1``)
     - ECO after repair (``eco1_fix``)
   * - setup, SS
     - +10.821 ps
     - +10.854 ps
     - +10.821 ps, the same ``u_sema`` path
   * - hold, FF / TT / SS
     - +10.561 / +23.269 / +33.368 ps
     - -15.336 / -13.842 / -13.301 ps (7, 6, 6 endpoints)
     - +10.358 / +19.967 / +30.225 ps
   * - slew, SS
     - none over
     - not read
     - none over; worst 0.285 ns of 0.32
   * - cells added, moved, removed
     -
     - 200, 0, 0 (own count)
     - 213, 0, 0 (goals: at most 1,074, 0, 0)
   * - nets rerouted
     -
     - 345 by the ECO (own count)
     - 455 (goal: at most 600)
   * - clock slew at TT; port skew at SS, TT, FF
     - 42.3 ps; 38.6, 29.5, 31.2 ps
     -
     - 43.6 ps; 38.8, 29.4, 30.9 ps
   * - IR drop VDD, VSS
     - 0.88%, 1.16%
     -
     - 0.88%, 1.16%
   * - power on the workload, TT
     - 85.9 mW
     -
     - 86.0 mW

The 213 added cells are the ECO's 200, the 3 slew buffers and the 10 hold
delay cells. The router rerouted 455 nets in all: the 345 whose pins the
ECO changed, the 24 whose pins the repair changed (some among the 345), the
net of the DRT-1231 pin, and neighbours that it rerouted around the new
cells, within the plan's bound of 600.

The own checks on that layout (``make -C build/eco1/tree own-checks
FLOW_VARIANT=eco1_fix``, beside the whole run) pass: four-state reset
simulation; scan shift through all 16 chains on the final netlist (18,056
scan flops, chains 0 to 14 of 1,195 to 1,213 flops, 1,277 cycles); layout
report (cells and macros 56.4% of the core, SLVT 8.0%, 9,155 of 113,898
cells; ``clk`` insertion 510.8 ps (WC) and 331.2 ps (BC) on average, spread
101.3 and 71.8 ps over 17,968 registers); rule report ((a) 0 of 35,093
padded cells, (b) 0 in 541,262 M6 and M7 shapes, (c) 0 of 12,896 trunk
pieces).

``make eco1-record`` then took the configuration's 17 recorded figures
from the patched copy's ``runs/signoff.csv`` into the checkout's, beside
release 1.0's unchanged rows.

Release run, views and CI
-------------------------

``signoff run signoff/rosefinch_pfs_eco1.toml -j 12 -D variant=eco1_fix
--release --out build/signoff/eco1_release`` from the patched copy on the
same layout (04:10 to 04:37, with ``make views VIEWS_RELEASE=1.1`` and a
CI run beside it):

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 534 s
   PASS  slack        45 of 45 items passed, 575 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rosefinch_pfs_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``make views`` (release 1.0, on run 35's ``fix2`` with run 35's sign-off
timing) passed as on run 34. ``make views VIEWS_RELEASE=1.1`` on
``eco1_fix`` passed (excerpt ``runs/36_views_check.txt``): Liberty at SS
and FF with 894 pins, insertion at ``clk`` 403.9 to 510.4 ps against
sign-off's 406.8 to 500.2 ps over 17,968 registers, 1,123 port arcs within
60 ps of sign-off at SS (largest difference 40.4 ps), and its LEF equals
release 1.0's in size, 896 pins and 2,425 obstruction lines (LEF COMPARE
PASS).

``.ci/run`` from a clean clone of commit 26bc32b with an empty HOME passed
in 14.1 minutes (``ci-function`` 596 s, with the release run beside it).

Not run, or open
----------------

- ``make signoff`` of release 1.0 and the ECO together from an empty build
  folder. Run 36 ran release 1.1's stages by hand on a copy of run 35's
  ``fix2`` database, and release 1.0's whole run and own checks on that
  layout come from run 35. At run 36's stage times, ``make signoff``
  needs about 6 hours 30 minutes (section Side by side).
- Why ``u_tracker.skid_flit_q[1]/SE`` has no access point in the repair's
  route, though the ECO's route passed it: the retry routes its net again
  each time, at about 4 minutes' cost.
- The slack of the ``cfg_bank_lsb`` paths after the ECO was not read; the
  worst setup path before and after repair is release 1.0's own.
- The ECO configuration compares no lock from the patched copy (N/A: no
  lock folder beside it); it includes the same locked limits file, which
  release 1.0's run compares.

Side by side
------------

``make signoff`` first ran release 1.0's whole run and own checks beside
release 1.1's stages, to save about 40 minutes. Run 36 tried that part on
the same layouts (``make signoff-releases`` of that form, 04:37 on, with
release 1.0's whole run started again by hand at 04:47, since its first
start found files in its output folder that it had not written):

- With the ECO's route and release 1.0's whole run side by side, the
  machine's used memory reached 42.2 GB of 47 GB, and a watchdog stopped
  the whole run at 05:03, with 2.35 GB available. Processes of the stopped
  run went on and took the machine to 46.9 GB at 05:10; they ended by
  05:14. ``make signoff`` therefore runs release 1.0's whole run first,
  alone, and only release 1.0's own checks beside release 1.1's stages;
  the ECO reads the whole run's extraction, as in run 35.
- Sign-off's extraction of the three corners alone took 20 to 33 GB.
- Release 1.1's stages by make (``signoff-1.1`` as it then stood, with an
  extraction of ``fix2`` of its own, 04:37 to 06:31) repeated themselves:
  ``eco1/6_final.odb`` has the MD5 dcb77ecad4a9a5365ebfe4cd0dd2976d and
  ``eco1_fix/6_final.odb`` 87c046200435d1c5f8e967703e6487ff in both runs,
  sign-off's slack before repair is the same (+10.854 ps, -15.336 ps),
  the repair took the DRT-1231 retry again, the whole run ended SIGNOFF
  PASS, 28 passed, and ``make eco1-record`` left ``runs/signoff.csv``
  unchanged. The own checks on the ECO's layout passed again. The branch
  of release 1.0 failed, as expected of a test: its whole run refused its
  output folder (files copied there by hand for ``make views``), and the
  digest's bad inputs failed as below.
- The bad inputs of the layout digest failed on the released layout: the
  re-encoded case could not disconnect pins of dont_touch nets (ODB-0372),
  since the repair rounds leave the clock nets dont_touch; on the placed
  database, where the test was first run, there are none. The case now
  lifts the flags for the disconnection and sets them again, and ``make
  digest-faults`` passes on ``fix2`` (routed case re-encoded and accepted,
  lost wire rejected, the release check stopping on a moved cell).
