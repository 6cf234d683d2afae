First detailed route
====================

The run 07 tree went through global routing with no overflow, once the
clock nets were allowed on the signal layers. With M6 and M7 as the clock
layer range, the router had left overflows of about 180 tracks at a gcell
edge beside the ROB row:

.. code-block:: text

   violation type: Horizontal congestion
     srcs: net:clknet_0_g_channel\[7\].u_channel.position_clk ...
     comment: capacity:24 usage:204 overflow:180

The router applies the clock range to every clock net above the leaf level,
and the cloned gates' subtrees make 850 of them. Global routing was then run
without repair, because hold repair on global-route parasitics had stalled at
-12 ps on one scan input for over 600 iterations.

Detailed routing on 12 threads did not converge. Its first pass took 66
minutes and 29.8 GB and left 46,667 violations, two thirds of them on M2:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4
   EOL                  0   2317      0    452      0    252
   Metal Spacing      517   2701      0   1725      0    180
   Recheck             33   6952      0   3724      0    641
   Short                0   4897    298   1571     22    244
   eolKeepOut           0  15594      0   2016      0   1321
   Total wire length on LAYER M2 = 266784 um.
   Total wire length on LAYER M7 = 3760 um.

The global route had put 31% of its demand on M2 and 0.4% on M7, with an
adjustment of 0.25 on every layer. The run was stopped in its second pass.
A global route with 0.5 on M2, 0.4 on M3, 0.3 on M4 and M5, 0.1 on M6 and
M7, and the clock nets on M4 to M7 has no overflow either, and moves a
quarter of the M2 demand up:

.. list-table::
   :header-rows: 1

   * - Global-route demand (gcell tracks)
     - 0.25 on every layer
     - New adjustments
   * - M2
     - 512,931
     - 389,842
   * - M3
     - 479,023
     - 432,518
   * - M4 / M5
     - 346,292 / 118,554
     - 410,880 / 184,096
   * - M6 / M7
     - 178,436 / 6,130
     - 234,896 / 21,931
   * - Overflow
     - 0
     - 0
   * - Setup WNS / TNS on global-route parasitics, before repair
     - -87.4 ps / -35.96 ns
     - -47.2 ps / -9.98 ns
   * - Setup after repair (worst tenth of the endpoints)
     - not repaired
     - +0.1 ps, TNS 0
   * - Hold violators before hold repair (10 ps margin)
     - worst -29.8 ps, not repaired
     - 659
   * - Worst hold at BC after repair, hold buffers
     - not repaired
     - +10.0 ps (the margin), 857

The clock nets on M4 to M7 also shorten the clock wires' delay, which is
most of the setup gain before repair. These adjustments, with a bound of
2,000 iterations on each repair pass, are the flow's global-route stage now
(``make flow-grt``). Hold repair there stalled for a while at -6.5 ps against
the 10 ps margin on one scan input (``u_rob.g_write_pair[0].data_q[22]`` SI),
then met the margin everywhere after 680 iterations with 857 hold buffers,
and the incremental routes after each repair left no congestion report. The
stage's database (``5_1_grt.odb``) is the start of the next detailed route.
Not run: detailed routing to the end, fill, the GDS, the ECO stage and the
whole sign-off run.
