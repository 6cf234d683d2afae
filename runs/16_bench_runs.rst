Testbench: arbiter run and workload window
==========================================

``signoff run signoff/rosefinch_pfs.toml --only lock,design,bench`` failed
on the run ``arbiter``, which blocked coverage, mutants and gate-level
simulation. The RTL is frozen and was not changed. The testbench and the
interface specification were.

Arbiter run
-----------

The run asked for half of its steady-state reads to follow a read of
another channel in the next cycle:

.. code-block:: text

   arbiter: 240 reads in 458 cycles, longest back-to-back run of different channels 4
   arbiter: 3 of 167 reads in the steady part follow the one before on the next cycle
   ERROR at 5725.356 ns, cycle 4868: arbiter: only 3 of 167 reads follow a read of another channel on the next cycle

The descriptors are fetched before the burst, so only data responses return,
and every first beat is looked up in the single-port tracker SRAM in the
cycle after it arrives. Issue writes wait in a four-entry queue and drain
only in the other cycles, so while responses stream a read issues in every
second cycle. This is the tracker load of 1.0 per cycle that the plan
budgets, section SRAM ports. The requirement asks for a one-cycle grant, so
that different channels can issue back to back, not for a read in every
cycle while responses stream. The threshold was wrong, not the design.

We wrote the numbers the testbench needs into the interface specification,
section Issue rate. We read the RTL only to find what is visible at the
ports. A one-read binding holds a generator for five cycles (first read
offered four cycles after the grant). A first beat in cycle t is looked up
in cycle t + 1. Up to four writes wait, and once they do, each first beat
costs the read slot three cycles after it. The run now checks:

- From the first read until two cycles after the first response beat, the
  count of reads and of back-to-back reads of different channels that four
  generators give. It fails on fewer.
- For every later cycle up to the last read without a read, a cause seen
  at the ports. The causes are a full tracker write queue (modelled from the
  reads offered and the first beats), four generators that each offered a
  read in the last four cycles, no channel with reads left that is unbound,
  no free tag, or a bank at its limit. A cycle with none of them fails as
  lost by the arbiter.
- The fairness check, unchanged.

The model also fails a read offered while four writes wait, in this run, in
``workload`` and in ``reorder``. There round trips of one to three cycles let
300 to 440 first beats find their read still unwritten, and a model that
held such a read for a cycle without a lookup failed the run. Two arbiters in a scratch copy of the RTL were seen to fail
the run. One granted in every second cycle (14 reads and 0 pairs against 22
and 16, 239 lost cycles), and one saw a generator free one cycle late (16
and 12 against 19 and 14, 7 lost cycles).

.. code-block:: text

   arbiter: 26 cycles from the first read to the first response: 21 reads, 15 right behind a read of another channel; binding allows 21 and 15
   arbiter: 240 reads in cycles 4283 to 4740, 218 cycles without a read: 212 tracker write queue full, 6 every generator binding, 0 no eligible channel, 0 no free tag, 0 bank at its limit, 0 none

Workload window
---------------

``workload`` reported 1000 beats per 1000 cycles, above the ceiling of 996
that descriptor beats on the response port allow. Each list held two
descriptors, so every descriptor read came before the window. The lists now
hold ``QUEUE_DEPTH`` + 4 descriptors of 16 KiB (14 at 24 channels). The
window runs from the first fetch beyond the prefetched descriptors to the
last fetch, and the run fails below 990.

.. code-block:: text

   workload: 24 channels, 172032 beats, window 42032 beats in 42162 cycles with 95 descriptor reads
   FIGURE lmem_beats_per_kcycle 996

Over four seeds the figure was 996 or 997. The window's ends fall on fetches
while local memory lags the response port by a varying number of beats, so
a window of about 41,000 beats can come out a beat above the ceiling.

Specification gaps
------------------

Two surviving mutants showed rules that the specification lacked. Both are
now stated as the RTL behaves.

- ``sem_rsp_ok`` and ``sem_rsp_value`` hold the last response of their port
  and read zero after a core reset (section Semaphore ports). Every run
  checks this. It catches the mutant that loads the response registers of
  port 1 in every cycle (``sem_latency``).
- ``test_mode`` falling before edge 68 puts the core back in reset until
  edge 68, and it must then fall before edge 16, the first initial credit
  (section Resets). ``core_reset`` lets it fall after edge 9 and sees
  ``sem_req_ready`` again at edge 70, with a counter cleared and eight
  credits in all. It also lets ``test_mode`` fall right after edge 68 and
  sees no reset. Falling right after edge 67 gave a one-cycle reset and more
  than eight credits at the router, as the rule predicts.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Before
     - After
   * - ``arbiter``
     - fails, 3 of 167 reads behind another channel's
     - passes, 21 reads and 15 pairs against 21 and 15, no lost cycle
   * - ``lmem_beats_per_kcycle``
     - 1000, no descriptor read in the window
     - 996, 95 descriptor reads in the window
   * - ``workload`` length
     - 30,101 cycles, 0.6 s
     - 178,570 cycles (210 us), 4.4 s
   * - RTL runs, all eleven
     - 10 of 11 pass, 2.5 s
     - 11 of 11 pass, 6.9 s
   * - Line and branch coverage
     - not judged
     - 99.8% and 99.8%
   * - Mutants caught
     - not judged
     - 28 of 30, and 17 of 20 in control logic

The bench, coverage and mutants checks still fail, only on the pending rows
for ``arbiter``, coverage and mutants, under which nothing fails any more.
The sign-off run of lock, design and bench took 85 s, and the one that adds
coverage and mutants 13 minutes:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 163 s
           fail pending/run/test=arbiter: nothing fails under the pending row rosefinch_pfs:bench:run/test=arbiter: remove the row
   FAIL  coverage     3 of 4 items passed, 163 s
           fail pending/*: nothing fails under the pending row rosefinch_pfs:coverage: remove the row
   FAIL  mutants      2 of 3 items passed, 773 s
           fail pending/*: nothing fails under the pending row rosefinch_pfs:mutants: remove the row

Not checked
-----------

- Gate-level simulation and power were not run on the longer workload. At
  the speed of the previous runs it takes about 150 s on the final netlist
  for each start and about 6 minutes for the activity count.
- The cause check holds only for one-read descriptors with ``noc_req_ready``
  high, as in ``arbiter``. Slot pairs are not modelled, since each channel
  there has as many pairs as reads.
- The specification gives no rule for ``test_mode`` and the APB reset.
- Five mutants survive. Four cannot change a port after a reset of the
  specified length. The fifth changes only which of two waiting generators
  reads the descriptor queue first, an order that the specification leaves
  free.
