Run 35: clean rebuild of release 1.0, and the first ECO of release 1.1
=======================================================================

Run 35 is ``make signoff`` of commit bb02d7f (release 1.0's flow, scripts
and RTL, with documents only after it) from a fresh clone with an empty
build folder and an empty HOME, on a new machine (15 cores, 47 GB). It
started at 19:27. The ECO of release 1.1 was developed beside it on copies
of its databases.

Rebuild of release 1.0
----------------------

Every database of the rebuild has the checksum of the same database from
another machine's clean rebuild of the release commit, except the global
route's:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Database
     - Other machine
     - Run 35
   * - base/1_synth.odb
     - c6357455e569848f87ff73808aed6533
     - equal
   * - base/2_floorplan.odb
     - 5bf1cda2ccd53858f8695b3570dfbed0
     - equal
   * - base/3_place.odb
     - 3657008d8d0303e4f47be3ee49aabc52
     - equal
   * - base/4_cts.odb
     - 2babe43af77de743bc17cdf726c88595
     - equal
   * - base/5_1_grt.odb
     - 4d5cfb9b539c4cb8f3b4e6c8ca1a9ea1
     - 7dff03e75ba6fb01fe80bd788c5317a3
   * - base/5_route.odb
     - 26ef42241e2c752239bf20e39bc412e1
     - equal
   * - base/6_final.odb
     - 7d7962e3a0bb3980916f3adbe849cdf1
     - equal
   * - eco/6_final.odb
     - 596de43de1fb4c9db89de8d72e04d3e2
     - equal

The global-route stage ran once more from run 35's ``4_cts.odb`` (2
threads) and gave a third checksum. The layout digest
(scripts/layout_digest.tcl) of the two databases is equal in all 13 parts:
the same 119,052 instances, names, connections, 1,217,585 guides and
totals. The bytes differ only in the pin-access points stored for the two
pins of one buffer (``place21168``), next to an inverter that the stage's
repair had resized and moved and buffers that it had removed and added, so
that the incremental pin access chose another pattern. With ``pin_access``
run again, the two databases are byte for byte equal. The route stage runs
``pin_access`` again at its start (flow/route_pre.tcl and the trunk
session), so the difference does not reach the routed layout, as the equal
``5_route.odb`` shows. The release check therefore holds the rebuilt layout
to a digest of its parts, which leaves pin access out, and not to a
checksum of the database.

Run 35's whole ``signoff run`` on the rebuilt ``fix2`` layout: SIGNOFF PASS,
28 passed, ``lock`` among them, and ``--record`` rewrote
``runs/signoff.csv`` without a difference from the committed file.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 514 s
   PASS  drc          3 of 3 items passed, 916 s
   PASS  rtl          7 of 7 items passed, 1291 s
   SIGNOFF PASS rosefinch_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release check
-------------

``signoff/release_1.0.digest`` is the digest of run 35's
``fix2/6_final.odb`` (85 s, one thread). ``make release-1.0-check`` on a copy
of that database passes, and on a copy with one cell moved by one site
(tests/cases/digest_moved_cell.tcl) it stops:

.. code-block:: text

   LAYOUT DIGEST PASS (13 parts equal)
   FAIL part instances differs: 306975 lines committed, 306975 lines fresh
   LAYOUT DIGEST FAIL
   make: *** [Makefile:171: release-1.0-check] Error 1

The bad-input test of the digest (tests/layout_digest_bad_input.sh) rejects a
moved cell, a lost supply strap, a lost wire and five broken digest files,
and accepts a database whose nets' pins and wires were written again in
reverse order.

ECO of release 1.1
------------------

The patched RTL's own synthesis (variant ``eco1_synth``) has 97,183
instances against release 1.0's 96,646, and 18,060 flops against 18,024.
It names the tracker's ``second_tag_q`` after the new output port
(``u_tracker.err_due_tag``), and it keeps ``read_word_q[5:1]``, which
release 1.0's synthesis removed because only a first beat read them. The
netlist additions therefore register the read word's channel bits again,
from the queue hit or the tracker SRAM's ``rd_out[5:1]``, and synthesize to
200 cells, 36 of them flops.

A first pass of the ECO on run 35's unrepaired ``base`` layout, stopped
before its route, placed the 200 cells (largest move 9.1 um in
legalisation, every release 1.0 cell locked), joined each new flop to an
ungated ``clk`` leaf (FLW-1110) and to a chain (FLW-1111), and read setup
+14.9 ps through the new cells on estimated wires. On that database the
ECO configuration's ``equiv``, ``structure``, ``crossings``, ``rtl`` and
``gatesim`` passed against the patched synthesis and RTL; ``equiv`` notes
that it compared with ``scan_en`` low, and ``rtl`` that 49 of 56,947
compare points rest on its random cycles. A route of that pass on 4
threads was stopped after 12 minutes, because beside the release's own ECO
route it left 4 GB of the machine's memory free.

On run 35's ``fix2`` layout the ECO first stopped with ODB-0373: the
release's repair rounds leave the clock nets dont_touch, which bars a new
pin on a leaf. The script now lifts the flag for each connection and sets
it again.

The ECO on run 35's ``fix2`` layout (``make flow-eco1-only``, 10 threads,
23:57 to 00:28, beside run 35's own sign-off run) added the 200 cells and
rewired 24 D pins. Before its route, on placement estimates for the new
nets, setup read +10.8 ps (release 1.0's own worst path) and +34.0 ps
through the new cells, and hold -14.3 ps. It routed 345 nets whose pins
changed; the router's passes with the trunks held went from 1,120
violations to 0, the pass with them released found 0, and FLW-0932 counted
0 trunk wires below M6 after both.

The ECO configuration's whole ``signoff run`` on that layout (variant
``eco1``, not recorded, from the patched copy) is the timing after the
ECO's route and before repair:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release 1.0 (run 35, ``fix2``)
     - ECO before repair (``eco1``)
   * - setup, SS
     - +10.8 ps
     - -55.5 ps, 2 endpoints, -105.5 ps in all
   * - hold, FF
     - +10.6 ps
     - -15.5 ps, 7 endpoints
   * - hold, TT and SS
     - +23.3 ps, +33.4 ps
     - -11.6 ps, -10.9 ps, 6 endpoints
   * - frozen (ports, pins, pin order, outline, placement, clock tree)
     -
     - passes, 0 changes; 36 clock tree changes allowed by ``frozen.except``
   * - equiv, gatesim, bench, coverage, mutants, structure, crossings
     - pass
     - pass, against the patched RTL and its synthesis
   * - DRC, LVS, IR, electrical, placement, grid
     - pass
     - pass
   * - goals
     -
     - pass: cells moved 0, removed 0, added 200 (at most 1,074), nets
       rerouted 439 (at most 600)

.. code-block:: text

   fail setup/func/SS: -0.055507 ns (at least 0), u_apb.channel_q[0]$_DFFE_PP_/QN to u_apb.rdata_q[8]$_SDFFCE_PP0P_/D; 2 of 40205 endpoints miss, by 0.1055 ns in all
   fail hold/func/FF: -0.015487 ns (at least 0), u_apb.g_head[23].head_q[26]$_SDFFE_PP0P_/QN to u_apb.select_q[10]$_DFFE_PP_/SI; 7 of 40205 endpoints miss, by 0.07679 ns in all
   pass nets_rerouted: 439 (at most 600)
   error run: runs/signoff.csv has no row for rosefinch_pfs_eco1: run once with --record, and commit it
   SIGNOFF FAIL rosefinch_pfs_eco1 (not signed off): 27 passed; failed: slack, record; not applicable: lock, antenna, rebuilt, levels, faults

The router changed 439 nets against the 345 whose pins changed: the other
94 are neighbours that it rerouted around the new cells, within the plan's
bound of 600. ``record`` fails because the configuration has no recorded
figures yet; it records only on its own variant after repair.

The setup path is release 1.0's read mux from ``channel_q`` into
``rdata_q[8]``, and then the ECO's AND-OR (``eco_tag_83``, AO21x1, LVT),
which the mean place of its pins had put away from the flop: the mux's last
gate drives 6.8 fF to it, and it drives 7.1 fF back to the D pin, 67 ps for
the AND-OR alone. The hold misses are the scan inputs of new flops, fed by
the release 1.0 flop ahead of them in the chain, and the same paths in the
functional mode. Both are for the repair stage (flow/eco_error_tag_fix.tcl:
same-footprint SLVT swaps, buffers and hold delay cells), which has not run
yet. Since this run the ECO also places each cell that drives a release 1.0
D pin at that register before legalisation (FLW-1113: 24 cells on the
unrepaired ``base`` layout); that has not been routed or timed yet.

The own checks on the ECO's layout pass: the four-state reset simulation on
the patched RTL, the scan shift through all 16 chains (18,056 scan flops;
chains 0 to 14 of 1,195 to 1,213 flops), the layout report (SLVT 8.0%; clk
insertion 511.0 ps (WC) and 331.2 ps (BC) on average, spread 101.3 and
72.1 ps over 17,968 registers) and the rule report (rule (a) 0 of 35,093
padded cells, (b) 0 in 541,348 shapes, (c) 0 of 12,896 trunk pieces).

What did not run
----------------

- The ECO's repair stage, and so the whole ``signoff run`` of the ECO
  configuration's own variant (``eco1_fix``) with ``--record``, the own
  checks on it and ``signoff run --release`` on it.
- ``make signoff`` with release 1.0 and the ECO in one run from an empty
  build folder; run 35 built release 1.0 with the release's Makefile, and
  the ECO ran by hand on a copy of its ``fix2`` database.
- ``make views VIEWS_RELEASE=1.1`` and its LEF comparison.
- The ECO's sign-off configuration compares no lock from the patched copy
  (N/A: no ../shared/lock beside it); it includes the same locked limits
  file, which the release 1.0 run compared.
