C5: make signoff from a clean checkout of 73f49df
=================================================

C5 is ``make -j3 signoff SIGNOFF_RECORD=--record`` on a fresh clone of commit 73f49df, with build/ a link to an empty folder, on the 15-core, 48 GiB build machine, started at 19:47:04 UTC.
Against C4 it carries the fifth round: the top's clock in trial K17's form, the bank's post-route round that keeps every unchanged wire (B7), C4's bank floorplan, the MSHR loop variable, the timing views' slew axis on the kit's points, the bench's directed cases and the scan shift check on the final netlists.
Beside make ran one trial of the top's post-route round at two threads (K17g, runs/k17g_port_reference.rst) until 21:55, then the bank's release run at two threads (21:55 to 23:00). Beside the top's second sign-off ran the layout pictures at one thread, the hand-off and its read-back (23:34 to 23:46, jobs of one thread, four at a time), and for six minutes (22:43 to 22:49) the top's release run at six threads, which was stopped and run again after the second sign-off.

The chain did not run untouched:

- The bank's first sign-off ended SIGNOFF FAIL on the two short rows written for R10, which had nothing under them. The rows were brought to C5 and the same command in the same checkout (``signoff/ccu_bank_pending`` below) gave SIGNOFF OPEN.
- make was stopped (SIGSTOP) from 21:34 to 21:54, once the top's GDS was written, so that the top's sign-off would read the bank's second verdict.
- The top's sign-off ended SIGNOFF FAIL only on the setup row written for trial K17f, which had nothing under it. The row was removed and the top's sign-off ran again in the same checkout once make had ended (``signoff/ccu_top_pending``).

Stage times
-----------

.. code-block:: text

   stage                            threads   start     end    wall exit
   ccu_bank/3_1_global_place              8     1.0     3.6     2.6 0
   ccu_bank/3_place                       8     3.6     5.2     1.6 0
   ccu_bank/4_cts                         8     5.4     7.4     1.9 0
   ccu_top/3_1_global_place               4     5.9    10.6     4.7 0
   ccu_bank/5_1_grt                       8     7.4     9.8     2.4 0
   ccu_bank/5_route                      11     9.8    40.6    30.8 0
   ccu_top/3_place                        4    10.6    14.9     4.4 0
   ccu_bank/views_route_tt                2    41.2    42.3     1.1 0
   ccu_bank/views_route_ss                2    41.2    42.4     1.2 0
   ccu_bank/views_route_ff                2    41.2    42.4     1.2 0
   ccu_bank/5_2_eco                       6    42.3    73.9    31.6 0
   ccu_top/4_cts                          3    42.4    47.6     5.2 0
   ccu_top/5_1_grt                        8    47.6    51.5     3.8 0
   ccu_top/5_route                        9    51.5    80.2    28.7 0
   ccu_bank/5_3_eco                       4    74.5    75.7     1.2 0
   ccu_bank/6_final                       4    75.7    77.1     1.4 0
   signoff/ccu_bank                       5    77.2   102.0    24.8 1
   ccu_bank/views_final_ss                2    77.4    79.4     2.0 0
   ccu_bank/views_final_tt                2    79.4    80.8     1.3 0
   ccu_bank/views_final_ff                2    80.2    81.5     1.3 0
   ccu_top/5_2_eco                        9    81.6   103.3    21.7 0
   signoff/ccu_bank_pending               5   102.3   126.9    24.6 0
   ccu_top/5_3_eco                        8   104.1   105.5     1.4 0
   ccu_top/6_final                        8   105.5   107.1     1.6 0
   signoff/ccu_top                       14   127.0   164.9    38.0 1
   check/flat-timing                      1   164.9   167.8     2.9 0
   check/flat-timing-case                 1   167.8   170.6     2.8 0
   check/ir-sum                           1   170.6   170.6     0.0 0
   check/ir-sum-case                      1   170.6   170.7     0.0 0
   check/scan-shift                       1   170.7   174.1     3.5 0
   check/scan-shift-case                  1   174.1   175.4     1.3 0
   check/xcheck                           1   175.4   175.8     0.3 0
   check/xcheck-case                      1   175.8   175.8     0.1 0
   check/vt-mix                           1   175.8   175.8     0.0 0
   check/vt-mix-case                      1   175.8   175.9     0.0 0
   check/check-floorplan-bank             1   175.9   175.9     0.1 0
   check/check-floorplan-top              1   175.9   176.1     0.2 0
   check/compare-views                    1   176.1   176.2     0.0 0
   check/compare-views-case               1   176.2   176.2     0.0 0
   signoff/ccu_top_pending                8   180.2   239.3    59.1 0
   whole run: 239.3 minutes (3.99 h) from the first start to the last end

The lines are those of scripts/stage_times.py over build/stage_times.txt that take a minute or more, with the sign-offs and every own check.
make ran for 176.4 minutes (2 h 56 min), 20 of them stopped while the bank's second sign-off ran, against 279.5 minutes for C4; with the top's second sign-off C5 took 239.3 minutes (3 h 59 min) from its start to its last verdict.
The top's first post-route round took 21.7 minutes (C4: 93.3), since it routed again 332 nets around its edits instead of every signal net after a router stop.

The bank
--------

.. list-table:: The bank by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C4
     - C5
   * - global route
     - -139.4 ps before repair (TNS -1,205 ps), met after, 10 hold buffers
     - -122.3 ps before repair (TNS -702.4 ps), met after, 3 hold buffers
   * - first route and its extraction
     - 4 markers after 14 passes; met, hold +7.5 ps
     - 5 markers after 14 passes; met, hold +8.5 ps
   * - round 1
     - clock wires kept, every signal net routed again (23,150 nets); 8 repeaters, 29 hold buffers, 2 violations after the last pass
     - every unchanged wire kept; 7 repeaters, one driver over 288 ps at its largest size (``_23367_``, AO222x2), 21 hold buffers, 56 nets changed and 9 nets cut on their own pins routed again, 6 violations after the last pass
   * - round 2 (swap only)
     - met before, no cell swapped
     - met before, no cell swapped
   * - final
     - met, hold +4.8 ps
     - met, hold +6.7 ps, 5,350 um2 at 57%

``signoff run signoff/ccu_bank.toml --record`` at 5 cores, first SIGNOFF FAIL (26 passed; failed routing and LVS, each only on its stale short row), then with C5's rows SIGNOFF OPEN (27 passed; open routing):

.. list-table::
   :header-rows: 1

   * - Check
     - C4
     - C5
   * - setup at SS (func)
     - +24.9 ps
     - +20.9 ps, ``u_mshr.valid_q[1]_reg`` into the enable of ``u_mshr.g_entry[30].u_gate.u_icg``
   * - hold at FF
     - +4.8 ps
     - +6.7 ps, ``g_data[0].u_data_sram.wr_data[21]_reg`` into data SRAM 2's ``wdata_in[21]``
   * - clock slew at TT, clock skew
     - 38.6 ps, 42.9 ps
     - 44.3 ps at ``u_mshr.entry_data[183]_reg/CLK``, 45.7 ps; port registers within 27.7 ps of their mean at SS
   * - signal slew over 320 ps
     - 31 pins (23 at TT, 24 at FF), worst 357.6 ps
     - none; worst 306.3 ps at ``_23368_/B``
   * - router markers, shorts, LVS
     - 2 markers, no short between nets, LVS clean
     - 6 markers, no short between nets, LVS clean
   * - IR drop, power, cell area, wire
     - 0.92% (6.4 mV), 50.3 mW, 3,887.6 um2, 225,517 um
     - 0.92% (6.4 mV) on VDD and 0.86% on VSS, 50.3 mW, 3,884.2 um2, 225,285 um
   * - bench, coverage, mutants
     - 15 of 15; 100%; 28 of 30
     - 15 of 15; 100% of 422 lines and 154 branches; 29 of 30 and 20 of 20, survivor ``rtl/ccu_clock_gate.v:9``

The six markers, from build/signoff/ccu_bank/routing/violations.txt:

.. code-block:: text

   Metal Spacing/M4: _08516_ and obstruction: ... at 48.174 35.160 um
   Metal Spacing/M4: _08555_ and inst:g_data[2].u_data_sram.u_mem at 66.837 21.372 um
   Metal Spacing/M4: g_data[0].u_data_sram.rd_data[15] and inst:u_tag_sram.u_mem at 47.680 33.612 um
   Short/M3: net3524 and obstruction: ... at 47.925 35.133 um
   Short/M4: g_data[3].u_data_sram.rd_data[7] and inst:u_tag_sram.u_mem at 47.656 33.948 um
   Short/M4: net3524 and obstruction: ... at 48.049 35.136 um

Five lie at the tag SRAM's north-east corner, against the corner L or the SRAM's own pin edge, and one at data SRAM 2's pin edge.
None is a short between two nets, so LVS is clean, as in C4.
The round that keeps every unchanged wire took the slew pins from 31 (C4) to none, and the first route's five markers came through it as six, where C4's round, which routed every signal net again, ended at two.
The bank's views of its first route and its final views now differ by at most 1.4 ps on any arc (``make compare-views``; C4: 42.2 ps), since the round leaves the first route's wires in place.

The top
-------

.. list-table:: The top by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C4
     - C5
   * - tree
     - -308.2 ps before repair (TNS -12,671 ps), met after, 1,607 hold buffers
     - M 441.7 ps, bank pins 185.3 to 185.8 ps after three balance passes (726 delay buffers); -181.1 ps before repair (TNS -4,470.5 ps), met after, 1,257 hold buffers
   * - global route
     - -139.5 ps before repair (TNS -2,940 ps), met after, 307 hold buffers
     - -98.3 ps before repair (TNS -1,186.5 ps), met after, 73 hold buffers
   * - first route and its extraction
     - 0 markers; met, hold -10.0 ps
     - 0 markers after 5 passes; met, hold +0.6 ps
   * - round 1 (every unchanged wire kept)
     - 92 drivers over 288 ps (28 sized), 232 hold buffers; stopped on DRT-1231 and routed every signal net again, 470 violations
     - 93 drivers over 288 ps (29 sized), 66 hold buffers (one taken back), 323 nets changed and 9 cut on their own pins routed again, 0 violations after 4 passes
   * - round 2 (swap only), final
     - met, hold -5.8 ps
     - met, no cell swapped, hold +9.6 ps, 46,635 um2 at 53%

``signoff run signoff/ccu_top.toml -j 14 --record``: SIGNOFF FAIL, 26 passed; failed slack, only on its stale setup row; open DRC and levels.
With C5's rows (``signoff/ccu_top_pending``, 8 cores, 59.1 minutes): SIGNOFF OPEN, 27 passed; open DRC and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - C4
     - C5
   * - setup at SS (func)
     - -3.9 ps, 2 of 18,380 endpoints
     - +18.3 ps, ``m_axi_wready`` into ``m_axi_wdata[46]_reg``
   * - hold at FF
     - +2.7 ps
     - +9.6 ps, ``u_axi_write.write_error_reg`` into ``u_rst_axi_read_copy.u_flop/SI``
   * - clock slew at TT, port skew at SS
     - 54.4 ps, 32.6 ps
     - 42.7 ps at ``u_axi_read.g_id[10].line_q[3]_reg/CLK``, 28.1 ps (526 port registers)
   * - signal slew over 320 ps
     - none
     - none; worst 294.4 ps at ``place3313/A``
   * - DRC
     - 236 M4.W.3 markers ('tool:' row)
     - 236 M4.W.3 markers at the same SRAM supply pads, among them (225.77, 18.01) um ('tool:' row)
   * - routing, LVS, IR drop, power
     - 0 markers, met, 1.27% (8.9 mV), 235.5 mW
     - 0 markers, clean, 1.27% (8.9 mV) on VDD and 0.97% on VSS, 237.2 mW
   * - bench, coverage, mutants
     - 16 of 16; 100%; 29 of 30
     - 16 of 16; 100% of 934 lines and 385 branches; 29 of 30 and 20 of 20, survivor ``rtl/ccu_clean_ctrl.v:82``

The worst setup path at SS is the one that failed in trial K17f, now with two hold buffers on the input where K17f's round had put a third:

.. code-block:: text

                    0.0210    0.0008    0.4351 ^ u_msg_arbiter.g_bank[2].u_buffer.g_entry[2].data_q[39]_reg/CLK (SDFHx1_ASAP7_75t_L)
                              0.6000    1.0351 v input external delay
     1    0.9985    0.0158    0.0021    1.0372 v m_axi_wready (in)
     1    0.9963    0.0126    0.0315    1.0687 v hold7146/Y (BUFx2_ASAP7_75t_R)
     1    1.7109    0.0164    0.0327    1.1014 v input3721/Y (BUFx2_ASAP7_75t_R)
     1    1.9928    0.0179    0.0354    1.1369 v hold7147/Y (BUFx2_ASAP7_75t_R)
   ...
                    0.0109    0.0005    1.5639 ^ m_axi_wdata[46]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0183   slack (MET)

The flow's rounds still choose the port budgets' reference register before they read the SPEF, so they read input setup about 20 ps better than sign-off does (runs/k17g_port_reference.rst).
In C5 that cost no miss, since the first round's hold repair left ``m_axi_wready`` alone.

.. image:: img/ccu_top_c5_clock.png
   :width: 520

.. image:: img/ccu_bank_c5_clock.png
   :width: 300

Own checks
----------

Every own check passed:

.. code-block:: text

   func_ss    setup_slack     PASS   21.11 ps in func at SS (tns max 0.00)
   func_ss    clk_insertion   PASS   468.1 ps at u_msg_arbiter.g_bank[0].u_buffer.g_entry[1].data_q[76]_reg/CLK, limit 595
   func_ss    clk_skew        PASS   68.5 ps from u_held_queue.u_sram.u_mem/rclk to u_msg_arbiter.g_bank[0].u_buffer.g_entry[1].data_q[76]_reg/CLK, limit 100
   func_ff    hold_slack      PASS   7.81 ps in func at FF (tns min 0.00)
   shift_ss   setup_slack     PASS   329.17 ps in shift at SS (tns max 0.00)
   shift_ff   hold_slack      PASS   7.81 ps in shift at FF (tns min 0.00)
   func_ss    bank_pin_insertion_ps.u_bank0         167.6  within

Flat timing's worst setup path is sign-off's, from ``m_axi_wready`` into ``m_axi_wdata[46]_reg`` (+21.1 ps), counted from a bank register as its reference (``u_bank3/u_mshr.older[150]_reg``, 432.4 ps).
Its worst hold path lies inside a bank, from ``u_bank3/g_data[0].u_data_sram.wr_data[21]_reg`` into data SRAM 2 (+7.8 ps), where the bank's own sign-off reads +6.7 ps.
The clock runs from 399.7 to 468.1 ps over 28,789 sinks, a skew of 68.5 ps (C4: 540.8 to 700.5 ps and 159.7 ps), and the bank pins are reached at 167.6 to 168.6 ps, within their 200 ps budget.

The other own checks: ``make ir-sum`` 2.19% on VDD and 1.83% on VSS (bank 0.92% and 0.86%, top 1.27% and 0.97%); ``make scan-shift`` shifted a pattern through every chain of the final netlists (bank 2 chains of 2,519 and 2,520 flops, 2,584 shifts; top 11 chains, 4,357 shifts); ``make vt-mix`` no SLVT instance, 88.7% LVT in the bank and 90.3% in the top; ``make xcheck``, both floorplan checks and every refused-input case passed.

``make clock-branches`` on C5 (SS, func, late arrival with the 5% derate, ps):

.. code-block:: text

   group                                                      gates  sinks earliest   latest
   top free tree                                                  -   2987    402.6    445.5
   u_axi_read.g_id[*].u_gate                                    128   2816    417.9    454.0
   u_msg_arbiter.g_bank[*].u_buffer.g_entry[*].u_gate            32   2784    422.4    468.1
   top SRAM                                                       -      6    399.7    422.8
   bank clock pins (first cell inside)                            -      4    181.7    182.7
   u_bank0 inside                                                 -   5049    405.3    457.0
   u_bank1 inside                                                 -   5049    405.4    457.2
   u_bank2 inside                                                 -   5049    406.3    458.0
   u_bank3 inside                                                 -   5049    406.4    458.1
   all sinks                                                      -  28789    399.7    468.1

Against C4 every group of the top comes 125 to 232 ps earlier, the message entries behind the gates spread over 45.7 ps instead of 152.8, and the bank pins are reached at 182 ps instead of 319.
C4 also had eight copies of message entry gates (``clone_1_...``, 424 sinks); C5 has none.

``make hold-buffers`` on C5's top: 1,257 hold buffers at the tree (C4: 1,607), 73 more at global routing, 66 in round 1 (one taken back), 1,396 in the final database; 174 of the tree stage's serve scan hops between clock branches (C4: 264), 136 of those between AXI read gates.

``make compare-views`` (the bank's final views less those of its first route): largest +1.4 ps (SS clock to output at ``msg_data[51]``) and -1.3 ps (SS setup at ``fill_data[32]``); C4 had 42.2 ps.

What failed or went unchecked
-----------------------------

- Both first sign-offs ended FAIL on stale rows alone. With C5's rows the bank is OPEN on its six router markers, and the top is OPEN on the DRC 'tool:' row and the bank's level. Every row now carries C5's figures (signoff/pending).
- The bank's six markers are the only item of either level with a figure outside its limit; DRC of the top stays a 'tool:' row.
- The rounds' port reference is chosen before the SPEF is read (above); trial K17g's change was not in C5.
- The top's swap round read no setup miss in its own session in C5 (K17f's read -946 ps); it swapped nothing.
- ``RSZ-0032`` in the top's first round logs 18 hold buffers, the last repair call's, where the database holds 66 new ones.
- The hand-off of C5 and its read-back are recorded in doc/release.rst. ``make handoff-check`` fails on one comparison: its ports session at SS counts the input budgets from the hand-off SDC's reference register and reads the worst setup 2.60 ps below flat timing, which counts from a bank register. The top's SS model also gives ``clk`` a latest rising clock tree path below its earliest (183.2 against 377.6 ps); not traced.
- The stage times are those of a machine with side work beside the run, as listed above.
