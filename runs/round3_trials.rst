Trials for the third closure round: scan order, the message buffers' head register, bank slew
==============================================================================================

These trials ran beside C2 at two threads, on copies of C1's databases (C2's are the same up to the first post-route round), and were judged at the tree stage or at global routing.
None of them is in C2; all are in the flow and RTL for the next clean run.

S1: scan chains by clock branch
-------------------------------

The top's tree stage inserted about 9,200 hold buffers in every run since T3 (C1: 9,168 by the log), about a third of the top's synthesized cells.
``make hold-buffers`` on C1's tree database counts 10,625 cells named ``hold*``; the numbering has one gap (``hold11013``, a buffer taken back), and the log's 9,168 are exactly those numbered after it, so the log's count is taken to start again there (the installed resizer's source was not read).
Of the 10,625, 9,622 serve the shift mode only, most of them on hops between two clock gates of the same kind: 5,034 on hops from one message buffer entry to another and 3,464 on hops from one AXI read gate to another, since the chains ran as serpentines over the placement, where entries of different gates lie side by side.
A hop between two branches costs hold delay even at equal mean arrivals, because the two clock paths share little and the common path pessimism credit is small.

flow/stages/scan.tcl now stitches each clock's flops branch by branch: the flops behind one gate follow one another, nearest first, the gated branches come ahead of the free flops (the top's tree brings every gated branch to at least the free flops' mean, so a hop from gated to free is a hop from late to early), and the sequence is cut into chains of equal length.
No lock-up latch is needed.
The trial stitched C1's global placement again and ran the flow's placement, tree and global route stages at two threads; the same stages with the old stitch at two threads gave C1's results exactly, so C1 is the reference.

.. list-table:: S1 on C1's global placement (flow figures)
   :header-rows: 1

   * - 
     - C1 (old stitch)
     - S1
   * - top: hops between clock branches, of 8,270
     - 5,597
     - 160
   * - top: chain wire, flop to flop
     - 26.7 mm
     - 37.5 mm
   * - top: hold buffers after the tree (cells)
     - 10,625 (9,618 on scan inputs only)
     - 1,475 (361)
   * - top: area after the tree
     - 47,133 um2, 54%
     - 46,464 um2, 53%
   * - top: setup and hold after the tree
     - met, +6.2 ps
     - met, +7.7 ps
   * - top: skew at SS after the tree
     - 157.9 ps
     - 160.0 ps
   * - top: global route
     - -43.1 ps (TNS -431.3 ps), 484,242 um, 1,135 hold buffers
     - -4.2 ps (TNS -7.1 ps), 461,287 um, 4 hold buffers, no overflow
   * - bank: hold buffers after the tree
     - 3,352
     - 909
   * - bank: setup after the tree
     - -18.1 ps (TNS -214.4 ps)
     - -5.9 ps (TNS -52.8 ps)

Scan shift (the commands of ``make scan-shift``, on the placed databases) passed every chain of both levels, and the floorplan check's scan items passed.
Detailed routing, the post-route rounds and sign-off were not run on S1.
The change is commit 53d23bf and goes into the next clean run.

M1 to M3: a head register on each message buffer
------------------------------------------------

The top's worst path since T5 runs from a message buffer's read pointer through the read multiplexer over the buffer's entries and across the die into the victim data register (T7c -33.2 ps at sign-off, C1 -43.1 ps at global routing).
The change (commits a113fe1, 1940f9c and the review's 021c322) gives each buffer a head register beside its entries, loaded on the buffer's own state and the arbiter's registered take, and the arbiter chooses a bank a cycle earlier from the registered heads (doc/plan.rst, "Misses, victims and the write fence").
With the read select decoded from a binary pointer (M1): bench 16 of 16, coverage 100% and 100%, top mutants 29 of 30 and 20 of 20, four-state reset check clean; synthesis 31,165 cells (C1: 30,693), 360 flops more. With the one-hot select of M2 and M3: bench 16 of 16, coverage 100% and 100%, top mutants 29 of 30 and 20 of 20 (the same survivor, the clean controller's done count), synthesis 31,001 cells; CI passed on the round's merged changes. The read multiplexer is written as an AND-OR over the entries: written as an indexed part-select, the same read synthesized to 34,288 cells at the top.
A review that had no part in the change, from the requirements and the changed plan, found no functional fault in order, fence, credits, room checks, idle or reset; its findings on the plan's wording and a comment were taken in, and two are open: the bench never makes either room check decide (a mutant of the limits would survive), and whether the change gains depends on where the placer puts each buffer's entries.

That last point decided the trials, each synthesized and placed from the RTL at two threads with S1's stitch and C1's bank views:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - M1
     - head register, read select decoded from a binary pointer
     - placement -90.9 ps, ``rd_ptr[1]`` of bank 1's buffer through the decode across the die to entries and back into ``head[25]``; stopped at the tree
   * - M2
     - the read select as a one-hot register
     - placement met; tree 1,601 hold buffers (log), met; global route -56.1 ps (TNS -161.7 ps), ``rd_sel[0]`` of bank 0's buffer out to its entry 0 and back into ``head[12]``, 1,329 hold buffers
   * - M3
     - M2 without the reflection of the arbiter into the east strip
     - placement met; tree 710 hold buffers (log), met; global route -9.6 ps (TNS -37.2 ps), 474,041 um, 247 hold buffers; the worst paths are AXI read inputs (``m_axi_rvalid`` into ``u_axi_read.u_r_skid.skid_data[45]``), no message buffer path among them

In M2 the two west buffers' entry flops lay 496 and 529 in the cluster's channels and 208 and 175 in the east strip, where the reflection step had put them before the second spread; each buffer's read still spans both, so the head register moved the crossing from the victim path into the buffer.
Without the reflection (M3) the two west buffers still put 164 and 147 of their 704 entry flops in the east strip, and 7 of 8 read select flops there, but the reads now close at global routing: the worst message buffer path is no longer among the failing ones, and the top's setup at global routing is within 6 ps of S1's alone (-4.2 ps, whose worst path is not a message path either).
M3 is the candidate for the next clean run, with S1; the flow's reflection step, which served the unregistered read, goes (commit f00b6e5).
Its tree and global route were run at two threads on C1's bank views; detailed routing and sign-off were not run.

E1: the bank's slew pins
------------------------

The two pins of C1 (``output2315/A``, ``output2236/A``) are output port buffers driven by an ``INVx1`` over 39 um.
On C1's first route they read 314.2 and 316.3 ps on the extraction, and 102.8 and 116.6 ps on the placement estimate (0.17 fF/um against 0.56 fF/um extracted).
``repair_design -slew_margin 10`` on that database, with or without the estimate read first, repaired 13 other nets and left these two as they were, since it judges a net by its own wire model; the new route of every net then took them to 334.6 and 322.0 ps.
A step after ``repair_design`` that sizes up the driver of any pin still over the limit less the margin on the extracted wires (``size_slew_drivers``, commit bc543c8) took them to 189.3 and 201.9 ps on the same database (``INVx2``); of six drivers over 288 ps it sized five, and an ``AO222x2`` has no larger size.
It has not run as a stage.
