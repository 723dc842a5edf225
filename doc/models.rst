Protocol models
===============

We check the miss, fill, victim and replay protocol of a bank in two Murphi models.
The message model covers what passes between a bank, the top's queues and host memory.
The pipeline model follows one bank cycle by cycle through B0 to B4 with its tables.
Both are run by Rumur at the smallest size at which requests collide: one set with two ways, three destinations in that set and two miss-status entries.
Destinations in one set are interchangeable, so they are a scalarset and Rumur reduces the states by symmetry.

Each model keeps a sequential table of the credit records beside the cache.
An operation takes effect on the table at the moment it takes effect in the model, and the record that the model uses must equal the table's record at that moment.
Every operation carries an order stamp from its acceptance, and operations on one destination must take effect in stamp order.
Together these two checks give the outcome of every check as the sequential table would give it.
A record is one class counter of 0 or 1 in the message model, and the same in the pipeline model except where forwarding by class is tried (two classes).

Message model
-------------

``model/ccu_message.m`` treats the bank as one step per operation.
A new operation hits, misses and takes a primary entry, or parks behind the entries of its line.
The bank sends victims and miss requests in one ordered stream, and the top takes them in that order.
A clean step may write back any dirty way at any time, which stands for the clean walk.

.. list-table:: Message model contents
   :header-rows: 1

   * - Part
     - Size
     - Behaviour
   * - bank ways
     - 2
     - valid, line, dirty, record
   * - miss-status entries
     - 2
     - kept oldest first; waiting, ready or failed; one primary per line
   * - message buffer
     - 2
     - victims and miss requests of the bank, in order
   * - victim credits
     - 1
     - taken by a victim, returned when the top reads it out for the AXI write
   * - writeback buffer and AXI writes
     - 1 and 1
     - writes complete in order; memory takes the data when it sends the response
   * - miss request queue
     - 2
     - each request carries the count of writes still ahead of it; a read leaves only at zero
   * - AXI reads
     - one per line
     - memory samples the record when it takes the address; data returns in any order
   * - fill buffer
     - 1
     - read data with an error flag

Memory samples read data at the address and takes write data at the response.
Any later sample or earlier write could only make the read data newer, so this is the harshest timing for the fence.

The model checks the following:

- a fill, a hit and a replay each find the record that the sequential table holds
- operations on one line take effect in acceptance order
- when the model is quiet, every line is either cached with the table's record (and memory holds it too if the line is clean) or not cached with memory holding the table's record
- a line sits in one way at most, there is one primary entry per line, and a waiting line is not cached
- a message that the receiver does not expect is an error: a fill without a waiting primary entry of its line, a second read of a line, a victim without a writeback slot, a replay whose line is no longer cached
- from every reachable state a quiet state can be reached (Rumur ``liveness``), so nothing waits for good

Pipeline model
--------------

``model/ccu_pipeline.m`` has one rule per clock edge, which moves B1 to B4 and the two write-history registers together.
The top and memory are separate rules that can act between any two edges: one operation is offered at the head of the input buffer, a requested read returns its data (or an error) into the fill buffer, and a clean walk of the set starts.
The fence is taken from the message model, so victims reach memory at B4 and a fill samples memory when its data returns.

We fixed the SRAM timing as follows, since the rules depend on it:

- the tag and data SRAMs are read at the address in the B1 register, launched by the edge that ends B1, and the data is used in B2 and B3
- a write lands on the edge that ends B4, and a read launched on that edge returns the old word
- the words in flight for an operation at B3 are therefore in B4 and in the writes of the last two edges, which are the history registers

A read of a word on the edge of its own write is flagged, and the model fails if any stage uses such a word (tag or data).

.. list-table:: Pipeline model state
   :header-rows: 1

   * - Part
     - Contents
   * - tag SRAM, data SRAM
     - valid and line per way, one record per way
   * - dirty flops
     - one per way, set at B4 by a hit that changes the record
   * - miss-status entries
     - line, operation, order stamp, primary; free, waiting, ready, failed, issued, or issued with an error; kept in age order
   * - B1 to B4
     - new operation, replay, fill or clean step, with what each stage has decided
   * - history registers
     - the writes that landed on the last two edges, and whether the last edge carried a fill or clean write
   * - input head, fill buffer, clean walk
     - one operation, one fill, the next way to clean
   * - memory, outstanding reads
     - one record per line, a read flag per line

B0 issues at most one item per cycle, in this order: the oldest ready entry, the fill at the head of the fill buffer, the next clean step, the operation at the head of the input buffer.
Each item is held back by the rules of the plan's bank pipeline and by nothing else, evaluated in the cycle in which it sits at B0:

- no operation or replay enters B1 while a fill or clean step is in B1 to B4 or wrote on the last edge
- a fill or clean step enters B1 only when B1 to B4 are empty, and a fill only when some way qualifies
- a new operation waits while a fill or clean step waits at B0, and while the free entries do not exceed the new operations in B1 to B3

The model checks the following:

- the record at B3, after forwarding, equals the sequential table's record, and operations on a line complete in acceptance order
- a fill's data equals the table's record, and a fill never installs a line that is already cached
- no stage uses a tag or data word that was read on the edge of its own write
- there is one waiting primary per line, a waiting line is not cached, and every waiting entry has a read of its line outstanding or a fill of its line on the way
- a ready replay finds its line cached, and an entry is allocated only when one is free
- a fill or clean step waits at most 6 cycles at B0 (``WAIT_LIMIT``)
- memory and cache agree with the table whenever the model is quiet, and a quiet state can be reached from every state

Running the models
------------------

``make model`` generates each verifier with Rumur, compiles it with ``gcc -std=c11 -O2 -mcx16`` and runs it with four threads under a 300 s time-out.
A run passes only when the verifier exits with zero and prints ``No error found``.
A time-out, a crash or a missing verdict fails the target.
We saw the target fail on a variant run with the wrong expectation, on a run cut short with ``MODEL_TIMEOUT=2`` and on an undefined variant number.
Build files and logs go to ``build/model/``, and the operation sequences in ``tests/cases/`` are written by ``python3 model/cases.py``.

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Checker time
     - Result
   * - message
     - 1,095,323
     - 6,079,784
     - 33 s
     - no error
   * - pipeline
     - 5,886,134
     - 14,717,657
     - 195 s
     - no error

The whole target took 4 min 17 s of wall time on the 15-core build machine.
In the pipeline run the state search takes about 35 s and Rumur's liveness pass the rest.
Over three runs the pipeline checker took between 195 s and 225 s, so a loaded machine could push it past the 300 s time-out.

Variants
--------

A constant ``VARIANT`` at the top of each model removes one rule of the plan.
``make model-variant MODEL_NAME=pipeline MODEL_VARIANT=2`` runs one variant and passes when the checker finds an error (``MODEL_EXPECT=pass`` reverses this).
``make model-variants`` runs every variant that must fail, and took 3 min 3 s.
The variants run on one thread, so the search is breadth first and the trace is a shortest one.
The log with the trace is ``build/model/NAME_VARIANT.log``.

.. list-table:: Variants
   :header-rows: 1

   * - Model, variant
     - Rule removed
     - Result
     - Operation sequence
   * - message 1
     - reads wait for their fence stamp
     - fill data differs from the table, 80,926 states
     - ``model_write_fence.ops``
   * - message 2
     - the top takes a bank's messages in order (it may take a miss request ahead of an older victim)
     - fill data differs from the table, 68,960 states
     - ``model_write_fence.ops``
   * - message 3
     - a fill evicts only a way whose line has no entry
     - replay finds its line evicted, 13,203 states
     - ``model_busy_way.ops``
   * - pipeline 1
     - park on a miss or park ahead in B2 or B3 (DR-5)
     - two waiting primaries for one line, 386 states
     - ``model_cold_burst.ops``
   * - pipeline 2
     - fills and clean steps enter B1 only with B1 to B4 empty (DR-2)
     - tag read on the edge of its own write, 34,097 states
     - ``model_fill_under_hits.ops``
   * - pipeline 5
     - forwarding matches the line and carries the whole record
     - record at B3 differs from the table, 240,982 states
     - ``model_class_forward.ops``
   * - pipeline 6
     - new operations wait while a fill or clean step waits at B0
     - clean step waits past the bound at B0, 7,113 states
     - ``model_fill_under_hits.ops``
   * - pipeline 7
     - no operation enters B1 behind a fill or clean step
     - a waiting line is cached, 8,598 states
     - ``model_replay_tail.ops``
   * - pipeline 9
     - new operations issue only while free entries exceed those in B1 to B3
     - entry allocated with none free, 3,383 states
     - ``model_cold_burst.ops``
   * - pipeline 10
     - the replay drop-out and ready-at-once, both (DR-4)
     - a waiting line is cached, 32,460 states
     - ``model_replay_tail.ops``

The traces are short.
In message 1 and 2, a return makes a line dirty, the fill of another line evicts it, and a check on it misses at once, so its read passes the victim's write.
In pipeline 1, two checks to a cold line on consecutive cycles both miss.
In pipeline 2, a clean step enters B1 one cycle behind a fill and reads the tags on the fill's write edge.
In pipeline 6, a new check passes a clean step that waits at B0 and keeps B1 to B4 busy, so the clean step waits longer than the bound.
With a limit of 12 the same variant fails on a stream of checks that holds the clean step at B0 for more than 12 cycles.
In pipeline 10, the second of two checks to a cold line reaches B1 as the first one's replay issues, matches that entry and waits for a fill that has already happened.

The ``.ops`` files repeat these cases at full size.
The real set has four ways, so the files use five to seven destinations of bank 1, set 5, and they cover the timing of the fill with a range of spacings instead of one exact cycle.
The clean-step traces (pipeline 2 and 6) need a clean started through ``CMD``, which an ``.ops`` file cannot express, so those files cover the same rules with fills only.

Findings for the specification
------------------------------

The plan passes both models at this size.
These points were open in the plan, and the models settle them as follows.

- The replay drop-out and ready-at-once each close the DR-4 case alone.
  With both removed the model fails (pipeline 10), and with either one removed it passes (pipeline 3 and 4).
  Because ready entries issue ahead of new operations, a new operation never parks on an installed line, so ready-at-once is never used in the plan.
  The plan and pipeline 4 reach the same 5,886,134 states.
- The extra hold cycle after a fill's write is not needed with the SRAM timing above (pipeline 8 passes).
  We kept it in the plan configuration.
- With the hold of new operations, a fill or clean step waits at most 6 cycles at B0 with two entries.
  The check fails with a limit of 5 and reaches the same states with limits of 6, 7 and 12.
  We did not run larger sizes.
  Ready entries replay ahead of a fill, so we expect the bound to grow with the number of entries.
- The top must take a bank's victims and miss requests in stream order.
  The write fence alone does not protect a read that is stamped before an older victim of its bank (message 2).

.. list-table:: Variants that must pass, with ``MODEL_EXPECT=pass MODEL_VARIANT_THREADS=4 MODEL_TIMEOUT=600``
   :header-rows: 1

   * - Variant
     - States
     - Rules fired
     - Checker time
     - Result
   * - pipeline 3, no replay drop-out
     - 8,175,472
     - 19,769,735
     - 296 s
     - no error
   * - pipeline 4, no ready-at-once
     - 5,886,134
     - 14,717,657
     - 229 s
     - no error
   * - pipeline 8, no hold cycle after a fill's write
     - 5,933,957
     - 14,839,014
     - 219 s
     - no error

Decisions made for the models
-----------------------------

These choices are not stated in the plan and should be added to its bank pipeline and bank link sections:

#. The SRAM read timing given above, which fixes the forward sources as B4 and the two history registers.
#. A new operation compares its line at B1 with the entry table as it stands in that cycle.
   Entries of parked and missing operations are written on the edge that ends B3, so an operation in B4 is already in the table.
   The compare with operations ahead is made at B2 against those then in B3 and B4, which were in B2 and B3 at the entry compare.
#. Only new operations are counted against the free entries at B0.
   Replays hold their own entry, and fills and clean steps take none.
#. A replay never parks and never misses.
   It does not take part in the entry compare or the compare with operations ahead, and a ready replay must hit.
#. A parked operation takes its state from what it parked on: failed if that entry or operation carries a read error, ready if its own tag compare hits, waiting otherwise.
#. A fill with a read error passes B0 to B4 under the same exclusion as a fill and marks the line's waiting entries failed at B4.
   It writes neither tag nor data.
#. A fill marks only the waiting entries of its line.
   Issued entries of an earlier failed read of the same line can still be valid when a new primary is taken, and they must not be marked again.
#. A fill installs its line clean.
   A hit sets the dirty bit only when it changes the record, although it writes the whole record in every case.
#. B0 gives a fill priority over a clean step.
#. A write response with an error counts for the fence like any other response.
   Only the run with write errors switched on covers this.
#. In the message model a fill finds its primary entry by line, not by entry number.
   This is equivalent because there is one primary per line, which the model checks.

What the models leave out
-------------------------

- Both models have one set and one bank.
  Other sets of a bank compete only for entries and credits, and other banks only for the top's queues.
- The message model has no pipeline timing, one class and no read-modify-write.
  Credits for operations and answers, the held-return queue, the answer merge, AXI ID reuse, clean with invalidate, and resets are not modelled.
  Write errors are in the model but switched off (``WRITE_ERRORS``) in ``make model``.
  A write error only turns off the data check of the line that lost its record.
- The pipeline model has an input buffer of one operation (any arrival pattern is allowed), a fill buffer of one, and no answer, message or victim credits, so the top always takes what the bank sends.
  Victim choice is free among the qualified ways, which includes pseudo-LRU but does not check the pseudo-LRU bits themselves.
  Clean with invalidate is not modelled.
- Counters hold 0 or 1 and operations change them by 1, so saturation at 0xFFFF and demands larger than one are not covered.
- Order stamps count modulo 8 in the pipeline model and modulo 3 in the message model, which is more than the operations that can be pending on one line (six and two).
- With two classes the pipeline model in the plan configuration is too large for the time limit.
  A run without the liveness pass searched 160.9 million states in 15 minutes without an error and was stopped unfinished.
  The whole-record forwarding is otherwise checked with two classes only through variant 5.
- With write errors switched on, the message model passes with 12,807,747 states in 439 s on three threads, which is over the time limit, so ``make model`` leaves them off.
