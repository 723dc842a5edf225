Design plan
===========

.. The sections below on the bank link and the bank pipeline are the contract between ccu_top and ccu_bank.

Bank link
---------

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
     - synchronous reset from the top's core reset register, active low; the bank registers it once more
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
     - a message to memory: a miss request or a victim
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
     - an operation hit at its first lookup; a miss request was sent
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
     - by the bank itself at B4 when the step sends no message; ``msg_credit`` when the top takes the message out
   * - answer buffer
     - top, one per bank
     - 8 (``ANS_BUF_DEPTH``)
     - bank
     - at B0, by every check and replayed check
     - by the bank itself at B4 when the check is not answered; ``ans_credit`` when the top sends the answer
   * - victim slots
     - top writeback buffer
     - 16 per bank (``VIC_CREDITS``)
     - bank
     - at B0, by every fill and clean step
     - by the bank itself at B4 when no victim is sent; ``vic_credit`` when the top has read the victim out for the AXI write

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
     - issue register; picks one of: a ready replay (oldest entry first), a fill or clean step, the head of the input buffer
   * - B1
     - reads the tag SRAM and the four data SRAMs at the set; compares the line with every miss-status entry
   * - B2
     - tag compare and hit way; park and miss decision; victim choice for fills; forward select for B3
   * - B3
     - update: picks the newest of three in-flight records of the same line, or the SRAM record, then subtracts or adds with saturation and decides the grant
   * - B4
     - writes the data SRAM word, the tag for fills, dirty and pseudo-LRU flops; answers the top; sends the message

A write at B4 lands on the edge that ends B4, and a read launched on that edge returns old data.
An operation in B3 therefore has up to three older writes that its SRAM read does not contain: the one in B4 and two history registers holding the writes of the two previous cycles.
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
- A fill with an error installs nothing and makes its line's entries ready with the error; their checks are answered with the error and their returns are dropped.
- A clean step covers one way of one set, so it sends at most one victim.
  It writes the line back if dirty, clears the dirty bit, and with invalidate also clears the valid bit.
