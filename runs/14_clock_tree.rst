Clock tree: slew, port skew and removal in shift
================================================

Run 11's sign-off run failed three clock items: clock slew at the registers
(214 ps at TT against 60 ps, 6,828 of 18,031 pins), port skew at SS (78.5 ps
against 58.8 ps, at ``u_core_reset.assert_q[0]``) and removal in shift at
the core reset's release flops (-5.4 ps at TT, -3.6 ps at FF).

Clock slew
----------

We timed the run 11 database with the sign-off run's TT parasitics and
counted the register clock pins over 60 ps by the cell that drives them:

.. code-block:: text

   slew BUFx4_ASAP7_75t_L all 5565
   slew ICGx3_ASAP7_75t_L all 12424
   slew ICGx3_ASAP7_75t_L over 6828
   slew BUFx2_ASAP7_75t_L all 42

Every pin over the limit hung on a clock gate, none on a leaf buffer. The
worst path shows why:

.. code-block:: text

    Fanout   Cap   Slew  Delay   Time   Description
        34   70.1   60.6   32.8  384.3 ^ clktap_11s/Y (BUFx12_ASAP7_75t_L)
        23   39.2  116.1   42.5  426.7 ^ u_rob.g_sideband[5].u_gate.u_icg_clone9/GCLK (ICGx3_ASAP7_75t_L)
                  201.0   55.0  481.8 ^ u_rob.g_sideband[5].entry_q[2][9]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

The gate clones took their 24 flops in x order, so a group spanned the
height of its band, and the 55 ps of wire after the gate doubled the slew.
The leaf buffers' groups are split at the median of the longer side and
stayed compact. Swapping the gate for stronger ones on the same wire gave
101 (ICGx3), 85 (ICGx4), 76 (ICGx5), 65 (ICGx6p67DC) and 61 ps (ICGx8DC):
no size alone meets the limit on that wire.

Fix (flow/clock_gates.tcl, flow/clock_trunk.tcl):

- Gate clones take compact groups of at most 12 flops, split at the median
  of the longer side, and are ICGx4 (ICGx2 for 6 or fewer).
- Leaf buffers take at most 20 flops.
- Four bands per column instead of two, so that each tap drives about half
  as many leaves and gates over half the height.

Removal in shift
----------------

In shift, ``test_mode`` hands ``rst_n`` and ``presetn`` straight to the
release flops' clears, with no minimum input delay, while the flops' clocks
come through the whole tree. The functional constraints, with which the
flow repairs, bound the resets by a maximum delay only, so no repair saw the
check. Run 11's ECO put three BUFx2 ahead of the APB reset's clears only.
The clock tree stage now puts six BUFx2 ahead of each reset synchronizer's
two clears (flow/cts_post.tcl); recovery had 1.15 ns (func) and 5.8 ns
(shift) to spare. The ECO no longer does it.

Port skew
---------

The two port registers over the limit were the core reset's ``assert_q``,
clocked 79 ps ahead of the registers' mean at SS. The spread of ``clk``
arrivals over all registers was 201 ps at WC in run 11. The gate clones'
long wires set its late end (55 to 65 ps of wire after the gate), so the
compact groups also narrow it. The sign-off figures of the new tree are
reported with run 12.

Clock gate enables
------------------

With 1,317 gate clones in place of 455, the enable nets carry more load.
After the tree, setup repair at SS stopped at -101 ps on the clones of
``u_tracker.u_rsp_data_gate``, whose enable is ``noc_rsp_valid | rst``.
The path before repair shows where the time goes:

.. code-block:: text

                      470.0 1262.2 v input external delay
     1    5.8   29.8   14.5 1276.7 v noc_rsp_valid (in)
     2    5.8   31.8   39.1 1315.8 v input403/Y (BUFx2_ASAP7_75t_L)
    32   78.2  275.9   57.0 1376.0 v _171712_/Y (OR2x2_ASAP7_75t_SL)
              1210.7  405.7 1781.7 v u_tracker.u_rsp_data_gate.u_icg_clone28/ENA (ICGx4_ASAP7_75t_L)
                     -176.7 1546.1   library setup time
                            -235.5   slack (VIOLATED)

The 32 clones lie along the whole response bus (x = 187 to 464 um), while
the pin sat in the west group at about 135 um, so the enable crossed
330 um after the port's 470 ps. The pin now sits in the middle of the data
pins (flow/pins.tcl), and the farthest clone is 140 um away. Setup repair
after the tree then ended at -7.0 ps (6 endpoints, all in ``u_sema``),
against -101.1 ps (24 endpoints).

Tap load
--------

The first tree of this run had one tap per band and column. The tap of
column 7, band 0 drove 91 leaf buffers and gates (201 fF, 242 ps of slew),
and clocked its flops up to 224 ps after a neighbour on another tap. Hold
repair could not close the scan hop between them
(``u_tracker.sb_wr_pair[5]/SI``, -40.9 ps against a 20 ps margin) and kept
adding buffers elsewhere. A band's loads are now split among taps of at
most 24 (``tap_limit``), each at its group's centre: 149 nets above the
leaf level in place of 92.

Hold repair needed more than 3% of the instances in buffers after the tree
(3,155 when the bound stopped it, RSZ-0060), most of them one buffer on a
scan input within the 20 ps margin. Its bound is now 10%.
