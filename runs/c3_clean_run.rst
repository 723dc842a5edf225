C3: make signoff from a clean checkout of 8d2097a
=================================================

C3 is ``make -j3 signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 8d2097a, with build/ a link to an empty folder, on the 15-core, 48 GiB build machine, started at 21:16 UTC.
Against C2 (release 1.0) it carries the third round: scan chains stitched by clock branch, the message buffer head register with the registered take and no reflection step, and drivers sized on extracted slew in the post-route round.
Beside it ran simulations and analysis sessions in at most two single-thread slots, and three short single-thread sessions on C3's own placed and tree databases outside those slots (about 15 minutes in all), so the stage times below are longer than those of an idle machine.

The chain did not run untouched:

- The bank's first sign-off ended SIGNOFF FAIL: the pending rows of hold and of clock slew, written for C2, had nothing failing under them. The rows were brought to C3 while the run went on, too late for its slack and clocks checks, and the same command in the same checkout (``signoff/ccu_bank_pending`` below, at 10 cores) gave SIGNOFF OPEN.
- make was stopped (SIGSTOP) from 23:38:32 to 23:44:22 at the top's GDS step, so that the top's sign-off would read the bank's second report.
- The top's sign-off ended SIGNOFF FAIL only on its signal slew row: C3's top has no pin over 320 ps. It was not run again.

Stage times
-----------

.. code-block:: text

   stage                            threads   start     end    wall exit
   ccu_top/synth                          4     0.0     0.8     0.8 0
   ccu_bank/synth                         4     0.0     0.8     0.8 0
   ccu_bank/3_1_global_place              8     1.2     4.7     3.4 0
   ccu_bank/4_cts                         8     5.8     8.2     2.3 0
   ccu_top/3_1_global_place               4     6.3    12.8     6.5 0
   ccu_bank/5_1_grt                       8     8.2    11.8     3.7 0
   ccu_bank/5_route                      11    11.8    48.6    36.8 0
   ccu_top/3_place                        4    12.8    17.7     4.9 0
   ccu_bank/5_2_eco                       6    51.4   105.7    54.3 0
   ccu_top/4_cts                          8    51.6    55.5     3.9 0
   ccu_top/5_1_grt                        8    55.5    63.9     8.5 0
   ccu_top/5_route                        9    63.9    98.7    34.8 0
   ccu_top/5_2_eco                        9    99.7   137.1    37.4 0
   signoff/ccu_bank                       5   108.8   133.5    24.8 1
   signoff/ccu_bank_pending              10   133.6   148.1    14.5 0
   ccu_top/6_final                        8   140.0   142.2     2.2 0
   signoff/ccu_top                       14   148.1   182.8    34.7 1
   check/flat-timing                      1   182.8   185.8     3.0 2
   whole run: 193.1 minutes (3.22 h) from the first start to the last end

The lines are those of scripts/stage_times.py over build/stage_times.txt that take a minute or more, with the sign-offs and the failing own check; the short stages, views and own checks make up the rest.
The run took 3 h 13 min as run, with the bank's second sign-off and the stop; the top's final stage ended at 142.2 minutes.

The bank
--------

.. list-table:: The bank by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C3
   * - global route
     - -24.1 ps before repair, met after
   * - first route and its extraction
     - 2 markers after 14 passes; -22.8 ps (TNS -61.4 ps), hold +6.4 ps
   * - round 1 (full)
     - 7 repeaters, 1 driver over 288 ps (not sized), 25 hold buffers, 69 nets changed; a new global route and every net routed again: 3,876 violations after the first pass and 5 after the last
   * - round 2 (swap only)
     - met before, no cell swapped
   * - final
     - met, hold +3.3 ps

``signoff run signoff/ccu_bank.toml --record``, first at 5 cores (SIGNOFF FAIL on the two rows) and then at 10 (SIGNOFF OPEN, 24 passed; open routing, LVS, slack, electrical):

.. list-table::
   :header-rows: 1

   * - Check
     - C2
     - C3
   * - setup at SS (func)
     - -3.7 ps, 5 endpoints
     - -2.3 ps, 5 of 10,591 endpoints (-6.4 ps in all), ``fill_valid`` to ``u_fill_buf.store[125]_reg/D``
   * - hold at FF
     - -2.3 ps
     - +3.3 ps
   * - clock slew at TT, clock skew
     - 62.6 ps, 46.4 ps
     - 53.1 ps, 41.7 ps
   * - signal slew over 320 ps at SS
     - 1 pin, 322.6 ps
     - 2 pins, ``_25583_/A`` 330.7 ps and ``_21470_/B`` 330.6 ps
   * - router markers, LVS shorts
     - 6, 1
     - 5 (M4 spacing with ``u_tag_sram.u_mem`` at (47.68, 32.46) um, M4 shorts with the tag SRAM at (47.66, 33.95) um and with ``g_data[2].u_data_sram.u_mem`` at (66.81, 21.37) um, net to net shorts at (48.25, 35.14) and (48.09, 35.82) um); 2 shorts, ``net1971`` to ``net3072`` and ``net1968`` to ``tag_word[40]``
   * - IR drop, power, cell area, wire
     - 0.92%, 50.4 mW
     - 0.92% (6.4 mV), 50.3 mW, 3,867.7 um2, 227,880 um
   * - mutants
     - 
     - survivors ``rtl/ccu_fifo.v:27`` (``used != FULL`` stuck at 1 in the fill buffer's push), ``rtl/ccu_clock_gate.v:9`` (an MSHR gate's clock inverted) and ``rtl/ccu_bank.v:480`` (``b1_valid`` stuck at 0 in ``clean_blocked``)

The setup path is C2's: ``fill_valid`` arrives 700 ps after the clock and goes through two fanout buffers of 24 loads each in series into the enables of every word of the fill buffer.

The top
-------

.. list-table:: The top by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C3
   * - tree
     - -257.9 ps before repair, -12.0 ps after, 1,836 hold buffers
   * - global route
     - -49.2 ps before repair, met after, 817 hold buffers (2 taken back)
   * - first route and its extraction
     - 0 markers; -19.9 ps (TNS -29.9 ps), hold -11.5 ps
   * - round 1 (full)
     - 22 repeaters, 79 drivers over 288 ps (17 sized), 77 hold buffers, 364 nets changed; every net routed again, 0 violations after the last pass
   * - round 1's extraction, round 2
     - -29.6 ps (TNS -205.8 ps), hold -2.1 ps; 57 cells to LVT
   * - final
     - met, hold -2.1 ps, 46,706 um2 at 53%

``signoff run signoff/ccu_top.toml -j 14 --record``: SIGNOFF FAIL, 24 passed; failed electrical (the stale row); open DRC, slack, clocks and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - C2
     - C3
   * - setup at SS (func)
     - -20.5 ps
     - +3.5 ps
   * - hold at FF
     - -47.4 ps, 90 endpoints
     - -2.1 ps, 2 of 18,377 endpoints: ``u_msg_arbiter.g_bank[0].u_buffer.used[3]_reg/QN`` to ``u_msg_arbiter.victim_turn[0]_reg/SI``
   * - clock slew at TT
     - 33.8 ps
     - 197.8 ps at ``u_steer.op_credit_q[3]_reg/CLK``, 1 of 8,655 pins
   * - port skew at SS (limit 60 ps)
     - 35.4 ps
     - 71.4 ps (59.1 at TT, 52.2 at FF), 17 of 694 port registers over at SS; ``ret_skid_data[18]_reg`` at 504.0 ps against a mean of 432.6 ps
   * - signal slew over 320 ps
     - 7 pins
     - none
   * - DRC
     - 234 M4.W.3 markers ('tool:' row)
     - 236 M4.W.3 markers at the same SRAM supply pads, among them (225.77, 18.01) um
   * - routing, LVS, IR drop, power
     - 0 markers, met, 1.28%, 235.3 mW
     - 0 markers, met, 1.27%, 235.8 mW
   * - mutants
     - 
     - survivor ``rtl/ccu_clean_ctrl.v:82`` (``done_count[0]`` stuck at 1)

The hold miss is a scan hop into the arbiter's victim turn register; the round's new route of every net took it from met to -2.1 ps.
The clock slew pin and the port registers over the limit come from the tree builder's register tree: it left ``u_steer.op_credit_q[3]_reg``, at (212, 121) um, directly on ``clknet_5_13__leaf_clk_regs``, whose buffer and ten leaf buffers are about 150 um west of it, and it drove nine leaves near the held-return queue's SRAM in the south-west corner from a branch buffer at (96, 117) um, behind a BUFx24 wire repeater of its own repair.
Those leaves, among them the port registers ``ret_skid_data[*]`` and ``held_push_data[*]``, came 166 to 170 ps after the mean of the port registers at the tree stage.
No step of the top's tree script moves a register (a session that replayed the script on C3's placement and looked at the register's net after each step), so the builder placed it there.

.. image:: img/ccu_top_c3_clock.png
   :width: 520

.. image:: img/ccu_bank_c3_clock.png
   :width: 300

Own checks
----------

Every own check passed but ``make flat-timing``:

.. code-block:: text

   func_ss    setup_slack     FAIL   -4.23 ps in func at SS (tns max -21.67)
   func_ss    clk_insertion   PASS   545.4 ps at u_held_queue.rd_ptr[2]_reg/CLK, limit 595
   func_ss    clk_skew        FAIL   120.5 ps from u_regs.bank_counts[214]_reg/CLK to u_held_queue.rd_ptr[2]_reg/CLK, limit 100
   func_ff    hold_slack      FAIL   -2.07 ps in func at FF (tns min -2.28)
   shift_ss   setup_slack     PASS   246.88 ps in shift at SS (tns max 0.00)
   func_ss    bank_pin_insertion_ps.u_bank0         201.0  over

The flat setup miss is ``chk_valid`` into ``chk_skid_data[27]_reg``, the same structure as the bank's ``fill_valid``: a port valid that gates the enables of a wide register.
The latest sinks are the register tree's leaves near the held-return queue's SRAM (its write clock at 544.9 ps), the earliest a leaf of the same tree (``u_regs.bank_counts[214]_reg`` at 424.9 ps).
The bank pins are reached at 201.0 to 203.4 ps, over their 200 ps budget, because the top's tree aims them at the middle of its own arrivals, which the late leaves pull up.

``make clock-branches`` on C3 (SS, func, late arrival with the 5% derate, ps):

.. code-block:: text

   group                                               gates  sinks earliest   latest
   top free tree                                           -   2987    424.9    545.4
   clone_1_u_msg_arbiter...g_entry[*].u_gate              13    693    440.4    485.1
   u_axi_read.g_id[*].u_gate                             128   2816    463.1    506.6
   u_msg_arbiter.g_bank[*].u_buffer.g_entry[*].u_gate     32   2091    439.0    503.6
   top SRAM                                                -      6    442.2    544.9
   bank clock pins (first cell inside)                     -      4    244.5    247.1
   u_bank0 inside                                          -   5049    464.4    510.2
   all sinks                                               -  28789    424.9    545.4

``make hold-buffers`` on C3's top: 1,836 hold buffers at the tree (C2: 10,625), 817 more at global routing (2 taken back), 77 in round 1, 2,730 in the final database; 240 of them serve scan hops between clock branches (C2: 10,664), 176 of those between AXI read gates.

``make compare-views`` (the bank's final views less those of its first route): largest +36.8 ps (SS setup at ``clean_start``) and -32.3 ps (SS clock to output at ``msg_data[57]``); C2 had 76.0 ps.

What failed or went unchecked
-----------------------------

- Both sign-offs ended FAIL on rows written for C2 before the run; the bank's second run is OPEN, the top's was not repeated. Every row now carries C3's figures (signoff/pending).
- Flat timing fails setup (-4.2 ps), hold (-2.1 ps) and skew (120.5 ps); the bank pins are 1 to 3 ps over budget.
- The top's hold miss, the clock slew pin and the port skew are open; the bank's setup miss, its two slew pins, its five markers and two LVS shorts are open.
- make scan-shift simulates the placed netlists, as in C2.
