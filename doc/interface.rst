=======================
Rosefinch-PFS interface
=======================

Rosefinch-PFS (``rosefinch_pfs``) is the tensor prefetch scheduler of one
compute cluster. Up to 32 channels each walk a linked list of 128-bit
descriptors. For every descriptor the block reads a 2D tile from DRAM over the
NoC in 64-byte reads, puts the returning beats back in per-channel order and
writes them into the cluster's local memory, one 256-bit beat per core cycle.
Thirty-two semaphore counters order the transfers against the compute cores,
which reach them over four semaphore ports. Software starts channels and reads
their status over APB.


Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Parameter
     - Value
     - Meaning
   * - ``NUM_CHANNELS``
     - 24, range 24 to 32
     - Number of channels. The value is fixed at the first synthesis and can
       be read from ``INFO``.
   * - ``QUEUE_DEPTH``
     - floor(256 / ``NUM_CHANNELS``)
     - Descriptors prefetched per channel (10 at 24 channels, 8 at 32).
   * - ``SLOTS``
     - 2 x ``QUEUE_DEPTH``
     - Reorder beat slots per channel (20 at 24 channels, 16 at 32).
   * - ``RSP_CREDITS``
     - 8
     - Response credits handed out after a core reset.
   * - ``RESET_DRAIN``
     - 2048
     - Length of the drain after a core reset, in ``clk`` cycles.

There are always 32 semaphore counters and 256 read tags, whatever the channel
count.


Ports
=====

Every port except the APB and scan ports belongs to ``clk``. Inputs are
sampled on the rising edge of their clock and outputs change only after it.
Every input goes to a flip-flop through at most a little logic and every
output comes from a flip-flop. No output depends combinationally on an input.
The ready inputs ``noc_req_ready`` and ``lmem_wr_ready`` only steer the next
state of their output stage.

A transfer on a valid/ready pair takes place in a cycle in which both are
high. Where the block drives valid, it keeps valid high and the payload
unchanged until the transfer or a core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 9 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 850 MHz.
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, active low, asserted asynchronously.
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - 1
     -
     - APB reset, active low, asserted asynchronously.
   * - ``test_mode``
     - in
     - 1
     -
     - High in scan test. It bypasses both reset synchronizers.
       Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the test enable of every clock gate.
       Low in functional operation.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs. Chain 15 holds the ``pclk`` flip-flops.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low in the RTL, driven by the chains after
       stitching.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB3 control.
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data, valid in the completing cycle of a read.
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - Completion and error.
   * - ``noc_req_valid``
     - out
     - 1
     - ``clk``
     - A read request is offered.
   * - ``noc_req_ready``
     - in
     - 1
     - ``clk``
     - The router takes the request.
   * - ``noc_req_flit``
     - out
     - 64
     - ``clk``
     - Request flit (see NoC read request).
   * - ``noc_rsp_valid``
     - in
     - 1
     - ``clk``
     - One response beat.
   * - ``noc_rsp_tag``
     - in
     - 8
     - ``clk``
     - Tag of the beat.
   * - ``noc_rsp_data``
     - in
     - 256
     - ``clk``
     - Beat 0 carries bytes 0 to 31 of the 64-byte read, beat 1 bytes 32 to
       63.
   * - ``noc_rsp_credit``
     - out
     - 1
     - ``clk``
     - One high cycle returns one response credit.
   * - ``lmem_wr_valid``
     - out
     - 1
     - ``clk``
     - A local-memory write is offered.
   * - ``lmem_wr_ready``
     - in
     - 1
     - ``clk``
     - Local memory takes the write.
   * - ``lmem_wr_addr``
     - out
     - 13
     - ``clk``
     - Address of a 32-byte beat in the 256 KiB local memory.
   * - ``lmem_wr_data``
     - out
     - 256
     - ``clk``
     - Beat data.
   * - ``sem_req_valid``
     - in
     - 4
     - ``clk``
     - One bit per semaphore port.
   * - ``sem_req_ready``
     - out
     - 4
     - ``clk``
     - One bit per port, from registers only.
   * - ``sem_req_op``
     - in
     - 8
     - ``clk``
     - Two bits per port.
   * - ``sem_req_id``
     - in
     - 20
     - ``clk``
     - Five bits per port, counter 0 to 31.
   * - ``sem_req_value``
     - in
     - 64
     - ``clk``
     - Sixteen bits per port.
   * - ``sem_rsp_valid``
     - out
     - 4
     - ``clk``
     - One bit per port, a one-cycle pulse.
   * - ``sem_rsp_ok``
     - out
     - 4
     - ``clk``
     - One bit per port.
   * - ``sem_rsp_value``
     - out
     - 64
     - ``clk``
     - Sixteen bits per port, the counter value after the operation.


NoC read request
================

Every read, for data or for a descriptor, fetches 64 bytes at a 64-byte
aligned address in a 40-bit DRAM address space.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Flit bits
     - Field
   * - [7:0]
     - Tag
   * - [41:8]
     - Address bits [39:6]
   * - [63:42]
     - Zero

A tag is outstanding from the transfer of its request until the first beat of
its response has arrived. The block can request a new read with the tag while
the second beat is still due, because that beat comes before any beat of
another read. The block never requests a read with a tag that is outstanding.

A data read counts against its DRAM bank, bits [``BANK_LSB`` + 3 :
``BANK_LSB``] of its byte address, from its request transfer until the first
beat of its response. Bits above 39 read as zero. The block requests no data
read to a bank that already has ``BANK_LIMIT`` data reads counted against it.
Descriptor reads count against no bank and are never held by the limit.

Reads of one channel are requested in the order given under Descriptors. Each
channel has at most one descriptor read outstanding. The order of reads of
different channels is free, and descriptor reads of a channel can be requested
ahead of data reads of its earlier descriptors.


NoC read response and credits
=============================

A response is exactly two beats with the tag of its read, beat 0 first. Beats
of two reads never interleave on the link, but idle cycles may separate the
two beats of one read. Responses to different reads can come in any order.

The router may send a beat only against a credit. Its credit counter for this
port is reset to zero by ``rst_n``, rises by one for every cycle with
``noc_rsp_credit`` high and falls by one for every beat sent. The block hands
out its credits as follows:

- ``RSP_CREDITS`` pulses in consecutive cycles, the first in cycle 16 after a
  core reset (cycle numbering under Resets).
- One pulse for every beat received, two cycles after the beat is on the port.
  Beats that the block drops get their credit in the same way.

When a pulse for a received beat and an initial pulse fall in the same cycle,
the beat's pulse goes first and the initial pulse follows a cycle later. The
response path never stalls, so the credit delay does not depend on traffic.

A beat sent without a credit, or while the core reset is active, breaks the
protocol and its outcome is undefined.


Local-memory write port
=======================

Each transfer writes one 32-byte beat. ``lmem_wr_ready`` may be low for any
number of cycles, and no beat is lost or repeated. The block can offer a beat
in every cycle.

The address of each beat is given under Descriptors. The beats of one channel
are written in order. Beats of different channels interleave freely.


Semaphore ports
===============

The four ports are independent and share the 32 counters. Port p uses these
slices:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Signals
     - Bits of port p
   * - ``sem_req_valid``, ``sem_req_ready``, ``sem_rsp_valid``, ``sem_rsp_ok``
     - [p]
   * - ``sem_req_op``
     - [2p+1 : 2p]
   * - ``sem_req_id``
     - [5p+4 : 5p]
   * - ``sem_req_value``, ``sem_rsp_value``
     - [16p+15 : 16p]

Counters are 16 bits wide and reset to zero. The operations are:

.. list-table::
   :header-rows: 1
   :widths: 8 14 42 16 20

   * - Op
     - Name
     - Counter afterwards
     - ``sem_rsp_ok``
     - ``sem_rsp_value``
   * - 0
     - READ
     - unchanged
     - 1
     - counter
   * - 1
     - ADD
     - counter + value, saturating at 65535
     - 1
     - new counter
   * - 2
     - TRY_SUB
     - counter - value if counter >= value, else unchanged
     - 1 if subtracted, else 0
     - new counter
   * - 3
     - reserved
     - unchanged
     - 0
     - counter

Handshake and timing:

- ``sem_req_ready[p]`` is high while the port's two-entry request buffer has a
  free entry. An entry frees in the cycle in which its operation is applied,
  and ``sem_req_ready`` shows it in the next cycle. It comes from a register
  and does not look at ``sem_req_valid``. The block puts no rule on
  ``sem_req_valid`` while ready is low.
- An operation transferred in cycle 0 is applied in cycle 1 at the earliest.
  Its response is on ``sem_rsp_*`` in the cycle after the operation is
  applied, so in cycle 2 at the earliest. Without other sources on the same
  counter a port takes one request in every cycle and answers each in cycle 2.
- ``sem_rsp_valid[p]`` is high for exactly one cycle per request and cannot be
  held off.
- ``sem_rsp_ok[p]`` and the port's slice of ``sem_rsp_value`` keep the values
  of the port's last response until its next response. After a core reset
  they are zero until the port's first response.
- Each port answers in request order.
- A response comes at most 14 cycles after its request transfer, whatever the
  contention on the counter.

Besides the ports, a counter has two internal sources:

- **Signal.** A descriptor's signal adds one, saturating, to its counter. It
  enters the signal queue in the cycle of the local-memory transfer of the
  descriptor's last beat and is applied no earlier than the cycle after that
  transfer. Up to four signals wait in the queue. While the queue is full,
  the block holds back any beat that carries a signal, which is seen as
  ``lmem_wr_valid`` low.
- **Consume.** A channel whose head descriptor waits on counter w takes one
  count of w as an internal TRY_SUB of 1. A consume that finds the counter at
  zero fails and the channel keeps waiting.

Every counter takes at most one operation per cycle from all its sources
together. READ, reserved and failed operations count as operations. Different
counters are independent.


Descriptors
===========

A descriptor is 128 bits, held in bits [127:0] of beat 0 of the 64-byte read
at its address. The rest of beat 0 and all of beat 1 are ignored.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 33:0
     - ``src``, source address bits [39:6]
   * - 67:34
     - ``next``, address bits [39:6] of the next descriptor. Zero ends the
       list.
   * - 85:68
     - ``stride``, row stride in 64-byte units
   * - 93:86
     - ``reads_per_row`` minus one
   * - 103:94
     - ``rows`` minus one
   * - 115:104
     - ``dest``, local address bits [17:6]
   * - 116
     - Wait enable
   * - 121:117
     - Wait semaphore
   * - 122
     - Signal enable
   * - 127:123
     - Signal semaphore

Walk
----

Below, ``reads_per_row`` and ``rows`` stand for the field values plus one. A
descriptor issues ``rows`` x ``reads_per_row`` reads. Read k, with
k = r x ``reads_per_row`` + j for row r and read j in the row, fetches

    address[39:6] = (``src`` + r x ``stride`` + j) mod 2^34

and its beat b (0 or 1) is written to

    ``lmem_wr_addr`` = ((``dest`` + k) mod 4096) x 2 + b

with ``lmem_wr_data`` equal to the ``noc_rsp_data`` of that beat.

For example, ``src`` = 0x100, ``stride`` = 0x40, two reads per row, three rows
and ``dest`` = 0xFFE give reads at 0x100, 0x101, 0x140, 0x141, 0x180 and 0x181
(in 64-byte units), whose beats go to beat addresses 0x1FFC to 0x1FFF and then
0x0000 to 0x0007.

Order within a channel
----------------------

- Descriptors are executed in list order, the one whose ``next`` is zero
  included. A list can also be circular, and the channel then stays active
  until a core reset.
- The data reads of a channel are requested in walk order, descriptor after
  descriptor, and their beats are written to local memory in the same order,
  beat 0 before beat 1.
- A descriptor is fetched only after the previous descriptor of its channel
  has arrived. A channel holds up to ``QUEUE_DEPTH`` descriptors that have
  arrived, the head included until its last read is issued, and fetches the
  next one only while it holds fewer.

Wait and signal
---------------

- With wait enabled, the descriptor's first read is requested only after its
  channel has taken one count of the wait semaphore (a consume). The count is
  taken once per descriptor.
- With signal enabled, the signal semaphore gets one added after the
  local-memory transfer of the descriptor's last beat.
- The wait and the signal of one descriptor can name the same counter.

Channel life
------------

A channel becomes active when a ``CH_HEAD`` write with a nonzero address is
performed. It stays active until the last beat of the last descriptor of its
list has been transferred to local memory, at which point all its slots are
free again. ``CH_DONE`` counts the descriptors whose last beat has been
transferred. The signal of the last descriptor may be applied before or after
``ACTIVE`` falls.


APB registers
=============

Access
------

The APB port follows APB3 with wait states. The bridge passes each access to
the ``clk`` domain and back by a four-phase handshake, so an access takes
several ``pclk`` cycles. The number of wait states is not fixed, but an access
completes within 16 ``pclk`` cycles of its SETUP phase, or within 16 cycles of
cycle 0 after a core reset that it overlaps.

- If the bridge sees the core running, it passes the access on. The access
  completes normally, or with ``apb_pslverr`` where the table below says so.
  The core counts as running during the drain.
- If the bridge sees the core in reset, the access completes in its first
  ACCESS cycle with ``apb_pslverr`` high and has no effect.
- ``apb_prdata`` is valid in the completing cycle of a read. It is zero on an
  error. A read returns the value that the register held in one core cycle
  between the SETUP phase and the completion.
- No register has a read side effect.

Map
---

Registers are 32 bits wide. Bits that are not listed read as zero and ignore
writes.

.. list-table::
   :header-rows: 1
   :widths: 14 13 8 10 55

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``INFO``
     - RO
     -
     - [7:0] ``NUM_CHANNELS``, [15:8] ``SLOTS``, [23:16] ``QUEUE_DEPTH``,
       [31:24] 0x52. It reads 0x52081020 at 32 channels.
   * - 0x004
     - ``BANK_LSB``
     - RW
     - 13
     - [5:0] lowest byte-address bit of the 4-bit DRAM bank number.
   * - 0x008
     - ``BANK_LIMIT``
     - RW
     - 32
     - [8:0] data reads counted per bank at most. Zero stops every data read.
   * - 0x00C
     - ``STATUS``
     - RO
     -
     - [0] ``DRAIN``, the drain after a core reset is running. [1] ``BUSY``,
       some channel is active.
   * - 0x010
     - ``ERROR``
     - W1C
     - 0
     - [0] ``UNKNOWN_TAG``, [1] ``TAG_SEQUENCE``, [2] ``HEAD_BUSY``.
   * - 0x014
     - ``ACTIVE``
     - RO
     - 0
     - Bit c is high while channel c is active.
   * - 0x018
     - ``ERROR_TAG``
     - RO
     - 0 (core reset)
     - Release 1.1 only. The response error that was captured, see Error
       capture. [0] ``VALID``, [1] ``KIND``, [15:8] ``TAG``, [23:16]
       ``DUE_TAG``, [28:24] ``CHANNEL``.
   * - 0x100 + 16c
     - ``CH_HEAD``
     - RW
     - 0
     - [31:0] list head address bits [37:6]. A write starts channel c.
   * - 0x104 + 16c
     - ``CH_HEAD_HI``
     - RW
     - 0
     - [1:0] list head address bits [39:38]. It is written before
       ``CH_HEAD``.
   * - 0x108 + 16c
     - ``CH_STATUS``
     - RO
     -
     - [0] ``ACTIVE``. [1] ``WAITING``, the head descriptor waits for its
       count. [7:4] descriptors held, as counted under Order within a
       channel. [15:8] free ROB slots, ``SLOTS`` less the beats of the
       channel's issued data reads that have not yet been transferred to
       local memory. A head that moved up behind another descriptor shows
       ``WAITING`` only after its first binding has read its wait fields
       from the queue.
   * - 0x10C + 16c
     - ``CH_DONE``
     - RO
     - 0
     - [15:0] descriptors completed since the last start, wrapping.

Channel blocks exist for c = 0 to ``NUM_CHANNELS`` - 1. When a channel is
idle, its ``CH_STATUS`` shows no descriptors held and ``SLOTS`` free slots.

Writes
------

- A ``CH_HEAD`` write to an idle channel starts it at the address formed by
  ``CH_HEAD_HI`` and the written value, and clears ``CH_DONE``. If the
  address is zero the channel stays idle, ``CH_DONE`` is still cleared, and
  the write completes normally.
- A ``CH_HEAD`` write to an active channel completes with ``apb_pslverr``,
  changes nothing else and sets ``ERROR.HEAD_BUSY``.
- A ``CH_HEAD_HI`` write completes normally at any time. It affects only the
  next start.
- ``BANK_LSB`` and ``BANK_LIMIT`` can be written at any time. They apply to
  every read requested after the APB write has completed, except at most two
  reads that the block had already taken for the request port, the one
  offered on ``noc_req_valid`` and the one behind it. These keep the settings
  from before the write and stay counted against the bank they were counted
  against, as does every read already transferred. A bank whose count is
  above a lowered limit takes no new data read until its count is below the
  limit.
- Writing a one to an ``ERROR`` bit clears it. If an error is flagged in the
  cycle in which its bit is cleared, the bit stays set.

Errors
------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Outcome
   * - Unmapped offset, including 0x01C to 0x0FC (0x018 to 0x0FC in release
       1.0), 0x100 + 16 x ``NUM_CHANNELS`` and above
     - ``apb_pslverr``, no effect, reads return zero
   * - ``apb_paddr[1:0]`` not zero
     - ``apb_pslverr``, no effect, reads return zero
   * - Write to a RO register
     - ``apb_pslverr``, no effect
   * - ``CH_HEAD`` write to an active channel
     - ``apb_pslverr``, ``ERROR.HEAD_BUSY`` set
   * - Any access while the bridge sees the core in reset
     - ``apb_pslverr`` in the first ACCESS cycle, no effect


Response errors
===============

Outside the drain the block checks the tag sequence on the response link.

- A first beat whose tag is not outstanding is dropped together with the next
  beat, whatever that beat's tag. Both get their credits and
  ``ERROR.UNKNOWN_TAG`` is set.
- When a second beat is due and a beat with another tag arrives, the beat is
  taken as the second beat of the read that was due, written as its data, and
  ``ERROR.TAG_SEQUENCE`` is set. The next beat is then taken as a first beat.

During the drain every beat is dropped and no error bit is set. A beat then
counts as the second beat of a dropped read only if it repeats that read's
tag, so a response cut in two by the reset does not shift the pairing.

Error capture
-------------

Release 1.1 adds ``ERROR_TAG``, which tells software which beat set the first
of the two tag errors. An error of either kind is flagged by itself, one cycle
after its beat, and the two kinds are never flagged in the same cycle.

A flagged ``UNKNOWN_TAG`` or ``TAG_SEQUENCE`` error is captured when both
bits are clear after the ``ERROR`` write of that cycle, if any, has cleared
its bits. An error flagged in the cycle in which a write clears the last set
bit is therefore captured. An error flagged while either bit stays set is not
captured, so the register keeps the first error after both bits were clear.
``HEAD_BUSY`` plays no part.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Field
     - Bits
     - Value
   * - ``VALID``
     - [0]
     - ``UNKNOWN_TAG`` OR ``TAG_SEQUENCE``, as ``ERROR`` reads at the same
       time.
   * - ``KIND``
     - [1]
     - 0 for ``UNKNOWN_TAG``, 1 for ``TAG_SEQUENCE``.
   * - ``TAG``
     - [15:8]
     - Tag carried by the beat that set the error.
   * - ``DUE_TAG``
     - [23:16]
     - ``TAG_SEQUENCE``: tag of the read whose second beat was due.
       ``UNKNOWN_TAG``: 0.
   * - ``CHANNEL``
     - [28:24]
     - ``TAG_SEQUENCE``: channel of the read whose second beat was due.
       ``UNKNOWN_TAG``: 0.

- ``KIND``, ``TAG``, ``DUE_TAG`` and ``CHANNEL`` keep the last capture after
  both bits are cleared, while ``VALID`` reads 0. The next capture replaces
  them all.
- A first beat with an unknown tag is dropped with the next beat, and if
  that beat carries another tag, ``TAG_SEQUENCE`` is set as well. Such an
  error is captured only if software cleared ``UNKNOWN_TAG`` between the
  two beats. ``DUE_TAG`` is then the unknown tag, and ``CHANNEL`` is not
  specified.
- During the drain no error is flagged, so nothing is captured.
- A core reset sets every field to 0. An APB reset leaves the register
  unchanged, as it leaves ``ERROR``.
- A write to ``ERROR_TAG`` completes with ``apb_pslverr`` and has no effect.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several ports operate on one counter in one cycle
     - Applied one per cycle. A source that has already waited a cycle goes
       before a new one, and ties follow a priority that rotates over the six
       sources by one position every cycle. In cycle n after the core reset,
       source n mod 6 goes first, then the others in increasing number,
       wrapping from 5 to 0 (ports 0 to 3, signal queue 4, consume 5). The
       order is otherwise free. A response in cycle t reports an operation
       applied in cycle t - 1, so the response cycles give the order of the
       port operations on each counter.
   * - Port operations, a signal and a consume on one counter
     - As above. A source at the head of its queue is applied at the latest
       six cycles after the cycle in which it first competes, so ports that
       poll a counter cannot lock out the signal queue or a consume.
   * - Two channels wait on one counter that holds one count
     - Exactly one of them takes it. The other keeps waiting until the counter
       is nonzero again. While a counter stays nonzero, every channel waiting
       on it takes a count in turn.
   * - A port TRY_SUB and a consume want the last count
     - Whichever is applied first gets it. The other fails (``sem_rsp_ok``
       low for the port).
   * - A response beat and a retirement want one ROB bank
     - The beat is written. Retirement takes a channel whose bank is free in
       that cycle. Neither the credit timing nor the write order changes.
   * - ``CH_HEAD`` write to an active channel
     - See APB registers, Writes.
   * - ``BANK_LSB`` or ``BANK_LIMIT`` write with reads outstanding
     - See APB registers, Writes.
   * - First beat with a tag that is not outstanding, or a second beat with
       another tag
     - See Response errors.
   * - Beats or reads of different channels
     - Order free. Per-channel order holds.


Resets
======

Both resets are asserted asynchronously and held low for at least two cycles
of their own clock while it runs. Inside the block each passes a reset
synchronizer whose output is also asserted on a clock edge. The logic enters
reset by the fourth ``pclk`` edge after ``presetn`` falls, and by the fifth
``clk`` edge after ``rst_n`` falls. Transfers in the cycles before that take
place at the port and may or may not take effect.

The core reset is held for 64 ``clk`` cycles after its synchronized release.
If edge 1 is the first rising edge of ``clk`` at which ``rst_n`` is high, the
core logic leaves reset at edge 68. The cycle that begins there is cycle 0
after the core reset, and the cycle numbers in this section count from it. In
the same way the APB logic leaves reset at edge 4 of ``pclk``.

In scan test (``test_mode`` high) both synchronizers are bypassed and the
resets follow ``rst_n`` and ``presetn`` directly, without the stretch. The
core logic then leaves reset as ``rst_n`` rises, so its cycle 0 begins at edge
0 and its first initial credit goes out in the cycle that begins at edge 16.

The bypass switches at once, and the synchronizers keep running behind it.
If ``test_mode`` falls while ``rst_n`` is high but before edge 68, the core
logic is in reset again from the next ``clk`` edge and leaves it at edge 68,
as after a reset in functional operation. What the core did since ``rst_n``
rose is undone, and the drain and the initial credits start again from the
new cycle 0. The router's credit counter is not reset again, so ``test_mode``
must then fall before edge 16. From edge 68 on, ``test_mode`` falling does
not disturb the core.

Core reset alone
----------------

- Every channel, counter, tag, ROB slot, queue and buffer returns to idle. The
  registers ``BANK_LSB``, ``BANK_LIMIT``, ``ERROR``, ``ACTIVE`` and every
  ``CH_*`` return to their reset values.
- During it ``noc_req_valid``, ``lmem_wr_valid``, ``noc_rsp_credit``,
  ``sem_req_ready`` and ``sem_rsp_valid`` are low. A request transferred on a
  semaphore port in the cycles before the logic enters reset may be lost
  without a response.
- The APB bridge keeps running. Accesses that find the core in reset complete
  with ``apb_pslverr`` (see APB registers, Access).

Drain after a core reset
------------------------

Reads requested before the reset can still return afterwards, with tags that
now look free. The block therefore drains the link from cycle 0 to cycle
2047:

- ``noc_req_valid`` stays low.
- Every beat on the port is dropped, gets its credit, and sets no error bit.
- ``STATUS.DRAIN`` reads 1.
- APB accesses and semaphore operations are served normally. Channels can be
  started, and their first reads wait for the end of the drain.

From cycle 2048 the block requests reads again. Chip integration must make
every read response, both beats, arrive within 2048 cycles of its request.

APB reset alone
---------------

- The bridge returns to idle. An access in flight is abandoned without
  ``apb_pready``, as the APB master is reset with it.
- An access that the core has already seen may still be performed, so an
  abandoned write may or may not take effect.
- Core traffic, counters and register contents are not disturbed.
- After its reset the bridge raises no request until it sees the
  acknowledge of an earlier access low.

First cycle after each reset
----------------------------

- **Semaphore ports.** ``sem_req_ready`` rises within two cycles after the
  core reset ends. A request in the first cycle in which it is high is
  accepted normally, and all counters read zero.
- **NoC.** The initial credits come in cycles 16 to 23. Reads are requested
  from cycle 2048 at the earliest.
- **APB after a core reset.** The bridge learns that the core runs through a
  two-flop synchronizer. An access whose SETUP cycle begins three ``pclk``
  periods (30 ns) or more after the start of cycle 0 is served normally. An
  earlier one either completes with ``apb_pslverr`` and no effect or is
  served normally.
- **APB after an APB reset.** An access whose SETUP phase is in the first
  ``pclk`` cycle after ``presetn`` rises is served normally, with extra wait
  states, if the core runs.

APB access that overlaps a core reset
-------------------------------------

An access that is in flight when a core reset starts has exactly one of three
outcomes. The testbench must accept each, and can tell them apart only by
``apb_pslverr`` and by reading back.

- The bridge saw the reset before passing the access on. The access
  completes with ``apb_pslverr`` and has no effect.
- The core performed the access after its reset. It completes normally and a
  write holds its value afterwards.
- The core performed the access before its reset and the bridge saw the
  acknowledge. It completes normally, a read returns the value from before the
  reset, and the reset then clears what a write did.

A read never returns data that no register held. The read-data register has
no reset and the core reset lasts longer than the bridge's handshake, so an
acknowledged read keeps its data.


Performance
===========

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Bound
     - Conditions
   * - ``lmem_beats_per_kcycle``, local-memory transfers per 1000 cycles
     - at least 990
     - Every channel active on lists of 16 KiB descriptors (512 data beats
       and one descriptor read each), with data reads spread evenly over the
       16 DRAM banks, so that no bank reaches ``BANK_LIMIT``.
       ``noc_req_ready`` and ``lmem_wr_ready`` high. Every response ready at
       the router within 400 cycles of its request transfer, the wait for
       the response link not counted. Router credits used at once.
   * - ``sem_to_req_cycles``, cycles from an ADD transfer to the first cycle
       of ``noc_req_valid`` for the read it releases
     - at most 10
     - The counter is zero and one channel waits on it with its descriptor
       fetched. No other source uses the counter, an address generator is
       free, the request port is idle, ``noc_req_ready`` is high and the
       drain is over.

The descriptor beats share the response port, so the first figure cannot
exceed 512 / 514 of the port, about 996. The testbench prints each as
``FIGURE lmem_beats_per_kcycle N`` and ``FIGURE sem_to_req_cycles N``.

Issue rate
----------

Four address generators issue the reads, each bound to one channel at a
time. In every cycle in which a generator is free and a channel is eligible,
the arbiter binds one such channel to a free generator and moves its
priority past that channel. The generator offers the first read of the
binding on ``noc_req_valid`` four cycles after the grant and the further
reads of the descriptor in the cycles after that. It can take its next grant
in the cycle after the one in which it first offered its last read. These
times grow only when arriving descriptors take the descriptor queue, when
the tracker holds a read back (below), or when two generators end their
bindings in the same cycle. A binding of one read thus holds a generator for
five cycles, and on descriptors of one read the four generators offer four
reads in every five cycles, each of a channel other than the read before it.

The read tracker writes a word for each read into a single-port SRAM and
looks up the word of each first response beat, so both share one access per
cycle. With ``noc_req_ready`` high:

- A first beat that is on the response port in cycle t is looked up in
  cycle t + 1. Lookups go first.
- Reads are written in the order in which they are offered, from the cycle
  in which each is first offered, one in every cycle without a lookup while
  any wait. A read whose first beat is looked up before its write is never
  written. It leaves the queue in its turn, in a cycle with or without a
  lookup, and that cycle writes nothing.
- At most four reads wait for their write. A read can be offered in cycle
  t + 1 only if at most three of the reads offered up to cycle t still wait in
  cycle t.

While first beats arrive in every second cycle, the block therefore offers one
read in every two cycles. Once four writes wait, a first beat in cycle t costs
the read that would have been offered in cycle t + 3.
