Runs 12 and 13: closure layout, ECO and whole sign-off runs
============================================================

Run 12 is the flow from synthesis to GDS with every change of this closure
pass: register names kept through synthesis, the 5 um supply pairs, the new
clock tree (compact gate clones, taps of at most 24 loads, the valid pin in
the middle of the response bus), the release-flop delays, the trunks routed
alone and held, and the hold margin of 20 ps. Run 13 is the ECO stage on
run 12's routed database, on sign-off's own extraction.

Run 12
------

Detailed routing converged with no cap on its iterations, and antenna
repair ran (the kit has no antenna rules, so it found nothing):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 32288.
   [INFO DRT-0199]   Number of violations = 2260.
   [INFO DRT-0199]   Number of violations = 1029.
   [INFO DRT-0199]   Number of violations = 17.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The route took 31 minutes on 14 threads, the trunk route included. The
whole ``signoff run`` of the routed database (32 minutes on 12 threads)
ended SIGNOFF FAIL with 15 checks passed, among them ``slack`` (setup
+7.0 ps and hold +1.8 ps, worst over SS, TT and FF in both modes),
``corners``, ``placement``, ``grid``, ``bench``, ``coverage`` and
``mutants``. Its misses and their causes:

- The reset delay buffers of the tree stage gave their output nets the
  instances' own names (``u_core_reset_release_delay0`` and so on), which
  the written netlist cannot hold. Every check that reads the netlist
  stopped on it (``rtl``, ``equiv``, ``structure``, ``crossings``,
  ``gatesim`` on the final netlist, ``power``, ``ir``), and ``parasitics``
  found those 12 nets without parasitics. The scan shift simulation failed
  to compile for the same reason.
- ``lvs`` and ``routing``: one short on M4 between the trunk net
  ``clktrunk_0_0_clk`` and ``u_rob.g_bank[3].u_ram.rdata[52]`` at
  (295.34, 35.05) um, at the trunk's via stack down to a driver pin, and one
  M4 corner spacing between ``clktrunk_2_3_clk`` and a signal. The router
  did not count either while the trunks were held as special wires.
- ``drc``: 346 V1.M1.EN.1 markers in the 123 windows read, all on signal
  vias. The grid's rail via was a via definition in the block, and the
  router took it for 46,248 signal connections, whose M1 then lacked the
  enclosure the deck wants. Also 16 M8.S.1 markers at (171.7, 63.6) um, at
  two stacks' M8 pads beside a strap.
- ``clocks``: clock slew at TT 111.6 ps against 60 ps on 134 of 18,024
  register clock pins (run 11: 214 ps on 6,828). Port skew passed.
- ``electrical``: data slew over 320 ps on 62 pins at SS, mostly the scan
  enable's clock gate inputs.

Run 13: an ECO that redrew the rail vias
----------------------------------------

The first ECO on run 12's routed database, on sign-off's own SS and FF
extraction, also drew the grid's 56,553 rail vias as rectangles and gave
the block via ``rail_via12`` the kit's VIA12 shapes, so that the 46,248
signal connections on it would match the kit's via. It routed to zero
violations, but the flow's final report then stopped:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance _113640_/VDD at location (2.133um, 58.590um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The power grid analysis joins layers only through via objects, so a cut
drawn as a rectangle leaves every rail apart from the grid, and sign-off's
``grid`` and ``ir`` checks use the same analysis. The change was taken out
of the ECO and of the floorplan stage. The rail via stays a via object, and
the router's use of it for signals stays open (see the pending list).

Run 14: the ECO
---------------

The ECO stage (flow/eco.tcl) read run 12's routed database with sign-off's
SS and FF extraction and:

- renamed the 12 nets that carried an instance's name (``_out`` appended);
  the tree stage now names them ``..._release_delayed``;
- split the 63 leaf clock nets whose registers saw more than 70 ps of clock
  slew at SS, putting the far half of each behind a BUFx4;
- repaired slew and hold (10 ps margin), and routed again the nets whose
  pins changed and the nets of every SRAM pin, with the trunks held, then
  once more with them released.

Run 13's route had stopped at its end with DRT-0300 (no preferred access
point) on the held trunks' pins, which its own pin access had not seen.
Pin access now runs for every pin before the trunks are held.

The ECO route converged to zero violations (6,588 after its first
iteration, then 95, 27, 0), and the pass with the trunks released found
none. The short of run 12 went with the SRAM pin nets, which the ECO routes
again.

Whole sign-off run of run 14
----------------------------

``signoff run signoff/rosefinch_pfs.toml -D variant=eco --record`` took
32 minutes on 12 threads and ended SIGNOFF FAIL with 23 checks passed,
``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim``, ``routing``,
``lvs``, ``power`` and ``grid`` among them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 11
     - Run 12
     - Run 14
   * - Setup, worst of SS, TT, FF
     - +18.1 ps
     - +7.0 ps
     - +3.3 ps
   * - Hold, worst
     - +6.8 ps
     - +1.8 ps
     - -30.2 ps (7 to 16 scan inputs)
   * - Clock slew at TT
     - 214 ps, 6,828 pins
     - 111.6 ps, 134 pins
     - 85.0 ps, 19 pins
   * - Port skew at SS
     - 78.5 ps
     - passes
     - 58.96 ps (limit 58.8)
   * - Static IR drop, VDD and VSS
     - 5.51%, 7.42%
     - not read (netlist names)
     - 2.08%, 2.21%
   * - DRC markers in the windows read
     - 462
     - 362
     - 370 (354 V1.M1.EN.1, 16 M8.S.1)
   * - Router violations
     - 426
     - 0
     - 0
   * - Power on the workload
     - 78.7 mW
     - not read
     - 83.5 mW

.. code-block:: text

   fail hold/func/SS: -0.030177 ns (at least 0), u_rob.g_sideband[11].entry_q[1][16]$_DFFE_PP_/QN to u_rob.g_sideband[11].entry_q[1][6]$_DFFE_PP_/SI; 7 of 39757 endpoints miss
   fail drop/VDD: 2.0807 % (at most 2), 14.6 mV at clktap_8_2_0 (278.208, 70.47)
   fail drop/VSS: 2.2057 % (at most 2), 15.4 mV at clktrunk_4_12 (379.242, 56.16)
   fail slew/func/TT: 84.996 ps (at most 60), u_rob.g_sideband[11].entry_q[13][1]$_DFFE_PP_/CLK; 19 of 18024 pins over
   fail port_skew/func/SS/clk: 0.058955 ns (at most 0.0588), u_core_reset.g_stretch.stretch_q[1]$_SDFFE_PN0P_/CLK

The hold misses are new: the ECO split the leaf clock nets after reading
sign-off's extraction, so its hold repair timed the split nets without
wires. The flow kept 0 ps of setup margin and 20 ps of hold margin on
global-route parasitics: setup read -17.0 ps at global route and +7.0 ps
at sign-off, hold +7.7 ps and +1.8 ps.

Own checks on run 14 (``make own-checks FLOW_VARIANT=eco``): the four-state
reset simulation and the scan shift simulation (16 chains, 1,260 cycles)
pass; the layout report passes (cells and macros 55.8% of the core, SLVT
5.4%) and gives the insertion delay and skew below; the rule report fails
on rule (c), 645 trunk pieces off M6 and M7, with none under rules (a) and
(b). Run 12's database gives the same 645.

.. code-block:: text

   clock  corner registers       min       max      mean      skew
   clk    WC        17,932     594.1     809.1     664.4     215.0
   clk    BC        17,932     396.9     534.5     440.0     137.5
   pclk   WC            92     119.6     124.5     122.1       5.0
   pclk   BC            92      65.0      67.9      66.4       2.9

The 215 ps spread of ``clk`` at WC comes from the tree's own structure: the
column buffers drive taps over the whole height of the strip, with 10 to
100 um of M6 and M7 wire between them, and a tap drives between 1 and 24
loads, so the tap stage alone differs by up to 60 ps; no stage balances
them. The SRAM clocks lie 50 ps ahead of the registers' mean to 2 ps after
it at WC, by the design of their own buffers (the plan, Clock tree).

Not run: ``make views`` on this layout, and a clean rebuild at the latest
commit, whose tree stage names the delay nets itself and whose ECO therefore
renames nothing.
