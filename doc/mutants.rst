Surviving mutants
=================

The mutants check of ``signoff`` changes one bit of the RTL at a time and runs the twelve bench runs against each change.
On the RTL of commit a9a2617 four mutants survived at the bank level and five at the top.
We added five directed cases to the testbench, and they catch six of the nine.
Two bank mutants cannot change any output of the block, and one top mutant only moves the fall of ``STATUS.CLEAN_BUSY`` by one cycle, which the specification leaves free.

Results
-------

Each figure comes from ``signoff run signoff/LEVEL.toml --only mutants`` on the RTL of a9a2617, with the testbench named in the second column.
The draw of mutants depends only on the RTL, so both runs of a level judge the same mutants.

.. list-table::
   :header-rows: 1

   * - Level
     - Testbench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
     - Survivors
   * - ``ccu_bank``
     - a9a2617
     - 27 of 30, 1 proved equivalent
     - 19 of 20
     - 4, 6, 25, 99
   * - ``ccu_bank``
     - with the cases below
     - 28 of 30, 1 proved equivalent
     - 20 of 20
     - 4, 6
   * - ``ccu_top``
     - a9a2617
     - 28 of 30, 1 proved equivalent
     - 17 of 20
     - 4, 24, 92, 104, 105
   * - ``ccu_top``
     - with the cases below
     - 29 of 30, 1 proved equivalent
     - 20 of 20
     - 4

The bank-level mutants sit in ``dut.u_bank0`` of the top-level bench.
With the new cases, ``signoff run ... --only lock,design,bench`` passes ``design`` and all twelve bench runs at both levels on the unchanged RTL.

Mutants and what answers them
-----------------------------

.. list-table::
   :header-rows: 1

   * - Level and number
     - Change
     - Answer
   * - ``ccu_bank`` 25
     - ``u_mshr.pinned_ways`` leaves out entry 22, so a ready entry 22 no longer keeps its way from the next fill of its set.
     - Caught by ``case_fifth_fill`` (run ``directed``).
   * - ``ccu_bank`` 99
     - ``u_mshr.replay_valid_q`` clears instead of holding while the replay candidate is blocked, so the first replay after a fill issues one cycle late and a new operation of the set enters B1 ahead of it.
     - Caught by ``case_replay_ahead_of_hits`` (run ``order``).
   * - ``ccu_bank`` 4
     - ``u_fill_buf.do_push`` ignores the full flag of the fill buffer.
     - Equivalent with the credit loop of the top, see below.
   * - ``ccu_bank`` 6
     - The clock pin of the clock gate of miss-status entry 3 (``u_mshr.g_entry[3].u_gate.u_icg``) is inverted.
     - Equivalent, see below.
   * - ``ccu_top`` 24
     - In bank 2, ``older_q`` bit 319 (entry 9 against entry 31) is not cleared when entry 9 is allocated, so a reused entry 9 still counts as older than entry 31.
     - Caught by ``case_reversed_entries`` (run ``order``).
   * - ``ccu_top`` 92
     - The pseudo-LRU bits of set 1 in bank 3 are never updated by a hit or a fill, so the tree keeps pointing at way 0.
     - Caught by ``case_recent_line_kept`` (run ``directed``).
   * - ``ccu_top`` 104
     - The read ID table entry of ARID 124 (bank 3, entry 28) is never written.
     - Caught by ``case_error_dest_every_id`` (run ``axi_errors``).
   * - ``ccu_top`` 105
     - The read ID table entry of ARID 77 (bank 2, entry 13) is written by every read request.
     - Caught by ``case_error_dest_every_id`` (run ``axi_errors``).
   * - ``ccu_top`` 4
     - ``u_clean_ctrl`` clears ``busy_q`` after three cycles of its done condition instead of four.
     - Not caught, see below.

Bank mutant 22 (``u_mshr.way_q[9]`` stuck at 1 in the pinned ways, so entry 4 pins way 2 or 3 instead of way 0 or 1) was caught before only by a hang in another directed case.
In an intermediate run with the new cases placed first in ``directed`` it survived, because the earlier traffic changed.
The new cases now run after the existing ones, and ``case_fifth_fill`` puts entry 4 in each place on purpose.

New cases
---------

Each case states the rule it checks, taken from the Design plan (section Bank pipeline) or the Interface specification (section Registers).
The cases are written for every bank and several entry numbers or sets, not only for the surviving mutant.

- ``case_fifth_fill``: four old lines fill one set, then five cold lines of that set each get one waiting check, and their reads return back to back in request order.
  A fill picks its victim among ways whose line has no waiting entry, so the first four fills pin all four ways and the fifth must wait until replays free one.
  A held filler line moves the five entries to a chosen index, and the order in which the old lines are used last moves the ways that the fills take.
  In bank 0 this puts each of entries 18 to 22 in each of the first four places, and entries 1 to 8 in several places and ways.
  If a pinned way is taken, a waiting check is never answered.
- ``case_replay_ahead_of_hits``: a fill arrives while checks on another line of its set hit in every cycle.
  New operations of the set are held while the fill waits at B0 and until the cycle after its write, and the replays of the filled line go ahead of them.
  So the last hit answered before the first replay lies at least one fill pass (five cycles) earlier.
  In the ``order`` run the design leaves 11 cycles in every case, and the mutant, applied by hand to a copy of the RTL, leaves 1 cycle in bank 0.
- ``case_reversed_entries``: two checks on one line, the older in entry ``high`` and the younger in entry ``low``, which another line held and freed in between.
  After the fill they must replay in age order.
  The two demands are chosen so that the other order changes both grants and the answer order of the destination.
  It runs for the entry pairs (9, 31), (0, 31), (30, 31), (3, 4) and one more per bank.
- ``case_recent_line_kept``: after a clean and invalidate, four lines are filled into every set of every bank, the first of them is used again, and a fifth line is filled.
  No pseudo-LRU choice evicts the line used last, so a further check of that line must not send a read.
  The five uses rewrite every tree bit of the set, so the case does not depend on earlier traffic.
- ``case_error_dest_every_id``: 128 cold lines, 32 per bank, take every read ID at once, and their reads then fail one at a time.
  After each failure ``RD_ERR_DEST`` must give that line's destination, and ``ERR_CLEAR`` re-arms it.
  This checks every entry of the read ID table after its own request and 127 later ones.

The twelve runs of the top-level bench take 15.4 s together on the RTL (Verilator walltime in the bench check above), against 12.7 s before.

Mutants that no test can catch
------------------------------

``ccu_bank`` 4 (fill buffer push when full)
  The mutant differs only when a fill arrives while the buffer holds two fills and none leaves.
  The top holds the two credits of each bank's fill buffer in ``u_axi_read``: ``credits_q`` drops for each fill sent and rises for each ``fill_credit``.
  The bank raises ``fill_credit`` one cycle after the fill leaves its buffer, and the top registers it once more before counting it.
  So at every edge the credits, the fills on the lane, the fills in the buffer and the credits on their way back add up to two, and a fill always meets at most one fill in the buffer.
  Both sides are cleared by the core reset, and the bank leaves reset one edge after the top, before any read can be sent.
  The proof of ``signoff`` leaves the inputs of the bank free, so it cannot see the credit loop of the top.

``ccu_bank`` 6 (clock gate of entry 3 clocked on the falling edge)
  With its clock pin inverted, the gate's latch is open while ``clk`` is high, and the gated clock pulses in the low half of the cycle in which the enable (allocation of entry 3) is high.
  The payload register then takes ``alloc_data`` at that falling edge, half a cycle early, and takes the same value, because ``alloc_data`` (``b3_word``) changes only on rising edges.
  The payload differs only up to the next rising edge, and in that cycle ``valid_q[3]`` is still low.
  Every reader of the payload is gated by ``valid_q[3]`` (the line match, the pinned ways and the replay pick), except the primary line of a fill.
  That one is loaded only when the fill buffer holds the fill of a primary entry, which stays valid until its replay retires.
  So no register samples a different value on any rising edge, and no output changes.

``ccu_top`` 4 (clean done after three cycles)
  ``STATUS.CLEAN_BUSY`` falls one cycle earlier at the end of every clean.
  The done condition (every bank seen busy and now idle, and ``writeback_idle``) already implies that every victim of the walk has been written and its response has arrived.
  The last victim of a walk is in a message buffer from the second cycle after its step was in B3, and the copy of the bank's ``clean_busy`` in ``u_clean_ctrl`` stays high through that cycle.
  From there the message buffers, the victim buffer and the write channel hand it on edge to edge until its response.
  With traffic stopped, the condition therefore holds without a gap once it is first met, and the fourth cycle adds margin that no output can test against the specification.
  Since the clean controller reads the banks' bits and ``writeback_idle`` one register later, every term of the condition is one cycle older and the argument holds unchanged; the mutant survived again on that RTL (``signoff run --only mutants``, 29 of 30 and 20 of 20, run on the RTL of T5, again with the message buffer change of T6, and again with the message buffers' head registers, where it is drawn as number 5).
  With traffic running, a miss request or a fill's victim can break the condition after three cycles.
  The design then waits for the next quiet window, while the mutant has already cleared the bit, but the Interface specification (section Where requests meet) covers only lines written before their clean step, and those are written back by then.
  The mutant is therefore not equivalent, and it stays a survivor, which the bar allows.

What was not run
----------------

We did not run the gate-level simulations (``gatesim``) or ``coverage`` with the new cases.
The new cases add about 3 s of RTL simulation, which the gate-level runs repeat.
