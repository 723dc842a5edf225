Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and who had only the requirements and the plan.
They worked concrete cases through it step by step and recomputed its budgets, and they reported only faults they could show with a failing case.
Every finding below was fixed in the plan before the RTL was written.

Cases S-1 to S-5 were found later, on the specification, and their fixes are part of it.
The architecture changes since the plan are listed last with their reasons.

The cover column names the testbench run (``+test=NAME``) or the sign-off step that exercises each case.
Results are kept with the runs and in the README, not here.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - DR-1
     - A check and a return to the same bank in one cycle (one cycle in four with spread destinations) share one link, so the check slot is lost and the check rate falls to about 0.75.
     - serious
     - Each bank link has a return lane and a check lane into an 8-entry input buffer, drained one per cycle at B0. The held-return queue takes only the returns that cannot be sent at once.
     - ``workload`` (``check_rate`` and ``return_rate``), ``spread``
   * - DR-2
     - A fill follows a hit on way 2 of its set by one cycle, reads the set before the hit's write lands and evicts way 2, so the update is lost or written back stale.
     - serious
     - A fill or clean step enters B1 only when nothing of its set is in B1 to B4, and no operation enters B1 behind it until the cycle after its write.
     - ``directed`` (hit then fill, two fills to one set, clean behind hits), ``clean_behind_fill`` in ``saturate`` (a clean step and a fill of its set both waiting when a replay stream ends), pipeline model
   * - DR-3
     - With bank 0 out of credit, return R1 (+10) is held, check C (demand 50) waits and return R2 (+100) is held, and C waits for both returns and is granted where the model denies it.
     - serious
     - Per-bank counters of accepted and issued checks and returns order every check against the returns of its bank from acceptance (see S-3).
     - ``order``
   * - DR-4
     - A check on line A reaches B1 just after the last replay of A issues, matches that still valid entry and parks with no fill to come, so it is never answered.
     - serious
     - A replay drops out of the match when it issues, and an operation that parks on an installed line is ready at once. The bank replays ready entries until none is left.
     - ``directed`` (stream on a cold line), message model deadlock check
   * - DR-5
     - Two checks to one cold line in consecutive cycles both miss, because the second compares before the first has its entry, so two reads and two fills follow.
     - serious
     - An operation also compares its line with the operations in B2 and B3 and parks on one that missed or parked.
     - ``directed`` (back-to-back misses, 2 to 4 operations and exactly one read), pipeline model
   * - DR-6
     - ``rst_n`` falls just after an edge while ``chk_valid``, ``chk_ready`` and ``m_axi_arvalid`` are high, so the next edge completes a handshake that the reset throws away and ARVALID is high during ARESETn.
     - serious
     - Revised by S-5. ``chk_ready`` and ``ret_ready`` fall from registers at the second edge after ``rst_n`` falls, ``rsp_valid`` is gated with them, and the core logic resets from the fourth edge. The AXI valids are gated asynchronously by the core reset synchronizer, with a written ``set_max_delay``.
     - ``reset_core``
   * - DR-7
     - A clean step of a set with four dirty ways holds one victim credit while the writeback buffer has room for one victim, so three victims are lost.
     - serious
     - A clean step covers one way of one set and takes one victim credit like a fill, because a bank sends at most one message per cycle.
     - ``directed`` (clean with the write channel held), ``full``
   * - DR-8
     - A victim needs a 24-bit address and a 64-bit record (88 bits), which do not fit one 64-bit SRAM word.
     - serious
     - Two words per victim (address, then record), so the writeback buffer holds 64 victims, with 16 victim credits per bank.
     - ``directed`` (evictions from every bank, each write checked against the model)
   * - DR-9
     - With 250 ps to a bank pin and 300 ps inside, the port driver (40 ps) and the 5% late derate give (40 + 550) x 1.05 = 620 ps against the 595 ps cap.
     - serious
     - 200 ps to a bank pin and 280 ps inside a bank at SS before derate, 546 ps with driver and derate.
     - flat insertion and skew script in ``make signoff``
   * - DR-10
     - The bank's supply pins are whole M5 straps, so the M5 run from the top's crossing down to an SRAM (about 1.9% with example strap sizes) is counted at neither level, and both levels can pass while the real drop is about 4%.
     - serious
     - The bank's IR analysis is fed where the top's M6 straps cross its M5 straps, and the top places a VDD and a VSS M6 strap over the SRAM row of every bank.
     - IR drop in the sign-off of both levels, with the per-rail sum in the README
   * - DR-11
     - The SRAM inputs need about 23 ps more hold at FF, about 1,500 delay buffers per bank placed next to the SRAM pins.
     - minor
     - The pin channels between the SRAMs are sized for the buffers, and the bank's cell estimate allows for them.
     - hold at FF in the bank's sign-off, placement density around the SRAM pins

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - S-1
     - An operation reads its record at B1 on the edge on which an older operation writes the same word at B4, and the macro gives no defined data for that read.
     - serious
     - Forwarding at B3 matches on the line alone and carries whole 64-bit records from B4 and two history registers, so a word read on the edge of its own write is never used.
     - ``directed`` (class collision), with the SRAM simulation model returning inverted data on such a read; the pipeline model's class-forwarding variant
   * - S-2
     - A victim still waiting to enter the writeback buffer is not counted when a later miss on the same record is stamped, so the read can pass the writeback.
     - serious
     - Victims and miss requests leave a bank as one ordered message stream, so a miss is stamped only after every earlier victim of its bank has entered the buffer.
     - ``directed`` (miss after eviction); the message model's variant that takes a miss ahead of an older victim
   * - S-3
     - A check that found credit at once is sent ahead of older held returns of its bank, or a return passes it, because only waiting checks were ordered.
     - serious
     - The per-bank accepted and issued counters order every check and return from acceptance.
     - ``order``
   * - S-4
     - Steady traffic to one set keeps that set in B1 to B4 every cycle, so a fill waiting at B0 never enters and its waiting operations are never answered.
     - serious
     - While a fill or clean step waits at B0, new operations of its set do not enter B1, and replays continue.
     - ``directed`` (fill among hits); the pipeline model's variant without the hold, which misses the 6-cycle bound
   * - S-5
     - The asynchronous gate on ``chk_ready`` and ``ret_ready`` can drop them inside the scheduler's and the parser's setup window, so the two sides disagree on a handshake.
     - serious
     - ``chk_ready`` and ``ret_ready`` fall from registers at the second ``clk`` edge after ``rst_n`` falls, ``rsp_valid`` is gated with them, and the core logic resets from the fourth edge through one registered reset copy per unit. The AXI valids are still gated asynchronously.
     - ``reset_core``

Architecture changes since the plan
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 50 22

   * - Change
     - Reason
     - Covered by
   * - A clean step covers one way of one set and takes one victim credit, where the plan had one step per set taking four.
     - A bank sends at most one message per cycle from B4, so a step can send only one victim.
     - ``directed`` (clean behind hits, clean with the write channel held), ``full``
   * - The hit latency is 9 cycles rather than 7.
     - Both sides of the bank link are registered, so no ready or combinational path crosses the partition boundary, and the plan's count of 7 left out the cycle in which the scheduler samples ``rsp_valid``. One of the 10 cycles remains for contention.
     - ``workload`` (``hit_latency_max``)
   * - The bank registers its reset input once more.
     - The reset from the top to the four banks is a long net with a large fan-out in each bank, and registering it at the bank keeps the link rule that every signal is registered on both sides.
     - ``reset_core``
   * - The clean controller registers the top's idle and writeback-idle conditions, and the banks' busy and idle bits a second time, before its done and idle conditions (``STATUS.IDLE`` and ``CLEAN_BUSY`` change two cycles after the units rather than one).
     - Each condition is an AND tree over units on both sides of the die. After the top's placement the tree crossed the die three times and missed setup by 199 ps at global routing (runs T3 and T4, ``arvalid_reg`` to ``u_clean_ctrl.idle_count``). The bank bits are delayed too, so every term of both conditions keeps one age and the done condition's four-cycle hold still covers a victim between bank and buffer.
     - ``workload``, ``spread``, ``random`` and ``directed`` (clean and compare, which fails if ``CLEAN_BUSY`` clears before a write response), ``apb`` (invalidate refused while a miss is held)
   * - Each message buffer loads its head into a register beside its entries, and the message arbiter chooses a bank a cycle before it reads that bank's head and takes the head with a registered take. A message reaches its queue two cycles later than before, and the top takes at most a miss request every two cycles or a victim every three from one bank, while over all banks the rates stay those of the two queues.
     - The read pointer's decode, the 8-to-1 read multiplexer over the clock-gated entries and about 600 ps of wire from the west banks to the arbiter in the east strip formed one single-cycle path, the top's worst from run T5 on (-56.4 ps at sign-off in T5, -33.2 ps in T7c, -43.1 ps at global routing in C1). A head register loaded from the arbiter's grant in the same cycle (run T6) put that grant on the same crossing and read -132.1 ps at global routing, so every signal between a buffer and the arbiter now leaves a register. The take of a victim waits for its record, so a miss request behind it in the same bank is stamped after it and the write fence holds.
     - ``random``, ``directed`` (miss after eviction, evictions from every bank), ``full``, ``axi_errors``
   * - The ingress and skid registers of checks, returns and AXI read data, and the words of the bank's fill buffer, take their input on every edge on which they are free. The port valid moves only the valid flags, pointers and counts. No port changes its behaviour or timing.
     - A port valid with most of its cycle spent in the input budget drove the enable of every data flop behind it. In the clean run of commit 8d2097a (C3), ``fill_valid`` reached 48 loads in ``u_fill_buf.store[*]_reg`` through two fanout buffers in series and set the bank's worst setup, -2.3 ps at sign-off into ``u_fill_buf.store[125]_reg/D`` (-3.7 ps in C2, -6.9 ps in C1). At the top the check, return and read data skids had the same structure: ``chk_valid`` into ``chk_skid_data[27]_reg`` set flat timing's worst setup in that run, -4.2 ps, and ``m_axi_rvalid`` into ``u_axi_read.beat[39]_reg`` read -13.0 ps at C2's top sign-off. In the synthesized netlist each of these valids now reaches 3 to 5 timing endpoints, where it reached 97 to 149 at commit 8d2097a.
     - ``idle_inputs`` (random values on the ``chk_``, ``ret_``, ``m_axi_r`` and ``m_axi_b`` data inputs in every cycle in which their valid is low, with nothing offered, with the check, return and R skid entries full and the offers withdrawn, and between offers), ``check_burst``, ``return_burst`` and ``fill_burst`` (the check, return and R ports at full rate with their skid entries full, and in ``check_burst`` a stalled offer swapped for another waiting one at random), ``full_fill_buffer`` (a bank's fill buffer full while the fill lane carries other banks' data in every cycle), all in ``spread``. Every other run also passes through these registers
   * - The spare entries of the AXI read address, write address and write data slices follow their source on every edge on which they are empty.
     - ``m_axi_awready`` enabled the 40-bit spare address of the write address slice and read -7.4 ps into ``u_axi_write.aw_spare_addr[8]_reg`` at C2's top sign-off (``m_axi_arready`` +15.3 ps and ``m_axi_wready`` +12.4 ps into their slices). A ready now reaches only its output register, whose payload AXI requires to be held while the valid waits.
     - ``random``, ``order`` and ``reset_core``, which hold the AXI readies low at random, ``full`` and ``directed`` (clean with the write channel held), and ``fenced_messages``, ``miss_queue_room`` and ``victim_queue_room``, which hold the read address or write channels with requests behind them

Review of the message buffer head register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change was reviewed from the requirements and the changed plan by an engineer who had no part in it, with a throwaway bench of the arbiter, both queues and four bank models (six seeds, bank delays of 0 and 4 cycles) and six mutants of the arbiter, each of which it caught.
It found no functional fault: each bank's order, the write fence, the message credits, the room checks of both queues, ``idle`` and the clean controller's done condition, and reset all hold.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Finding
     - Severity
     - Outcome
   * - The plan states that no single-cycle path both decodes a read pointer and crosses the die, which holds only if each buffer's entries and head register are placed together; the flow's reflection of the arbiter into the east strip splits them.
     - should fix
     - The read select became a one-hot register, and trials M1 to M3 (runs/round3_trials.rst) judged placement: with the reflection the read still crossed the die twice (-90.9 ps at placement, -56.1 ps at global routing); without it the message paths met at global routing.
   * - The plan gave the room checks as limits on the queue at the write, and left out two choice rules (a head with a pending take is not offered; no victim is chosen in the cycle after a victim choice).
     - should fix
     - The plan states both rules, and that the checks are made at the choice, two cycles before the write.
   * - The arbiter's choice comment named the wrong cycle as the one in which no second victim is chosen.
     - should fix
     - Corrected.
   * - No bench test makes either room check decide: the peak counts were 126 (miss queue) and 127 (writeback buffer), so a mutant of either limit would survive.
     - should fix
     - The directed cases ``miss_queue_room`` and ``victim_queue_room`` (run ``full``) choose the last miss request with 125 words in the queue and the last victim with 124 in the buffer (seen with a probe in a scratch copy of the RTL), and each fails when its limit is lowered by one in a scratch copy of the RTL (seen first on the RTL of commit 8d2097a, and again on that of 1c687be with the bench of 9770bd7). A higher limit cannot be seen at the ports, because the entries and the victim credits keep each queue within its 128 words.
   * - A miss burst from one bank now drains at one every two cycles, so that bank's hits wait sooner.
     - note
     - Outside the specification's rates; the plan's rate table gives it.
   * - The head registers are on the free clock tree while the entries are behind gates, so an entry-to-head path launches late and captures early.
     - note
     - Left to the tree stage; to be read in the next clean run's clock report.
   * - The read multiplexer's comment quotes a cell count for the part-select form that no record holds.
     - note
     - The synthesis of both forms is in runs/round3_trials.rst (34,288 and 31,165 cells at the top).

Review of the top's clock structure
-----------------------------------

The regional clock structure (doc/plan.rst, section Clock tree) was reviewed from the requirements and the plan alone by an engineer who had no part in it, who worked the cases below through the plan's figures by hand.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Finding
     - Severity
     - Outcome
   * - M was the latest mean of the free regions only. A message entry branch (hub, gate tap, gate tree, gate and five buffer levels) arrives about 110 ps after such an M and cannot be made earlier, so a good placement stops the stage; and a bank branch that cannot be delayed down to M - I passes the only bank check while its flops sit 85 to 127 ps after M.
     - serious
     - M is the latest arrival of every group, gated halves included, or the earliest that the bank pins allow. The bank pins must lie within half a delay buffer of M - I, and the gate trees are two levels deep. Trial K6 (runs/round5_trials.rst) passes the stage at M 432.4 ps with the bank pins at 193.4 to 193.8 ps.
   * - The first cut of a message entry's 87 flops separates two groups up to 230 um apart, which left an unbuffered net of about 230 um from the gate's buffer (about 70 ps between the halves and 160 ps of slew at TT on the estimate).
     - serious
     - Each far half starts with a buffer of its own beside the gate and gets a buffer every 90 um, and the halves are balanced apart. The west banks' entry gates also move to the centre of their flops, in the central channel (trial K3 on, runs/round5_trials.rst).
   * - The rule that gated branches come no earlier than the free flops rests on mean arrivals. A gated flop at M - 30 shifting into a free flop at M + 30 across regions needs about 50 ps of hold delay, and random chain order would cross regions in about half of the 3,100 free hops.
     - minor
     - The chains are stitched by placed location, so few hops cross a region's edge. The hold repair after the tree adds what remains; hold at the tree stage, ``make hold-buffers`` and sign-off hold in shift mode cover it.
   * - Hold across taps is not budgeted: 5% derate on about 345 ps of unshared clock path on each side costs about 35 ps at SS, so a bank-to-top message bit into an entry flop 10 um from the pin is 10 to 20 ps short of hold before repair.
     - minor
     - Left to the hold repair after the tree and at global routing. The hold buffers are counted by ``make hold-buffers`` in every clean run and in the trials' records.
   * - The tree stage's checks use the SS estimate only, and routed leaf wires or the fast corner can move the groups apart afterwards.
     - minor
     - ``make clock-branches`` reads the groups on the global-route parasitics in every trial and flat timing reads them at SS and FF in every clean run. The window is not checked again as a failing step after global routing (open).
   * - With a margin of 15 ps the plan's M was at most 426.6 ps, not 440, and the plan gave the bank pins no tolerance.
     - minor
     - The plan states the split from the middle of the bank's insertion (I of 245.8 ps), and the bank pins must lie within half a delay buffer (10 ps) of M - I.
   * - The plan's floorplan figures disagreed with its own outline: the east strip is about 97 um, not 77, and about 15 um remain above and below the cluster, not 9.
     - minor
     - Corrected in section Top.
