==================
Rosefinch-PFS plan
==================

Rosefinch-PFS is the tensor prefetch scheduler that sits in each of the 16
clusters of the inference accelerator, in a long, narrow slot between the
cluster's NoC router column and its compute-core array. Its channels walk
linked lists of 128-bit descriptors, fetch 2D tensor tiles from DRAM in
64-byte reads, reorder the returning beats per channel and write them into
local memory at one 256-bit beat per core cycle (27.2 GB/s at 850 MHz).
Thirty-two 16-bit semaphore counters, shared with the compute cores, order
each descriptor against the work around it.

We build it in ASAP7 as one flat level, ``rosefinch_pfs``, with about 50,000
standard-cell instances and eleven SRAM macros. The ports, registers and
protocols are specified in the interface specification.


Data flow
=========

An APB write of a list head starts a channel. The fetcher reads its
descriptors one after another, because each next pointer arrives with its
descriptor, and keeps them in the descriptor queue. When the head descriptor
of a channel is ready and its wait, if any, has taken its count, the issue
arbiter binds the channel to one of four address generators. The generator
walks the tile and offers 64-byte reads to the read tracker, which gives each
a tag, applies the per-bank limit and sends it to the NoC. Response beats are
looked up by tag and written into the reorder buffer. Retirement takes each
channel's slots in order and writes them to local memory, and the last beat of
a descriptor releases its signal to the semaphore file.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Module
     - Instance
     - Contents
   * - ``rpfs_fetch``
     - ``u_fetch``
     - Descriptor reads, and the descriptor queue in two 256x64 SRAMs
       (``u_queue_lo``, ``u_queue_hi``)
   * - ``rpfs_channel``
     - ``g_channel[c].u_channel``
     - Walk position, wait state and pointers of one channel
   * - ``rpfs_sema``
     - ``u_sema``
     - 32 counters, port buffers, signal queue, consume
   * - ``rpfs_arbiter``
     - ``u_arbiter``
     - Round-robin issue arbiter
   * - ``rpfs_addrgen``
     - ``g_addrgen[g].u_addrgen``
     - Four 2D address generators
   * - ``rpfs_tracker``
     - ``u_tracker``
     - Request port, tags, bank counts, tracker SRAM (``u_ram``), response
       input, credits and drain
   * - ``rpfs_rob``
     - ``u_rob``
     - Eight 64x256 SRAM banks (``g_bank[k].u_ram``), sideband, retirement
       picker, retire FIFO, local-memory port
   * - ``rpfs_apb``
     - ``u_apb``
     - APB bridge in the ``pclk`` domain and the registers in the ``clk``
       domain

Descriptor fetcher
------------------

- The queue holds 256 entries of 128 bits, split over two 256x64 SRAMs that
  share their address. Channel c owns entries c x ``QUEUE_DEPTH`` to
  c x ``QUEUE_DEPTH`` + ``QUEUE_DEPTH`` - 1.
- A channel has at most one descriptor read outstanding. The fetcher requests
  the next one when a descriptor arrives, its ``next`` is nonzero and the
  channel has a free entry.
- An entry is written once, when its descriptor arrives, and read once per
  binding. It is freed when the descriptor's last read has been requested.

Channel contexts
----------------

Each channel keeps in flip-flops the walk position of its head descriptor
(current row address, read within the row, rows left, next destination), its
wait state and its queue and slot pointers. A generator writes the position
back when it releases the channel, and the arbiter sees the new value in the
next cycle. The queue is therefore never written back, which keeps its single
port lightly loaded.

Issue arbiter
-------------

A channel is eligible when it is active, has a descriptor at the head, has its
wait satisfied or none, is not bound, and has two free slot pairs, or one if
only the descriptor's last read remains. The arbiter grants one eligible
channel per cycle to a free generator and moves its priority past the winner
in the same cycle, so different channels issue back to back.

Address generators
------------------

A bound generator reads the head descriptor from the queue (two cycles) and
the position from the channel context, then offers one read per cycle in walk
order. It releases the channel after eight reads, at the end of the
descriptor, when the channel's slots run out, or when the next read's bank is
full (``bank_full``, registered in the tracker). The four generators and the
fetcher share the tracker's input in round-robin order.

Read tracker
------------

- 256 tags come from a free vector. Sixteen counters hold the data reads per
  DRAM bank against ``BANK_LIMIT``.
- The tracker SRAM holds one word per tag: kind, channel, slot or queue
  entry, destination, bank, last-read flag and signal fields. The bank is
  stored because the response carries only the tag, and its count falls when
  the word is looked up.
- The SRAM has one port. The lookup on every first beat goes first, and issue
  writes wait in a four-entry queue that the lookup also searches.
- The response input stage checks the tag sequence, returns a credit two
  cycles after each beat, and runs the drain after a core reset.

Reorder buffer
--------------

- Slot s of channel c has index i = c x ``SLOTS`` + s and lies in bank
  i[2:0], row i[8:3]. A read takes two consecutive slots, so its beats fall in
  banks 2m and 2m + 1 of one macro pair.
- Response beats are written as they arrive and never wait. A per-pair
  sideband in flip-flops (destination, last flag, signal) gives the
  local-memory address and the signal at retirement.
- The picker chooses, round-robin, a channel whose next slot is full and whose
  bank is not written in that cycle, so the single-port banks never conflict.
- The retire FIFO has five entries and the picker only issues against free
  ones, counting beats in flight. The retire loop is four cycles (picker,
  bank address register, SRAM read, FIFO write), so five entries keep one
  beat per cycle.
- A beat that carries a signal waits at the FIFO head while the semaphore
  file's signal queue is full.

APB bridge and registers
------------------------

The bridge passes each access to the ``clk`` domain by a four-phase request
and acknowledge through ``rpfs_sync`` instances (``u_req_sync``,
``u_ack_sync``). Address, data and direction are held in ``hold_*_q`` while
the request is high, and the read data in ``rdata_q``, which has no reset,
while the acknowledge is high. A third synchronizer (``u_run_sync``) tells the
bridge whether the core runs. The bridge raises a request only when it does,
and a raised request always completes normally.

Wrappers
--------

Every SRAM, clock gate and synchronizer sits behind a wrapper:
``rpfs_sram_256x64`` and ``rpfs_sram_64x256`` (macro instance ``u_macro``),
``rpfs_clock_gate`` (``ICGx1_ASAP7_75t_L``), ``rpfs_sync`` and
``rpfs_reset_sync``. We keep our own simulation models of
``fakeram7_64x256`` and ``fakeram_256x64``, because the kit's model of the
first is an empty stub.


Semaphore file
==============

The semaphore file takes the count for a waiting channel itself, inside the
counter's own update. It replaces an earlier scheme in which a channel set a
flag from the broadcast and consumed at its grant. The design review, section
Change to the semaphore file, gives the cases that failed.

- Sources on a counter are the four port buffers (two entries each), the
  signal queue (four entries, fed by retirement) and the consume register.
- Every counter takes at most one operation per cycle. Among the sources that
  target it, one that has waited a cycle goes first, and ties follow a
  priority that rotates over the six sources by one position every cycle.
- Each channel registers, from the counters, whether its head descriptor
  waits on a counter that is nonzero (the broadcast stage). One such
  candidate per cycle is chosen round-robin into the consume register. The
  round-robin priority moves past a channel only when its consume succeeds.
- The head descriptor's wait fields reach its channel either with the
  descriptor, when it arrives into an empty queue, or from the queue read
  of its first binding. A binding that finds the wait not yet taken, or no
  free slot pair, gives the channel up without a read. The queue SRAM is
  thus read once per binding.
- The consume is applied like a TRY_SUB of 1. If it succeeds, a registered
  flag tells the channel that its wait is satisfied. If the counter has
  meanwhile dropped to zero it fails and the channel stays a candidate.

Because the consume is part of the counter's own update, two channels can
never take one count, and nothing has to be cleared when a counter falls.

Semaphore latency
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - ADD transfer at the port, request registered in the port buffer
   * - 1
     - Counter updated
   * - 2
     - Consume eligibility registered per channel (broadcast)
   * - 3
     - Consume candidate chosen and registered
   * - 4
     - Consume applied, wait-satisfied flag registered
   * - 5
     - Arbiter grant, generator bound
   * - 6 and 7
     - Head descriptor read from the queue
   * - 8
     - First address, tag allocated, request port arbitration
   * - 9
     - ``noc_req_valid`` with the dependent read

Nine cycles against the limit of ten leaves one cycle for a stage that timing
closure may add. The RTL may shorten the chain, never lengthen it.


Budgets
=======

Throughput
----------

- One beat per cycle is 0.5 reads per cycle.
- Each 16 KiB descriptor brings 512 data beats and one descriptor read of two
  beats over the same response port. The local-memory rate is therefore at
  most 512 / 514 = 99.6% of the port, or 996 beats per 1000 cycles. The goal
  of 990 leaves 6 beats per 1000 cycles for bubbles.
- At one beat per cycle a round trip of L cycles keeps L beats in flight. The
  256 tags cover 512 beats. Each channel needs 1 / ``NUM_CHANNELS`` beat per
  cycle, so its ``SLOTS`` slots cover L = ``NUM_CHANNELS`` x ``SLOTS`` cycles,
  which is 512 at 32 channels and at least 464 over the whole range (see
  Sizing). In the workload run every response is ready at the router within
  400 cycles of its request transfer.
- Retirement needs a FIFO of the four-cycle loop plus one entry. With two
  entries the rate would be 2 / 4 of the port.
- The response credits must cover the credit loop. The block returns a credit
  two cycles after its beat, so the router has six cycles to turn a credit
  into a beat before the eight credits limit the rate.

Generators and arbiter
----------------------

A binding costs three cycles before its first read (grant, two-cycle queue
read) and then gives one read per cycle, up to eight. A generator therefore
delivers about 8 / 11 = 0.73 reads per cycle, and 2 / 5 = 0.4 when slots
limit a binding to its minimum of two reads. Four generators give 1.6 to 2.9
reads per cycle against the 0.5 needed. They ask for at most 0.8 grants per
cycle, within the arbiter's one.

SRAM ports
----------

Every SRAM has a single port and takes one access per cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - SRAM
     - Accesses at one beat per cycle
     - Load
   * - Tracker (256x64)
     - One write per read at issue, one lookup per read on its first beat
     - 0.5 + 0.5 = 1.0 per cycle
   * - ROB banks (8 x 64x256)
     - One write and one read per beat, spread over eight banks
     - 0.25 per bank
   * - Descriptor queue (2 x 256x64)
     - One read per binding, one write per descriptor
     - at most 0.25 + 0.002

The tracker SRAM is the only one at full load. It still sustains it, because
each response has two beats and only the first is looked up, which leaves
every second cycle free for an issue write. The four-entry write queue
absorbs bursts of issue.

Timing
------

The core period is 1.176 ns with 35 ps of setup and 8 ps of hold uncertainty.
Every port is registered, and the port budgets leave:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - External delay
     - Left inside the block
   * - NoC (``noc_*``)
     - 470 ps
     - 1.176 - 0.470 - 0.035 = 0.671 ns
   * - Local memory (``lmem_*``)
     - 590 ps
     - 0.551 ns
   * - Semaphore ports (``sem_*``)
     - 640 ps
     - 0.501 ns
   * - APB (``apb_*``, on ``pclk``)
     - 4.0 ns
     - 10.0 - 4.0 - 0.035 = 5.965 ns

A path from a semaphore input to a semaphore output would have
1.176 - 0.640 - 0.640 - 0.035 = -0.139 ns, which is why ``sem_req_ready``
comes from registers.

The control paths that set the clock are the one-cycle arbitration loop
(about 600 ps), the retire read path from an SRAM through the bank mux to the
FIFO (about 530 ps, of which 218 ps is the macro's clock-to-output at TT),
the ``nonzero`` fan-out to 32 channels, and the 2D address step. The figures
are estimates made before the RTL, and the run records hold the measured ones.

The SRAM macros have a view at TT alone (0.7 V, 25 C), with 218 ps from clock
to output and 50 ps of setup and hold at any slew and load. Both SDCs scale
them by the spread of the kit's own LVT and SLVT flops, whose clock-to-output
is at most 1.52 times its TT value at SS and at least 0.70 times at FF over
the whole table, with the 5% OCV on top:

- late delays by 1.60 (349 ps) and early delays by 0.665 (145 ps),
- setup and hold times by 1.60 (80 ps) at every corner, the direction that
  makes both checks harder.

Every slack of a path into or out of a macro rests on this model, so it is
an estimate, and so is any sign-off figure that such a path sets. The
tightest are the descriptor queue's read into the address generators (setup
at SS) and the macros' inputs (hold at FF).

Crossings between ``clk`` and ``pclk`` go only through ``rpfs_sync`` and the
held buses. Instead of a false path, ``hold_*_q`` get a maximum delay of one
``clk`` period into ``clk``, and ``rdata_q`` and the error flag ``error_q``
one ``pclk`` period into ``pclk``. This is safe because the held buses are
stable for at least two synchronizer cycles before the other side reads
them.

Margins kept for sign-off's parasitics, stage by stage:

- The flow's repairs after the tree and after global routing time the wires
  on the flow's estimates and keep 20 ps of hold margin and none for setup.
- The ECO on the routed layout times every net on sign-off's own extraction
  of that layout and keeps 10 ps of setup and 10 ps of hold margin. The nets
  that it makes are timed on placement estimates, and sign-off read them up
  to 25 ps apart from the ECO's count (run 25).
- The ECO fix stage, run twice, times every net on sign-off's extraction of
  its input layout, the nets that it makes aside. It gives the cells of the
  paths under 10 ps of setup slack their SLVT twins, which change no wire,
  and repairs hold to 15 ps while keeping 20 ps of setup slack where it adds
  delay. Its second round times the first round's new nets on their routed
  wires (runs 28 and 29).


Sizing
======

Every unit and macro is built at full size from the first synthesis.
``NUM_CHANNELS`` moves the channel contexts, the arbiter and the per-channel
pointers. Queue entries and slots per channel follow it, so the macros stay
almost fully used:

.. list-table::
   :header-rows: 1
   :widths: 16 16 12 20 36

   * - ``NUM_CHANNELS``
     - ``QUEUE_DEPTH``
     - ``SLOTS``
     - Slots in use
     - Round trip covered at full rate
   * - 24, 25
     - 10
     - 20
     - 480, 500
     - 480, 500 cycles
   * - 26 to 28
     - 9
     - 18
     - 468 to 504
     - 468 to 504 cycles
   * - 29 to 31
     - 8
     - 16
     - 464 to 496
     - 464 to 496 cycles
   * - 32
     - 8
     - 16
     - 512
     - 512 cycles

Above 32 a channel would get fewer than eight descriptors and 16 slots from
these macros, and channel numbers are five bits wide, so we use 24 to 32 of
the accepted 24 to 36.

We count cells at the first synthesis, at 32 channels and at 24, and set
``NUM_CHANNELS`` to the value whose count comes nearest 50,000 instances. If
32 channels still give fewer, we keep 32 and correct the planned size rather
than add logic. The count at the first synthesis is recorded in the run
records: 102,491 cells at 32 channels and 93,568 at 24, both far above the
planned 50,000, so ``NUM_CHANNELS`` is 24 and the planned size is corrected
to about 95,000 cells. Flip-flops dominate (about 17,000 at 24 channels, each
with an inverter on its output), most of them in the reorder buffer's
sideband and pipeline registers. The locked ceiling of 100,000 cells is twice the planned size and is
not the target.


RTL freeze
==========

The RTL was frozen at commit fac7d7b (one write-data register per pair
channel in the reorder buffer), from which every layout run from run 06 to
run 36 is built. A later RTL change needs a reason from a report, a review
finding or a failing test, and its run record gives that reason. Release
1.1 changes the register block and the tracker for ``ERROR_TAG`` and for two
faults that break the interface specification (run record "Run 37").

Synthesis maps the RTL's unpacked arrays to flip-flops word by word before
Yosys can widen them (flow/synth_memory.tcl). Left as memories, neighbouring
words were joined into wide words (``u_fetch.tail_q`` became 4 words of 64
bits), and the flip-flops were named by the wide word's index, a name that
the RTL gives another bit. The sign-off comparison with the RTL pairs
registers by name, so 1,632 of them could not be proved. The change keeps
the logic and was made after freeze on that report (run 12).


Clocks, resets and test
=======================

Clocks
------

- ``clk`` runs at 850 MHz and ``pclk`` at 100 MHz, asynchronous to each
  other. Only the APB bridge and its half of the synchronizers are on
  ``pclk``.
- In scan shift (mode ``shift``) both clocks run at 100 MHz.
- Register groups with a common enable are gated by ``rpfs_clock_gate``: each
  channel context, the ROB sideband in groups of 16 pairs, the 256-bit
  pipeline registers and the APB registers. The gate's enable is ORed with
  the core reset, so that a gated group still sees its synchronous reset, and
  its test enable is ``scan_en``.

Resets
------

ASAP7 scan flops have no asynchronous reset, so every flop except those of
the reset synchronizers has a synchronous reset or none. ``rpfs_reset_sync``
has four stages:

- Two flops with asynchronous clear (``release_q``), released by the clock.
- Two ordinary flops (``assert_q``), so that the assertion also reaches the
  logic on a clock edge. An asynchronous assertion straight into synchronous
  reset logic could catch registers on either side of an edge, which on the
  APB side can make a false access.
- In the core domain, a counter (``stretch_q``) that holds the reset 64
  cycles after the release. The APB domain has none.
- A mux that, in ``test_mode``, drives the reset straight from the pin.

The core instance is ``u_core_reset`` on ``clk`` and the APB instance
``u_apb_reset`` on ``pclk``. What a reset of each domain does at the ports is
given in the interface specification, section Resets.

In shift, the pin reaches the release flops' clears with no minimum input
delay, while their clock comes through the whole tree, so removal needs a
delay on the pin's path. The flow puts six BUFx2 ahead of each pair of
clears after the clock tree (about 90 ps at the slow corner and 50 ps at
the fast one). Recovery has more than 1 ns to spare in both modes.

Scan
----

Full scan uses 16 chains. Chains 0 to 14 hold the ``clk`` flops and chain 15
the ``pclk`` flops, so no chain crosses clock domains. The chains shift at
100 MHz with ``scan_en`` high and run with ``test_mode`` high, which makes
the resets follow their pins.

The chains are stitched in the placed layout, before the clock tree. The
``clk`` flops are split by height into 15 bands of equal count. A chain
starts at its ``scan_in`` buffer on the west edge, runs east through the
upper half of its band and comes back west through the lower half, so both
of its ports stay on the west edge and each link joins neighbouring flops.
ASAP7's scan flop has only an inverted output, so the data inverts at every
stage. No chain ends on the first stage of a synchronizer (``meta_q``) or on
a reset synchronizer's flops, and the four release flops (``release_q``),
which have an asynchronous clear, are on no chain.


Floorplan
=========

Outline
-------

The core area follows from the cell and macro areas at 52% utilization:

    A_core = (A_cells + A_macros) / 0.52

    A_macros = 8 x 33.25 x 46.8 + 3 x 16.72 x 42.0 = 14,556 um2

With about 9,500 um2 of standard cells after scan replacement (50,000
instances at about 0.19 um2), A_core is about 24,056 / 0.52 = 46,260 um2. At
4.5:1 the height is sqrt(A_core / 4.5) = 101.4 um and the width 456.3 um.
Rounded to whole rows of 0.270 um this is, for example, 376 rows (101.52 um)
by 456.84 um (8,460 sites).

The outline is fixed at RTL freeze from the synthesized netlist, which holds
96,601 standard cells of 13,968.8 um2 after scan replacement. With the
macros' 14,555.5 um2 the core must hold 28,524.3 um2 at 52%, which is
54,854 um2. The die is 4.5 times as wide as tall and exceeds the core by
1.08 um on every side, so its height h solves
(4.5 h - 2.16) (h - 2.16) = 54,854 um2, which gives h = 111.73 um and a width
of 502.79 um. Rounded to whole rows and sites, the core is
500.63 x 109.62 um (406 rows, 54,879 um2, 52.0%) and the die
502.79 x 111.78 um (56,202 um2, 4.498:1). The flow's outline step holds
these figures (9,271 sites by 406 rows) and only reports the utilization
that a later netlist gives: the netlist that keeps the RTL's register names
(section RTL freeze) has 13,948.7 um2 of cells, 51.9% of the core.

Placement padding is not part of the utilization. Each padded cell costs
2 x 0.054 x 0.270 = 0.029 um2 more, or 292 um2 (0.6% of the core) per 10,000
padded cells.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West quarter
     - 0 to 110
     - 0 to 101
     - Control logic, APB bridge, semaphore file, tracker, fetcher, address
       generators, the three 256x64 SRAMs
   * - South band
     - 110 to 456
     - 0 to 27
     - Response input register and the write-data pipeline to the pair
       channels
   * - ROB row
     - 110 to 456
     - 27 to 74
     - The eight 64x256 SRAMs in four mirrored pairs, and the pair channels
   * - North band
     - 110 to 456
     - 74 to 101
     - Sideband, picker, final read mux, retire FIFO, next to the
       ``lmem_wr_data`` pins

ROB row
-------

Each 64x256 SRAM (33.25 x 46.8 um) has all its signal pins on its west edge on
M4. Pair m holds banks 2m and 2m + 1, so both beats of a read land in one
pair. Bank 2m is mirrored (pins east) and bank 2m + 1 is not (pins west), and
the two pin edges face a 20 um channel between them. The channel holds the
pair's address, enable and write-data registers and the first stage of the
read mux. The pairs stand back to back from west (pair 0) to east (pair 3),
centered in height.

- The row is 4 x (2 x 33.25 + 20) = 346 um long, which leaves 456 - 346 =
  110 um for the west quarter, about a quarter of the width.
- A channel carries about 256 write-data bits up from the south band, 256
  read-data bits out to the north band and some 20 control bits. Its
  vertical tracks are 555 on M3, 416 on M5 and 234 free ones on M7, so the
  demand is under half.
- The SRAMs block M1 to M4, so wires cross them on M5 to M7 only.
- The bands above and below the row are 27 um high.

West quarter
------------

The semaphore file sits at the north side below the semaphore pins, and the
tracker SRAM at the south side beside the response tag pins. The two
descriptor SRAMs stand between the fetcher and the address generators. Each
256x64 SRAM (16.72 x 42 um) is oriented so that its pin edge faces the logic
that uses it. The tracker SRAM stands upright and mirrored, 20 um in from
the west edge, with its pins facing east. Its pins are on M4, which runs
east to west, so a macro turned by 90 degrees would leave them across their
layer's direction with no access point for the router.

Channels beside a macro that are narrower than 14 um get no tap cells and are
blocked for placement.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 14 14

   * - Edge
     - Interfaces
     - Pins
     - Edge length
     - Mean pitch
   * - West
     - Clocks, resets, test (38), APB (81)
     - 119
     - 111.78 um
     - 0.94 um
   * - South
     - NoC request (66) at the west end, NoC response (266)
     - 332
     - 502.79 um
     - 1.51 um
   * - North
     - Semaphore ports (172) at the west end, local memory (271)
     - 443
     - 502.79 um
     - 1.13 um

The total is 894. Pins go on M4 on the west edge and on M5 on the north and
south edges, so none lies on M6 or M7. The order along each edge is given in
the integration notes, section Pins. ``noc_rsp_valid`` sits in the middle of
the response data pins, since it enables the clock gates of the response
data register along the whole row. From the west group its enable path
missed setup by 101 ps after the tree (run 12).


Clock tree
==========

- The ``clk`` pin sits at mid-height on the west edge. The tree is the
  project's own (flow/clock_trunk.tcl); the flow's tree builder is not run.
  An H-tree laid by the builder had 850 nets above the leaf level, and with
  M6 and M7 alone the global router left overflows of about 180 tracks at a
  gcell edge beside the ROB row.
- Trunk: a root buffer beside the pin, repeaters at most 90 um apart to the
  centre of the strip, and a binary tree of four levels from the centre to
  sixteen columns, all BUFx12 at mid-height (moved off the SRAMs where they
  would fall on one). Each column buffer drives the taps of the four bands
  of its column. A band's leaf buffers and gates are split at the median of
  their longer side into groups of at most 24, and each group gets a tap at
  its centre. A tap with 91 loads clocked its flops 224 ps after a
  neighbour's (run 12). Every buffer of this level sits under an M9 supply
  pair whose two straps both lie over its row, the nearest such pair that
  no other trunk buffer takes within one row (Power grid).
- Leaves: the ungated registers of each band are split at the median of
  their longer side until each group has at most 20 and spans at most
  20 um, and each group gets a leaf buffer at its centre (BUFx4, or BUFx2
  for 12 or fewer). The clock
  gates hang on the taps beside the leaf buffers, so a gated register is as
  many stages from the pin as an ungated one.
- Routing: the 163 nets above the leaf level (root, repeaters, trunk,
  taps) are the only clock nets that the global router sees as such, and
  are given M6 and M7 alone; the flow's global route still put parts of
  them on M2 to M5 near their pins, so the trunk session routes them again
  globally on M6 and M7 (Manufacturability rules). Leaf nets count as
  signals.
- Every fourth M6 and M7 track is reserved by an obstruction, so the tree
  cannot touch one.
- A clock gate is cloned before the tree is built, once per group of at
  most 12 flops spanning at most 25 um, split at the median of the longer
  side, and each clone sits at its group's centre (ICGx4, or ICGx2 for 6
  or fewer). The span limit came after run 18 (commit c2a53c4, run 21):
  the reorder buffer's sideband gates drive flops scattered over the
  banks, groups of 12 spanned up to 50 um, and the leaf splits below then
  chained up to three buffers behind a gate. A clone then drives its flops directly, as a leaf buffer
  does. One gate for a 256-bit register along the strip would need a deep
  subtree of its own and would be clocked well ahead of the registers that
  compute its enable. Groups of 24 taken in x order spanned a whole band,
  and their wires gave the flops up to 214 ps of clock slew at the typical
  corner against the 60 ps allowed (run 11).
- The eleven SRAM clock pins are taken off the clock net before the tree is
  built and joined to the register tree after it, rather than given a tree
  of their own.
- The SRAM inputs need 50 ps of hold, plus 8 ps of uncertainty. A register's
  clock-to-output at the fast corner is about 28 ps at light load, so each of
  the 2,334 SRAM inputs (8 x 264 + 3 x 74) would need three to five hold
  buffers. Each SRAM clock pin instead gets a BUFx4 of its own, fed from
  the column net above the tap of its nearest ungated leaf buffer, so the
  SRAM is clocked about one buffer stage ahead of the registers around it. The short register-to-SRAM paths pay for it in setup, and the
  read paths gain the same time. Hold buffers cover what remains.
- Clock slew: after the tree, a leaf net (a leaf buffer's or a gate's
  output) whose registers see more than 50 ps of estimated slew at SS has
  the half of its registers farther from its driver moved behind a BUFx4
  at their centre, in up to three passes (flow/clock_split.tcl). Sign-off
  allows 60 ps at TT; run 18 read 53.8 ps with none over (run 14: 85 ps on
  19 pins). The split delays those registers by a stage: run 18's spread
  grew from 215 to 335 ps at WC. The ECO splits again at 70 ps on
  sign-off's extraction.
- Port registers: sign-off holds the registers on port paths to within
  58.8 ps of the registers' mean arrival. The trunk reaches the west
  columns up to 88 ps before the east ones at SS (run 19's extraction),
  because east of the centre its nodes sit off the mid-height line around
  the SRAMs and its nets run up to twice as long; the west port registers
  were then up to 96 ps ahead of the mean. The ECO balances the tree on
  the extraction (flow/clock_balance.tcl): every clock cell whose registers
  are all within 40 ps of the mean or later takes its SLVT twin (same
  footprint and pins, about 16% faster at SS), which brings the late
  branches and the mean earlier, and a tap whose earliest register is
  still more than 45 ps ahead gets a BUFx4 behind each of its leaf
  drivers. Port skew then passes at every corner (run 25: 39.8, 43.5 and
  46.8 ps). Paths from the west columns into the swapped branches lose
  setup by the same shift, and repair in the ECO does not win all of it
  back (run 25: -17.3 ps at SS on 14 endpoints); the balance belongs in
  the tree stage, so that the flow's own repairs see it (runs 23 to 27).
- After the tree the constraints are read again, so that the port budgets
  count from the registers' mean clock arrival, and timing is repaired at
  the slow and the fast corner with 20 ps of hold margin. Scan enable and
  test mode are left free during repair, so that the shift paths' hold is
  repaired too.
- The ``pclk`` tree is small and stays in the west quarter: a root beside
  its pin, one tap at the centre of its leaf buffers, and leaves of at most
  24 registers. It follows the same layer rule.


Power grid
==========

- Signals use M1 to M7 and power uses M8 and M9.
- Standard-cell rails on M1 follow the rows. M9 straps run north to south
  in pairs, VDD beside VSS (1.2 um each, 0.4 um apart), one pair every
  5 um. M8 straps run east to west every 10.8 um.
- Via stacks join the rails to the M9 straps: two stacks, 0.32 um apart,
  where a rail crosses a strap of its net, so each rail has stacks of its
  net every 5 um. Each stack is a staircase of single cuts from V1 to V8,
  whose wires lie on tracks of their layers and whose M6 and M7 pieces use
  free tracks only, with an M5 jog to the nearest free M6 track. The rail
  via keeps its M1 inside the 18 nm rail, since the kit's VIA12 reaches
  2 nm beyond it and left the cells' M1 pins a corner spacing that the
  router could not clear (426 violations in run 11). It has two cuts along
  the rail, 18 nm apart, under an M2 bar that reaches 5 nm beyond them:
  with one cut the router took it for 46,248 signal connections, whose M1
  lacked the deck's V1.M1.EN.1 enclosure (runs 12 and 14), and the router
  offers only single-cut vias at cell pins (run 18: no such marker). A
  stack's M8 pad keeps 40 nm from the straps of both nets (M8.S.1, gone in
  run 18). Stacks of neighbouring
  rails that reach the same M7 track keep two M6 tracks apart, and their M5
  pieces either join or keep 0.1 um apart (the deck's cut and end-of-line
  spacings).
- Each SRAM has M4 supply stripes, one of each net every 0.768 um, and two
  stacks climb from a stripe wherever it crosses a strap of its net.
- The reserved tracks are blocked before the grid is built, and no stack
  touches one.
- The clock buffers above the leaf level draw the most current of all cells
  (up to 94 uA each at the workload activity) and sit under a pair whose
  two straps both lie over the buffer's row, one buffer per pair in any
  three neighbouring rows, which share rails (Clock tree). In run 14 a tap
  pushed out of an SRAM halo to a row end, with its VDD strap over the
  SRAM, dropped 14.6 mV, and two trunk buffers legalized side by side on
  one rail 15.4 mV on VSS; in run 18 the worst cells dropped 6.55 mV on
  VDD and 8.52 mV on VSS (0.94% and 1.22%).

Static IR drop must stay within 2% per rail, 14 mV of the 0.7 V supply.
The sign-off check feeds each net from its M9 straps, so the drop lies in
the stacks and the rails. A rail is 70 ohm/um, and a stack is about 89
ohm (the two-cut rail via 8.6 ohm, V2 and V3 17.2 ohm each, V4 and V5
11.8, V6 and V7 8.2, V8 6.3), 45 ohm for the pair at a crossing. The
budget for the worst cell is:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Part
     - Resistance
     - Drop
   * - Stacks at the nearest crossing (two in parallel)
     - 45 ohm
     - 4.2 mV at 94 uA
   * - Rail from a clock buffer under a pair to the stacks (0.8 um)
     - 56 ohm, 52 ohm with the far side
     - 4.9 mV at 94 uA
   * - Other cells on the same rail and stacks
     - --
     - 1 to 2 mV
   * - Total
     - --
     - about 11 mV (1.5%)

Run 18 read 6.55 mV on VDD and 8.52 mV on VSS at its worst cells (0.94%
and 1.22%), both beside clock buffers at row ends next to an SRAM's halo.

With one pair every 10 um, a rail end beside an SRAM lay up to 7 um from
its stacks, and a clock buffer there dropped 52 mV (7.4%, run 11). The
estimate of the 5 um grid on the run 11 placement, with the clock buffers
moved under pairs, is 11.2 mV on VDD and 10.2 mV on VSS (1.6% and 1.5%);
pairs every 10 um with three stacks at a crossing gave 3.2% and 3.8%.

Manufacturability rules
=======================

The rules are applied by script to the kit at build time and only restrict
it, so the stock DRC and LVS decks apply.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - How we meet it
   * - Clock trunks above the leaf level only on M6 and M7
     - The project's own tree has 167 nets above the leaf level (run 37). The
       flow's global route put parts of them on M2 to M5 (for one net, 12
       of its guides on M2), and the detailed router takes the global
       route's layers as a guide only, so these nets are
       routed first and alone, in a session of their own ahead of the route
       stage (flow/trunk_route.tcl): M3 and M4 are blocked everywhere but
       within 0.3 um of their pins, M5 but within 0.15 um, M4 also around
       the SRAM pins, the obstructions made before pin access so that the
       router reads them; the other nets are then made special and the
       trunks get a global route of their own on M6 and M7, so that their
       guides lie below M6 only at their pins. M2 is blocked between pins
       of one trunk net 0.6 to 3 um apart, but around the pins. After the
       trunks' detailed route, an M5 step between two M6 tracks away from
       the net's pins is drawn on the nearest M7 track that keeps the
       technology's distances. While a trunk net still runs below M6 away
       from its pins (where the openings of neighbouring pins merge), up to
       three sessions run. Each narrows the openings of every net listed so
       far, so that they keep 0.12 um of obstruction from any trunk pin
       near them, of the same net or another, and blocks M5 over each step
       that found no M7 track before. Their wires are written out,
       read back in by the route stage and held as special wires while the
       other nets are routed; then they get their routed wires back
       (flow/trunk_hold.tcl). The ECO holds them the same way; the short
       nets that its tap delays add between a leaf driver and its delay
       buffer are routed with the signals. The rule report judges the
       routed wires on the final database, and the ECO writes the count
       after each of its route passes. Met: 0 of 13,201 pieces off M6 and
       M7 on the signed-off layout (run 37, where a second session with
       openings kept apart across nets took the first session's 6 to 0;
       with openings kept apart only from the net's own pins it left 3, run
       record "Run 37").
   * - One site of padding on each side of scan flops, clock gates and cells
       with five or more signal pins
     - Padding is set on those masters before global placement and kept at
       every placement and legalization step, repair included.
   * - Every fourth M6 and M7 track reserved for the neighbors
     - Routing blockages cover the reserved tracks before the power grid is
       built, supply via pads included. The phase is derived below.

The kit's M6 tracks run east to west at y = 0.016 + n x 0.064 um and its M7
tracks north to south at x = 0.016 + n x 0.064 um, counted from the die
origin. We reserve the tracks with n = 0 mod 4, so reserved tracks lie at
0.016 + 0.256 k um on both layers. The integration notes state the phase
for chip integration.

The Vt mix is LVT with at most 28% of the cells in SLVT.

A project script checks each rule on the final database, supply shapes
included. Its report is a deliverable, and it is seen to fail once on a
database with a wire on a reserved track.


Verification
============

The interface specification and the transaction-level reference model
(``rpfs_ref``) come before the RTL. The self-checking testbench (``rpfs_tb``)
is written from the specification by an author other than the RTL's. Every
run compares local-memory writes, requests and semaphore responses with the
reference model, and checks the port rules of the interface specification.

Testbench runs
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Run
     - Stimulus and checks
     - Prints or covers
   * - ``workload``
     - Every channel active on 16 KiB descriptors, random response order
       with every response ready at the router within 400 cycles of its
       request, both ready inputs high. Gives the activity for power.
     - ``FIGURE lmem_beats_per_kcycle``
   * - ``sem_latency``
     - One channel waits on a counter at zero and a port adds one. Measures
       the cycles to the first dependent request, and checks the two-cycle
       port response.
     - ``FIGURE sem_to_req_cycles``
   * - ``arbiter``
     - Many channels with short descriptors. Checks that different channels
       issue in consecutive cycles and that no eligible channel starves.
     -
   * - ``reorder``
     - Responses returned far out of order. Checks per-channel write order
       and data.
     -
   * - ``bank_limit``
     - ``BANK_LIMIT`` of 2 and then 0, several ``BANK_LSB`` values, many
       reads on few banks. Checks the count per bank never exceeds the limit
       and the traffic completes.
     -
   * - ``backpressure``
     - Random ``lmem_wr_ready`` and ``noc_req_ready``. Checks that no beat is
       lost or repeated.
     -
   * - ``sem_contention``
     - Four ports, signals and consumes on one counter, ports polling with
       TRY_SUB and alternating ADD and TRY_SUB, many channels waiting on one
       counter. Checks every response against the order given by the response
       cycles, that no counter goes below zero, that consumes never exceed
       counts, and that signals and waiting channels make progress.
     -
   * - ``errors``
     - Unknown tags, a second beat with another tag, every APB error case
       including a ``CH_HEAD`` write to an active channel. Checks ``ERROR``,
       ``apb_pslverr`` and the credit balance.
     -
   * - ``core_reset``
     - Core reset in mid-traffic with channels active. The NoC model keeps
       delivering older responses after the reset and releases its credit
       counter later than the block, within the allowed time. Checks the
       drain, the credits, local memory, the register reset values, and a
       semaphore and an APB access in the first cycle after the reset.
     -
   * - ``apb_reset``
     - APB reset alone in mid-traffic. Checks that core traffic is not
       disturbed and that an access in the first ``pclk`` cycle after the
       reset is served.
     -
   * - ``apb_overlap``
     - APB reads and writes overlapping a short core reset. Checks that each
       completes with one of the outcomes the interface specification allows.
     -

The testbench cannot see inside the block, so the rule that a channel is never
bound to two generators is an assertion in the RTL, active in every run.

Protocol models
---------------

Two Murphi models are checked by ``make model`` with Rumur, outside CI.

- The message model follows the link and the reorder protocol: two channels,
  two tags, two slot pairs per channel, two credits, lists of two
  descriptors of up to two reads, a counter that saturates at 2, a one-entry
  signal queue and one core reset. An unexpected message in any state is an
  error. It checks tag and slot ownership, that data lands in its own slot,
  per-channel retirement order, the credit balance, and deadlock. It leaves
  out data values, address arithmetic, bank limits, APB and cycle timing.
- The semaphore pipeline model follows the semaphore file cycle by cycle,
  with the counters, the per-channel consume eligibility, the consume
  register, the port buffers, the signal queue and the rotating priority,
  and only the stalls the plan states. It runs four scenarios: a mixed one
  (one port, two counters, three channels), four ports polling a zero
  counter with TRY_SUB while signals arrive, a port alternating ADD 1 and
  TRY_SUB 1 beside two waiting channels, and three channels on one counter
  fed by signals. Counters saturate at 2 and every value is 1. It checks
  that no count is taken twice, that a counter never goes below zero, that
  a port or signal is applied within seven cycles of its first contention,
  and that a waiting channel gets its count within a bound while its counter
  is nonzero. It leaves out READ, responses, resets, the generators and
  descriptor reads, and times one channel's wait at a time.

The models found two faults in a literal reading of the consume rule, which
the design now avoids: a channel chosen again while its own consume was
being applied (it is left out until its wait state catches up), and a
channel that starved on a counter shared with channels that re-arm at once,
because the round-robin priority passed it after a consume that failed on a
stale broadcast (the priority now moves only after a success). They also
showed a limit that the specification keeps: a core that takes a count of 1
with TRY_SUB and gives it back with ADD in every pair of cycles can hold off
a waiting channel for as long as it does so, so there is no fairness
promise between cores and channels on a counter held at 1.

Each counterexample a model finds becomes a testbench case. A model that runs
past five minutes is cut down, and this section then says what it leaves
out.

Own scripts
-----------

- The scan shift simulation shifts a pattern through every chain.
- The four-state reset simulation (Icarus) checks that no control output is
  unknown after reset.
- The manufacturability rule report checks the three rules on the final
  database.
- A CI check holds the placed design and the flow settings to the floorplan
  and scan targets: utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers.
- The channel-count script synthesizes the block at 24 and 32 channels, runs
  a short simulation of each, and gives the count per channel from which
  ``NUM_CHANNELS`` is chosen.

Everything else is checked by ``signoff`` with the limits of the
specification.


Release 1.1
===========

Release 1.1 adds ``ERROR_TAG`` (interface specification, section Error
capture) and mends two faults of the tracker's response input stage. It is
a layout of its own, built by the same flow as release 1.0 from the release
1.1 RTL, with release 1.0's outline, pins and floorplan.

Change
------

- The tracker registers the tag of each beat (8 flops), since an error
  pulse comes one cycle after its beat. The due tag stays in
  ``second_tag_q`` and the due read's channel in ``read_word_q[5:1]`` while
  the pulse is high.
- The register block decodes 0x018 into ``select_q[10]`` and holds the
  capture: kind, tag, due tag and channel (22 flops). ``VALID`` is the OR
  of the two tag error bits and needs no flop.
- A tag counts as outstanding from its request transfer. A read that was
  taken for the request port holds its tag in ``req_flit_q`` or
  ``skid_flit_q`` until the transfer, so a first beat with that tag is an
  unknown tag, frees nothing and leaves the read's entry in the issue write
  queue.
- The drain's last cycle clears ``expect_second_q``, so no pairing of beats
  outlasts the drain. A second beat that arrives alone in the drain is
  taken there as a first beat, and without the clear the next beat after
  the drain was taken as its second.

The bench checks both mends in the runs ``core_reset`` and ``errors``.

Release 1.1 was first made as an ECO on release 1.0's layout (run 36): the
patch and netlist additions in eco/, flow/eco_error_tag.tcl and
flow/eco_error_tag_fix.tcl, and the configuration
signoff/rosefinch_pfs_eco1.toml. The mends and the SRAM derate (section
Timing) change the RTL and the constraints of the whole layout, so the
layout is built anew and the ECO is not used. Its files stay in the tree
outside make and CI, and run at commit d602683.
