Surviving mutants
=================

The mutants check of ``signoff`` changes one bit of the RTL at a time and runs the twelve bench runs against each change.
On the RTL of commit 1c687be, which has the input-register change, two mutants survived the bench of that commit at the bank level and one at the top.
We added directed cases to the testbench, and they catch one of the three.
No test written from the specification can catch the other two: one changes no output under any traffic that the AXI rules allow, and the other makes ``STATUS.CLEAN_BUSY`` fall earlier only where the specification leaves its fall free.
The runs of 27 December 2026 on commit 0359ff6, whose RTL differs from that of 1c687be only in the loop variables of ``ccu_bank_mshr.v``, give the same survivors.

Results
-------

Each figure comes from ``signoff run signoff/LEVEL.toml -j N --only mutants`` (``make ci-mutants-LEVEL CI_CORES=3`` for the rows of 0359ff6), with the RTL and the testbench of the commits in the second and third columns.
The draw of mutants depends only on the RTL.
Both runs of a level on 1c687be therefore judge the same mutants, and the mutants that this note names by number (bank 6, 10 and 105, top 5) are the same changes in the draw of 0359ff6.

.. list-table::
   :header-rows: 1

   * - Level
     - RTL
     - Testbench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - ``ccu_bank``
     - 1c687be
     - 1c687be
     - 28 of 30, 1 proved equivalent
     - 20 of 20
     - 6, 10
   * - ``ccu_bank``
     - 1c687be
     - 900296a
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 6
   * - ``ccu_bank``
     - 0359ff6
     - 0359ff6
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 6
   * - ``ccu_top``
     - 1c687be
     - 1c687be
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 5
   * - ``ccu_top``
     - 1c687be
     - 9770bd7
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 5
   * - ``ccu_top``
     - 0359ff6
     - 0359ff6
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 5

The bank-level mutants sit in ``dut.u_bank0`` of the top-level bench.
The testbench of 0359ff6 is that of 900296a, so the rows of 0359ff6 judge the final bench at both levels.
In the draws of 0359ff6 the mutant proved equivalent is ``rtl/ccu_bank_mshr.v:124`` (``u_mshr.alloc`` stuck at 1 in the age matrix) at the bank and ``rtl/ccu_fifo.v:29`` (``used != 0`` stuck at 1 in the fill buffer's pop) at the top.
Mutant 10 of the bank was caught first in ``random`` in the run of 0359ff6 by the rule on write backs (cycle 2100), as in that of 900296a.

Mutants and what answers them
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Answer
   * - ``ccu_bank`` 10
     - ``rtl/ccu_bank.v:480``: ``b1_valid`` is stuck at 0 in the first term of ``clean_blocked``, so a clean step can enter B1 one cycle behind an operation of its set.
     - Caught in ``random`` by the new rule on write backs, and by ``clean_behind_fill`` (run ``saturate``) alone, see below.
   * - ``ccu_bank`` 6
     - ``rtl/ccu_clock_gate.v:9``: the clock pin of the clock gate of miss-status entry 3 (``u_mshr.g_entry[3].u_gate.u_icg``) is inverted.
     - Changes no output, see below.
   * - ``ccu_top`` 5
     - ``rtl/ccu_clean_ctrl.v:82``: ``done_count[0]`` is stuck at 1 in ``done_count == 2'd3``, so ``u_clean_ctrl`` clears ``busy_q`` after three cycles of its done condition instead of four.
     - Not caught, see below.

``ccu_bank`` 10 (clean step behind an operation of its set)
  The terms for B2 to B4 still hold a step behind older operations, so the mutant matters only when the operation of the step's set issued in the cycle just before the step.
  A new operation of the walk's current set is held at B0 while the walk waits there, and replays and fills have priority over a clean step, so that operation is a replay or a fill.
  Behind a fill, the step reads its way before the fill installs its line, finds the line that the fill evicts still there and dirty, and writes it back a second time.
  The bench of 1c687be had no case in which a fill and a clean step of one set wait together, and it accepted a repeated write back of an unchanged record.
  ``clean_behind_fill`` stops the walk by its victim credits at way 0 of a set whose pseudo-LRU way holds a dirty line, and lets a fill of that set and the clean step wait together behind 28 replays of another line.
  The model now fails a write back that follows no operation on its record since the record was last read or written, and the mutant fails on it ("write back of destination ... with no operation on it since it was last read or written").
  In the mutants run of 900296a the rule caught it first in ``random`` (cycle 2100), whose clean in mid-traffic met such a fill, because that run comes before ``saturate``; ``clean_behind_fill`` run alone on a scratch copy with the same change fails the same way (cycle 7456).
  The walk stops at set 18 in this design, with two victims held in the write channel's registers, and the case also runs for sets 16, 17 and 19 in bank 0 so that a different count still meets the fill.

New cases
---------

Each case states the rule it checks, taken from the Design plan (sections Top and Bank pipeline) or the Interface specification (sections Ports and Where requests meet), and each was seen to fail on a bad design.
The hand edits were made in a scratch copy of the RTL of 1c687be, each switched on by its own plusarg, and never committed; each case was run alone (``+test=CASE``) with the bench of 9770bd7, and ``idle_inputs`` again with that of c4ec9dc.

.. list-table::
   :header-rows: 1

   * - Case (run)
     - Rule
     - Bad design and how the case failed
   * - ``idle_inputs`` (``spread``)
     - A data input is ignored while its valid is low, whatever its value and whatever the state of the registers behind it.
     - The main ingress register takes the port while it holds an operation and the port's valid is low: the block never became idle. The write error flag taken from ``m_axi_bresp`` without ``m_axi_bvalid``: ``STATUS`` went from 0x3 to 0x13 with every valid low. The skid entry takes the port while it holds an operation and the port's valid is low: an answer came with a tag that no check was waiting for, in the part with the offers withdrawn (bench of c4ec9dc only; the bench of 9770bd7 had no such part and passed with this edit).
   * - ``check_burst`` (``spread``)
     - Only the check on the port at the accepting edge is taken, and every accepted check is answered once, in order per destination.
     - ``ready_q`` computed from the current skid flag instead of the next one, so the port accepts once more when the skid entry fills: a check is never answered.
   * - ``full_fill_buffer`` (``spread``)
     - A fill waiting in a full fill buffer keeps its record and entry while the fill lane carries other banks' data.
     - The fill buffer's write enable stuck at 1 (the mutant ``rtl/ccu_fifo.v:27``, ``u_fill_buf.slot_free`` stuck at 1, bank number 105 of this draw): a check waiting on a buffered fill is never answered.
   * - ``clean_behind_fill`` (``saturate``)
     - A clean step enters B1 only when nothing of its set is in B1 to B4, and a line is written back only after an operation has made it dirty.
     - Bank mutant 10 (above).
   * - ``fenced_messages`` (``order``)
     - A read is sent only after the write response of every earlier victim, and hits into one bank are answered within 10 cycles.
     - The fence dropped: the AXI memory saw a write back while a read of the same record was outstanding. Two answer credits fewer per bank: a hit was answered after 11 cycles.
   * - ``miss_queue_room``, ``victim_queue_room`` (``full``)
     - A miss request is chosen at up to 125 words in the miss queue, and a victim at up to 124 in the writeback buffer.
     - The miss limit lowered to 124: the clean did not finish with the reads held. The victim limit lowered to 123: bank 2 stopped behind its last victim.
   * - ``return_burst``, ``fill_burst`` (``spread``)
     - The return and R ports at full rate with their skid entries full lose, repeat and reorder nothing.
     - ``ready_q`` from the current skid flag, as for ``check_burst``: a check was never answered in ``return_burst``, and a line was never read again in ``fill_burst``.

The bench of c4ec9dc stopped in the R part of ``idle_inputs`` on a check that found no miss-status entry, a fault of the case that 900296a fixes, and every failure above came before that part.
The ``ready_q`` edit also breaks the set-up traffic of every case that uses it, so those failures show that the cases check the outcome, not that only they catch the edit.
We did not run the edits against the bench of 1c687be, so we do not claim that the earlier runs miss them, except mutant 10, which survived them.

We made the same edits again in a scratch copy of the RTL of 0359ff6, again each behind its own plusarg, and built its testbench once with Verilator outside ``signoff``.
The two ingress edits there act on all three ingress registers (check, return and R).
Each case was run alone with the bench of 0359ff6, once without an edit, when it passed, and once with each of its edits, when it failed with the first error below.

.. list-table::
   :header-rows: 1

   * - Case
     - Edit
     - First error (cycle)
   * - ``idle_inputs``
     - main ingress register takes the idle port
     - ``STATUS`` bit 1 (``IDLE``) did not become 1 (117,032)
   * - ``idle_inputs``
     - write error flag without ``m_axi_bvalid``
     - register 0x010 went from 0x3 to 0x13 with every valid low (1,690)
   * - ``idle_inputs``
     - skid entry takes the idle port
     - an answer with a tag that no check is waiting for (2,832)
   * - ``check_burst``
     - ``ready_q`` from the current skid flag
     - a check accepted in cycle 348 not answered after 6,000 cycles (6,400)
   * - ``full_fill_buffer``
     - fill buffer write enable stuck at 1
     - a check accepted in cycle 365 not answered after 6,000 cycles (6,400)
   * - ``clean_behind_fill``
     - mutant 10 of the bank
     - a write back of a destination with no operation on it since it was last read or written (7,456)
   * - ``fenced_messages``
     - write fence dropped
     - the AXI memory saw a write back while a read of the record was outstanding (2,151)
   * - ``fenced_messages``
     - two answer credits fewer per bank
     - hit 12 of the stream into bank 0 answered after 11 cycles (6,268)
   * - ``miss_queue_room``
     - miss limit 124
     - a clean did not finish with the reads held (3,924)
   * - ``victim_queue_room``
     - victim limit 123
     - bank 2 stopped behind its last victim (2,150)
   * - ``return_burst``
     - ``ready_q`` from the current skid flag
     - a check accepted in cycle 348 not answered after 6,000 cycles (6,400)
   * - ``fill_burst``
     - ``ready_q`` from the current skid flag
     - no read of a destination after 2,000 cycles (2,422)

The ``ready_q`` failures of ``check_burst`` and ``return_burst`` are on checks of the set-up traffic before the burst, as noted above.

In the bank-level runs of 900296a (``signoff run signoff/ccu_bank.toml -j 2 --only design,bench``) and of 0359ff6 (``-j 3 --only lock,design,bench``), with 15 of 15 items passed in each, which run the same top-level bench, the cases printed the same figures:

- ``return_burst``: 1,200 returns, ``ret_ready`` low under a waiting return 27 times for 182 cycles.
- ``check_burst``: 1,000 checks, ``chk_ready`` low under a waiting check 8 times for 1,153 cycles, 601 stalled offers swapped.
- ``fill_burst``: R held for 88 cycles in each of the two rounds.
- ``full_fill_buffer``: R held for 11 cycles in bank 1 and in bank 3.
- ``idle_inputs``: R idle with ``m_axi_rready`` low for 4 cycles.
- ``fenced_messages``: the longest answer to a stream of hits into one bank took 9 cycles.
- ``full``: 162 checks and 130 returns accepted with every read stalled, then 128 reads outstanding with the read data held.

Mutants that no test can catch
------------------------------

``ccu_bank`` 6 (clock gate of entry 3 clocked on the falling edge)
  With its clock pin inverted, the gate's latch is open while ``clk`` is high, and the gated clock pulses in the low half of the cycle in which the enable (allocation of entry 3) is high.
  The payload register then takes ``alloc_data`` at that falling edge, half a cycle early, and takes the same value, because ``alloc_data`` (``b3_word``) changes only on rising edges.
  The payload differs only up to the next rising edge, and in that cycle entry 3 is free.
  Every reader of the payload is gated by ``valid_q[3]`` (the line match, the pinned ways and the replay pick), except the primary line of a fill (``fill_line``).
  The fill register loads that line only for the fill at the head of a non-empty fill buffer, and a fill names its primary entry by the RID of its read.
  AXI returns data only for an ID that is outstanding, and the entry of an outstanding read stays valid until its replay retires, so that entry is never the one being allocated.
  A core reset clears the entries and, being also ARESETn, ends every read in flight, so no fill of a read from before the reset can name an entry after it.
  So no register samples a different value on any rising edge, and no output changes.
  The input-register change leaves this as it was: the free word of the fill buffer now follows the fill lane on every edge, but the fill register still loads only from a non-empty buffer.
  The proof of ``signoff`` leaves the bank's ``fill_entry`` input free, so it finds a fill of a free entry that the top never sends.
  The RTL of 0359ff6 changes only the loop variables of ``ccu_bank_mshr.v``, which leaves the payload, its gate and its readers as they were.

``ccu_top`` 5 (clean done after three cycles)
  The mutant clears ``busy_q`` once the done condition has held for three cycles instead of four, which changes two things.
  At the end of every clean ``STATUS.CLEAN_BUSY`` falls one ``clk`` cycle earlier, and ``STATUS.IDLE`` can rise and a new clean is accepted one cycle earlier with it.
  When the done condition holds for exactly three cycles and then breaks, the mutant has already cleared ``CLEAN_BUSY``, while the design keeps it until the condition has held again for four cycles.
  Both are allowed, because the done condition is false from the start of a clean until the write response of its last victim.
  Let the walk's last step be in B3 in cycle T.
  The bank's ``clean_busy`` is high in T+1, so the clean controller's first copy of it is high in T+2 and its second copy, which the condition reads, in T+3.
  The step's victim, if it has one, is in the bank's message register in T+1 and in a message buffer from T+2, so the registered writeback-idle condition is low from T+3.
  From there the message buffers, the victim buffer and the write channel hand it on edge to edge until its response, and ``messages_idle``, ``victim_empty`` and ``write_idle`` cover every one of those places.
  A victim of an earlier step is ahead of it on that path and is covered in the same way.
  Both terms first show the step of cycle T in T+3, the bank term as busy and the writeback term as its victim, so they overlap there and leave no gap.
  A line that was dirty before its clean step but evicted by a fill earlier is also covered, because its victim leaves the bank before the walk's last step.
  Both designs therefore clear ``CLEAN_BUSY`` only after every victim of the clean has its write response, and the earlier fall could be told apart only by a test that required ``CLEAN_BUSY`` or ``IDLE`` in one exact ``clk`` cycle.
  The specification gives no cycle count from the last write response to that fall, and software reads ``STATUS`` through the register bridge, whose round trip it bounds only from below.
  With traffic stopped the condition never breaks once met, so the second difference needs a victim that enters the writeback path after the walk, which can only be a line written after its clean step and then evicted by a fill.
  The Interface specification (section Where requests meet) makes a clean guarantee only what was written before its step, so a test cannot require ``CLEAN_BUSY`` to cover that victim, and the design itself does not cover such a victim when it comes later than the fourth cycle.
  The mutant stays a survivor, which the bar allows.

Run times
---------

The bench check runs the twelve runs one after the other on one thread, so its time is the sum of the runs.
The machine was shared with a clean run and other work at every measurement, so the CPU times below vary by some tens of percent between runs of the same bench.

Both benches were also run back to back in one job, twice, at the bank level (the binaries of ``--only bench`` of 1c687be and of 900296a), to compare them under the same load.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bench of 1c687be)
     - After (bench of 900296a)
     - Bench and RTL of 0359ff6
   * - simulated time of the twelve runs
     - 237 us
     - 284 us
     - 284 us
   * - CPU time of the twelve runs
     - 12.0 and 15.8 s, back to back
     - 18.7 and 17.8 s, back to back
     - 16.0 s (bank level), 19.7 s (top level), inside the bench checks
   * - bench check, as reported by ``signoff`` (mostly the Verilator build)
     - top 80 s, bank 89 s, at ``-j 3``
     - top 210 s, bank 170 s, at ``-j 2``
     - top 286 s at ``-j 1``, bank 145 s at ``-j 3``
   * - ``--only mutants``, top level
     - 680 s at ``-j 3``
     - 1,073 s at ``-j 2`` (bench of 9770bd7)
     - 780 s at ``-j 3``
   * - ``--only mutants``, bank level
     - 343 s at ``-j 3``
     - 498 s at ``-j 2``
     - 458 s at ``-j 3``
   * - ``--only coverage``
     - not recorded
     - not recorded
     - top 204 s, bank 242 s, at ``-j 3``

The runs take about 20% more simulated time and 30% more CPU, about 4 s in all, and stay under the 40 s that ``signoff`` allows.
The mutant runs of the After column were made at two threads instead of three because of the shared machine, so their times are not comparable with the earlier ones, and we did not repeat the earlier runs at two threads.
The runs of 0359ff6 were made on 27 December 2026 at three threads, as those of 1c687be, while other flows kept the machine's load at about 14 on its 15 cores.
Their mutants checks took 34% more time at the bank and 15% more at the top than those of 1c687be, and the load does not let us separate what the new cases add.
The top-level bench check of 0359ff6 ran at one thread beside the bank's mutants check, so its time compares with none of the others.

What was not run
----------------

We did not run the gate-level simulations (``gatesim``) with the new cases, on the RTL of 1c687be or on that of 0359ff6.
