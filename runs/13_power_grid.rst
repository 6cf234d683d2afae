Power grid: drop, via stacks and the rail via
==============================================

Three misses of run 11 came from the grid: static drop of 5.51% on VDD and
7.42% on VSS against 2%, DRC markers at the grid's own via stacks
(M8.S.1 154, V5 to V8 cut spacing 73 each, M5.S.2 16), and 426 M1 spacings
between signals and the supplies that the router could not clear.

Where the drop lies
-------------------

The sign-off check feeds each net from its M9 straps, so the M9 and M8
resistance takes no part. Its per-pin voltages (ir/VDD.voltage.csv,
ir/VSS.voltage.csv of run 11) put the worst pins at clock taps at row ends
beside SRAMs:

.. code-block:: text

   52.0 mV clktap_9n   M1 292.734 72.360   (VSS)
   38.6 mV clktap_11n  M1 364.716 72.630   (VDD)

Only 79 VSS pins and 176 VDD pins were over 14 mV, every SRAM pin under
3.2 mV, and the average drop 0.39 mV. The taps draw 45 to 94 uA each at the
workload's activity (SRAMs aside, the most of any cell). A rail is 70 ohm/um
and had stacks of its net only where it crossed an M9 strap of that net,
every 10 um, and VDD and VSS straps stood 5 um apart, so a row ending beside
an SRAM left a tap up to 7 um of rail from its stacks: 94 uA over about
500 ohm.

Estimates
---------

We rebuilt the grid on the run 11 database and ran the flow's own drop
analysis (analyze_power_grid, the platform's layer and via resistances,
activity from the constraints) with each variant. It read 5.04% and 7.36%
on the run 11 grid, against sign-off's 5.51% and 7.42%.

.. list-table::
   :header-rows: 1

   * - M9 straps
     - Stacks at a crossing
     - Clock buffers under a pair
     - Stacks
     - VDD
     - VSS
   * - one strap of each net every 10 um (run 11)
     - 2
     - no
     - 36,042
     - 5.04%
     - 7.36%
   * - a VDD/VSS pair every 10 um
     - 2
     - moved, then legalized to the row ends
     - 36,194
     - 5.71%
     - 7.60%
   * - a pair every 10 um
     - 3
     - no
     - 51,907
     - 5.14%
     - 7.20%
   * - a pair every 10 um
     - 3
     - yes
     - 51,907
     - 3.21%
     - 3.80%
   * - a pair every 5 um
     - 2
     - yes
     - 71,685
     - 1.60%
     - 1.45%
   * - a pair every 5 um
     - 3
     - yes
     - 103,572
     - 1.50%
     - 1.17%

Fix
---

- M9 straps in pairs, VDD beside VSS (1.2 um each, 0.4 um apart), one pair
  every 5 um (flow/pdn.tcl), with two stacks at each crossing.
- The clock buffers above the leaf level are placed under a pair, at a
  pair whose site lies inside a row (flow/clock_trunk.tcl).
- The rail via: the kit's VIA12 is 22 nm tall on M1 and the rail 18 nm, so
  every stack left a 2 nm step on the rail. The router's 372 to 426 leftover
  violations were corner and edge spacings at exactly those steps
  (x at the stacks, 2 nm outside the rail). The stacks now use a via of the
  block whose M1 lies inside the rail (M1 and V1 18 x 18 nm, M2 22 x 18 nm).
- Stacks of neighbouring rails that reach the same M7 track keep two M6
  tracks apart at their tops, which the M8 pad spacing (M8.S.1, 24 nm found)
  and the V5 to V8 cut spacing (32 nm found, 45 nm needed) ask for, and M5
  pieces on one track either join or keep 0.1 um apart (M5.S.2 found 6 nm
  between two line ends at y = 74.475 and 74.481 um).

The budget is in the plan, section Power grid. The sign-off figures of the
new grid are reported with run 12.
