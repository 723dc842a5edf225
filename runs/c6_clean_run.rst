C6: both levels laid out again with the register bridge and TABLE_BASE mends
============================================================================

C6 is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone with build/ a link to an empty folder, on the 15-core, 48 GiB build machine, started at 07:40:01 UTC.
It lays out the RTL with two mends in the top's register logic (commit dcd23aa):

- The register bridge no longer clears its held access (write flag, address, data) or its answer (acknowledge, error, read data) on either reset. Before, a core reset that fell after the read's acknowledge had entered the ``pclk`` synchronizer cleared the answer that the ``pclk`` half was about to take, so the read completed without PSLVERR and returned zero (Interface specification, Where requests meet).
- ``TABLE_BASE`` writes complete with PSLVERR from the first check or return accepted after the core reset until an invalidating clean that started after the last one has ended. Before, lines of the old table stayed valid after a base change, so checks hit them and dirty lines were written into the new table. The refusal adds five flops, one beside the ingress (``port_accept_q``) and four in the registers.

The bank's RTL, constraints and flow are the same as C5's, so its layout is C5's again, figure for figure.

The chain was started in four make calls in the same checkout, since the mends were written while the bank was being laid out:

- 07:40 ``make -j3 views-bank final-bank views-bank-route views-bank-final`` on commit 329bf3d, whose bank inputs are those of the mended commit byte for byte.
- 07:46 the checkout moved to dcd23aa (the mends), and ``make -j2 place-top`` synthesized and placed the top.
- 08:14 ``make -j2 build/ccu_top/final.odb``, once the bank's route views were written.
- 09:05 the checkout moved to 7209156 (the testbench cases and documents, with no layout input changed), and ``make -j3 signoff SIGNOFF_RECORD=--record`` wrote the top's GDS, ran both sign-offs and every own check. It found every earlier stage up to date.

No stage was stopped or run by hand. Beside the chain ran the testbench work at up to four threads and one CI run (09:06 to 09:22).

Tests of the mends
------------------

Both cases are in the top's bench, inside the runs ``reset_core`` and ``apb`` (the bench already has the 12 runs that sign-off allows).
Each failed on the RTL before the mends (57df076's ``rtl/``, run in a separate checkout) and passes on dcd23aa:

- ``reset_core`` sweeps ``rst_n`` over 110 offsets 0.6 ns apart, from 0.35 to 65.75 ns after the setup edge of an ID read, a ``STATUS`` read and a refused access (an undefined address or ``INVALIDATE`` alone), with the block enabled and idle, and brings the block back after each reset. Before the mends: ``ID read met by rst_n 18.4 ns after its setup edge completed normally with 00000000``, from 18.4 to 35.8 ns, and the same for ``STATUS`` and for refused accesses completing without PSLVERR. After: the ID read completes normally 80 times and with PSLVERR 30 times, ``STATUS`` 79 and 31 times, and every refused access gets PSLVERR.
- ``apb`` caches 8 clean lines (denied checks) or 20 dirty ones (a return each) from table 0x123, then writes ``TABLE_BASE`` with ``CTRL.ENABLE`` clear and ``IDLE`` set. Before the mends: ``write of 00000456 to register 008: PSLVERR 0, expected 1`` and eight checks answered from the old table without a read. After: the write is refused, and after ``CLEAN|INVALIDATE`` it is taken, every check reads its record from table 0x456 and is granted, and no record of table 0x123 is lost or written into 0x456. A write right after the core reset is taken, and an invalidating clean during which a check is accepted leaves the base refused.

The bench's own model of PSLVERR follows the refusal, and ``reset_apb`` runs ``CLEAN|INVALIDATE`` before its loop of ``TABLE_BASE`` writes cut by ``presetn``, so those writes still take effect.
RTL simulation cannot show the mixed bits that a reset landing on the other half's sampling edge could give in silicon, so the held access's lost reset is argued from the handshake (Interface specification, Resets) and not shown by a test.
The refusal flag follows an acceptance by three edges, so a ``TABLE_BASE`` write served within three cycles of an accepted operation while enabled would be taken; the specification allows such writes only with ``CTRL.ENABLE`` clear, and no test covers that window.
The miss latency given in the specification (16 cycles from acceptance to the AR offer and 16 from the R handshake to the answer) was measured in a trace of the ``apb`` run.

Stage times
-----------

.. code-block:: text

   stage                            threads   start     end    wall exit
   ccu_bank/3_1_global_place              8     0.7     2.8     2.1 0
   ccu_bank/3_place                       8     2.8     3.9     1.1 0
   ccu_bank/4_cts                         8     4.0     5.8     1.8 0
   ccu_bank/5_1_grt                       8     5.8     8.2     2.4 0
   ccu_top/3_1_global_place               4     7.1    12.2     5.1 0
   ccu_bank/5_route                      11     8.2    32.3    24.0 0
   ccu_top/3_place                        4    12.2    16.2     4.0 0
   ccu_bank/5_2_eco                       6    32.7    56.0    23.3 0
   ccu_top/4_cts                          3    34.7    38.4     3.8 0
   ccu_top/5_1_grt                        8    38.4    41.9     3.5 0
   ccu_top/5_route                        9    41.9    62.6    20.7 0
   ccu_bank/5_3_eco                       4    56.7    57.7     1.1 0
   ccu_bank/6_final                       4    57.7    58.9     1.1 0
   ccu_bank/views_final_ss                2    58.9    60.1     1.3 0
   ccu_top/5_2_eco                        9    63.2    77.6    14.3 0
   ccu_top/5_3_eco                        8    78.3    79.8     1.4 0
   ccu_top/6_final                        8    79.8    81.3     1.6 0
   signoff/ccu_bank                       5    85.0   106.8    21.7 0
   signoff/ccu_top                       14   106.8   131.8    25.1 0
   check/flat-timing                      1   131.8   133.9     2.1 0
   check/flat-timing-case                 1   133.9   136.0     2.1 0
   check/scan-shift                       1   136.1   139.4     3.3 0
   check/scan-shift-case                  1   139.4   140.4     1.1 0
   whole run: 141.0 minutes (2.35 h) from the first start to the last end

The lines are those of scripts/stage_times.py over build/stage_times.txt that take a minute or more, with the sign-offs and the longer own checks.
C6 took 141.0 minutes from its first start to its last verdict (C5: 239.3), since each level's sign-off passed on its first run and the machine carried less beside it.

The bank
--------

Every flow figure of the bank is C5's: -122.3 ps before repair at global routing (TNS -702.4 ps) and 3 hold buffers, 6 router violations after the post-route round, met with hold +6.7 ps and 5,350 um2 at 57% in the final database.
``signoff run signoff/ccu_bank.toml --record`` at 5 cores: SIGNOFF OPEN, 27 passed, open routing.
Setup +20.9 ps, hold +6.7 ps, clock slew 44.3 ps, skew 45.7 ps, port registers within 27.7 ps of their mean, no signal pin over 320 ps, IR drop 0.92% and 0.86%, 50.3 mW, bench 15 of 15, coverage 100%, mutants 29 of 30 and 20 of 20 (survivor ``rtl/ccu_clock_gate.v:9``).
The six markers are C5's, at the same places (build/signoff/ccu_bank/routing/violations.txt), and the bank's layout picture is byte for byte C5's (runs/img/ccu_bank_c5_clock.png).

The top
-------

.. list-table:: The top by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C5
     - C6
   * - tree
     - M 441.7 ps, bank pins 185.3 to 185.8 ps after three balance passes (726 delay buffers); -181.1 ps before repair (TNS -4,470.5 ps), met after, 1,257 hold buffers
     - M 446.9 ps, bank pins 197.0 to 197.6 ps after three balance passes (1,001 delay buffers); -71.9 ps before repair (TNS -2,144.3 ps), met after, 1,354 hold buffers
   * - global route
     - -98.3 ps before repair (TNS -1,186.5 ps), met after, 73 hold buffers
     - -86.7 ps before repair (TNS -912.1 ps), met after, 89 hold buffers
   * - first route and its extraction
     - 0 markers after 5 passes; met, hold +0.6 ps
     - 0 markers after 7 passes; met, hold -9.6 ps
   * - round 1 (every unchanged wire kept)
     - 93 drivers over 288 ps (29 sized), 66 hold buffers, 323 nets changed and 9 cut on their own pins routed again, 0 violations after 4 passes
     - 89 drivers over 288 ps (20 sized), 78 hold buffers, 336 nets changed and 6 cut on their own pins routed again, 0 violations after 4 passes
   * - round 2 (swap only), final
     - met, no cell swapped, hold +9.6 ps, 46,635 um2 at 53%
     - met, no cell swapped, hold +9.9 ps, 46,711 um2 at 53%

The post-route rounds and the final stage now read the constraints after the SPEF (trial K17g), and C6 is the first full run with that order; the rounds chose ``u_msg_arbiter.g_bank[1].u_buffer.g_entry[1].data_q[64]_reg`` as the reference of the ``clk`` port budgets (FLW-0154).

``signoff run signoff/ccu_top.toml -j 14 --record``: SIGNOFF OPEN, 27 passed; open DRC ('tool:' row) and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - C5
     - C6
   * - setup at SS (func)
     - +18.3 ps, ``m_axi_wready`` into ``m_axi_wdata[46]_reg``
     - +13.1 ps, ``u_axi_read.beat[68]_reg`` into ``read_error_dest[1]_reg``
   * - hold at FF
     - +9.6 ps
     - +9.9 ps, ``u_msg_arbiter.g_bank[2].u_buffer.head[55]_reg`` into ``head[45]_reg``
   * - clock slew at TT, port skew at SS
     - 42.7 ps, 28.1 ps
     - 42.9 ps at ``u_axi_read.g_id[6].line_q[7]_reg/CLK``, 40.6 ps (``ret_main_data[26]_reg``, 526 port registers)
   * - signal slew over 320 ps
     - none; worst 294.4 ps
     - none; worst 313.0 ps at ``place2265/A`` (SS)
   * - DRC
     - 236 M4.W.3 markers ('tool:' row)
     - 236 M4.W.3 markers at the same SRAM supply pads, among them (225.77, 18.01) um ('tool:' row, tried again with signoff 1.6d)
   * - routing, LVS, IR drop, power
     - 0 markers, clean, 1.27% and 0.97%, 237.2 mW
     - 0 markers, clean, 1.27% (8.9 mV) on VDD and 1.19% on VSS, 239.0 mW
   * - bench, coverage, mutants
     - 16 of 16; 100% of 934 lines and 385 branches; 29 of 30 and 20 of 20
     - 16 of 16; 100% of 956 lines and 401 branches; 29 of 30 and 20 of 20, survivor ``rtl/ccu_clean_ctrl.v:82``

The new flop ``port_accept_q_reg`` takes the second worst setup path (+15.8 ps from ``ret_valid``).
The worst path runs from the AXI read data's beat register through a fan-out tree into the read error capture in the registers:

.. code-block:: text

                    0.0138    0.0009    0.4455 ^ u_axi_read.beat[68]_reg/CLK (SDFHx1_ASAP7_75t_L)
     6    4.9661    0.0730    0.0872    0.5326 ^ u_axi_read.beat[68]_reg/QN (SDFHx1_ASAP7_75t_L)
     2    4.8441    0.0438    0.0597    0.5923 ^ rebuffer8606/Y (BUFx2_ASAP7_75t_R)
     5   11.1051    0.0369    0.0452    0.6376 ^ place3540/Y (BUFx6f_ASAP7_75t_R)
    16   17.4819    0.0754    0.0577    0.6952 ^ fanout5457/Y (BUFx4f_ASAP7_75t_R)
   ...
                                        0.0131   slack (MET)

.. image:: img/ccu_top_c6_clock.png
   :width: 520

Own checks
----------

Every own check passed:

.. code-block:: text

   func_ss    setup_slack     PASS   13.06 ps in func at SS (tns max 0.00)
   func_ss    clk_insertion   PASS   485.3 ps at u_msg_arbiter.g_bank[0].u_buffer.g_entry[3].data_q[6]_reg/CLK, limit 595
   func_ss    clk_skew        PASS   84.6 ps from u_held_queue.stored[0]_reg/CLK to u_msg_arbiter.g_bank[0].u_buffer.g_entry[3].data_q[6]_reg/CLK, limit 100
   func_ff    hold_slack      PASS   1.95 ps in func at FF (tns min 0.00)
   shift_ss   setup_slack     PASS   337.29 ps in shift at SS (tns max 0.00)
   shift_ff   hold_slack      PASS   1.95 ps in shift at FF (tns min 0.00)
   func_ss    bank_pin_insertion_ps.u_bank0         178.0  within

Flat timing's worst setup path is sign-off's (+13.1 ps).
Its worst hold path runs from ``m_axi_wready`` into ``u_axi_write.wvalid_reg`` (+1.95 ps at FF), with the input budget counted from ``miss_head_data[5]_reg`` as its reference (239.1 ps), where the top's sign-off reads +9.9 ps on its own reference.
The clock runs from 400.7 to 485.3 ps over 28,794 sinks, a skew of 84.6 ps (C5: 399.7 to 468.1 ps and 68.5 ps), and the bank pins are reached at 177.6 to 178.0 ps, within their 200 ps budget.

The other own checks: ``make ir-sum`` 2.19% on VDD and 2.05% on VSS (bank 0.92% and 0.86%, top 1.27% and 1.19%); ``make scan-shift`` shifted a pattern through every chain of the final netlists (bank 2 chains, 2,584 shifts; top 11 chains, 4,359 shifts); ``make vt-mix`` no SLVT instance, 88.7% LVT in the bank and 90.5% in the top; ``make xcheck``, both floorplan checks and every refused-input case passed.
``make compare-views``: largest +1.4 ps (SS clock to output at ``msg_data[51]``), as in C5.

``make clock-branches`` on C6 (SS, func, late arrival with the 5% derate, ps):

.. code-block:: text

   group                                                      gates  sinks earliest   latest
   top free tree                                                  -   2992    400.7    459.3
   u_axi_read.g_id[*].u_gate                                    128   2816    435.6    474.5
   u_msg_arbiter.g_bank[*].u_buffer.g_entry[*].u_gate            32   2784    426.7    485.3
   top SRAM                                                       -      6    409.1    448.3
   bank clock pins (first cell inside)                            -      4    192.1    192.5
   u_bank0 inside                                                 -   5049    414.5    466.2
   all sinks                                                      -  28794    400.7    485.3

Against C5 the bank pins come 10 ps later and the message entries behind their gates spread over 58.6 ps instead of 45.7, which sets the flat skew.
``make hold-buffers``: 1,354 hold buffers at the tree, 89 more at global routing, 78 in round 1, 1,521 in the final database (C5: 1,396); 195 of them serve scan hops between clock branches.

Hand-off and release runs
-------------------------

``make handoff`` wrote the views with the run named C6 and commit 7209156.
``make handoff-check`` FAIL on one comparison: its ports session at FF reads the top's worst hold at +8.02 ps against flat timing's +1.95 ps (the check wants them equal within 0.01 ps).
The hand-off SDC counts the input budgets from ``u_axi_read.g_id[52].line_q[13]_reg``, the register that scripts/handoff/sdc.tcl finds nearest the mean on the top with the bank's model, and flat timing from ``miss_head_data[5]_reg``, so the two read the same input path against different clock arrivals; C5's views failed the same comparison at SS on setup.
Every other comparison and read-back session passes, and every port arc of the top's model lies within 1.67 ps of flat timing (``scan_in[2]`` at SS).
``make handoff-check-case`` refused all four spoilt inputs.
Every model's clock tree paths are in order; C5's SS top model had a latest rising path below its earliest, which C6's does not (376.8 to 471.5 ps), and its cause was not traced.

``signoff run --release`` (``--out build/release/LEVEL``): the bank SIGNOFF FAIL, 28 passed, failed routing, in 30.5 minutes at 4 threads; the top SIGNOFF FAIL, 28 passed, failed DRC (the 'tool:' row is not accepted there) and levels, in 45.2 minutes at 8 threads, beside the bank's.
No release document was written from C6 (doc/release.rst and doc/integration.rst describe release 1.1 from C5).

What failed or went unchecked
-----------------------------

- The bank is OPEN on its six router markers and the top on the DRC 'tool:' row and the bank's level, as in C5.
- Flat hold margin fell from +7.8 to +1.95 ps, at an input port whose budget counts from flat timing's own reference register; the top's sign-off reads +9.9 ps. Flat skew rose from 68.5 to 84.6 ps, within the 100 ps limit but over the 80 ps that the fifth round aimed at.
- Top setup fell from +18.3 to +13.1 ps on a path that the mends did not touch.
- The bank was laid out from commit 329bf3d's checkout and the top from dcd23aa's; the bank's inputs are the same in both, and its figures equal C5's.
- ``make handoff-check`` fails on one comparison (above).
- The stage times are those of a machine with side work beside the run, as listed above.
