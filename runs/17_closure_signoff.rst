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
