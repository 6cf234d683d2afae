===============================
Rosefinch-PFS integration notes
===============================

Rosefinch-PFS is delivered as one hard block, ``rosefinch_pfs``, placed once in
each of the 16 clusters. It fills the slot between the cluster's NoC router
column on its south side and the compute-core array on its north side, with
the APB, clocks and scan on its west end. The hand-off views are the GDS, the
LEF abstract, Liberty models, the netlist, SPEF and the SDC, all built by the
repository's Makefile.

The outline is 502.79 x 111.78 um (4.5:1). It is fixed at RTL freeze, and
the LEF abstract gives the exact figure. The ports and their protocols are
specified in the interface specification.


NoC link
========

The block talks to the adjacent router over a link that is registered at
both ends. Reads go out on a valid/ready request port, and responses come
back one beat per cycle against credits.

Credits
-------

- The router's credit counter for the response port must be reset to zero
  whenever ``rst_n`` is low. It rises by one per ``noc_rsp_credit`` pulse and
  falls by one per beat sent, and the router sends no beat without a credit.
- The counter must be out of reset within 16 ``clk`` cycles of the end of the
  block's core reset, because the first of the eight initial credit pulses
  comes 16 cycles after it. The core reset ends about 68 ``clk`` cycles after
  ``rst_n`` rises (the interface specification, section Resets, gives the
  exact edge). A router reset that is released together with ``rst_n``, or
  within 16 cycles of it, meets this with a wide margin.
- A credit pulse lost while the router is still in reset is never repeated,
  and the response port then runs with fewer than eight credits until the
  next core reset.

Credit loop
-----------

The block returns a credit two cycles after the beat that used it reaches its
port. With eight credits the link carries one beat per cycle as long as the
router turns a credit pulse into a beat on ``noc_rsp_valid`` within six
cycles. A longer loop lowers the rate to 8 / (loop length) beats per cycle.

Read latency
------------

- After a core reset the block drops every response beat for 2048 ``clk``
  cycles, because the tags of reads from before the reset look free again.
  Every response, both of its beats, must therefore reach the block within
  2048 cycles of its request transfer. A later one can be taken for the data
  of a new read that reuses its tag.
- The local-memory rate of one beat per cycle is specified for responses
  that are ready at the router within 400 cycles of their request transfer,
  not counting the wait for the response link. Beyond the 464 to 512 cycles
  that the reorder slots cover, depending on the channel count, the rate
  falls in proportion to the round trip.


Port timing
===========

All ports are registered inside the block, and no output depends
combinationally on an input. The chip side must meet these budgets, given as
the delay outside the block within the cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 32

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Neighbor
   * - ``noc_*``
     - ``clk``
     - 470 ps
     - 470 ps
     - Adjacent router, south edge
   * - ``lmem_*``
     - ``clk``
     - 590 ps
     - 590 ps
     - Local memory, north edge
   * - ``sem_*``
     - ``clk``
     - 640 ps
     - 640 ps
     - Compute cores, north edge
   * - ``apb_*``
     - ``pclk``
     - 4.0 ns
     - 4.0 ns
     - Cluster control, west edge

The budgets count from the registers' mean clock arrival. On the run 37
layout (signed off) every port register of ``clk`` lies within 58.8 ps
(5% of the period) of that mean at SS, TT and FF: at most 39.0, 27.0 and
27.4 ps, at ``u_tracker.rsp_tag_q[0]`` (SS), ``u_rob.fifo_head_q[1]``
(TT) and ``u_core_reset.g_stretch.stretch_q[1]`` (FF). The chip
should still time the ports on the Liberty models, whose arcs carry each
port's own registers' clock arrival.

Every input is assumed driven by a ``BUFx2_ASAP7_75t_L`` and every output
loaded with 5 fF. The ``clk`` period is 1.176 ns with 35 ps of setup and 8 ps
of hold uncertainty, and hold is met at the fast corner as well.


Clocks
======

- ``clk`` (850 MHz) and ``pclk`` (100 MHz) are asynchronous. No phase relation
  between them is needed, and the block synchronizes every crossing itself.
  ``pclk`` may stop between APB accesses.
- The clock trees are inside the block. The Liberty model gives the insertion
  delay from each clock pin, which the chip's clock tree balances against.
  On the run 37 layout (signed off) the registers' late clock arrivals
  are (layout report). The ECO clocks the late branches of the ``clk`` tree
  with SLVT cells (plan, section Clock tree), which brought the spread from
  334 ps (run 19) to 87 ps at WC:

  .. list-table::
     :header-rows: 1
     :widths: 12 12 16 16 16 16

     * - Clock
       - Corner
       - Min
       - Max
       - Mean
       - Spread
     * - ``clk``
       - WC
       - 481 ps
       - 567 ps
       - 519 ps
       - 87 ps
     * - ``clk``
       - BC
       - 309 ps
       - 373 ps
       - 340 ps
       - 64 ps
     * - ``pclk``
       - WC
       - 123 ps
       - 163 ps
       - 134 ps
       - 40 ps
     * - ``pclk``
       - BC
       - 66 ps
       - 88 ps
       - 73 ps
       - 22 ps


Resets
======

- ``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain.
  Either can be asserted alone and at any time, asynchronously, and must stay
  low for at least two cycles of its clock with the clock running.
- Both are released synchronously inside the block, so their release needs no
  timing relation to the clocks. The core reset is held for a further 64
  ``clk`` cycles, so the core logic runs again about 68 cycles after ``rst_n``
  rises.
- No order between the two resets is required.
- With ``test_mode`` high the synchronizers are bypassed and both resets
  follow their pins directly, as the tester expects. ``test_mode`` and
  ``scan_en`` must be low in functional operation.

What a reset of each domain alone does at the ports is given in the interface
specification, section Resets.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Chains
     - 16, ``scan_in[i]`` to ``scan_out[i]``
   * - Clock domains
     - Chains 0 to 14 on ``clk``, chain 15 on ``pclk``
   * - Shift
     - 100 MHz on both clocks, ``scan_en`` high, ``test_mode`` high
   * - Capture
     - ``scan_en`` low, ``test_mode`` high
   * - Clock gates
     - Open during shift, because ``scan_en`` is their test enable

The chains are stitched in the layout. Chains 0 to 14 hold 1,195 or 1,196
flops each and chain 15 holds 90. Every scan flop has only an inverted
output, so a chain of odd length inverts the shifted data. The flow writes
each chain's length and its first and last flop to ``scan_chains.rpt`` in
its reports, and the order comes with the final netlist.


Pins
====

Pins are on M4 on the west edge and on M5 on the north and south edges, and
none lies on M6 or M7. Within each group they are spread evenly in the order
below. The LEF abstract holds the final positions.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Order
   * - West
     - 119
     - From south to north: ``scan_in[0]`` to ``scan_in[15]``,
       ``scan_out[0]`` to ``scan_out[15]``, ``test_mode``, ``scan_en``,
       ``rst_n``, then ``clk`` at mid-height, then ``presetn``, ``pclk``,
       ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``,
       ``apb_pwdata``, ``apb_prdata`` (each from bit 0 up), ``apb_pready``,
       ``apb_pslverr``
   * - South
     - 332
     - From west to east: ``noc_req_valid``, ``noc_req_ready``,
       ``noc_req_flit[0]`` to ``[63]``, ``noc_rsp_credit``,
       ``noc_rsp_tag[0]`` to ``[7]``, all west of the reorder buffer row.
       Then ``noc_rsp_data[0]`` to ``[127]``, ``noc_rsp_valid`` and
       ``noc_rsp_data[128]`` to ``[255]`` over the row. The valid pin sits
       in the middle of the bus because it enables the clock gates of the
       response data register along the whole row.
   * - North
     - 443
     - From west to east: semaphore port 0, 1, 2 and 3, each as
       ``sem_req_valid``, ``sem_req_ready``, ``sem_req_op``, ``sem_req_id``,
       ``sem_req_value``, ``sem_rsp_valid``, ``sem_rsp_ok``,
       ``sem_rsp_value`` (the port's own bits, from the lowest up). Then
       ``lmem_wr_valid``, ``lmem_wr_ready``, ``lmem_wr_addr[0]`` to ``[12]``,
       all west of the reorder buffer row. Then ``lmem_wr_data[0]`` to ``[255]``
       over the remaining length.

The two 256-bit buses run in the same bit order above and below the reorder
buffer row, so a bit's response pin and its local-memory pin lie at about the
same x.


Reserved tracks
===============

Every fourth track on M6 and M7 is kept free of the block's metal, supply
shapes and pins included, for chip routing between the block's two neighbors.
The LEF abstract shows these tracks open.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 18 42

   * - Layer
     - Direction
     - Pitch
     - Track n at
     - Reserved
   * - M6
     - east to west
     - 0.064 um
     - y = 0.016 + n x 0.064 um
     - n = 0 mod 4, so y = 0.016 + 0.256 k um
   * - M7
     - north to south
     - 0.064 um
     - x = 0.016 + n x 0.064 um
     - n = 0 mod 4, so x = 0.016 + 0.256 k um

Coordinates are in um from the lower-left corner of the block. The offsets
and the residue are the only figures that change if the final database shows
another phase. The manufacturability rule report on the final database
states the phase that the block actually keeps.

The block's tracks line up with the chip's when its origin sits on a multiple
of 0.064 um in both axes, given the same 0.016 um track offset at chip level.
On a multiple of 0.256 um the reserved tracks also keep the same index modulo
4 in every instance, so a chip route can stay on one track across several
blocks.


Power
=====

- The block uses M8 and M9 for power only. Its supply pins are the VDD and
  VSS straps on M9, which run north to south in pairs (VDD beside VSS), one
  pair every 5 um. The chip grid must join every one of them.
- Static IR drop inside the block is held to 2% per rail, 14 mV of the 0.7 V
  typical supply, counted from the M9 straps down to the cells, with 2.5 mW
  per SRAM macro and the logic at full traffic. The drop in the chip grid
  down to the straps adds to it, so the chip must keep its own share within
  what remains of its total budget.
- The power at the workload's activity is given by the sign-off power check
  and kept in the run records: 85.8 mW on the run 37 layout, for which the
  sign-off IR check read 0.77% on VDD and 1.35% on VSS (5.4 and 9.4 mV),
  within the 2% held to here (signed off). The SRAM macros' share is what
  their Liberty views state, so both figures are estimates.


Release 1.1
===========

Release 1.1 adds one register, ``ERROR_TAG`` at 0x018, which tells software
which beat set the first tag error (interface specification, section Error
capture). The offset was unmapped in release 1.0, where an access to it
completes with ``apb_pslverr``. Software that probes 0x018 to find the
release gets a read without error from release 1.1. Nothing else in the
register map or at the ports changes.

Release 1.1 also mends two faults of release 1.0's response input stage,
which break the rules of the interface specification, section Response
errors:

- After a core reset that cut a response in two, every later response was
  paired one beat off until the next core reset.
- A beat whose tag belonged to a read that waited at the request port, not
  yet transferred, was taken as that read's response, and the tag was then
  requested again while its read was outstanding.

Release 1.1 is a new layout with release 1.0's outline, pins, pin order and
floorplan. Its cells, wires, clock tree, scan order and views are its own,
so the chip takes all of its views anew.


Hand-off views
==============

``make views`` writes the views from the final database into build/views
and then checks them. Each corner's Liberty comes from an openroad session
of its own, because with both corners loaded the timing model takes the
slow corner's clock-to-output for the fast one too.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Content
   * - Layout
     - ``rosefinch_pfs.gds``
     - The routed block
   * - LEF abstract
     - ``rosefinch_pfs.lef``
     - Outline, signal pins with their layers, the VDD and VSS straps on
       M9, and an obstruction over every layer that the block uses. On M6
       and M7 the obstructions are strips that leave every reserved track
       open.
   * - Liberty
     - ``rosefinch_pfs_SS.lib``, ``rosefinch_pfs_FF.lib``
     - Timing models in functional mode at SS (0.63 V, 100 C) and FF
       (0.77 V, 0 C)
   * - Netlist
     - ``rosefinch_pfs.v``
     - The final netlist without physical-only cells
   * - Scan DEF
     - ``rosefinch_pfs_scan.def``
     - The 16 chains in their stitched order, each one ordered segment from
       ``scan_in[i]`` to ``scan_out[i]``
   * - Parasitics
     - ``rosefinch_pfs_SS.spef``, ``rosefinch_pfs_FF.spef``
     - The sign-off extraction of the final layout at the slow and the
       fast corner; each Liberty model is written from its own corner's.
   * - Constraints
     - ``rosefinch_pfs_func.sdc``, ``rosefinch_pfs_shift.sdc``
     - The block's constraints in functional and in scan shift mode, read
       against the final layout and its slow extraction and written back as
       plain SDC (flow/views_sdc.tcl): each port budget stands as a delay
       against the register clock pin nearest the registers' mean arrival
       (``-reference_pin``), and nothing is sourced from elsewhere.

The Liberty models hold ``scan_en`` and ``test_mode`` low. They are written
without the ports' driving cells and loads, and without OCV derates, so the
chip times its own drivers, loads and derates on them. Every arc counts from
its clock pin and so includes the block's insertion delay. The clock pins
also carry that insertion delay as clock tree path arcs, for the chip's
clock tree to balance against. VDD and VSS are power pins (``pg_pin``) and
not signal pins.

Checks
------

The views check fails when a comparison fails, or when an input is missing
or has a line that it cannot read.

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - View
     - Against
     - Rule
   * - LEF
     - Final database
     - Same outline. Every pin with the same direction, edge and shapes.
       No obstruction within 0.048 um (half a wire and the spacing) of a
       reserved track's centre line, and every other M6 and M7 track
       obstructed over the whole die.
   * - Liberty, both corners
     - Netlist
     - Library name, nominal voltage and temperature of its corner. Pin
       names and directions equal to the netlist's ports.
   * - Liberty SS
     - Last whole sign-off run, functional mode at SS
     - Clock tree path arcs within 60 ps of the lowest and the highest
       register latency. Every setup, hold and clock-to-output arc of a
       port within 60 ps of the figure from sign-off's slack at that port.
   * - SDC, both modes
     - Netlist
     - No ``source`` command and no path into a tool's installation.
       Clocks on ``clk`` and ``pclk``, and every port named is a port of
       the netlist.

Sign-off times with 5% OCV derates and a BUFx2 on every input, clocks
included. Its figure is therefore taken back to the model's terms: the
arc follows from the slack, the port delay, the uncertainty and the
latencies of the reference and capture registers, the SDC's derate
factors are undone, and the delay of the BUFx2 into the pin capacitance and
the port load, from the kit's SS library, is taken out.

``make views-faults`` shows the check failing on edited copies of the
views: a pin moved to another edge, M7 obstructed over the die, an outline
one row lower, a Liberty pin missing or turned around, a line that is no
Liberty, the FF model under the SS name, a functional SDC that sources
the sign-off helper, and a missing sign-off report.
Both targets fail until a whole sign-off run has written its port timing.
