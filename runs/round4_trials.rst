Fourth round: trials on C3's databases
======================================

Each change of the fourth round was tried on copies of run C3's databases (runs/c3_clean_run.rst) at the stage where it acts, beside the other trials on the 15-core machine, so the wall times below are those of a loaded machine.
None of them is in a clean run yet; the next clean run takes them together.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Started from
     - Judged at
   * - E1
     - the post-route round keeps the wires of the nets that repair left alone, clock nets included (commit a4e4295)
     - C3's first routes of both levels
     - the round's extraction, the swap round, a partial sign-off of the top
   * - T1 to T3
     - the top's tree script: a register on a trunk net moves to a leaf; late leaves move (T1, T2) or get a branch buffer of their own (T3); early leaves get delay buffers (T2, T3)
     - C3's placement of the top, C3's bank views of its first route
     - the tree stage, global routing, flat clock arrivals on global-route parasitics
   * - R4
     - input valids that stop gating data enables (RTL), with E1 and T3
     - synthesis
     - global routing
   * - R4b
     - R4 with each level's layer capacitance fitted to C3's first route
     - R4's bank tree
     - global routing and the first route's extraction
   * - F1
     - the bank's fanout limit
     - C2's and C3's global placements
     - repair at placement, before setup repair

E1: the post-route round keeps the clock wires
-----------------------------------------------

C2 and C3 route every net again in the post-route round, from a new global route, so the clock nets get new wires too.
In E1 the round destroys only the wires of the nets that repair changed and of the nets of every cell within 1 um of a cell that it added, moved or resized, and keeps the rest, clock nets included.
Its global route then overflows a little where the kept wires hold their tracks (109 of 582,000 edges in a first try on C2's bank, which stopped there with GRT-0116), so it runs with ``-allow_congestion`` and leaves the rest to the detailed router.
Where the router still finds a pin without access (DRT-1231), the round routes every signal net again but keeps the clock wires, as the trial after C2 did.

.. list-table:: E1 against C3 (top; flow figures on the round's extraction, sign-off checks of E1's final database)
   :header-rows: 1

   * - 
     - C3
     - E1
   * - nets changed by repair, nets routed again
     - 364, every net
     - 364, 3,809 (no clock net), around 180 new, moved or resized cells
   * - router
     - 13,865 violations after the first pass, 0 after the last; 37.4 minutes at 9 threads
     - 11,092, 295, 127, 1, 0; 28.4 minutes at 9 threads
   * - setup and hold on the round's extraction (flow)
     - -29.6 ps (TNS -205.8 ps), hold -2.1 ps
     - met, hold +3.7 ps
   * - swap round
     - 57 cells to LVT
     - nothing to swap
   * - sign-off setup, hold (SS, FF)
     - +3.5 ps, -2.1 ps
     - met, met
   * - signal slew pins over 320 ps
     - none
     - none
   * - router markers at sign-off
     - 0
     - 0
   * - clock slew at TT, port skew at SS
     - 197.8 ps, 71.4 ps
     - 164.6 ps, 87.0 ps (C3's tree, items T1 to T3 not in E1)

E1's top sign-off ran with ``--only parasitics,slack,clocks,electrical,routing`` on C3's bank views, and failed only on the rows written for C2 (nothing fails under them now) and on the clock items of C3's tree.

In the bank, E1's round changed 69 nets and routed 1,072 again around 33 cells. Its router stopped in its third pass on a pin with no access point (DRT-1231, ``h1_line[12]_reg/SI``, a cell that repair had not touched), after 7,576 and 448 violations.
The round then routed every signal net again in the same session, with the clock wires kept, and ended at 369 violations after fourteen passes (177 end-of-line keep-outs, 100 shorts, spread over the block), where trial CK after C2, the same route in a session of its own, had ended at 2.
The bank therefore keeps only its clock wires (``eco_kept_wires`` in its setup.tcl), and E2 repeats its round that way on C3's first route.

E2 repeated the bank's round on C3's first route with only the clock wires kept (6 threads, beside other trials):

.. list-table:: Bank round 1, C3 against E2 (flow figures on the round's extraction, SS and FF)
   :header-rows: 1

   * - 
     - C3
     - E2
   * - nets routed again
     - every net, clock nets included
     - 23,239 signal nets, no clock net
   * - router
     - 3,876 violations after the first pass, 5 after the last
     - 13,775, 2,036, 1,349, 403, 195, 114, 34, 25, 25, 2, 1, 0 after twelve passes
   * - setup, hold
     - met, +6.4 ps before the round and +3.3 ps after it (sign-off: -2.3 ps, +3.3 ps)
     - met, +8.7 ps
   * - worst clock pin slew at SS
     - 56.7 ps
     - 48.6 ps
   * - signal pins over 320 ps at SS
     - 2, 330.7 ps
     - 13, worst 382.6 ps at ``_21470_/B``, then ``b3_word[9]_reg/SI`` 369.2 ps and nets of ``fill_pinned_q[*]_reg`` at 346 to 354 ps
   * - swap round
     - nothing to swap
     - nothing to swap

E2 keeps the bank's clock wires and ends without a marker, but the new route of every signal net leaves 13 pins over the slew limit that the round's repair, made on the first route's wires, did not see; trial CK after C2 had the same on the nets of ``fill_pinned_q[*]_reg``.
Its final stage, views and sign-off were not run.

T1 to T3: the top's register tree
---------------------------------

The tree builder put ``u_steer.op_credit_q[3]_reg``, at (212, 121) um, on ``clknet_5_13__leaf_clk_regs``, whose buffer sits at (61.5, 123.4) um with its ten leaf buffers.
A session that replayed the top's tree script on C3's placement and looked after each step found no step of the script that moves a register, so the builder put it there; the repair after the tree does not touch clock nets.
The script now moves such a register to the nearest leaf of its tree, and stops (FLW-0115) if any register still shares a net with tree buffers.

The port registers' skew of C3 comes from the same tree.
Nine leaves near the held-return queue's SRAM in the south-west corner hang on a branch whose buffer the builder placed at (96, 117) um, behind a BUFx24 wire repeater of its own repair, and at the tree stage their port registers came 166 to 170 ps after the mean of the port registers.
T1 moved each late leaf buffer to the nearest branch whose leaves were on time; over that branch's longer wire they still came 54 ps late.
T3 gives the late leaves of each branch a new branch buffer at their centre, of the same cell and on the same parent net as the nearest on-time branch buffer, so they sit as deep in the tree as the other leaves.
T2 and T3 also delay any leaf buffer that comes more than 20 ps before the median of the tree's leaf buffers; none did.

.. list-table:: Top tree stage (placement estimate, SS)
   :header-rows: 1

   * - 
     - C3
     - T1
     - T3
   * - registers on trunk nets
     - 1
     - 0
     - 0
   * - port registers of clk, earliest to latest
     - 486.1 to 707.2 ps (221.1 ps)
     - 486.1 to 583.1 ps (97.1 ps)
     - 486.1 to 558.0 ps (71.9 ps)
   * - largest distance from their mean
     - +170.4 ps
     - +56.1 ps
     - -37.2 ps
   * - bank pins aimed at
     - 261.4 ps
     - 228.6 ps
     - 227.1 ps
   * - hold buffers, setup after repair
     - 1,836, -12.0 ps
     - 1,449, met
     - 1,383, -13.3 ps

At global routing T3 read -51.6 ps before repair (C3 -49.2 ps, TNS -522.7 ps against -951.0 ps), met after it, with 199 hold buffers (C3 241) and hold +3.4 ps.

The flat clock figures need both levels' extracted wires, which T3 does not have.
As a stand-in, ``make clock-branches`` ran on the top's global-route parasitics (the flow's estimate, written as SPEF) with C3's final bank, for C3 and for T3 alike:

.. code-block:: text

   group (SS, func, late arrival)        C3 estimate          T3 estimate
   top free tree                         457.5 to 568.2       464.0 to 511.8
   message buffer entry gates (32)       442.6 to 521.9       471.8 to 570.3
   top SRAMs                             474.0 to 568.1       478.6 to 516.1
   bank clock pins (first cell inside)   266.8 to 268.3       229.7 to 230.0
   inside each bank                      488.0 to 533.8       449.7 to 495.5
   all sinks                             436.9 to 568.2       449.6 to 570.3

The register tree's late end came in by 56 ps and the bank pins by 37 ps, but the message buffer entries now end 48 ps later, so the flat skew on this estimate went only from 131.3 to 120.7 ps.
T3 built its tree at 3 threads and C3 at 8, and the builder's result depends on the thread count; why those branches came later was not traced.
Flat skew within 80 ps is not reached; the next step is the message buffer branches' own spread.

R4: input valids and data enables
---------------------------------

The RTL change (doc/design_review.rst, "Architecture changes since the plan") writes the free word of the fill buffer at every edge and loads the ingress skid and main registers whenever they are free, so ``fill_valid``, ``ret_valid``, ``chk_valid`` and ``m_axi_rvalid`` reach 3 to 5 endpoints in the synthesized netlists instead of 97 to 149, and the AXI slices' empty spare entries follow their source.
Cells: bank 21,888 to 21,773, top 31,001 to 30,532.

R4 took the RTL change with E1 and T3 from synthesis, at 4 threads (3 for the top's placement), the top on C3's bank views of its first route:

.. list-table:: R4 against C3 (flow figures, SS)
   :header-rows: 1

   * - Stage
     - C3
     - R4
   * - bank tree, after repair
     - -5.9 ps
     - met
   * - bank global route, before and after repair
     - -24.1 ps, met
     - -161.4 ps (the tag SRAM's read into ``b3_record[24]_reg`` over 27 fF of wire on an AO222x2), met
   * - top tree, before and after repair; hold buffers
     - -257.9 ps, -12.0 ps; 1,836
     - -314.0 ps, met; 1,481
   * - top global route, before and after repair; hold buffers
     - -49.2 ps, met; 241
     - -54.9 ps (``apb_prdata`` paths of pclk), met; 1,093
   * - register tree: leaf buffer median, bank pins aimed at
     - 421.0 ps, 261.4 ps
     - 538.0 ps, 358.4 ps

No path from ``fill_valid``, ``chk_valid``, ``ret_valid`` or ``m_axi_rvalid`` is among the worst at global routing in R4, where C3's bank list had 15 into the fill buffer.
The top's tree came out about 120 ps later: the tree builder put nine delay buffers ahead of the register tree where it had put three in C3, and the AXI read gates' clock pins came at 627 ps against 502 ps.
That is the builder's own balancing of the register tree against its gate tree on R4's placement, before any step of the top's script; why the gate tree came out later on this placement was not traced.
Aimed at 358 ps, the bank pins would be far over their 200 ps budget, and the latest flat sink near the 595 ps cap, so this has to be understood before the next clean run is judged.

F1: the bank's fanout limit
---------------------------

repair_design splits a net over the fanout limit from its far end back, placing a buffer each time the loads below a point reach the limit, and counts each buffer as a load of the net above, so a large net becomes buffers in series rather than a tree.
On C2's global placement of the bank, repair with the limit of 24 left 793 of its 1,770 buffers driven by another buffer, and the net of ``u_state.clear_reg`` ran through eight fanout buffers in a row (-216.8 ps before setup repair); ``fill_valid`` reached the fill buffer through two (``fanout2396`` and ``fanout2395``, 24 loads each).
With a limit of 48, 522 of 1,500 buffers are driven by another buffer, setup is met before setup repair, and ``fill_valid``'s 48 enables hang on one BUFx5 with 154.6 ps of slew (+143 ps of slack at placement).
The bank's limit is now 48. At the top (C3's global placement) a limit of 48 took the total negative slack before setup repair from -5,735 to -1,283 ps but the worst path from -125.4 to -190.2 ps, so the top keeps 16.
Neither limit has been through a route.

Layer capacitance
-----------------

runs/rc_correlation.rst compares the global-route estimate with the first route's extraction net by net.
On C3 the estimate reads signal nets of 20 um and more 10 to 22% faster than the extraction; the fitted layer capacitance with the kit's resistance brings that to 5 to 14%.
Each level now sets its own fitted capacitance on M2 to M5 (and M6 at the top; the top's M7 figure rests on 5.7 mm of wire and is left at the kit's value).

R4b took R4's bank tree, routed it globally with the fitted capacitance and routed it at 5 threads; ``make rc-correlation-bank RC_RUN=R4b`` then compared its estimate with its own extraction:

.. list-table:: Bank, extracted over estimated, signal nets (median), and slack (flow constraints, SS)
   :header-rows: 1

   * - 
     - C3 (kit RC)
     - R4b (fitted C)
   * - wire C, 20 to 50 / 50 to 100 / 100 to 200 um
     - 1.11 / 1.10 / 1.11
     - 0.99 / 1.00 / 0.99
   * - delay, the same lengths
     - 1.22 / 1.21 / 1.14
     - 1.14 / 1.14 / 1.02
   * - global route before repair
     - -24.1 ps (TNS -258.7 ps)
     - -206.6 ps (TNS -2,747 ps; R4 without the fit: -161.4 ps)
   * - global route after repair, first route's extraction
     - met, -22.8 ps (TNS -82.7 ps)
     - met, met
   * - first route
     - 2 markers after 14 passes
     - 7 markers after 14 passes

The fitted capacitance makes the global route's repair see more of what the extraction will find, and R4b's bank reached its first extraction with setup met; R4b also carries the RTL change, which took the fill buffer's path out of the worst list, so the two effects are not separated.
The fitted resistance (kit 0.046, 0.036, 0.020 kohm/um on M2 to M4, fitted 0.030, 0.031, 0.018 on R4b) is not used, as runs/rc_correlation.rst explains.

Left for the next round
-----------------------

- The message buffer branches' own spread at the top (T3 above), and the flat skew target.
- The bank's router markers at the SRAM pin edges: C3 left five, all at the tag SRAM's and a data SRAM's pin edge, and E2's route of every signal net with the clock wires kept ended without any. An analysis of the pins, the SRAM obstruction and the tracks at those points was started beside this round and did not land.
- Signal slew pins: C3's bank has two (330.7 ps) and its top none; E1's top has none, but E2's bank has 13 after its new route of every signal net. A slew repair on the round's own extraction, before the swap round, is the next step.
- The directed testbench cases for the RTL change (data changing while the valids are low, ports at full rate) and for the message queues' room checks were being written beside this round and did not land; the existing bench, mutants and coverage pass on the new RTL at both levels.
- R4's later register tree at the top (above).
