Run 37: release 1.1 laid out anew, with the response stage mended and the SRAM derate from the kit
==================================================================================================

Run 37 builds release 1.1 as a layout of its own with ``make signoff``, in a
build folder that was empty when it began (the machine had been replaced).
Three changes made a new layout necessary rather than an ECO on release
1.0's: two mends of the tracker's response input stage and a new derate of
the SRAM macros in both SDCs. The machine has 15 cores and 47 GB; the flow
runs on 8 threads to global routing and 14 from the trunk sessions on, and
the sign-off runs use 12.

Response input stage
--------------------

Both faults are in release 1.0's tracker and in the ``ERROR_TAG`` patch of
run 36 alike, at 24 and at 32 channels.

- **Pairing after a core reset.** A lone second beat in the drain (its first
  beat came before the reset) was taken as a first beat and set
  ``expect_second_q``. Nothing cleared it when the drain ended, and outside
  the drain ``is_second`` takes any beat as the due second beat, so the
  first beat after the drain was dropped as the dropped read's second beat
  and every later response was paired one beat off. The drain's last cycle
  now clears ``expect_second_q``.
- **Unknown tag against a read not yet sent.** ``known`` was
  ``~free_q[rsp_tag_q]``, and ``free_q`` clears when a read is taken for the
  request port, one cycle or more before its transfer. A beat with that tag
  before the transfer was taken as the new read's response, freed the tag
  and killed the read's entry in the issue write queue. A tag held in
  ``req_flit_q`` or ``skid_flit_q`` now counts as not outstanding, and only a
  known beat removes a queue entry.

The bench checks them in the ``core_reset`` and ``errors`` runs (the sign-off
``design`` check allows 12 runs). On the tracker before the mend both runs
fail, and after it all 12 pass:

.. code-block:: text

   errors:     ERROR at 11989.908 ns, cycle 10195: tag 55 reused while its read to 007000383 is outstanding
   errors:     ERROR at 12068.300 ns, cycle 10262: pair with tag 55 in cycle 10191, 1 cycles before the transfer of a read with the tag: ERROR 00000000, UNKNOWN_TAG not set
   core_reset: ERROR at 19797.372 ns, cycle 16834: read of 25b3d0e6b, a field of beat 1 of descriptor 08000001d: pairing one beat off, beat 1 taken as the descriptor

Mutants and coverage on the mended RTL pass (lines 99.8%, branches 99.8%,
mutants 28 of 30, control 17 of 20). The command's sample drew no mutant of
``unsent``, ``known``, ``drain_end`` or ``release_tag``, so eight were made by
hand in copies of the tree: each fails ``core_reset`` or ``errors``. One of
them, ``unsent`` without its term for the read behind the offered one, passed
every run until the ``errors`` run got a check of a pair with that read's
tag.

SRAM derate
-----------

The macros' Liberty views are characterised at TT only: 218 ps from clock to
output and 50 ps of setup and hold at any slew and load. Release 1.0 derated
their delays by 1.10 and 0.90 and left their checks at TT. The clock to
output of the kit's own flops, over their whole tables:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Flops
     - SS / TT
     - FF / TT
   * - ``DFFHQNx1``, ``DFFHQNx2``, ``SDFHx1``, LVT
     - 1.36 to 1.52
     - 0.70 to 0.77
   * - the same, SLVT
     - 1.33 to 1.47
     - 0.73 to 0.80
   * - the same, RVT (not used here)
     - 1.41 to 1.58
     - 0.67 to 0.74

With the 5% OCV on top, both SDCs now scale the macros' late delays by 1.60
(349 ps), their early delays by 0.665 (145 ps), and their setup and hold
times by 1.60 (80 ps) at every corner. OpenSTA applies ``-late -cell_check``
to setup and ``-early -cell_check`` to hold (checked on a two-flop netlist
around a macro). Every slack of a macro path is therefore an estimate.

At placement, on the flow's estimates, the paths out of the descriptor
queue's macros (``u_fetch.u_queue_lo`` and ``u_queue_hi``) into the address
generators had +4.6 ps at SS with ideal clocks, and after the tree -13.0 ps
on 4 endpoints, the macros being clocked 85 ps after the capturing flops.
Hold into the macros was -48 ps at FF before the tree stage's repair, which
inserted 9,498 hold buffers. Global routing's repair took setup to +0.3 ps.

Clock trunks
------------

The route stage's first trunk session left 6 pieces below M6 on 5 nets and
its second 3 pieces on 2 nets, which the ECO did not move, so the rule
report failed rule (c) with 3 on the first route's layout:

.. code-block:: text

   net clktrunk_3_5_clk: 0.036 um on M5 at (328.416, 29.508) to (328.440, 29.544)
   net clktrunk_3_5_clk: 1.383 um on M4 at (327.057, 29.520) to (328.440, 29.544)
   net clktap_8_0_1_clk: 1.098 um on M3 at (250.920, 12.060) to (250.938, 13.158)

``clktap_8_0_1_clk`` ran on M3 between two of its clock gates through the
M3 opening of a third gate, of ``clktap_8_0_0_clk``, between them, and
``clktrunk_3_5_clk`` reached ``clktrunk_4_10/A`` along M4 through the merged
openings of that buffer's output and of two clock gates of
``clktap_10_1_0_clk``. Narrowing had only kept a net's openings apart from
its own pins. Now the openings of a narrowed net's pins and of every trunk
pin near them keep 0.12 um of obstruction between them, and up to three
sessions run, each narrowing every net listed so far (commit b06b689). A
second session on the same global route (6 threads, probe) ended with 0
pieces, 0 kept steps and 0 router violations, and the first run was stopped
in its first fix round (19:15) and started again from the route stage.

Flow
----

``make flow-final`` from the empty build folder ran 17:17 to 18:25 on the
first trunk sessions; ``make signoff`` then ran 19:18 to 21:48 from the
route stage on, the stages before it unchanged:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Stage
     - Result
   * - Synthesis, floorplan, placement
     - 96,998 cells at synthesis; 17:17 to 17:28
   * - Tree stage
     - 9,498 hold buffers (13,259 endpoints under the 20 ps margin); setup
       -55 ps at ``u_sema.count_q`` before global routing; 17:28 to 17:37
   * - Global routing
     - 0 overflow; repair to setup +0.3 ps and 411 hold buffers on the
       flow's estimates; 113,740 cells; 14 minutes
   * - Trunk sessions
     - first: 2 steps drawn on M7, 2 kept, 6 pieces on 5 nets; second
       (5 nets narrowed): 3 steps drawn, 0 kept, 0 pieces; 6 minutes each
   * - Route
     - 32,448 violations after the first iteration, 0 at its end; 20
       minutes, 17.9 GB
   * - ECO on sign-off's extraction
     - setup -6.4 ps and hold -0.7 ps before; 22 slew buffers, 6 cells
       resized, 3 hold buffers; 3,789 nets routed again to 0 violations,
       0 trunk pieces below M6 after both passes; 20:00 to 20:23
   * - Fix rounds
     - first: setup +0.2 ps and hold +7.6 ps by the flow's count on
       sign-off's extraction of the ECO's layout, +13.1 ps after;
       second: +13.6 ps and +7.5 ps, no cell under 10 ps of setup slack;
       20:28 to 21:20 with their extractions
   * - Whole ``signoff run`` (``--record``)
     - SIGNOFF PASS, 28 passed; 21:20 to 21:38
   * - Own checks and their bad inputs
     - pass; 21:38 to 21:48

The whole run on ``fix2``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 347 s
           note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  electrical   13 of 13 items passed, 344 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  ir           2 of 2 items passed, 994 s
   PASS  mutants      2 of 2 items passed, 798 s
   figures: ... synth_cells=96998 ... power_mw=85.771 period_ns=1.176 setup_slack_ns=0.013639 hold_slack_ns=0.007519 ...
   SIGNOFF PASS rosefinch_pfs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (run 34, old derate)
     - Release 1.1 (run 37)
   * - Setup at SS
     - +10.8 ps (``u_sema``)
     - +13.6 ps (macro into ``g_addrgen[2]``); +13.7 ps between flops
   * - Hold at FF, TT, SS
     - +10.6, +23.3, +33.4 ps
     - +7.5, +19.1, +30.6 ps
   * - IR drop VDD, VSS
     - 0.88%, 1.16%
     - 0.77%, 1.35%
   * - Power (TT, workload)
     - 85.9 mW
     - 85.8 mW
   * - Port skew SS, TT, FF
     - 38.6, 29.5, 31.2 ps
     - 39.0, 27.0, 27.4 ps
   * - Cells placed, SLVT
     - 113,685, 8.1%
     - 113,814, 8.5%

Paths of the macros
-------------------

The worst endpoint whose worst path starts or ends at a macro, from the
whole run's timing tables (``timing/func/CORNER/sta.tsv``). All are
estimates on the derated typical view.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Check
     - Slack
     - Path
   * - Setup at SS, into
     - +208.1 ps
     - ``g_addrgen[1].u_addrgen.load_first_q`` to ``u_fetch.u_queue_lo`` ``addr_in[7]``
   * - Setup at SS, out of
     - +13.6 ps
     - ``u_fetch.u_queue_lo`` ``rd_out[0]`` to ``g_addrgen[2].u_addrgen.position_addr_q[27]``
   * - Hold at FF, into
     - +8.0 ps
     - ``u_arbiter.bind_valid`` to ``u_fetch.u_queue_lo`` ``ce_in``
   * - Hold at FF, out of
     - +101.5 ps
     - ``u_fetch.u_queue_hi`` ``rd_out[60]`` to ``g_addrgen[0].u_addrgen.iss_sig_id[1]``

The own checks on ``fix2``: four-state reset, scan shift (16 chains, 18,056
scan flops, 1,262 cycles), layout report (cells and macros 56.4% of the
core, SLVT 8.5%; ``clk`` insertion 518.9 ps at WC and 339.5 ps at BC on
average, spread 86.7 and 64.1 ps) and rule report ((a) 0 of 35,205 padded
cells, (b) 0 of 538,674 M6 and M7 shapes, (c) 0 of 13,201 trunk pieces;
excerpt ``runs/37_rules.txt``); all 17 bad inputs rejected. ``make views``
on ``fix2``: the views check passes (excerpt ``runs/37_views_check.txt``).
``signoff run signoff/rosefinch_pfs.toml -j 12 -D variant=fix2 --release
--out build/signoff/release_1_1`` (21:44 to 22:04): SIGNOFF PASS, 29 passed,
``record`` 19 of 19.

Not run or not checked
----------------------

- ``make signoff`` ran in the working checkout, not in a fresh clone; its
  build folder was empty at the start, and the stages before the route
  ran once. The bench's list in design.json changed (14 runs to 12) while
  the fix rounds ran, before the whole ``signoff run``; the flow had hashed
  the 14-run file, and synthesis with the 12-run file gives the same
  netlist byte for byte.
- The first route's ECO and first fix round (18:25 to 19:15) were stopped
  once the trunk probe passed; their figures above are from the second.
- The Murphi models and the channel-count script were not run again.
- Mutant survivors outside the mended logic (20, 104, 112, 113) have no
  better test yet; 28 (the reset of ``drain_q``) cannot be killed by a legal
  reset.
