===========================
Rosefinch-PFS design review
===========================

The plan was reviewed against the requirements before design work. Each
finding is a concrete failing case worked through the plan, with its budget
recomputed. The plan carries every fix below, and each case is covered by a
named testbench run, model or check.


Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Ports 0 and 1 send ADD to counter 5 in one cycle. Holding off port 1
       would need a path from ``sem_req_id`` to ``sem_req_ready`` with
       1.176 - 0.640 - 0.640 - 0.035 = -0.139 ns. A registered ready takes
       both, and the second update then misses the fixed response latency.
     - high
     - A two-entry request buffer per port with ready from registers.
       Responses are marked by ``sem_rsp_valid`` and come in request order
       per port. A request that has waited goes first on its counter, under
       the rotating priority over all six sources.
     - ``sem_contention``, the semaphore pipeline model, sign-off timing of
       the ``sem_*`` port budgets
   * - R2
     - The retire loop takes four cycles (picker, bank address register,
       SRAM, FIFO). A two-entry FIFO that counts beats in flight allows
       2 / 4, or 500 beats per 1000 cycles, against the goal of 990.
     - high
     - A five-entry retire FIFO, the loop plus one, and a picker that issues
       only against free entries.
     - ``workload`` figure, ``backpressure``
   * - R3
     - Tag 7 is issued and a core reset frees every tag. After a restart
       tag 7 is reused, and the old response to tag 7 arrives and is written
       as the new read's data. Beats sent while the block was still in reset
       are dropped and their credits never come back.
     - high
     - The router's credit counter is reset to zero by ``rst_n`` and the
       block hands out its credits after its own reset. For 2048 cycles
       after a core reset the block drops every beat and requests no read.
       Integration must bound every response to 2048 cycles.
     - ``core_reset``
   * - R4
     - At 24 channels a fixed 16 slots each give 384 beats in flight, so a
       450-cycle round trip yields 853 beats per 1000 cycles while 128 slots
       stay unused. At 36 channels the macros would need 576 slots and 288
       queue entries.
     - high
     - Slots and queue entries per channel follow the channel count through
       a per-channel base, 2 x floor(256 / N) and floor(256 / N). N is kept
       within 24 to 32, where every channel has at least 16 slots and eight
       descriptors.
     - ``workload`` at the chosen count, the channel-count script
   * - R5
     - A channel context is clock-gated by its update enable. Nothing
       updates it during a core reset, so its gated clock never rises and
       the synchronous reset is never taken. The channel restarts with old
       state and the APB defaults stay unknown.
     - medium
     - The core reset is part of every clock gate's enable.
     - The four-state reset simulation, ``core_reset``
   * - R6
     - Counter 5 holds 1 and channels A and B wait on it. A consumes in cycle
       n, and the broadcast sampled in cycle n re-arms B in cycle n + 1, so B
       consumes from zero in cycle n + 2.
     - medium
     - The consume is now applied inside the counter's own update, so the
       count can be taken only once. This replaces the first fix, which
       blocked re-arming for the depth of the broadcast pipeline.
     - The semaphore pipeline model, ``sem_contention``
   * - R7
     - With every slot full, each freed pair rebinds a channel for one read,
       costing a queue read and a position write-back, about one access per
       cycle on the single-port queue. A rebind can also read the position
       before its write-back.
     - medium
     - The walk position lives in channel-context flip-flops. The queue is
       read once per binding and never written back, and a channel needs two
       free slot pairs to be eligible.
     - ``workload`` figure, ``arbiter``, and an RTL assertion that a channel
       is never bound to two generators
   * - R8
     - A read to bank 5 raises its count to the limit of 32. The response
       carries only tag 17, whose tracker word has no bank, so the count
       never falls and every later read to bank 5 waits for ever.
     - medium
     - The 4-bit bank is stored in the tracker word, and its count falls on
       the lookup.
     - ``bank_limit``
   * - R9
     - The bridge raises a write request and a short core reset starts. The
       core performs the write after its reset, while the bridge has seen the
       reset status and answered with ``apb_pslverr``.
     - medium
     - The bridge checks the core status only before it raises a request,
       and a raised request always completes normally.
     - ``apb_overlap``
   * - R10
     - M6 tracks lie at 0.016 + n x 0.064 um and the cell rails every
       0.270 um. A straight via stack from the M8 and M9 mesh puts an M6 pad
       on or too near a reserved track on about half of the rails.
     - medium
     - The reserved tracks are blocked before the grid is built, stacks are
       placed only where they clear them, and the rule report checks supply
       shapes too.
     - The manufacturability rule report, seen to fail once on a database
       with a wire on a reserved track
   * - R11
     - The locked ceiling of 100,000 cells passes a netlist far above the
       planned 50,000.
     - medium
     - No change. The ceiling is twice the plan because synthesis settings
       alone move the count by about half. The planned size is held by the
       count at the first synthesis and the choice of ``NUM_CHANNELS``.
     - The synthesis record in the run records

The review also worked through cases that held: the descriptor and flit
widths, pins per edge, macro area and outline, the ROB row width, the cell
estimate, the tracker SRAM schedule, ROB bank conflicts, the arbitration loop
and retire read path, the 2D address path, the port budgets, the IR estimate,
a double-spaced clock trunk between reserved tracks, and the remaining locked
limits.


Review of the semaphore and reset changes
=========================================

The change to the semaphore file and the reset structure went through the
same kind of review. Its five cases and their outcomes:

.. list-table::
   :header-rows: 1
   :widths: 5 35 37 23

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - Four cores poll counter 7 at zero with TRY_SUB. A port request that
       has waited exists in every cycle and outranks the retirement signal,
       so the signal is never applied, the signal queue fills and retirement
       stalls.
     - Waited sources go first and ties follow a priority that rotates over
       all six sources, ports, signal queue and consume alike. Every source
       at the head of its queue loses its counter at most six times in a row.
     - ``sem_contention``
   * - 2
     - The reset is asserted asynchronously into logic with synchronous
       reset. With unequal delays in the reset tree, some registers enter
       reset an edge before others, which can create a false APB access.
     - The synchronizer output passes two ordinary flops, so the assertion
       reaches the logic on a clock edge in both domains.
     - The four-state reset simulation, ``apb_reset``, ``core_reset``
   * - 3
     - A port alternates ADD and TRY_SUB on a counter that never reaches
       zero. Every decrease clears the flag of the channel waiting on it and
       blocks re-arming, so the channel never issues.
     - The consume is taken inside the semaphore file and there is no flag to
       clear. The consume competes like any other source and gets its turn.
     - ``sem_contention``
   * - 4
     - The block hands out its initial credits while the router's credit
       counter is still in reset, and the credits are lost.
     - The first credit comes 16 cycles after the block's core reset ends,
       and integration must have the router's counter out of reset by then.
     - ``core_reset``, with the router released later than the block
   * - 5
     - A core reset falls between the core's acknowledge of an APB read and
       the bridge's capture of the data. The reset clears the read-data
       register and the bridge returns false data with a normal response.
     - The read-data register has no reset, and the core reset is stretched
       to 64 ``clk`` cycles, so an acknowledged read finishes its handshake
       before the core can see the request again.
     - ``apb_overlap``


Change to the semaphore file
============================

In the plan as first written, the counters broadcast a nonzero vector. A
channel set a wait-satisfied flag from the broadcast and took its count at
the grant. Every decrease of a counter cleared the flags of the channels
waiting on it and blocked re-arming for the depth of the broadcast pipeline,
and the sources on a counter had a fixed order. Three cases failed against
it:

- With a registered broadcast a second channel could be armed from a stale
  vector and consume from zero (R6).
- Clearing flags on every decrease let ordinary port traffic keep a waiting
  channel blocked although its counter never reached zero (review of the
  changes, case 3).
- A fixed source order let polling ports starve the retirement signal
  (review of the changes, case 1).

We now take the count inside the semaphore file. A channel whose counter shows
nonzero is a candidate, one candidate per cycle goes into a consume register,
and in the next cycle the consume is applied to the counter like a TRY_SUB of
1 from one more port. If the counter has dropped to zero in between, the
consume fails and the channel stays a candidate. Because the decrement and
its check happen in one update of one counter, a count can be taken only
once, and no flag has to be cleared.

The change costs two cycles. The semaphore increment now reaches the NoC
request port in nine cycles instead of seven, within the limit of ten. The
arbiter no longer has to hold back a channel whose counter has a waiting port
request. The semaphore pipeline model checks the new scheme cycle by cycle,
and ``sem_contention`` runs it at full size.


Findings from verification
==========================

The testbench, written from the interface specification, raised four cases
against the plan and the specification. None of them changes the
architecture or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12
     - The run ``arbiter`` asked for half of its steady-state reads to follow
       a read of another channel in the next cycle, and measured 3 of 167.
       While responses stream, every first beat takes the single-port tracker
       SRAM for its lookup, which leaves every second cycle for an issue
       write. This is the load of 1.0 per cycle that the plan budgets. The
       requirement asks for a grant and a priority update in one cycle, not
       for a read in every cycle.
     - low
     - No design change. The interface specification, section Issue rate,
       now gives the binding time, the tracker's write queue, the rate of one
       read in every two cycles while first beats stream, and the slot that
       each first beat costs. The run checks the back-to-back reads that
       binding allows before the first response, and a cause at the ports
       for every cycle without a read.
     - ``arbiter``
   * - R13
     - The run ``workload`` reported 1000 beats per 1000 cycles, above the
       ceiling of 996 that descriptor beats on the response port allow. Its
       lists held two descriptors per channel, so every descriptor read came
       before the measurement window.
     - medium
     - The lists are four descriptors longer than the queue, and the window
       runs from the first fetch beyond the prefetched descriptors to the
       last. The run measures 996 and fails below 990.
     - ``workload``
   * - R14
     - ``test_mode`` falls 9 cycles after ``rst_n`` rises. The stretch
       counter behind the bypass is still running, so the core returns to
       reset until edge 68. Had it fallen after the first initial credit, the
       core would hand out its credits a second time. The specification did
       not say either.
     - medium
     - No design change. The specification, section Resets, states the
       behaviour, and that ``test_mode`` must then fall before edge 16.
     - ``core_reset``
   * - R15
     - A mutant that loads the response registers of port 1 in every cycle
       survived, because the specification held ``sem_rsp_ok`` and
       ``sem_rsp_value`` valid only with ``sem_rsp_valid``. A core that reads
       them between responses could see any value.
     - low
     - No design change. The specification, section Semaphore ports, states
       that both keep the port's last response until the next one and read
       zero after a core reset.
     - Port checks of the testbench in every run


Review of release 1.1
=====================

The ``ERROR_TAG`` change and its ECO on the release 1.0 layout were reviewed
in the same way before the change was made. Release 1.1 is now a layout of
its own (plan, section Release 1.1), so E2 to E5, which concern the ECO,
hold for the ECO at commit d602683 only.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - ``UNKNOWN_TAG`` holds tag 0x21, software writes ``ERROR`` = 0x1, and
       in that cycle a new unknown tag 0x57 arrives. The bit stays set, but a
       capture rule that reads the bits before the clear sees them set and
       keeps 0x21, so 0x57 is never reported.
     - high
     - Capture when both tag error bits are clear after this cycle's clear.
       The specification, section Error capture, states the rule.
     - ``error_tag``, the case with an error in the clearing cycle
   * - E2
     - A new flop joined to the nearest leaf net lands on
       ``g_head[5].head_clk`` in the APB block, or on the tracker's
       response-data gate, and clocks only on a ``CH_HEAD`` write or one
       cycle late.
     - high
     - Each new flop joins a leaf of the clock and clock gate that the
       patched synthesis gives it, and the ECO script checks the leaf's
       source against that synthesis before routing.
     - The ECO's clock check (FLW-1109), equivalence against the patched
       synthesis, the bench on the ECO netlist (gatesim)
   * - E3
     - Copying the changed registers' fan-in cones from the new synthesis
       sweeps the 24-way read mux gates of 1.0, which the frozen placement
       check counts as removed cells.
     - high
     - The change is written as additions: a decode term for 0x018 and one
       AND-OR level ahead of the changed D pins of ``rdata_q`` and
       ``decode_error_q``, with the new registers.
     - The ECO configuration's frozen check with no removed cell, and its
       goal on cells added
   * - E4
     - The swept read-mux gate of ``cfg_bank_lsb`` moves a pin of a net that
       runs to the tracker and the four address generators, and those paths
       were the worst in runs 23, 28 and 30, with 10.8 ps of margin in
       release 1.0.
     - medium
     - The additions leave those nets alone, and the ECO records setup at
       SS after its route and before repair.
     - The ECO's run record and its sign-off timing
   * - E5
     - A clean rebuild's global-route database differs from the released
       one's, so the ECO in ``make signoff`` could start from a layout other
       than the released one and still pass its frozen check.
     - high
     - Find the difference, and hold the rebuilt release 1.0 layout to a
       committed digest of the released one before the ECO.
     - The digest check in ``make signoff``, seen to stop once on a changed
       database
