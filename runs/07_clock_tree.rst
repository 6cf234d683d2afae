Clock tree and scan chains
==========================

The first clock tree on the run 06 placement (chains stitched before the
tree, SRAM clock pins hung straight on tree nets) left 976 setup and 10,068
hold violators before repair. The worst setup path ended at a clock gate's
enable:

.. code-block:: text

   Endpoint: u_tracker.u_out_data_gate.u_icg (rising clock gating-check end-point clocked by clk)
     601.4 ^ u_core_reset.g_stretch.stretch_q[4]$_SDFFE_PN0P_/CLK
    1441.2 ^ u_tracker.u_out_data_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
    -395.9   slack (VIOLATED)

The tree builder puts clock gates on a macro tree of their own. A gate that
drives 256 flops along the strip needs a deep subtree, so the gate itself was
clocked at 265 ps at the slow corner while the registers that compute its
enable were clocked at about 600 ps. The hold violators were mostly scan
links: a chain ordered by location alone joins flops of different branches
every few links.

Three changes went in:

- Clock gates with more than 64 flops are cloned before the tree, one clone
  per group of 64 flops in x order, placed at the group's centre. The gates'
  clock moved to about 410 ps.
- The chains are stitched after the tree. Each chain keeps its band and its
  path out along the upper half and back along the lower half, but takes the
  flops of one leaf clock net together.
- Each SRAM gets a BUFx4 of its own beside its clock pin, fed one stage above
  its nearest ungated leaf buffer. Hung on the level-6 net directly, three
  SRAM pins (75 fF) had slowed that branch to a 710 ps slew and 87 flops to
  926 ps of latency.

Global routing of that tree then stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_tracker.u_ram.u_macro/rd_out[0] (fakeram_256x64).

The tracker SRAM had been turned by 90 degrees, which leaves its M4 pins
across M4's direction. It now stands upright and mirrored, pins east, 20 um in
from the west edge, and the floorplan was placed again (run 07 below).

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Run 07
   * - Setup violators after the tree, before repair
     - 976
     - 626
   * - Hold violators after the tree, before repair
     - 10,068
     - 4,503
   * - After repair: setup WNS, worst hold at BC
     - -63.7 ps (21 endpoints), not finished
     - 0.0 ps, +9.9 ps (10 ps margin)
   * - Hold buffers
     - not finished
     - 4,765
   * - ``clk`` insertion at WC / BC, mean
     -
     - 639 / 430 ps
   * - ``clk`` spread over all register pins at WC / BC
     -
     - 208 / 169 ps
   * - Cells after the tree
     - 
     - 112,729 (7.1% SLVT)

The tree has 62 leaf buffers under the gates' tree (depth 5 to 6) and 589
under the registers' tree (depth 8 to 9). The sixteen chains hold 1,195 or
1,196 ``clk`` flops each and 90 ``pclk`` flops. Latencies and SRAM offsets
are from ``make layout-report REPORT_STAGE=4_cts``.

The SRAMs did not all come out early: at the fast corner the ROB banks range
from 71 ps early (bank 0) to 51 ps late (bank 7) against the registers' mean,
and the descriptor SRAMs are 18 and 31 ps late. Hold repair covers their
inputs. The spread of 208 ps over the whole clock comes mostly from gated
against ungated branches. Not run here: routing, which follows in the next
record.
