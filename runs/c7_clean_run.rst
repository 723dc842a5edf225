C7: the top's clock pin at the M5 minimum width, and the gaps at short edges measured at both levels
======================================================================================================

C7 lays out both levels again from an empty build folder with commit 37622b8, on the 15-core, 47 GiB build machine, started at 21:05 UTC.
It changes two things against C6:

- The top's ``clk`` pin is drawn at the M5 minimum width (0.024 um). C6 drew it 0.048 um wide, an even multiple of that width, which breaks M5.W.3 at (162.684, 0.192) um; sign-off's DRC reads 185 of the top's 925 windows of 10 um, and none of the 185 windows of C7's own sign-off holds that place (read from the window GDS files in build/signoff/ccu_top/drc).
- signoff/decks/short_edges.drc measures the gaps at the short edges of M1 to M3 (tip to side and tip to tip, rules S.2 to S.5 of the kit's design rule manual, table 3.12.1) and runs in both sign-offs through ``decks.own``.

Nothing else changed in the RTL, the constraints or the flow; the bank's floorplan script differs from C6's in a comment only.

How it ran
----------

The runs used the project's work tree with build/ a link to an empty folder under /var/cache, not a fresh clone.
The bank's chain was started once, stopped during its global placement when the comment in its floorplan script was edited, and started again; every later stage ran once.

- 21:05 ``make -j3 views-bank final-bank views-bank-route views-bank-final``.
- 21:09 ``make -j2 place-top``, once the bank's placed views were written.
- 21:34 ``make -j2 build/ccu_top/final.odb``, once the bank's route views were written.
- 22:07 ``make build/ccu_top/final.gds``, the short-edge deck by hand on both final GDS files (to write the pending rows below), and ``signoff run signoff/ccu_top.toml --only drc --seed 8 -j 4 --out build/seed8/ccu_top`` beside the rest.
- 22:14 ``make -j3 signoff SIGNOFF_RECORD=--record``: both sign-offs and every own check. It found every layout stage up to date. The README, doc/plan.rst and signoff/pending carried edits not yet committed; no layout stage reads them, and sign-off reads only the pending list from them.

.. code-block:: text

   stage                            threads   start     end    wall exit
   ccu_bank/3_1_global_place              8     1.8     3.0     1.2 0
   ccu_bank/4_cts                         8     3.9     5.0     1.1 0
   ccu_bank/5_1_grt                       8     5.0     6.6     1.6 0
   ccu_top/3_1_global_place               4     5.8     9.3     3.5 0
   ccu_bank/5_route                      11     6.6    25.9    19.3 0
   ccu_top/3_place                        4     9.3    12.9     3.6 0
   ccu_bank/5_2_eco                       6    26.3    43.6    17.3 0
   ccu_top/4_cts                          3    29.7    32.7     3.0 0
   ccu_top/5_1_grt                        8    32.7    35.2     2.5 0
   ccu_top/5_route                        9    35.2    49.0    13.8 0
   ccu_top/5_2_eco                        9    49.5    59.1     9.6 0
   ccu_top/5_3_eco                        8    59.6    60.6     1.0 0
   signoff/ccu_bank                       5    69.2    84.1    14.9 0
   signoff/ccu_top                       14    84.1   106.8    22.7 0
   check/flat-timing                      1   106.8   108.2     1.4 0
   check/scan-shift                       1   109.6   111.2     1.6 0

The lines are those of scripts/stage_times.py over build/stage_times.txt that take a minute or more, with the sign-offs and the longer own checks; minutes count from the bank's first start.
From the first start to the last verdict C7 took 112.1 minutes.

The bank
--------

The bank's inputs are C6's but for the comment, yet its layout is not C6's: global routing read -139.4 ps before repair (TNS -1,205.2 ps) and added 10 hold buffers, and the first route left 4 markers, where C5 and C6 read -122.3 ps, 3 hold buffers and 5 markers. These are C4's figures at both stages. The cause was not traced; the machine was replaced between C6 and C7.
The post-route round then sized no driver, added 30 hold buffers and routed again 75 changed nets and 4 nets cut on their own pins, and left 3 markers; the final database has 5,353 um2 at 57%.

``signoff run signoff/ccu_bank.toml -j 5 --record``: SIGNOFF OPEN, 26 passed; open routing and DRC (the short-edge rows below).

.. list-table::
   :header-rows: 1

   * - Check
     - C6
     - C7
   * - setup at SS (func)
     - +20.9 ps
     - +13.7 ps, ``u_mshr.valid_q[1]_reg`` into ``u_mshr.g_entry[30].u_gate.u_icg/ENA``
   * - hold at FF
     - +6.7 ps
     - +10.1 ps, ``u_mshr.older[378]_reg`` into ``u_mshr.older[376]_reg/SI``
   * - clock slew at TT, skew, port skew at SS
     - 44.3 ps, 45.7 ps, 27.7 ps
     - 39.2 ps, 40.7 ps, 24.5 ps
   * - signal slew over 320 ps
     - none
     - none; worst 287 ps at ``_34912_/A2`` (SS)
   * - routing
     - 6 router markers
     - 3 router markers, all at the tag SRAM's north-east corner: M4 spacing of ``net3415`` to ``u_tag_sram.u_mem`` at (47.68, 33.95) um, an M2 short of ``net3443`` with an obstruction at (47.76, 35.14) um, an M4 short of ``tag_write_field_q[12]`` with ``u_tag_sram.u_mem`` at (47.66, 34.04) um; no short between nets
   * - DRC (kit's deck), LVS
     - 0 markers judged, clean
     - 0 markers judged (12,563 in rules that stock blocks break), clean
   * - gaps at short edges (own deck)
     - not measured
     - M1.S.2 2,951, M1.S.4 3,459, M1.S.5 1,336; none on M2 or M3
   * - IR drop, power
     - 0.92% and 0.86%, 50.3 mW
     - 0.92% and 0.86%, 50.3 mW
   * - bench, coverage, mutants
     - 15 of 15; 100%; 29 of 30 and 20 of 20
     - the same

.. image:: img/ccu_bank_c7_clock.png
   :width: 420

The top
-------

.. list-table:: The top by stage (flow figures at SS, flow constraints)
   :header-rows: 1

   * - Stage
     - C6
     - C7
   * - tree
     - M 446.9 ps, bank pins 197.0 to 197.6 ps after three balance passes (1,001 delay buffers); -71.9 ps before repair (TNS -2,144.3 ps), met after, 1,354 hold buffers
     - M 446.9 ps, bank pins 197.1 to 197.7 ps after three balance passes (1,001 delay buffers); -71.9 ps before repair (TNS -2,148.3 ps), met after, 1,354 hold buffers
   * - global route
     - -86.7 ps before repair (TNS -912.1 ps), met after, 89 hold buffers
     - -101.6 ps before repair (TNS -773.5 ps), met after, 90 hold buffers
   * - first route and its extraction
     - 0 markers after 7 passes; met, hold -9.6 ps
     - 0 markers after 6 passes; met, hold -7.6 ps
   * - round 1 (every unchanged wire kept)
     - 89 drivers over 288 ps (20 sized), 78 hold buffers, 336 nets changed and 6 cut on their own pins routed again, 0 violations after 4 passes
     - 83 drivers over 288 ps (17 sized), 64 hold buffers, 306 nets changed and 8 cut on their own pins routed again, 0 violations after 4 passes
   * - round 2 (swap only), final
     - met, no cell swapped, hold +9.9 ps, 46,711 um2 at 53%
     - met, no cell swapped, hold +8.3 ps, 46,712 um2 at 53%

``signoff run signoff/ccu_top.toml -j 14 --record``: SIGNOFF OPEN, 27 passed; open DRC (the 'tool:' row and the short-edge rows) and levels.

.. list-table::
   :header-rows: 1

   * - Check
     - C6
     - C7
   * - setup at SS (func)
     - +13.1 ps
     - +14.5 ps, ``u_msg_arbiter.g_bank[0].u_buffer.rd_sel[2]_reg`` into ``head[67]_reg``
   * - hold at FF
     - +9.9 ps
     - +8.0 ps, ``chk_demand[10]`` into ``chk_skid_data[22]_reg``
   * - clock slew at TT, port skew at SS
     - 42.9 ps, 40.6 ps
     - 43.3 ps at ``u_axi_read.g_id[2].line_q[7]_reg/CLK``, 35.7 ps (``ret_main_data[26]_reg``, 526 port registers)
   * - signal slew over 320 ps
     - none; worst 313.0 ps
     - none; worst 286.9 ps at ``place3343/A`` (SS)
   * - DRC (kit's deck)
     - 236 M4.W.3 markers ('tool:' row)
     - 236 M4.W.3 markers at the same SRAM supply pads, among them (225.77, 18.01) um ('tool:' row); no other rule judged
   * - gaps at short edges (own deck)
     - not measured
     - M1.S.2 16,356, M1.S.4 18,827, M1.S.5 7,659 (11,804, 13,836 and 5,344 of them in the four banks); none on M2 or M3
   * - routing, LVS, IR drop, power
     - 0 markers, clean, 1.27% and 1.19%, 239.0 mW
     - 0 markers, clean, 1.27% (8.9 mV) on VDD and 1.19% on VSS, 239.0 mW
   * - bench, coverage, mutants
     - 16 of 16; 100%; 29 of 30 and 20 of 20
     - the same

.. image:: img/ccu_top_c7_clock.png
   :width: 520

The clock pin
-------------

In the floorplan of C7 the ``clk`` pin spans x = 162.672 to 162.696 um and y = 0 to 0.192 um on M5 (read from build/ccu_top/2_floorplan.odb).
``signoff run signoff/ccu_top.toml --only drc --seed 8`` on C7's GDS drew 185 windows, one of which (window141.gds in build/seed8/ccu_top/drc) holds the pin and its M5 wire, and found no M5.W.3 marker.
It listed 260 M4.W.3 markers on the same kind of SRAM supply pads inside the banks as the 'tool:' row, among them (102.44, 51.03) um in ``u_bank0``, and the three M1 rows of the short-edge deck; its verdict is FAIL because the pending list that it read still lacked the short-edge rows, which were written while it ran.
A scan by hand of the whole top GDS for merged M4 to M7 shapes whose width across the layer is an even multiple of its minimum found none on M5, M6 or M7, and on M4 only the 3,520 SRAM supply pads (0.216 x 0.096 um) of the 'tool:' row.

Gaps at short edges
-------------------

The flow's deck has rules named M1.S.2 to M1.S.5 (and the same for M2 and M3), but each drops every marker that touches an edge longer than its class allows, and a line end's marker touches its own wire's long sides, so they report almost nothing.
Run by hand on the bad layout of ``make short-edges-case``, which holds one gap just under each limit, the flow's deck gave no marker at all; the project's deck gives exactly the seven markers of that layout and none on the layout with every gap at its limit.
It failed as it should with its S.4 limit lowered to 30 nm (one M2.S.4 marker missing) and with the kit's markers no longer left out (one M2.S.4 marker on the layout at the limit).

On C7 the deck finds no gap under its limit on M2 or M3 at either level; the technology LEF gives the router end-of-line rules on both (31 nm end to end for line ends under 25 nm), and on M1 only an 18 nm spacing and an end-of-line keep-out.
On M1 it finds the counts above. At both levels every marker lies within 30 nm of a V1 landing pad that the router put on a kit cell's M1 pin (a scan of the marker places against the via cells of the final GDS): where the 18 x 22 nm pad reaches past the pin's edge, its side or the jog that it makes faces another pin, the same pin or the M1 rail 18 to 30 nm away.
In most pairs the two edges face each other over 11 nm at 22 nm (M1.S.4), over 22 nm at 18 nm (M1.S.2) and over 9 nm at 25 nm (M1.S.5).
The kit's cells alone give no marker of these rules.
The router places vias on pins with no rule for these gaps, and the flow has no setting that moves them, so the M1 markers are listed as misses with their figures in signoff/pending and not mended.

Own checks
----------

Every own check passed:

.. code-block:: text

   func_ss    setup_slack     PASS   14.48 ps in func at SS (tns max 0.00)
   func_ss    clk_insertion   PASS   487.3 ps at u_msg_arbiter.g_bank[1].u_buffer.g_entry[4].data_q[57]_reg/CLK, limit 595
   func_ss    clk_skew        PASS   86.4 ps from u_held_queue.stored[0]_reg/CLK to u_msg_arbiter.g_bank[1].u_buffer.g_entry[4].data_q[57]_reg/CLK, limit 100
   func_ff    hold_slack      PASS   1.74 ps in func at FF (tns min 0.00)
   shift_ss   setup_slack     PASS   344.94 ps in shift at SS (tns max 0.00)
   shift_ff   hold_slack      PASS   1.74 ps in shift at FF (tns min 0.00)

Flat timing's worst hold path runs from ``chk_demand[10]`` into ``chk_skid_data[22]_reg`` (+1.74 ps at FF), the top's sign-off path, read there at +8.0 ps on its own reference register.
The clock runs from 400.9 to 487.3 ps over 28,794 sinks, a skew of 86.4 ps (C6: 84.6 ps), and the bank pins are reached at 176.2 to 176.8 ps, within their 200 ps budget.

The other own checks: ``make ir-sum`` 2.19% on VDD and 2.055% on VSS (bank 0.92% and 0.86%, top 1.27% and 1.19%); ``make scan-shift`` shifted a pattern through every chain of the final netlists (bank 2 chains, 2,584 shifts; top 11 chains, 4,359 shifts); ``make vt-mix`` no SLVT instance, 88.5% LVT in the bank and 90.4% in the top; ``make xcheck``, both floorplan checks and every refused-input case passed, ``make short-edges-case`` among them.
``make compare-views``: largest +32.8 ps (SS setup at ``fill_data[0]``; C6: +1.4 ps); this bank's round changed 75 nets and C6's 56, and the difference was not traced further.

No hand-off views and no release run were made from C7.

What failed or went unchecked
-----------------------------

- The bank is OPEN on its three router markers and its three M1 short-edge rows, the top on the DRC 'tool:' row, its three M1 short-edge rows and the bank's level.
- The M1 short-edge markers (7,746 in the bank, 42,842 in the top with its banks) are not mended: they come from where the router lands V1 on the kit's pins.
- The deck measures M1 to M3 only; the tip-to-tip rules of M4 to M7 on adjacent tracks (S.3 and S.4) are in the flow's deck, where sign-off counts them among the rules that stock blocks break and does not judge them.
- The bank's layout differs from C6's, though its inputs differ in a comment only, from global routing on; not traced.
- Flat hold is +1.74 ps and flat skew 86.4 ps (over the 80 ps that the fifth round aimed at, within the 100 ps limit).
- C7 ran in the work tree, not in a fresh clone, and the bank's first start was stopped and restarted.
