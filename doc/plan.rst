Design plan
===========

The credit cache keeps the end-to-end credit state of one 800G NIC port.
It answers one credit check from the packet scheduler and applies one credit return from the receive parser in every cycle of the 1.2 ns core clock.
Host memory holds a 64-bit record for each of the 2^24 destinations, and the block caches recently used records in four banks.
We build it as one top, ``ccu_top``, around four copies of one hardened bank partition, ``ccu_bank`` (``u_bank0`` to ``u_bank3``), in ASAP7 without the SLVT implant.

Everything seen at the ports and registers, including the order rules and the resets, is specified in the Interface specification (doc/interface.rst).
This plan is the rest of the specification, for the people who build and sign off the block.

Function
--------

A check is granted when the counter of its traffic class is at least its demand, and a granted check subtracts the demand.
A return adds its credit and saturates at 0xFFFF.
Operations on one destination take effect in acceptance order, a return first when a check and a return are accepted on the same edge.
The outcome of every check is therefore that of a plain sequential table of records, which is also the testbench's reference model.

The hash (Interface specification, Hash) splits a destination into a bank, a set and a tag.
Each bank is 4-way set-associative with 128 sets, so the block holds 2,048 records.
The hash is one XOR level and can be inverted, so a victim's destination is rebuilt from its bank, set and tag and never stored in the bank.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Placed in
   * - check ingress, hash and steering, order counters
     - top
     - west strip
   * - return ingress and held-return queue
     - top
     - south end of the west strip, under the ``ret_`` pins
   * - answer merge and ``rsp_`` register
     - top
     - west strip, at the ``rsp_`` pins
   * - message intake, miss request queue, write fence
     - top
     - east strip
   * - victim writeback buffer
     - top
     - east strip
   * - AXI master and fill routing
     - top
     - east strip, at the ``m_axi_`` pins
   * - clean sequencer
     - top
     - east strip
   * - registers and APB bridge
     - top
     - north end of the east strip, under the ``apb_`` pins
   * - reset control (``ccu_reset_ctrl``)
     - top
     - next to the ``clk`` pin
   * - input and fill buffers, pipeline B0 to B4
     - bank
     - logic area above the SRAM row
   * - miss-status entries, replay, victim choice, pseudo-LRU and dirty flops
     - bank
     - logic area above the SRAM row
   * - tag SRAM and four data SRAMs
     - bank
     - row along the south edge of the bank frame

SRAMs, clock gates and synchronizers sit behind the wrappers ``ccu_sram_2p``, ``ccu_clock_gate``, ``ccu_sync`` and ``ccu_reset_sync``.
Sizes shared by both levels are in rtl/ccu_params.vh.
``MSHR_ENTRIES`` can be set from 8 to 32.
After the first synthesis we set it to 32, which brings ``ccu_bank`` nearest 22,000 cells: the synthesized bank has 16,718 cells with 16 entries, 19,125 with 24 and 21,888 with 32.

Memories
--------

Every SRAM is the kit's ``fakeregfile_128x64``, with 128 words of 64 bits, one read port and one write port, both clocked by ``clk``.

.. list-table::
   :header-rows: 1

   * - Memory
     - Copies
     - One word holds
   * - tag
     - one per bank
     - ``{valid, tag[14:0]}`` of ways 0 to 3 of one set
   * - data way 0 to 3
     - four per bank
     - the record of the line in that way of one set
   * - miss request queue
     - one, top
     - one AXI read: bank, entry, line and its write-fence stamp
   * - held-return queue
     - one, top
     - one held return: bank, line, class, credit and its order stamp
   * - victim writeback buffer
     - one, top
     - half a victim: word 0 holds the destination in bits [23:0], word 1 the record

That makes 4 x 5 + 3 = 23 SRAMs.
A victim needs a 24-bit address and a 64-bit record, so it takes two words, and the writeback buffer holds 64 victims.
The valid bits live in the tag SRAM, so after every core reset each bank writes its 128 sets invalid before it raises ``ready``.

We plan with these figures of the macro:

- Footprint 8.36 x 33.6 um (281 um2), with all 210 signal pins on M4 along one long edge (the west edge in R0) and power pins on M4.
- Clock-to-output 218 ps, setup and hold 50 ps.
- 4 mW for the IR drop analysis.

Its Liberty has a typical corner only (0.7 V, 25 C).
Sign-off derates it by 10% at every corner, and every figure that rests on it is an estimate: SRAM paths and their hold fixes, the bank's timing model, and the SRAMs' share of power.
The macro gives no defined data on a read of the word written on the same edge.
Our simulation model returns the inverted old word in that case, so logic that used such a read would fail in simulation.

Top
---

Ingress and steering
~~~~~~~~~~~~~~~~~~~~

Checks and returns are registered at the ports.
``chk_ready`` and ``ret_ready`` come from registers backed by a skid entry, so no path runs from a valid input to a ready output.
The hash and the fan-out to the four banks take one stage, from the ingress register to the top's link register of the chosen bank.
A bank link has a return lane and a check lane, so a check and a return to the same bank are both sent in the same cycle.

The top holds the input-buffer credits of every bank.
A check that cannot be sent stays in the ingress register, and ``chk_ready`` is low until it leaves.
A return that cannot be sent is written to the held-return queue (128 entries), and ``ret_ready`` falls only when the queue is about to fill.

Order rule
~~~~~~~~~~

The top keeps four counters per bank: returns accepted, returns issued, checks accepted and checks issued.
At acceptance every check records its bank's returns-accepted count, counting a return accepted on the same edge as older.
Every return records its bank's checks-accepted count, not counting a check accepted on the same edge.
A check is sent only when its bank's returns-issued count has reached its record.
It may leave in the same cycle as the last older return of its bank, because the bank writes the return lane first.
A return is sent, from the port or from the held-return queue, only when its bank's checks-issued count has reached its record and no older return of its bank is still held.

The rule holds for every operation from acceptance, not only for operations that wait for a credit.
Every wait points at an older operation, so the rule cannot deadlock.
Each counter wraps and is compared modulo its width, which must exceed the number of operations of its kind that can sit between acceptance and issue.
For returns that is the held-return queue plus the ingress and skid registers, and for checks only the ingress and skid registers.

Answer merge
~~~~~~~~~~~~

A bank drives its answer from the B4 register, and the top captures it either straight into the ``rsp_`` register or into that bank's answer buffer (8 entries).
The merge picks round robin among the banks that have an answer.
The bank takes an answer credit at B0 for every check and replayed check, so it never sends an answer that the buffer cannot hold, and ``rsp_`` needs no ready.

On the hit path the answer credit has the longest loop.
From a check entering B0 to its credit being usable again at B0 it takes at most eight cycles when the answer leaves at once, so eight answer credits let a bank issue a check every cycle.

Misses, victims and the write fence
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Victims and miss requests leave a bank as one stream of messages, at most one per cycle from B4, in pipeline order.
The top takes each bank's messages from its message buffer strictly in that order.
A victim is written to the writeback buffer, and a miss request to the miss request queue.

Each message buffer holds 8 messages in entries behind their own clock gates, and one more in a head register beside them.
The head register is loaded from the entry at the read pointer whenever it is empty or its message is being taken, and on the next edge the entry's credit goes back to the bank (``msg_credit``).
The message arbiter in the east strip sees only the registered heads.
In each cycle it chooses round robin one bank whose head is a miss request and another whose head is a victim, and registers both choices. A head whose take is still pending is not offered, and no victim is chosen in the cycle after a victim was chosen, so a victim's two words are never split.
In the next cycle it reads each chosen head through a 4-to-1 multiplexer into the write register of its queue.
A miss request is read once and a victim twice, address word and then record.
The arbiter takes a head in the cycle of its last read, with a take signal that leaves the arbiter from a register, so the buffer loads its next head at the end of that cycle and the taken head is not offered again.
A miss request behind a victim of its bank is therefore chosen only after the victim's record has been read, and its stamp counts that victim.
The room checks are made at the choice, two cycles before the write: a miss request is chosen only while the queue holds at most 125 words, and a victim only while the writeback buffer holds at most 124, because two miss requests or two victim words can still be in the arbiter's registers. A queue can therefore hold up to 127 words when a write lands, and 128 after it.

.. list-table:: Message rates
   :header-rows: 1

   * - Messages
     - Cycles per message
     - Before the head register
   * - miss requests from one bank
     - 2
     - 1
   * - miss requests from two or more banks
     - 1
     - 1
   * - victims from one bank
     - 3
     - 2
   * - victims from two or more banks
     - 2
     - 2
   * - victims and miss requests alternating in one bank
     - 2.5
     - 1.5

A miss request and a victim from different banks are read in the same cycle, so over all banks the rates are those of the two queues.
With no contention a message is written into its queue on the fourth edge after the one that writes it into its entry, two cycles later than before the head register.
One bank's slower rates cost nothing against the specification.
Misses are not part of the sustained rate, a bank's share of the victims that 128 outstanding reads allow is one in eight cycles, and the time of a clean has no upper bound.

The write fence keeps a read from passing the writeback of its own record:

- The top counts victims as they enter the writeback buffer and counts write responses as they arrive.
- Each miss request is stamped with the victim count when it enters the queue. By then every earlier victim of its bank is in the buffer, because the bank's stream is ordered.
- A read is sent on AR only when the write responses have caught up with its stamp.

The stamp counts victims of every bank, which is more than needed but keeps the fence to one counter pair.

At most one read is outstanding per miss-status entry, so at most 4 x ``MSHR_ENTRIES`` requests (128) are in the queue or on the AXI port.
The queue holds 128, so it cannot overflow even at 32 entries per bank, and the banks need no credit for it.
Reads use ARID = {bank, entry}, and R data is routed by the bank bits of RID to that bank's fill lane under its fill credits.

Each bank holds 16 victim credits, one for each of its slots in the writeback buffer, so the buffer cannot overflow either.
The buffer's read port gives one victim every two cycles to the AXI write channels.
That is above the victim rate that 128 outstanding reads allow with a read latency over 256 cycles (about 307 ns).

Clean
~~~~~

A ``CMD`` write with ``CLEAN`` sends ``clean_start`` to all four banks, with ``clean_invalidate`` for clean and invalidate.
Each bank walks 512 clean steps, one per way of each set, through B0 among the traffic.
The walk visits every set for one way before it moves to the next way, so consecutive steps never wait for each other at B0.
``STATUS.CLEAN_BUSY`` clears when every bank's ``clean_busy`` is low, the writeback buffer is empty and every write response has arrived.
The clean controller reads the banks' busy and idle bits and the top's idle and writeback-idle conditions two registers after the units, every term at the same age, since each condition is an AND over units on both sides of the die.
``CLEAN_BUSY`` clears, and ``STATUS.IDLE`` sets, only after its condition has held on those registers for four cycles in a row, which covers the cycles in which a victim moves between a bank, the link and the buffers.
A bank's busy bit that falls therefore clears ``CLEAN_BUSY`` six cycles later.
When every line is dirty the writeback buffer sets the pace, and a clean takes at least 4,096 cycles (2,048 victims at two cycles each).

Registers and APB bridge
~~~~~~~~~~~~~~~~~~~~~~~~

The registers sit in the ``clk`` domain.
The bridge carries one APB access at a time to the ``clk`` half as a request and acknowledge handshake through two-flop synchronizers, with address and data held stable while the request is up.
The held access and the answer (acknowledge, error and read data) have no reset, so neither half's reset changes them while the other half may be sampling them.
Lines carry no table base, so the registers refuse a ``TABLE_BASE`` write from the first check or return accepted at the ports (a flag registered beside the ingress) until an invalidating clean that started after the last one has ended.

Bank link
---------

The bank link and the bank pipeline below are the contract between ``ccu_top`` and ``ccu_bank``.

Every signal between the top and a bank is driven from a register and captured in a register on the other side.
Flow control is by credits, so no ready signal crosses the boundary.
A credit return is a one-cycle pulse that gives back one credit.
``SET_BITS`` is 7, ``TAG_BITS`` is 15 and ``ENTRY_BITS`` is ``log2(MSHR_ENTRIES)``.

.. list-table:: Top to bank
   :header-rows: 1

   * - Port of ``ccu_bank``
     - Width
     - Description
   * - ``clk``
     - 1
     - core clock
   * - ``rst_n``
     - 1
     - synchronous reset from the top's core reset register, active low, which the bank registers once more
   * - ``op_ret_valid``
     - 1
     - return lane: a return is sent
   * - ``op_ret_set``, ``op_ret_tag``
     - 7, 15
     - its line
   * - ``op_ret_tc``, ``op_ret_credit``
     - 2, 16
     - its class and credit
   * - ``op_chk_valid``
     - 1
     - check lane: a check is sent
   * - ``op_chk_set``, ``op_chk_tag``
     - 7, 15
     - its line
   * - ``op_chk_tc``, ``op_chk_demand``, ``op_chk_ctag``
     - 2, 16, 12
     - its class, demand and scheduler tag
   * - ``fill_valid``
     - 1
     - read data for a miss
   * - ``fill_entry``
     - ``ENTRY_BITS``
     - the primary miss-status entry (low bits of RID)
   * - ``fill_error``
     - 1
     - the read returned an error
   * - ``fill_data``
     - 64
     - the record
   * - ``msg_credit``
     - 1
     - one entry of the top's message buffer for this bank was freed
   * - ``ans_credit``
     - 1
     - one entry of the top's answer buffer for this bank was freed
   * - ``vic_credit``
     - 1
     - one victim of this bank left the writeback buffer
   * - ``clean_start``
     - 1
     - pulse: walk every set and way and write dirty lines back
   * - ``clean_invalidate``
     - 1
     - with ``clean_start``: also clear every valid bit
   * - ``scan_en``, ``test_mode``
     - 1, 1
     - test controls
   * - ``scan_in``
     - 2
     - scan chains

.. list-table:: Bank to top
   :header-rows: 1

   * - Port of ``ccu_bank``
     - Width
     - Description
   * - ``op_credit``
     - 1
     - one entry of the bank's input buffer was freed
   * - ``fill_credit``
     - 1
     - one entry of the bank's fill buffer was freed
   * - ``ans_valid``
     - 1
     - an answer to a check
   * - ``ans_ctag``, ``ans_grant``, ``ans_error``
     - 12, 1, 1
     - its scheduler tag, grant and error
   * - ``msg_valid``
     - 1
     - a message to memory, either a miss request or a victim
   * - ``msg_victim``
     - 1
     - 1 for a victim (write back ``msg_data``), 0 for a miss request
   * - ``msg_set``, ``msg_tag``
     - 7, 15
     - the line to read or write
   * - ``msg_entry``
     - ``ENTRY_BITS``
     - the primary entry of a miss request
   * - ``msg_data``
     - 64
     - the victim's record
   * - ``hit_pulse``, ``miss_pulse``
     - 1, 1
     - a pulse for each operation that hit at its first lookup, and for each miss request sent
   * - ``ready``
     - 1
     - the bank has cleared its tags after reset
   * - ``idle``
     - 1
     - nothing is in the bank's buffers, pipeline or miss-status entries
   * - ``clean_busy``
     - 1
     - a clean walk is in progress or its last step is still in the pipeline
   * - ``scan_out``
     - 2
     - scan chains

.. list-table:: Credits
   :header-rows: 1

   * - Buffer
     - Where
     - Entries
     - Credits held by
     - Taken
     - Given back
   * - input buffer
     - bank
     - 8 (``IN_BUF_DEPTH``)
     - top
     - per operation sent on either lane
     - ``op_credit`` when the operation leaves the buffer for B0
   * - fill buffer
     - bank
     - 2 (``FILL_BUF_DEPTH``)
     - top
     - per fill sent
     - ``fill_credit`` when the fill leaves the buffer for B0
   * - message buffer
     - top, one per bank
     - 8 (``MSG_BUF_DEPTH``)
     - bank
     - at B0, by every new operation, fill and clean step
     - by the bank itself at B4 when the step sends no message, or ``msg_credit`` when the message leaves its entry for the buffer's head register
   * - answer buffer
     - top, one per bank
     - 8 (``ANS_BUF_DEPTH``)
     - bank
     - at B0, by every check and replayed check
     - by the bank itself at B4 when the check is not answered, or ``ans_credit`` when the top sends the answer
   * - victim slots
     - top writeback buffer
     - 16 per bank (``VIC_CREDITS``)
     - bank
     - at B0, by every fill and clean step
     - by the bank itself at B4 when no victim is sent, or ``vic_credit`` when the top has read the victim out for the AXI write

The return lane and the check lane can both carry an operation in the same cycle, and the bank writes the return into its input buffer ahead of the check.
The top sends an operation only while it holds a credit for it, counting both lanes.

A message from a bank is either a miss request or a victim.
The bank sends at most one message per cycle, from B4, so victims and miss requests leave the bank in pipeline order.
The top handles each bank's messages strictly in that order, so a miss request is stamped for the write fence only after every earlier victim of its bank has entered the writeback buffer.

Bank pipeline
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - B0
     - issue register, which takes a ready replay (oldest entry first), a fill or clean step, or the head of the input buffer
   * - B1
     - reads the tag SRAM and the four data SRAMs at the set, and compares the line with every miss-status entry
   * - B2
     - tag compare and hit way, park and miss decision, victim choice for fills, forward select for B3
   * - B3
     - update: picks the newest of three in-flight records of the same line, or the SRAM record, then subtracts or adds with saturation and decides the grant
   * - B4
     - writes the data SRAM word, the tag for fills and the dirty and pseudo-LRU flops, answers the top and sends the message

A write at B4 lands on the edge that ends B4, and a read launched on that edge returns old data.
An operation in B3 therefore has up to three older writes that its SRAM read does not contain.
They are the one in B4 and two history registers holding the writes of the two previous cycles.
B4 and both history registers hold the whole 64-bit record with its set and tag.
The forward select is decided at B2 from registered set and tag compares, qualified by whether the older operation hit and wrote.
Forwarding matches on the line alone, not on the class, so an SRAM word that was read on the edge of its own write is never used.
Every operation that hits writes its whole record at B4, whether or not it changed.

Rules:

- An operation parks when its line matches a miss-status entry that has not yet issued its replay, or an operation ahead of it in B2 or B3 that missed or parked on the same line.
  It parks even on a tag hit, so it cannot pass an older operation on that line.
- An operation that parks on a line whose fill is already installed is ready at once.
  An operation that parks on a line whose read returned an error takes that error.
- An operation misses when no way holds its line and nothing above matches.
  It takes a free entry as the primary and its miss request leaves at B4.
- B0 issues a new operation only while the free entries exceed the operations in B1 to B3.
- No operation enters B1 while a fill or clean step for the same set is in B1 to B4, or in the cycle after its write.
  A fill or clean step enters B1 only when nothing of its set is in B1 to B4.
- While a fill or clean step waits at B0, new operations of its set do not enter B1. Replays continue.
- A fill picks its victim among ways whose line has no valid miss-status entry, invalid ways first, then by pseudo-LRU.
  If no way qualifies, the fill waits at B0 and replays go ahead.
- When a fill is installed, its line's entries become ready and replay oldest first through B0, ahead of fills and new operations.
  A replay drops out of the match when it issues and frees its entry at B4.
- A fill with an error installs nothing and makes its line's entries ready with the error.
  Their checks are answered with the error and their returns are dropped.
- A clean step covers one way of one set, so it sends at most one victim.
  It writes the line back if dirty, clears the dirty bit, and with invalidate also clears the valid bit.

These details are settled as the models in doc/models.rst ("Decisions made for the models") check them:

- Entries of parked and missing operations are written on the edge that ends B3, so an operation in B4 is already in the entry table. A new operation compares its line at B1 with the table as it stands in that cycle, and at B2 with the operations then in B3 and B4.
- Only new operations count against the free entries at B0. Replays hold their own entry, and fills and clean steps take none.
- A replay never parks and never misses, and it takes no part in either compare.
- A parked operation is failed if what it parked on carries a read error, ready if its own tag compare hits, and waiting otherwise.
- A fill with a read error passes B0 to B4 under the same exclusion as a fill and marks the waiting entries of its line failed at B4. It writes neither tag nor data. A fill marks only the waiting entries of its line.
- A fill installs its line clean. B0 gives a fill priority over a clean step.
- A write response with an error counts for the write fence like any other response.

Critical paths
~~~~~~~~~~~~~~

The B3 update is the block's critical loop.
Because the forward select is settled at B2, B3 holds only a 4:1 record mux, one 16-bit add or subtract with saturation, the grant compare and the result mux, and its result feeds the history registers and the next operation's forward mux.
It has to close at SS in 1.2 ns on LVT cells.

The second path is the tag SRAM read into the way compare at B2.
With the 10% derate the SRAM output arrives about 240 ps after the clock, which leaves about 0.9 ns after the 36 ps uncertainty for the compare, the hit way and the park decision.
The park compare against the miss-status entries starts in B1 from registered lines, so it stays off this path.

Hazards
-------

Each hazard that the pipeline has to resolve is listed with the rule above that closes it.

.. list-table::
   :header-rows: 1

   * - Hazard
     - Closed by
   * - a record read at B1 on the edge of its own write at B4
     - forwarding from B4 and the two history registers, matched on the line and carrying whole records
   * - a later operation passing an earlier one on the same line
     - parking on a waiting entry even on a tag hit
   * - two misses to one line in consecutive cycles
     - parking on an operation in B2 or B3 that missed or parked on the line
   * - an operation arriving behind the last replay of its line
     - a replay leaves the match when it issues, and a park on an installed line is ready at once
   * - a miss with no free entry
     - B0 keeps as many free entries as operations in B1 to B3
   * - a fill or clean step reading its set before older writes land
     - the fill and clean step entry rule, and the bar on operations behind a fill or clean step
   * - steady traffic to one set starving a waiting fill
     - new operations of the set are held while the fill waits at B0
   * - a fill evicting a line that has waiting operations
     - the victim choice skips those ways, and the fill waits while replays continue
   * - a read passing the writeback of its own record
     - the ordered message stream and the write fence
   * - a check and a return passing each other in the top
     - the per-bank order counters

Latency and throughput
----------------------

A hit with no contention loads these registers, counting edges from the one that accepted the check:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - 0
     - ingress register
   * - 1
     - top link register of the bank, after the hash
   * - 2
     - bank input register
   * - 3
     - B0, with the input buffer empty
   * - 4 to 7
     - B1 to B4
   * - 8
     - ``rsp_`` register, after the merge

The scheduler samples ``rsp_valid`` at edge 9, so the hit latency is 9 cycles, and 1 of the 10 cycles that the scheduler's issue window allows is left for waiting in the input buffer and at the merge.
The testbench measures the largest latency over the sustained workload (``hit_latency_max``).

One check and one return per cycle are sustained for these reasons:

- With destinations spread, each bank receives half an operation per cycle on average, and B0 takes one per cycle.
- The two lanes let a bank take a check and a return in the same cycle, so a return to the same bank never costs a check slot.
- The input buffer holds 8 operations, and its credit loop (link register, bank input register, buffer exit, ``op_credit`` back at the top) is about four cycles, so credits run out only under a burst to one bank.
- A return that meets a full buffer goes to the held-return queue instead of stopping the parser.
- With hits only, there are no replays, fills or clean steps to take B0 slots, and the answer credits cover their loop as shown above.

Misses add the AXI read latency and a replay pass, and are not part of the sustained rate.

Resets
------

The behaviour at the ports and the minimum reset lengths are specified in the Interface specification, section Resets.
All reset handling of the top sits in ``ccu_reset_ctrl``, and ``test_mode`` bypasses every synchronizer in it so that the tester drives the resets directly.

.. list-table::
   :header-rows: 1

   * - Signal
     - Source
     - Clears
   * - ``core_rst_n``
     - ``rst_n`` through a two-flop synchronizer, low from the second ``clk`` edge
     - gates ``chk_ready``, ``ret_ready`` and ``rsp_valid`` at once, and drives one registered copy per unit (``ccu_reset_copy``), so the top's ``clk`` logic is reset from the fourth edge and the banks, which register their ``rst_n`` pins again, from the fifth
   * - ``axi_rst_n``
     - ``rst_n`` through a reset synchronizer with asynchronous assertion
     - gates ``m_axi_arvalid``, ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_rready`` and ``m_axi_bready`` at once
   * - ``apb_rst_n``
     - ``presetn`` through a two-flop synchronizer on ``pclk``
     - the ``pclk`` half of the register bridge except its held access
   * - ``bridge_rst_n``
     - ``core_rst_n`` and a copy of ``apb_rst_n`` synchronized to ``clk``
     - the ``clk`` half of the register bridge except its answer, so it serves no request
   * - ``core_on_pclk``
     - ``core_rst_n`` synchronized to ``pclk``
     - the ``pclk`` half of the register bridge as well, so APB accesses get PSLVERR while the core is in reset

The reset synchronizer behind ``axi_rst_n`` holds the only flops with an asynchronous reset.
Every other flop resets synchronously, so the two-flop delay of ``core_rst_n`` gives the order that the Interface specification requires.
The per-unit copies are kit flops in ``ccu_reset_copy``, because synthesis merges equal registers, and one copy would bring back a reset net that crosses the whole top in one cycle (it missed setup by 113 ps at placement).
``chk_ready`` and ``ret_ready`` are their registers gated with ``core_rst_n``, so they fall at the second edge after ``rst_n`` falls, one edge before the logic behind them resets.

Each bank registers ``core_rst_n`` once more, so the banks enter and leave reset one edge after the top's core.
That cycle does no harm, because the top's core is already in reset when the banks enter it and sends nothing to a bank before its ``ready`` rises.

Either reset alone leaves the register bridge idle and consistent, because each half's state is cleared by its own reset and by a synchronized copy of the other, while the held access and the answer keep their values.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - ``scan_en``
     - ``test_mode``
   * - func
     - 1.2 ns
     - 10 ns, asynchronous to ``clk``
     - 0
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1
     - 1

Each mode has its own SDC for each level.
The planned timing exceptions are these, and each one carries its reason in the SDC:

- Every path between ``clk`` and ``pclk`` gets ``set_max_delay`` of 1.2 ns without clock latency and no hold check. Each one ends in a two-flop synchronizer or in data that the bridge handshake holds stable for at least two cycles of the receiving clock, whichever reset falls.
- Every path from ``rst_n`` and ``presetn`` gets the same bound and no hold or removal check, because both are asynchronous and their release is synchronized again inside. The bound also covers the path through the asynchronous clear of the AXI reset synchronizer to the gated AXI ports, so those ports fall within one core cycle.

No multicycle path and no false path inside one clock is planned.

Scan
----

Every flop is a scan flop except the asynchronous-reset flops of the AXI reset synchronizer, which have no scan twin in the kit and stay out of the chains.
The clock gates are ICGs whose test enable is ``scan_en``.
A chain stays inside one clock domain and never ends on the first stage of a synchronizer.
Within a chain the flops behind one clock gate follow one another, and the gated branches come ahead of the free flops.
A hop between two clock branches needs hold delay unless the capturing branch is clearly the earlier one, and the top's tree stage brings every gated branch to at least the mean arrival of the free flops.
The scan ports are declared in the RTL of both levels, and the top passes each bank's two chains straight to top ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Domain
   * - 0 to 7
     - ``ccu_bank``, bank ``b`` on chains ``2b`` and ``2b+1``
     - ``clk``
   * - 8 and 9
     - ``ccu_top``
     - ``clk``
   * - 10
     - ``ccu_top``
     - ``pclk``

Chains are balanced within each level by the scan step, and their lengths are taken from its report.

Floorplan
---------

The partition sizes follow from the cell estimates and the SRAM areas at the specification's starting utilization.
Utilization counts standard cells plus macros over the core area, from the synthesized netlist with scan flops, and at the top each partition counts as a macro of its full area.
The flow computes the core from the synthesized netlist with scan flops in place (``reports/floorplan_size.rpt`` of each level), so the sizes below follow every change of the RTL.
The figures are those of runs P2 and P4 in runs/runs.rst.

.. code-block:: text

   A_sram  = 8.36 * 33.6                                        = 281 um2

   A_bank  = (cells + 5 * A_sram) / U_bank
           = (3,548 + 1,405) / 0.53                             = 9,345 um2
   bank    = square, snapped to rows and sites                  = 96.8 x 97.2 um core, 98.9 x 99.4 um die

   A_top   = (cells + 4 * A_bank_die + 3 * A_sram) / U_top
           = (5,081 + 40,161) / 0.52                            = 87,000 um2
   top     = 1.5:1, snapped to rows and sites                   = 361.4 x 241.4 um core

   cluster = 2 * 98.9 + channel (8.2)                           = 206 um wide
   strips  = 361.4 - 206, split 45:120                          = west 42 um, east 113 um

The plan's estimate was 22,000 cells of 0.12 um2 for a bank (87 x 87 um) and 15,000 for the top (308 x 205 um).
The bank came out at that count, with smaller cells, but SRAM channels and rows round it up to about 97 um.
The top's own logic is about twice the estimate, so its strips are wider than planned.

The planned size of the top is now 30,400 cells, the count of its frozen netlist (30,408 in run T2).
Two structures that the estimate of 15,000 left out hold most of the difference, as the flop counts per unit of the synthesized netlist show.

.. list-table:: Top flops by unit (synthesized netlist of run T2)
   :header-rows: 1

   * - Unit
     - Flops
     - Clock gates
     - Content
   * - ``u_axi_read``
     - 3,030
     - 128
     - the read ID table, 128 entries (four banks of 32 MSHR entries) of 22 bits, each behind its own clock gate
   * - ``u_msg_arbiter.g_bank[0..3]``
     - 4 x 707
     - 4 x 8
     - the per-bank message buffers, 8 entries of 87 bits each
   * - everything else
     - 2,407
     - 0
     - ingress, steering, answer merge, registers, AXI write, queues, resets

The read ID table is kept only to report the destination of a read error (``RD_ERR_DEST``), and its 128-to-1 read multiplexer of 22 bits adds roughly as many cells again as its flops.
Each message buffer adds an 8-to-1 multiplexer of 87 bits.
Together these two account for about 12,000 cells, which closes most of the gap to the estimate.
The all-level figure is 4 x 21,883 + 30,408 = 117,940 synthesized cells.
Sign-off's figure ``all_levels_cells`` is the sum of each level's ``logic_cells``, a smaller count than synthesis gives, and reads 106,329 in run T2 (27,197 + 4 x 19,783).
The RTL is frozen, so the planned size follows the netlist rather than the other way round.

Bank
~~~~

``ccu_bank`` is a square of about 97 x 97 um at 53%, routed on M1 to M5.
In its own frame the five SRAMs sit in a row along the south edge, 33.6 um high.
Every SRAM is mirrored (MY), so that all pin edges face east, and each is followed by a 10.8 um channel that takes its pin edge alone.
The last pin edge faces an 11.8 um strip at the core's east edge, which opens into the logic area above the row.
An earlier row of two back-to-back pairs put two facing pin edges, about 420 pins with their hold buffers, into each of two 10.8 um channels, and global routing overflowed there (run R1).
The tag SRAM takes the middle place because its read into the way compare is the second critical path.
The logic fills the area east of the row and between the row and the north edge.

All signal pins and the clock pin are on the north edge.
Operations, answers and their credits sit on the west part, messages, fills and their credits on the east part, and the clock, reset, test and status pins in the middle.
The clock pin is drawn at the M5 minimum width of 0.024 um, since the deck allows only odd multiples of it (M5.W.3), and no other pin comes within 1 um of it.
Runs R4 and R5 drew it 0.048 um wide with pins two tracks away, which broke M5.W.3 and M5 spacing.
Most nets of a pin channel leave it to the north, round the north-east corner of its SRAM, and every route of the bank has left most of its markers there, at the tag SRAM's corner above all, where its own pins rise out of the channel and data SRAM 1's read data crosses.
An L-shaped routing obstruction of 0.432 um on M2 to M4 outside each corner keeps wires a few tracks off it.
Without it (run R10) the first route left 19 markers round the tag SRAM's corner, against 4 with it in C4 (runs/round5_markers.rst).
A soft blockage keeps the global placer's cells out of the band north of each corner; a hard one would cover the end caps of the rows that the halo cuts.
In trial M11 the post-route round's repeaters and placement buffers in that band took the markers from 6 to 29.
Made hard once the end caps were in (trial M12), the band kept them out, and the first route left 2 markers and the round 4, but sign-off's LVS found an n-well with no tap at (38.18, 36.45) um, since no filler goes into a hard blockage and the band cut the rows' wells; the band therefore stays soft.
The SRAM blocks M4 only from 0.1 um inside its pin edge and leaves M5 open, so the router can also drop a net from M5 to M4 in that strip, onto the SRAM's obstruction or within its wide-metal spacing.
Routing obstructions on the M5 tracks over the strips kept every via out of them in R10 and M11, but neither route had fewer markers, so they are not drawn.
The data SRAMs' 64 write-mask pins each are held high by a tie cell of their own (256 in all).
Since the soft blockages keep the global placer out of the pin channels, these sat north of their SRAMs in run R8, up to 6 um above the north-east corners, and their wires came down over the SRAMs on M5 into the pin edges: 8 of R8's 16 router markers were on them, most others beside them.
From run R9 each tie cell that drives only macro pins goes beside its pin, just outside the halo, before detailed placement (``place_macro_pin_ties`` in flow/stages/common.tcl); at the top this also places the ties of bank and SRAM pins.
With 32 entries the bank has 293 pins, so they fit the 97 um edge at a spacing of about 0.3 um, which is several tracks on the vertical layers.

Top
~~~

``ccu_top`` is a 1.5:1 rectangle of about 361 x 241 um at 52%, with signals on M1 to M7 and power on M8 and M9.
The four banks form a 2 x 2 cluster with channels of 8.2 um between the columns and 11.9 um between the rows, within the specification's 12 um.
``u_bank0`` (south-west) and ``u_bank2`` (south-east) are R0, and ``u_bank1`` and ``u_bank3`` are MX, so every bank's pins and clock pin face the central horizontal channel.
That channel and M6 over the banks carry the buses between the west strip and the east strip.

The strips are wider than the top's own logic needs.
The top's cells and three SRAMs fill about a tenth of the area outside the cluster, which leaves room for the repeaters on the buses to the far banks.
The west strip (about 58 um) holds the check ingress, hash and steering, the answer merge and the return path with the held-return queue SRAM at its south end.
The east strip (about 97 um) holds the miss request queue and writeback SRAMs facing the logic, the AXI master at the pins, fill routing, and the registers and APB bridge at its north end.

The message arbiter belongs in the east strip, beside the writeback SRAM that its victim data feeds.
The west banks' message pins, though, lie in the middle of the channel, nearer to the west strip than to the east one, and the global placer spreads each west buffer's entries between the channel and the east strip.
Up to run C2 each buffer's read (the read pointer's decode and the multiplexer over the entries) fed the victim data register in the same cycle, and that path was the top's worst from run T5 on: -56.4 ps at sign-off in T5, -33.2 ps in T7c, -43.1 ps at global routing in C1.
A step of the flow reflected the arbiter's cells from the west strip into the east strip after global placement (T7c: -56.4 to -33.2 ps); a placement region (T7b) and the reflected cells held during the second spread (T9) failed in the placers.

Each message buffer now has a head register beside its entries, and the arbiter chooses a bank a cycle before it reads that bank's head (section Misses, victims and the write fence).
The read select is a one-hot register, so each entry's select leaves a flop, and the arbiter's choice reaches a buffer only through the arbiter's take register.
Every path between a buffer and the arbiter runs from a register on one side to a register on the other:

- the take register through the load enable into the buffer's head register, read select and count,
- the head's valid bit and message type through the round robin choice into the take and choice registers,
- the head through the 4-to-1 multiplexer, selected by a choice register, into the write registers of the two queues,
- each buffer's empty flag into the idle condition, which the clean controller registers.

The change adds 360 flops, and the top synthesizes to 31,001 cells against 30,693 in run C1.
The reflection step is gone: with the head register it split each west buffer between its entries and the arbiter, and the read then crossed the die twice (trials M1 and M2 in runs/round3_trials.rst, -90.9 ps at placement and -56.1 ps at global routing).
Without it (trial M3, with the scan order of S1) the top read -9.6 ps at global routing, on AXI read inputs, and no message buffer path was among the failing ones; it has not yet been routed or signed off.
About 15 um remain above and below the cluster for the top's own routing and the clock trunk.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``chk_``, ``rsp_``
     - 71
   * - south
     - ``ret_``, ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 70
   * - east
     - ``m_axi_``
     - 243
   * - north
     - ``apb_``, ``pclk``, ``presetn``
     - 83

Clock tree
----------

``clk`` enters the top on the south edge at the cluster's centre line, drawn at the M5 minimum width as in the bank (M5.W.3).
It reaches three kinds of sinks: the flops and SRAMs inside the four banks, behind each bank's ``clk`` pin, the top's own flops and three SRAMs, and the top's flops behind its 160 clock gates (one for each of the 32 message buffer entries and one for each of the 128 AXI read IDs).
Clock buffers are LVT, because SLVT is not available.

Insertion delay split
~~~~~~~~~~~~~~~~~~~~~

Every figure below is at SS with the 5% late derate.
A bank's own tree is fixed by its layout, so the split starts from it.
On its final parasitics (run R5) the bank clocks its flops and SRAMs 216 to 256 ps after an ideal edge at its ``clk`` pin, and about 0.2 ps later for each ps of slew at the pin (222 to 262 ps at 20 ps, 232 to 272 ps at 80 ps).
The 40 ps spread inside the bank cannot be changed at the top.
The bank's Liberty of run R5 gave 193 ps as the clock tree path of ``clk``, about 60 ps short of that, because it was written without the bank's wires.
In run T2 the top was balanced to it, and flat timing read the top's own sinks 433.7 to 581.3 ps and the banks' flops 476.4 to 553.1 ps, 147.6 ps of skew.
The views are now written on the bank's SPEF, and the tree builder, which reads a single clock tree path from them, balanced the top's flops to the latest bank flop in run T3 and left them at 488 to 623 ps, over the cap.
So the top drives the bank pins from a branch of its own and sets their time itself.

We put every sink of both levels around one arrival M:

- each bank pin at M - I, where I is the middle of the bank's own insertion at a 20 ps edge (225.1 to 266.5 ps at SS in run C3's routed views, so I is 245.8 ps), so the banks' flops fall within about M - 21 to M + 21 ps,
- the top's own flops and SRAMs, gated or not, within M - 35 to M + 35 ps after the tree stage.

The design review's split (DR-9 in doc/design_review.rst) gives at most 200 ps to a bank pin from the port, before the port driver and the derate, so M is at most 200 + I, about 445 ps, in the same terms.
The spread over both levels is then about 70 ps after the tree, which leaves 30 ps of the specification's 100 ps for routing and for the difference between the corners.
The latest sink is at M + 35, far inside the cap of 595 ps.
The tree stage reads every arrival with the port driver and the 5% late derate: C3's bank pins read 265 ps there and 201 to 203 ps in flat timing's budget figure, so the stage stops for bank pins past 230 ps in its own terms, and flat timing checks the budget.

.. list-table:: Insertion delay budget at SS
   :header-rows: 1

   * - Segment
     - Delay
   * - ``clk`` port driver (``BUFx4_ASAP7_75t_R``), run T2
     - 24 ps
   * - ``clk`` port to a bank clock pin, driver included
     - M - I, at most 200 ps in the routed layout
   * - bank clock pin to the bank's flops and SRAMs, 20 ps edge, run C3
     - 225 to 267 ps
   * - ``clk`` port to the top's own flops and SRAMs
     - M - 35 to M + 35
   * - M after the tree, trial K17
     - 442 ps
   * - specification's cap
     - 595 ps

Tree
~~~~

Until run C4 the tree builder made one register tree from one root over the whole top, and four rounds of edits after it did not bring the flat skew under 117 ps.
The builder's balance changed with the placement: it chose clusters of 10 flops for C3's register tree and of 30 for C4's, whose tree came about 95 ps later, with the bank pins then aimed at 314 ps.
The top's clock is therefore a trunk that flow/ccu_top/clock.tcl builds itself, with one tap for each region of sinks, and the builder makes only the local tree under each tap, with its clusters fixed at 10 flops within 50 um.

The script first prepares the clock gates:

- Each gate becomes an LVT ``ICGx4_ASAP7_75t_L``. The wrapper's ``ICGx1_ASAP7_75t_R`` is the smallest gate, and as the driver of a tree it cost about 40 ps.
- Each message entry gate moves to the centre of its 87 flops. The placer leaves a west bank's entry gate beside the arbiter in the east strip, while more than half of its flops sit in the west strip, and those came 360 ps after the gate's clock pin in trial K2. For the west banks the centre lies in the central channel, and the gate's enable has most of a cycle to get there.

Every sink is then given a region by its placed location.
The regions follow the data flow of the floorplan:

.. list-table:: Regions of the top's clock (counts on C4's placement)
   :header-rows: 1

   * - Region
     - Sinks
     - Count
   * - west
     - free flops west of the cluster's centre line, more than 40 um from the south edge: check ingress, steering, answer merge and the west parts of the message buffers
     - 1,045 flops
   * - south
     - free flops west of the centre line within 40 um of the south edge: return ingress and the held-return queue, with its SRAM
     - 160 flops, 1 SRAM
   * - east
     - free flops east of the centre line: AXI master, miss request queue, writeback buffer, message arbiter, registers, with two SRAMs
     - 1,782 flops, 2 SRAMs
   * - gates west, gates east
     - the clock gates on either side of the centre line: the west banks' message entry gates in the central channel, and the AXI read ID gates with the east banks' entry gates in the east strip
     - 16 and 144 gates

The trunk is built in this order:

- A root buffer beside the ``clk`` port drives the trunk up the vertical channel to the hub, at the centre of the four bank pins, and the south region's branch west along the south edge below the banks.
- At the hub, a buffer of its own starts each branch: to the bank pins, and to the taps of the west, east and two gate regions. Delay added after a branch's first buffer moves that region alone.
- Along the trunk and every branch a buffer (``BUFx16f_ASAP7_75t_L``) is placed at least every 90 um of the straight runs, in the channels, so that buffers rather than wires set the delay.
- The tree stage estimates the top's clock wires on M4 across and M5 up and down (``clock_estimate_layer``). The long runs across the die are routed on M4 and M6, whose capacitance is about 75% above M5's, and on M5 alone the estimate read a far message half up to 80 ps earlier than global routing did (trial K7).
- A tap buffer at the centre of each region's sinks drives a net that holds every sink of the region.

The tree builder is then run with the taps of the three flop regions and ``pclk`` as its only nets, so it builds the local trees and leaves the trunk and the gate taps alone.
A sink that the builder leaves off a leaf net gets a copy of the nearest leaf buffer of its own region beside it, and each SRAM gets two leaf buffers of its own, one for each clock pin, as copies of the nearest leaf buffer of its region.
Joined to the nearest leaf itself, a message buffer head register hung 90 um from its buffer and read 77 ps of slew at TT (trial K11).

The gates hang on two levels of the script's own buffers below their tap, with leaves of at most 6 gates within 20 um.
An ``ICGx4`` clock pin loads 2.3 fF, as much as five flops.
The builder's macro trees ignored their cluster size and left up to 18 gates on one ``BUFx16f`` whose net spanned up to 90 um, and 36 gate clock pins read 61 to 109 ps of slew at TT on K11's extraction.
With five levels the latest gate came 55 ps later than with two, and M with it (trials K12 and K13).

Each gate then gets a tree of the script's own, with a buffer at the centre of each group of its flops and halves cut along the longer side where the larger half is shortest.
The gate drives as many first buffers as keep every leaf at about 12 flops: message entries take two levels (87 flops) and AXI read IDs one (22 flops close together).
When the two halves of a gate's flops lie more than 90 um from the gate, each half starts with a buffer of its own beside the gate and gets buffers on the way every 90 um, so the far half and the near half can be balanced apart.
A flop of such a gate that lies nearer the gate than the centre of its half goes to a near group with a first buffer of its own (18 flops of the west banks' entries on C4's placement, all between their two halves).
Inside a far half those flops came 20 to 40 ps before the rest, and the balance then put the rest of the half more than 25 ps after M (trial K11).

The script then balances the groups on the placement's estimate at SS.
A group is the flops and SRAMs of one leaf net of a free region, or the flops of a gate or of one half or near group of a gate, and its arrival is taken halfway between its earliest and latest sink, so that each group's spread is centred on M.
The free regions are balanced leaf by leaf because the builder's leaves spread 18 to 34 ps within a region on the estimate (K11).

- M is the latest group arrival, or the earliest that the bank pins allow (their arrival with no delay added, plus I), so no group is made earlier than its own tree allows.
- In the first pass the delay that every group of a region needs goes after the first buffer of the region's branch, once. The gates then see their clock later, and their enables get that time.
- Delay buffers (``BUFx16f_ASAP7_75t_L``, about 20 ps each) then go after the first buffer of each gated group's branch, or at the leaf buffer of a free leaf, until the group is within half a buffer of M.
- The bank branch gets delay buffers after its first buffer while the pins stay within 4 ps past M - I.
- The drive of the four pin buffers is the bank branch's last and finer step. From ``BUFx12f`` to ``BUFx4`` it moves the bank's flops by about -6 to +13 ps, and the script takes the one that brings them nearest M - I without passing it by more than 2 ps. It counts about 0.2 ps of the bank's insertion for each ps of slew at the pin, which it keeps within 40 ps at SS.

The stage stops with an error when a group's earliest or latest sink lies outside M - 35 to M + 35 ps, when the bank pins are more than 2 ps past M - I, more than a delay buffer below it or past 230 ps, or when a flop or SRAM clock pin shares a net with tree buffers.
The window and limits are in flow/ccu_top/setup.tcl.
The tree stage runs at a thread count pinned in flow/pnr.mk, 3 for the top, and the same inputs give the same tree.

The bank's tree builder estimates clock wires on M5 (``clock_estimate_layer`` in its setup).
Until run T5 the top's were estimated on its top clock layer, M7, whose lower resistance the extracted wires did not bear out: a gated tree stage that the estimate took for a short one read 161 ps in flat timing, and six leaf pins of the read ID table broke the 60 ps clock slew limit at TT.

The port registers of every interface sit in one region each (``chk_`` and ``rsp_`` west, ``ret_`` south, ``m_axi_`` east and behind the AXI read gates), all near M, which the port budgets count from.
The scan shift clock of 100 MHz uses the same tree.
A data path between regions, or between the top and a bank, launches and captures on branches that part at the hub or the root, so its hold check carries the late and early derates of both branches (about 35 ps at SS for 350 ps on each side), and the repair after the tree adds the delay it needs.
The scan chains are stitched by placed location, so few shift hops cross a region's edge.
The specification's cap and skew are checked in flat timing over both levels by our own script, and the clock slew at TT by sign-off.
flow/ccu_top/clock_figures.tcl prints, for one corner of a database, the arrivals of the top's flops by branch kind, the bank pins with an estimate of the banks' flops, the clock pin slew, the port registers of each interface against the mean, and the hold buffer count and worst slack.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layers
     - Use
   * - M1, M2
     - standard cell rails, both levels
   * - M3 to M5
     - bank straps, with the M5 straps over the SRAMs reaching their M4 pins and serving as the bank's supply pins, and at the top M3 at 5.4 um a net, M4 at 10.8 um and M5 at 5.4 um
   * - M6, M7
     - top straps at 10.8 um a net, each M7 strap over an M5 strap of its net, and straps of their own over the banks and SRAMs (below)
   * - M8, M9
     - top mesh of 2 um straps at 7.2 um, fed at the bump points on M9 (``power.sources`` of the top)

The specification's IR drop limit of 2.5% per rail is shared out as 1.5% at the top and 1.0% inside a bank, because the drops of the two levels add.
The bank's pins are whole M5 straps, so its own IR analysis is fed at the points where the top's M6 straps cross them (``power.sources`` of the bank).
That way the M5 run from the crossing down to an SRAM is counted in the bank's share and not lost between the levels.
``make power-sources`` writes the feed points of both levels from the top's floorplan (scripts/power_sources.tcl).

Bumps
~~~~~

The top's bumps stand on a 50.4 um map for each rail, 35 a rail.
Both rails use the same columns, from 12.6 um, and alternate in the rows, VSS from 12.6 um and VDD from 37.8 um.
Every SRAM then has a bump of each rail within about 20 um.
With the rails offset by half a pitch in both directions, the held-return queue's SRAM in the south-west corner was 36 um from the nearest VDD bump and read 12.4 mV on VDD.
A bump feeds every M9 strap of its net under its 16 um pad, at five points along each strap (signoff/ccu_top.sources.toml).
Since the rails share a column, one of them stands 3.6 um beside the site, on the nearest M9 strap of its net.
The mesh is much finer than the bumps because the M9 and M8 of this kit are thin (0.4 ohm a square).
With 1.6 um straps on the bump pitch itself, the drop of the top alone was 14.1% (run T1).
The M8 and M9 straps are at the deck's largest width of 2 um, and the 7.2 um pitch divides the bump pitch.
The bank gets the crossings of the top's M6 straps with its M5 pins over ``u_bank0``, 234 a rail, in its own frame (signoff/ccu_bank.sources.toml).
The mirrored copies see the same rows of crossings with VDD and VSS exchanged.
Read with these feed points, the bank of run R5 drops 0.92% on VDD and 0.86% on VSS (0.91% and 0.93% with the 162 feed points of T2), so it keeps within its share.

Drop budget
~~~~~~~~~~~

About 200 of the top's 235 mW enter through the four banks, and the IR check loads each bank pin's current (about 4 mA) at the pin's middle.
In run T2 the worst point of both rails was such a pin middle of ``u_bank2`` (4.80% on VDD, 4.39% on VSS).
We split that drop along the path that carries the most current from the pin middle up to a bump.
Each segment is its current in the T2 current files times the drawn resistance of the strap or via array, with the IR check's layer resistances.
These products add up to more than the reported drop, because the check meshes the wider shapes, so they show where the drop is rather than its exact size.
The part above M8 is bounded by the top's cells in the channel beside ``u_bank2``, which read at most 3.0 mV on VDD and 4.1 mV on VSS, their own rails included.

.. list-table:: Drop from a bump to the worst bank pin, run T2, and the budget (mV)
   :header-rows: 1

   * - Segment
     - VDD
     - VSS
     - Budget
   * - bump to M8 (M9, V8 and M8)
     - below 3.0
     - below 4.1
     - 3.5
   * - M8 to M7 and along M7 to the M6 crossing
     - 6.4
     - 9.2
     - 1.5
   * - M6 to M7 (V6, four cuts)
     - 7.7
     - 8.9
     - 0.5
   * - along M6 to the pin
     - 6.2
     - 2.7
     - 0.5
   * - pin to M6 (V5, four cuts)
     - 4.6
     - 7.7
     - 1.5
   * - along the pin (M5, 0.216 um) to its middle
     - 13.5
     - 16.1
     - 1.5
   * - margin
     -
     -
     - 1.5
   * - total
     - 33.6 reported
     - 30.7 reported
     - 10.5 (1.5%)

Every segment below M8 was over its budget, and the pin was the largest.
The nearest M6 strap of each net crossed a pin about 3 um from its middle, and a crossing had only four V5 and four V6 cuts.

The top's own cells and SRAMs share only the part above M8 with the banks, and for them we allow 4 mV from M8 down to a cell rail or an SRAM pin.
T2 broke that in two places:

- The core straps stopped at the rows' halo of 1.08 um, exactly on the rail of the last row beside a macro, so that rail got no via to M3. The last row of the channel between the bank rows read 26.0 mV on VDD.
- An SRAM's supply pins are M4 bars across its width, loaded at their middle, and only one or two M5 straps of each net crossed an SRAM. ``u_miss_queue`` read 19.4 mV on VSS.

Grid
~~~~

Over each bank the top draws its own M6 and M7 straps, placed from the bank's pins as the database gives them (flow/ccu_top/pdn.tcl):

- Eight M6 straps of 0.288 um, VDD and VSS in turn 0.4 um apart, lie across the pin middles, so each middle has a strap of its net 0.2 um away on one side and 0.6 um on the other. The deck wants a V5 cut as wide as the M6 strap across it, so a V5 array on a pin holds one row of four cuts, and the pin current has to be shared by several straps.
- An M7 strap of 0.544 um, the widest M7 in the deck, lies over every pin, so the current rises from a pin through stacked arrays and M6 carries almost none of it sideways. A V6 array there has 28 cuts.
- The other M6 straps keep the top's 5.4 um spacing, centred on the pin middles. None comes within 3.6 um of the bank's north or south edge, so M6 is free over the clk pin. In T2 a VDD strap of the core grid lay just inside the south edge of ``u_bank1`` and ``u_bank3``, over their clk pins, and shorted the leaf clock nets there.

Over each SRAM, M5 straps at 2.16 um a net straddle the middle of the M4 bars, with M6 at 2.16 um and two M7 pairs of 0.544 um.
The core straps stop 0.81 um from every macro, so an M3 strap reaches past the rail of the last row.
The M3 straps stand 5.4 um apart a net, so a row that ends at a macro reaches a via of its net within about 5 um.
With 10.8 um the SRAM clock buffers at such row ends read 13.4 mV on VDD and 11.0 mV on VSS.

Each step was read by the IR check alone on a copy of the T2 database, with the grid rebuilt by pdngen and the feed points written again (G1 to G8):

.. list-table:: Static IR drop of the top on the T2 database
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - T2
     - 4.80% (``u_bank2``)
     - 4.39% (``u_bank2``)
   * - G1: M6 and M7 straps of the top over the banks
     - 3.73% (last row of the channel)
     - 2.77% (``u_miss_queue`` SRAM)
   * - G2: G1, with 0.81 um from the macros and straps over the SRAMs
     - 1.91% (SRAM clock buffer at a row end)
     - 1.57% (SRAM clock buffer at a row end)
   * - G3: G2, with M3 at 5.4 um
     - 1.77% (``u_held_queue`` SRAM)
     - 0.94% (``u_bank3``)
   * - G4: G3, with the bump map above
     - 1.27% (``u_bank0``)
     - 0.94% (``u_bank3``)

The bank pins then read 8.9 mV on VDD and 6.6 mV on VSS, within the budget's 9.0 mV below the margin.
On the routed top of run T5, which has this grid, sign-off read 1.28% on VDD and 0.94% on VSS (8.9 mV and 6.6 mV), and summed with the bank 2.19% and 1.80% against 2.5% (``make ir-sum`` on T5 and R7).
Each of the two bank steps was also taken out of G4 alone, and two other steps did not pay and were left out:

- G7: G4 without the eight M6 straps across the pin middles read 3.58% and 3.37%, at the banks.
- G8: G4 with the core's M7 straps over the banks in place of one over every pin read 2.05% and 1.84%, at ``u_bank2``.
- G5: the M8 straps of G2 moved so that a VDD and a VSS strap straddle each bank row's pin middles, at a pitch of 7.176 um. It read 1.94% and 1.58%, no better than G2.
- G6: M8 and M9 of 1.8 um at 5.6 um on G3, in place of the new bump map. It read 1.51% and 0.95%, just over the limit, at the held-return queue's SRAM.

The top routes signals on M2 to M7, so the straps cost tracks.
The table gives the share of each layer's tracks that the straps take (strap width plus a wire and its spacing on either side), measured on the T2 database and on G4:

.. list-table:: Tracks taken by the supply straps
   :header-rows: 1

   * - Layer
     - over the banks
     - over the SRAMs
     - elsewhere
   * - M3
     - none
     - none
     - 2.7% to 5.1%
   * - M5
     - none (bank pins)
     - 10.3% to 22.6%
     - 9.0%, unchanged
   * - M6
     - 7.1% to 9.4%
     - 6.2% to 25.1%
     - 7.0% to 6.5%
   * - M7
     - 7.2% to 22.4%
     - 7.2% to 24.5%
     - 6.9% to 6.5%

The M7 straps over the bank pins are the dearest step, but the buses between the strips cross the banks on M6 and in the channel, and the vertical layers over the banks carry little.
The top was built again from its floorplan to global routing with the G4 grid.
The global router lost 7.5% of its M7 resources and 2.2% of its M3 resources against T2, and still reported no overflow on any layer, as in T2.
Wire length was 466,603 um against 465,033 um.

Hold
----

The SRAM inputs need about 23 ps more hold at FF than the flops that drive them give, which takes about 1,500 delay buffers per bank.
They are placed in the 10.8 um pin channels east of the SRAMs.
We meant to hold the channels to half density, but the detailed placer refuses partial blockages there (DPL-0036), so they are left open, and run P2 placed them at 40% and 47%.
The buffers (about 130 um2) bring them to roughly 85 to 90%, which has to be read at global routing.
The cell estimate for the bank leaves room for them.

Slew and load
-------------

The sign-off limit on signal slew is the library's 320 ps at SS.
Routed wires add about a fifth to the slew that placement estimates: in runs R5 and T2 nets of placement fanout buffers (``BUFx2`` with 25 loads) met 320 ps at placement and read up to 339 ps (bank) and 393 ps (top) at sign-off.
At the top every repair before routing (placement, clock tree, global route) therefore holds slew and capacitance to the limits less 20%, which gives 256 ps (``repair_slew_margin`` and ``repair_cap_margin`` in each level's setup).
The bank repairs to the limits themselves: with the same margin its placement took 470 more buffers on long nets, its wires grew by 6% and it no longer routed (run R6).

The misses that were left in R7 sit on three nets of fanout buffers (``BUFx2`` with 12 and 24 loads, up to 345.5 ps), and one of them (``fanout2367``, 235 ps at its output and 142 ps through the next cell) is on the bank's worst setup path.
At both levels every buffer of two or three drive strengths with 12 or more loads therefore gets the buffer of four drive strengths of its flavour after each repair (placement, tree, global route and post-route; ``strengthen_fanout_buffers`` in flow/stages/common.tcl).
Tried on a copy of R7's final database, this touched 864 buffers, about 25 um2, and leaves every other net to the limits without a margin.

The top's 30 misses at sign-off in run T5 were 29 nets into bank pins with one or two loads on 110 to 240 um of wire (22 ``BUFx2`` placement repeaters, 5 ``BUFx4`` and two inverters of two and three drive strengths, 320 to 359 ps), which the estimate with its 20% margin had passed.
From run T7 every buffer or inverter of at most four drive strengths that drives a bank pin gets six (``strong_drive_blocks`` in flow/ccu_top/setup.tcl).

Post-route repair
-----------------

Repair on extracted wires runs in two rounds, each on the parasitics of the database before it, extracted in a session of its own (``5_route`` to ``5_2_eco``, then ``5_2_eco`` to ``5_3_eco``).
The first round repairs slew, capacitance, setup and hold; when it changed a net it routes the whole block globally again and then every net in detail, with the first route's fourteen passes.
The second round only swaps cells from RVT to LVT: cells on the setup paths that miss and drivers of pins over the slew limit, while the hold slack at each of the cell's pins stays 10 ps above the hold margin.
An LVT and an RVT cell of one function share outline and pins, so that round keeps every wire.
It stays out of incremental global routing, whose closing step took the wires of the nets of the swapped cells in run T7c (12 nets open at sign-off).
Until runs R8 and T5 the second round was a full one: it took the bank from -6.5 to -5.3 ps and the top from -49.7 to -56.4 ps, each for a whole route.
Tried on R8's final database with its extraction, the swap round took 11 cells to LVT and the bank's setup from -5.3 ps to met, with hold unchanged at +9.2 ps; the one pin over the slew limit (326.1 ps) stayed as it was.
Routing only the changed nets stopped the router on pins of untouched nets (DRT-1231, at the top in T2 and in the bank in R8), and in R7, where it did finish, its router moved wires that repair had not touched: one round reported +0.6 ps of setup and +10.0 ps of hold, and sign-off read -30.2 ps and -31.3 ps.
The stops were wires that the first route had cut on a pin, as the last paragraph of this section explains.
With two rounds R8's bank read -5.3 ps and met hold at sign-off; each full route costs about an hour at the bank.

Nets that the first round makes or changes have no extracted wires.
Until run T7c the round read the SPEF alone, and the timer saw such nets as bare pins: repair put a ``BUFx2`` on 163 um of new wire (``wire20678``), which read 417 ps of slew at sign-off (the top's one slew pin) and sat on the worst setup path.
The round now estimates every net from placement before it reads the SPEF, which overwrites the estimate wherever it has the net, so new and changed nets are timed on an estimate of their wires; on T7c's first route the same ``repair_design`` then gives that net a ``BUFx16f`` (a trial session on T7c's ``5_route`` database, not a whole run).
The round also repairs slew and capacitance to the limits less 10% (``eco_slew_margin`` and ``eco_cap_margin``), since it routes again afterwards: in R9 two pins that the first round left under 320 ps read 323 ps after its reroute.
Each round, and the final stage, reads the constraints only once its SPEF is read, because ``at_mean_arrival`` chooses the reference register of every port budget when they are read.
Until trial K17f they were read before the SPEF, and the choice on bare clock wires fell 18 ps under the mean at SS and 12 ps under it at FF.
K17f's first round then put 34 hold buffers on input port nets, and sign-off missed setup from ``m_axi_wready`` by 15.9 ps where the flow's final report read +3.7 ps.
With the SPEF read first, trial K17g met that path by 15.0 ps at sign-off (runs/k17g_port_reference.rst).
A swap round keeps every wire; it stops with an error if a net's pins changed (``check_kept_nets``, shown failing on a moved cell by ``make check-swap-case``).
Until run C1 the round repaired inside incremental global routing, which kept the guides of the other nets. With new nets timed on estimates, setup repair at C1's top stopped on its first move there (GRT-0703, a moved pin without a route segment); without incremental global routing the same repair finished on C1's first route, and the whole round, run by hand there, routed every net again to 0 markers. The round now repairs first and routes the block globally again afterwards, with the global route stage's layer settings (``route_globally`` in flow/stages/common.tcl).

Runs C2 and C3 routed every net again in that new route, clock nets included, which cost hold at both levels, the bank's clock slew in C2 and up to 50 ps of setup on paths that repair had not touched.
The round now keeps every wire of a net that repair left alone, at both levels (``eco_kept_wires`` in each level's setup), and routes again from a new global route:

- the nets that repair changed,
- the nets whose kept wire the first route cut on one of their own pins.

The nets on which the route before left a marker keep their wires too: routed again from the new global route in trials B3 to B6, they gave up their markers at the tag SRAM's pin edge to other nets there.

The router cuts a wire where a tile's edge crosses it and leaves a truncated end at the cut.
When such an end lies on a pin of its own net, a later pass whose tile starts on that gcell line takes the pin through the end but holds none of its access points, and stops (DRT-1231).
Those were the stops of R8 and trial E1 (``split_points_on_pins`` in flow/stages/common.tcl finds both R8 pins and E1's ``h1_line[12]_reg/SI`` on those first routes), and the nets of every cell beside an edited one, which the round had routed again since R8 to avoid them, now keep their wires.
Should the router still stop, the nets round the pin that it names lose their wires and the database is routed in a session of its own, at most three routes in all (flow/stages/eco_route.tcl), since a router that has stopped keeps its own copy of the design: in E1 a second route in the same session ended at 369 markers.
The round's global route gives up no layer capacity around kept wires, where the router already counts the tracks that they hold; with the usual adjustments it sent the bank's nets round by up to four times their length, and 30 pins came out over the slew limit (trial B1).
On C4's first route of the bank (trial B5, runs/round5_bank_round.rst) the round ended with setup and hold met, no pin over the slew limit and 5 markers at the tag SRAM's pin edge, where the first route had left 4.
In run R10 it stopped on no pin at either level, and left no signal pin over 320 ps at the bank (C4's round, which routed every signal net again, left 31).
The top's round took the same steps in R10 and trial K17f, which routed 261 and 320 changed nets again with no router stop and no marker.

Flow run time
-------------

The chain of stages from a clean checkout to both sign-offs decides how long ``make signoff`` takes.
The table gives each stage's wall time in the two runs of the last pair, read from the end times of their logs (one stage's start is the end of the stage before it; each was run alone), with the thread count of its session.

.. list-table:: Stage wall times of runs R9 (bank) and T7c (top)
   :header-rows: 1

   * - Stage
     - Bank R9, threads
     - Bank R9, minutes
     - Top T7c, threads
     - Top T7c, minutes
   * - synthesis (Yosys)
     - 4
     - 0.6
     - 4
     - 0.6
   * - global placement
     - 6
     - 1.8
     - 4
     - not recorded
   * - detailed placement and repair
     - 6
     - 1.2
     - 4
     - 5.6
   * - clock tree and repair
     - 6
     - 2.8
     - 4
     - 8.7
   * - global route and repair
     - 6
     - 3.2
     - 4
     - 14.9
   * - detailed route
     - 6
     - 56.6
     - 8
     - 36.0
   * - extraction
     - 6
     - 0.9
     - 8
     - 1.0
   * - first post-route round (full reroute)
     - 6
     - 56.3
     - 8
     - 36.0
   * - extraction
     - 6
     - 0.8
     - 8
     - 1.0
   * - swap round
     - 6
     - 1.2
     - 8
     - 1.9
   * - final stage, GDS
     - 6
     - 1.6
     - 8
     - 2.1
   * - four views of the routed bank, one after another
     - 6
     - 3.5
     -
     -
   * - ``signoff run``
     - 8
     - 34.4
     - 8
     - 57.1 (drc 45)

In sequence that is about 130 minutes for the bank to its final views, 102 for the top from its tree to GDS, which could start only on those views, and 92 for the two sign-offs, one after the other, since the top's run reads the bank's report: about five and a half hours with the own checks, plus the top's placement, which ran beside the bank.
Two detailed routes of each level take 185 of those minutes.

``make -j3 signoff`` therefore runs the levels side by side:

- The top's tree, routing and repair read the bank's views of its first route (``views_route``, written from ``5_route`` and its extraction by the same script as the final views), so the bank's post-route rounds, final stage, final views and sign-off run beside the top's stages. The top's sign-off, ``make flat-timing``, ``make ir-sum`` and the hand-off read the final views of the same run, and ``make compare-views`` (part of ``make signoff``) compares the two on every boundary arc at SS and FF: clock to output, setup and hold at every pin, and the clock tree path, with the largest difference of each kind.
- The bank's first route, which runs beside the top's placement only, gets 11 threads; the bank's first post-route round gets 6 beside the top's tree, route and first round at 8 to 9; the bank's sign-off runs on 5 cores beside the top's post-route rounds, the top's on 14 alone. Each stage's count is pinned in flow/pnr.mk (``THREADS_<block>_<stage>``) and the Makefile (``SIGNOFF_CORES_<level>``).
- Each session, synthesis, GDS stream, sign-off run and own check appends its name, thread count, start and end to build/stage_times.txt (scripts/stage_time.sh), from which the run record takes its stage times.

The post-route round routes again only what repair changed at both levels, with the nets cut on their own pins ("Post-route repair" above).

Run C1 (runs/c1_clean_run.rst) measured the first parts of the chain on 8c4137c: the bank's first route took 46.8 minutes at 11 threads, and the top's tree started 62 minutes after the first synthesis; the bank's first post-route round took 79.8 minutes at 6 threads beside the top's tree, global route and first route, which took 67 minutes.
The top's first post-route round stopped there (GRT-0703), so the whole chain has not been timed; from its parts and T7c's, it comes to about 4.5 hours.

Verification
------------

The testbench checks the top against the sequential reference model and tests the banks where they stand (``dut.u_bank0`` to ``dut.u_bank3``).
Its runs are selected with ``+test=NAME``.
The last nine rows are cases that run at the end of the run named in their row, and ``+test=CASE`` runs one of them alone after bring-up.
In every run a write back must carry a value that the model held after an operation on its record since the record was last read or written, so a line written back twice with no operation in between fails.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``workload``
     - one check and one return every cycle for 4,000 cycles, all hits, each stream rotating over the banks with the two streams two banks apart, and prints ``FIGURE check_rate``, ``FIGURE return_rate`` and ``FIGURE hit_latency_max`` and gives the activity for power
   * - ``spread``
     - the same load with an independent random bank for each stream, so a check and a return meet in one bank in a quarter of the cycles, and fails below 0.99 operations per cycle on either port
   * - ``random``
     - random traffic over crowded sets with misses, evictions, random AXI latency and a clean in mid-traffic, then clean and invalidate, compared with the model and with memory
   * - ``directed``
     - the review cases one by one (hit then fill, two fills to one set, clean behind hits, stream on a cold line, back-to-back misses, clean with the write channel held, evictions from every bank, class collision, miss after eviction, fill among hits), five fills into one full set, and the line used last kept by every set's fifth fill
   * - ``order``
     - R1, C, R2 on one destination of a stalled bank, the answer time while returns stream into one bank, random traffic leaning on one bank, many operations waiting on a few lines, replays of a filled line ahead of the set's new hits, and replays in age order with the entries reversed
   * - ``axi_errors``
     - read errors of each kind and a write error on a dirty victim, with error capture and counters, and a failing read on each of the 128 read IDs with ``RD_ERR_DEST`` checked after each
   * - ``apb``
     - reset values, access rules, hit and miss counters, ``CMD`` rules, disabling, a phase with ``test_mode`` high, and a hit without contention that must take exactly 9 cycles
   * - ``saturate``
     - counters driven to zero and to 0xFFFF, a return and a check on one counter in the same cycle
   * - ``full``
     - every read stalled at the address channel and then at the data channel, the writeback buffer filled with the write channel held, and a clean of the whole cache
   * - ``reset_core``
     - ``rst_n`` alone for its minimum length at five offsets inside a cycle in mid-traffic, with an APB access during the reset or in the first ``pclk`` cycle after it
   * - ``reset_apb``
     - ``presetn`` alone in traffic, in each cycle of a register write, and together with ``rst_n``
   * - ``cases``
     - the operation sequences listed in tests/cases/cases.lst, including every counterexample of the protocol models
   * - ``fenced_messages`` (in ``order``)
     - cold misses of 17 sets in every bank in consecutive cycles, whose fills come back to back with the write channel held, so every bank sends victims and the writeback buffer fills. The evicted lines then miss again behind their victims while the write responses are held, so each read waits at its fence. A miss also waits right behind its own victim, which the full buffer keeps at the head of a message buffer. The reads of each bank must follow the order of its misses, and 48 hits into one bank in consecutive cycles must each be answered within 10 cycles
   * - ``miss_queue_room`` (in ``full``)
     - all 128 reads held at the read address channel, with the last miss request chosen alone at the queue's room limit of 125 words. A clean must then finish with the reads still held, and the reads of each bank must follow the order of its misses
   * - ``victim_queue_room`` (in ``full``)
     - a clean with the write channel held that takes every victim credit, with bank 2's last victim chosen three cycles after the one before, at the writeback buffer's room limit of 124 words. Bank 2 must then still pass nine miss requests and answer a hit
   * - ``return_burst`` (in ``spread``)
     - a return offered in every cycle for 1,200 returns while bank 2 is stalled by 32 held misses, so ``ret_ready`` falls and rises again at least four times, with random payload on the check and return ports while their valid is low. Memory must then hold every credit exactly once
   * - ``fill_burst`` (in ``spread``)
     - read data in every cycle for two rounds of 45 cold lines with their own counters, two in three for bank 1, so bank 1 runs out of fill credits while beats keep arriving, with random payload on R while ``m_axi_rvalid`` is low. Each line must be read once, and every class is probed after its fill
   * - ``check_burst`` (in ``spread``)
     - a check offered in every cycle for 1,000 checks, 40% of them into bank 1 while 32 held misses stall it, with a return to the same lines in every cycle, so ``chk_ready`` falls and rises again at least four times. While a port is stalled, its offer is swapped for another waiting one at random, and idle cycles carry random payload. Every answer is checked as it comes, and memory is compared at the end
   * - ``full_fill_buffer`` (in ``spread``, banks 1 and 3)
     - a fill whose line has 24 waiting operations holds B0 with its replays while three more fills of the bank follow, so one waits at B0 and two fill the fill buffer. Read data for 12 lines of the other banks then comes in every cycle, so the fill lane's data changes while that bank's ``fill_valid`` is low, and a fifth fill of the bank finds no credit, so the beats behind it fill the R skid entry. Every class of every line is probed after its fill
   * - ``idle_inputs`` (in ``spread``)
     - random values in every cycle on the data inputs of the check, return, R and B ports while their valids are low. With nothing offered for 400 cycles there may be no answer, AXI request or register change. The check, return and R ports are then stalled with their skid entries full and nothing offered (the check and return offers withdrawn, no beat left for R), and last, random traffic with idle cycles between offers runs while bank 3 is stalled by held misses. Every class of every line is probed and memory is compared
   * - ``clean_behind_fill`` (in ``saturate``)
     - a clean walk stopped by its victim credits at way 0 of a set whose pseudo-LRU way holds a dirty line, then a fill of that set and the clean step both waiting behind 28 replays of another line, with two credits given back during the replays. The clean step must wait until the fill has installed its line, so the evicted line is written back once. Bank 0 stops at sets 16 to 19 in turn and bank 2 at set 18

The protocol models (Murphi) and what they leave out are described in Protocol models (doc/models.rst), and ``make model`` runs them.
The mutants that the testbench leaves alive, and why no test from the specification can catch them, are in Surviving mutants (doc/mutants.rst).
Beyond the testbench, ``make signoff`` runs our own scripts for a scan shift simulation through every chain, a four-state simulation of the reset, and the flat clock insertion, skew and timing across both levels.

RTL freeze
----------

The RTL is frozen at commit f2ae28b, the last change to rtl/ and designs/.
The testbench reaches every line and branch of both levels (100% in ``signoff run --only coverage``), and CI runs coverage from this point on.
A later change to the RTL needs its reason from a report, a review finding or a failing test, named in its commit.
Since the freeze three changes have been made, and one of them was taken back.
The first is the clean controller's registered idle and writeback-idle conditions (Design review, "Architecture changes since the plan"), for the top's setup miss of 199 ps in runs T3 and T4.
The second, the message buffers' head entry in a register for T5's miss into the victim data, was tried in run T6 and taken back: the arbiter's grant then reached every buffer's head register, and T6 read -132.1 ps at global routing against T5's -38.2 ps.
The third is the head register of each message buffer with the arbiter's choice made a cycle earlier (Design review, "Architecture changes since the plan"), for the same miss, which read -33.2 ps at sign-off in run T7c and -43.1 ps at global routing in run C1.
