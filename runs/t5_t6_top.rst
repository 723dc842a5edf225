T5 and T6: the top with the registered idle condition, and a registered message buffer head
============================================================================================

T5 is the top of commit 133a2fa on the R7 bank's routed views, with these changes against T4:

- the clean controller registers the top's idle and writeback-idle conditions and the banks' busy and idle bits once more (Design review, "Architecture changes since the plan"), so the idle AND tree that crossed the die three times in T3 and T4 ends at a flop,
- every buffer of two or three drive strengths with 12 or more loads gets four after each repair (doc/plan.rst, "Slew and load"),
- the post-route repair runs in two rounds, each on its own extraction (doc/plan.rst, "Post-route repair").

Its post-route stage is that of commit 496aee6 with the top's router input of 133a2fa (every signal net routed again from its guides before each round's router), ten router passes a round.
Synthesis gave 30,693 cells (T4: 30,408).
It ran at six threads in build folder ``build_t5``, started from a copy of the R7 bank's folder, with make told to keep the bank's files as they were (``make -o``).

.. list-table:: T5 by stage (flow figures, flow constraints, SS for setup, both corners for hold)
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS
     - Hold
     - Other
   * - placement
     - -17.2 ps / -17.2 ps (T4: -212.9 / -2,528)
     - not run
     - 1,123 buffers given four drive strengths
   * - tree, after repair
     - -29.8 ps / -29.8 ps
     - -1.2 ps
     - 9,791 hold buffers; skew over both levels 79.2 ps at SS (438.4 to 517.6 ps), bank pins 217.5 ps, port registers within 25.9 ps of the mean, clock pin slew 49.9 ps at TT (flow/ccu_top/clock_figures.tcl)
   * - global route, after repair
     - -38.2 ps / -480 ps (T4: -198.9 / -1,084)
     - +7.2 ps
     - 478,541 um, no overflow, 138 hold buffers
   * - detailed route
     - 
     - 
     - 0 markers after 5 passes
   * - round 1, before repair (first extraction)
     - -86.4 ps / -887 ps
     - -41.9 ps
     - repair: 35 slew nets, 29 setup endpoints, 60 cells resized (45 to LVT), 3 hold buffers; router 0 markers after 7 passes
   * - round 2, before repair (second extraction)
     - -49.7 ps / -251 ps
     - +6.6 ps
     - repair: 33 slew nets, 24 setup endpoints, 71 hold buffers; router 0 markers after 5 passes
   * - final (third extraction)
     - -56.4 ps / -130 ps, 5 endpoints
     - +8.9 ps
     - 47,242 um2, 54%

The idle condition no longer shows among the worst paths.
Every setup miss left runs from a message buffer's read pointer (``u_msg_arbiter.g_bank[0]`` and ``[1].u_buffer.rd_ptr``, ``used``) through the pointer's decode, the 8-entry read multiplexer spread over the buffer's entries and two long wires into ``u_msg_arbiter.victim_data``.
The second round found fewer misses than the first but ended no better, since its router took every wire again.

The flow's own check of slew on the final SPEF at SS (OpenROAD, ``report_check_types -max_slew``) finds 30 pins over 320 ps, worst 357.1 ps at ``place2972/Y``: BUFx2 repeaters of placement that drive one load over a long wire.
The fanout buffer nets of T2 no longer appear.

T6 is T5 with the message buffers' whole head entry in a register (the top bit's register widened), run to global routing at three threads.
Synthesis gave 34,297 cells.
At the tree stage setup read -7.2 ps, but at global routing -132.1 ps (TNS -615 ps): the arbiter's grant now reaches every buffer's head register as its select, and both that and the victim data path cross the die (``g_bank[0].u_buffer.used[2]`` through the grant into ``victim_data[36]`` with 327 ps in one wire, and into ``g_bank[1].u_buffer.head[21]``).
Wire length rose to 524,303 um and global routing's hold repair took 1,543 buffers (T5: 138).
The change was taken back (commit 41c9a37).

Sign-off of T5
--------------

``signoff run signoff/ccu_top.toml -j 6 --record`` in T5's worktree, with the bank files of R7 (its views, GDS and sign-off report) beside the top.

.. list-table::
   :header-rows: 1

   * - Check
     - T2
     - T5
   * - setup at SS (func)
     - -21.5 ps, 15 endpoints
     - -56.4 ps, 7 of 17,612 endpoints, -133 ps in all, message buffer reads into ``victim_data``
   * - hold
     - met
     - met
   * - IR drop VDD / VSS (limit 1.5%)
     - 4.80% / 4.39%
     - 1.28% / 0.94%, met
   * - clock slew at TT (limit 60 ps)
     - 260 ps, 458 pins
     - 62.2 ps, 6 of 8,275 pins (``u_axi_read.g_id[79].line_q[2]_reg``)
   * - port skew (limit 60 ps)
     - 67.8 ps
     - met
   * - signal slew at SS over 320 ps
     - 58 pins, 393 ps
     - 30 pins, 359.4 ps (placement repeaters driving one load over a long wire)
   * - routing
     - 6 markers, 2 shorts at the bank clk pins
     - met
   * - LVS
     - 1 short
     - 4 shorts, ``fill_credit[0..3]`` to ``msg_tag``: the R7 bank's router short, once in each copy
   * - mutants
     - 28 of 30, 17 of 20
     - 29 of 30, 20 of 20

``make flat-timing`` on T5 and R7 (four sessions, both netlists, each bank copy with its own SPEF): func setup -56.4 ps at SS, the top's own miss; hold -31.3 ps at FF in func and shift, the R7 bank's own miss inside its MSHR entries; shift setup +316.7 ps.
Clock insertion 442.7 to 626.9 ps and skew 184.2 ps: the latest sink is ``u_msg_arbiter.g_bank[0].u_buffer.g_entry[1].data_q[3]_reg``, behind its entry's clock gate at 289.8 ps, where a BUFx16f of the gate's own tree drives 68 fF and the next stage reads 161 ps on the extracted wires.
The tree stage had estimated clock wires at the resistance of the top clock layer (M7); the layout picture (runs/img/ccu_top_t5_clock.png) shows long clock branches along the channel between the bank rows, not yet traced net by net.
The bank pins are reached in 201.0 to 201.7 ps, against the plan's 200 ps.
