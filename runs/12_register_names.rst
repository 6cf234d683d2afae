Register names through synthesis
================================

The sign-off comparison with the RTL (check ``rtl``) failed on runs 10 and
11:

.. code-block:: text

   registers  fail  1632 of 17616 registers' next states differ from the RTL
   macros     fail  69 of 2345 macro inputs differ from the RTL
   361 registers of the RTL have no partner
   36 registers of the final netlist have no partner: _172304_, _172305_, ...

Cause
-----

The check failed in the same way on the synthesized netlist of the same
RTL, so the layout added nothing to it. Yosys keeps the RTL's unpacked arrays
as memories until synthesis proper, where ``opt_mem_widen`` joins
neighbouring words into wide ones. ``memory_map`` then names each flip-flop
by the wide word's index:

.. list-table::
   :header-rows: 1

   * - Array
     - RTL (words x bits)
     - Synthesized (words x bits)
   * - ``u_fetch.tail_q``
     - 24 x 8
     - 4 x 64
   * - ``u_rob.bank_addr_q``
     - 8 x 6
     - 2 x 24
   * - ``u_tracker.bank_count_q``
     - 16 x 9
     - 2 x 72
   * - ``u_sema.signal_id_q``
     - 4 x 5
     - 2 x 10

A flop such as ``u_fetch.tail_q[1][0]`` then exists in both designs but
holds a different bit in each, and the check pairs registers by name. Every
register that reads these arrays failed with them: the fetch entries, the
ROB's SRAM addresses and read data, the semaphore counts and the bank-full
flags.

Fix
---

``flow/synth_memory.tcl`` (``SYNTH_CANONICALIZE_TCL``) maps the arrays to
flip-flops word by word while the hierarchy is read (``memory_collect``,
``memory_map``, ``opt_clean``), before synthesis can widen them. The logic
is the same, and the synthesis hash now covers the script.

Two registers stay unpaired: bit 1 of ``slot_wrap_q`` in each address
generator has no reset and a constant input of 1 (``channel * 20 + 18``),
so Yosys replaces the flop by the constant, and ``u_sema.consume_below_q[1]``
equals ``consume_select_q[0]``, so one flop is kept for both. They are
listed under ``[[retimed]]`` in the sign-off configuration, so that what
they feed rests on the check's random runs.

Result on the synthesized netlist
---------------------------------

``signoff run`` with the check alone, on ``1_synth.odb``:

.. list-table::
   :header-rows: 1

   * - Item
     - Stock synthesis
     - Arrays mapped first
     - and ``[[retimed]]``
   * - Registers failing
     - 1,632 of 17,616
     - 33 of 18,074
     - pass (18,010 proved, 64 on random runs)
   * - SRAM inputs failing
     - 69 of 2,345
     - 0
     - pass
   * - RTL registers without a partner
     - 361
     - 11
     - none failing
   * - Random runs
     - --
     - --
     - no difference in 64 runs of 20,000 cycles

Flip-flops with no RTL name fell from 439 of 18,031 to 0 of 18,024, and the
cell area from 26,857.8 to 26,838.3 um2. The check on the final netlist of
run 12 is reported with that run.
