Fifth round: trials
===================

The fifth round starts from C4's databases (runs/c4_clean_run.rst).
Every trial below is named in the run table (runs/runs.rst), and each one that was judged has its figures here, kept or not.

Top clock structure (K1 to K9)
------------------------------

Up to C4 the top's tree was the builder's: one register tree from one root over the whole die, a macro tree of the 160 clock gates, and four rounds of edits after it.
C4's tree stage repeated trial R4: the builder chose sink clusters of 30 flops for the register tree where it had chosen 10 for C3 (``CTS-0206`` in both logs), the leaf median came to 519.4 ps, the gated branches were aimed at 556.8 ps against C3's 461.4 ps, and the bank pins at 314.0 ps against 261.4 ps.
The new script (doc/plan.rst, section Tree) builds a trunk from the ``clk`` port to a hub at the centre of the bank pins, one tap per region, and lets the builder make only each tap's local tree at fixed clusters of 10 flops within 50 um.
It then balances every group on the middle between its earliest and latest sink.

Every trial ran the top's tree stage on C4's placement (``3_place.odb``) at 3 threads, beside C4, with C3's routed bank views up to K6 and C4's from K7 on.
Global routing used the flow's ``grt.tcl`` at 3 threads, and ``make clock-branches``' script ran on the top's global-route estimate, written as SPEF, with C3's final bank, as in trial T3.

.. list-table:: Tree stage (flow estimate at SS)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - K1, K2
     - first runs of the script
     - The builder's dummy loads were taken for tree buffers (1,670 sinks reported off a leaf), and placement's buffers on the gated nets stopped the gated trees (FLW-0079). Both fixed. K2's natural arrivals: east 446.2, west 373.0, south 215.9 ps, clock gate pins 354 to 370 ps, and a west bank's message entry half 727.6 ps, 280 um from its gate in the east strip.
   * - K3
     - message entry gates moved to the centre of their flops
     - M 485.0 ps, set by bank 2's entries; the east region's 468.9 to 522.8 ps left the window and the stage stopped (FLW-0128).
   * - K4
     - gates drive their trees directly unless the halves are more than a trunk step away
     - M 493.0 ps, set by the AXI read gates; bank pins 252.9 ps, and the stage stopped on the bank limit (FLW-0129).
   * - K5
     - clock gates as LVT ``ICGx4``
     - M 448.4 ps; one east pin 0.1 ps outside the window (FLW-0128).
   * - K6
     - groups balanced on their middle, not their mean
     - passed: M 432.4 ps, bank pins 193.4 to 193.8 ps, west 433.1 to 448.9, south 416.7 to 434.1, east 409.8 to 463.7 ps.
   * - K7
     - the delay that all gated groups of a gate region need goes ahead of their gates; builder clusters fixed; C4's bank views
     - passed: M 432.4 ps, bank pins 174.2 to 174.7 ps (C4's bank insertion 225.2 to 272.7 ps), west 412.3 to 438.2, east 413.5 to 454.4 ps.
   * - K8
     - clock wires estimated on M4 across and M5 up and down
     - M 457.6 ps; a far message half with one buffer for 54 flops spread 53 ps and left the window (FLW-0128).
   * - K9
     - a far half keeps the levels of a whole gate's tree
     - passed: M 457.6 ps, bank pins 202.4 to 203.0 ps, west 451.6 to 479.5, south 457.5 to 475.2, east 434.3 to 479.9 ps; 288 s at 3 threads.

The estimate on M5 alone was the reason for K8.
On K7's global-route database the west region read 414.3 to 440.3 ps on the M5 estimate, 434.8 to 462.3 ps on the M4 and M5 estimate and 446.3 to 476.6 ps on the global route's wires, and a far message half 404.4 to 460.5, 433.9 to 490.0 and 453.1 to 541.8 ps.
The long runs across the die lie on M4 and M6, whose capacitance is about 75% above M5's in the fitted layer values.

.. list-table:: Global routing (flow figures at SS, and the flat clock groups on the global-route estimate)
   :header-rows: 1

   * - Figure
     - C3
     - K6
     - K7
     - K9
   * - setup before repair (TNS)
     - -49.2 ps (-951.0)
     - -98.9 ps (-2,021.9)
     - -91.0 ps (-585.8)
     - -81.6 ps (-993.0)
   * - setup and hold after repair
     - met, met
     - met, +10.0 ps
     - met, +9.2 ps
     - met, +10.0 ps
   * - hold buffers at the tree stage, at global routing
     - 1,836, 241
     - 1,666, 234
     - 1,309, 230
     - 1,424, 2
   * - top free flops
     - 457.5 to 568.2 ps
     - 437.7 to 507.7 ps
     - 440.0 to 496.3 ps
     - 444.8 to 503.7 ps
   * - AXI read ID gates
     - not read
     - 446.7 to 492.3 ps
     - 447.0 to 493.2 ps
     - 446.3 to 496.0 ps
   * - message entry gates
     - 442.6 to 521.9 ps
     - 427.9 to 529.0 ps
     - 426.1 to 539.6 ps
     - 432.5 to 496.1 ps
   * - top SRAMs
     - 474.0 to 568.1 ps
     - 461.4 to 475.9 ps
     - 461.4 to 467.5 ps
     - 470.2 to 482.1 ps
   * - bank clock pins
     - 266.8 to 268.3 ps
     - 206.3 to 211.3 ps
     - 185.5 to 190.9 ps
     - 204.6 to 206.5 ps
   * - inside the banks (C3's final bank)
     - 488.0 to 533.8 ps
     - 426.2 to 477.3 ps
     - 405.4 to 457.0 ps
     - 424.4 to 472.4 ps
   * - all sinks, spread
     - 436.9 to 568.2 ps, 131.3 ps
     - 426.2 to 529.0 ps, 102.8 ps
     - 405.4 to 539.6 ps, 134.2 ps
     - 424.4 to 503.7 ps, 79.3 ps

The C3 column is trial T3's reading of C3's own databases (runs/round4_trials.rst).
K9 is the first tree whose estimate meets the round's 80 ps target over both levels; the latest sink is a bank 0 head register at 503.7 ps, one of three sinks that the builder left off a leaf and the script moved to the nearest one.
Its worst setup paths before repair at global routing are the message arbiter's victim data (``victim_bank_q[0]_reg`` into ``victim_data[*]``) and the head loads of the west buffers, and ``scan_en`` into the moved message gates, all met after repair.
The estimate is not the extraction: the same script read C3's bank pins at 266.8 to 268.3 ps on the global-route estimate and at 244.5 to 247.1 ps on the routed layout, and its free flops at 457.5 to 568.2 ps and 424.9 to 545.4 ps, so K9's figures are judged again on its first route's extraction.

K9 was run twice on the same inputs at 3 threads (K9 and K9r).
Both tree stages wrote the same log lines, and a listing of every clock buffer, gate, delay and hold buffer of the tree database and of the repaired ``4_cts.odb`` (name, cell, location and nets: 6,342 and 7,832 cells) is the same byte for byte.

K9's first route and its extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K9's global-route database was routed with the flow's ``route.tcl`` (14 passes, 3 threads beside C4, 80 minutes) to 0 markers, and extracted with ``extract.tcl``.
Flat timing's script and ``make clock-branches``' script then read the top's netlist and extraction with C4's signed-off bank (func at SS), and ``flow/ccu_top/clock_figures.tcl`` read the top alone at each corner:

.. list-table:: K9 on its first route's extraction
   :header-rows: 1

   * - Figure
     - K9
     - C3 (final layout)
   * - flat setup at SS (func)
     - +9.2 ps
     - -4.2 ps
   * - clock insertion over both levels
     - 419.4 to 503.3 ps
     - 424.9 to 545.4 ps
   * - flat skew (limit 100 ps, target 80 ps)
     - 84.0 ps, both ends in bank 0's message entries
     - 120.5 ps
   * - bank pins, flat budget figure (budget 200 ps)
     - 184.0 to 185.1 ps
     - 201.0 to 203.4 ps
   * - top free flops, AXI read IDs, message entries, SRAMs (clock-branches)
     - 422.7 to 492.8, 433.2 to 486.0, 419.4 to 503.3, 438.4 to 461.8 ps
     - 424.9 to 545.4, 463.1 to 506.6, 439.0 to 503.6, 442.2 to 544.9 ps
   * - inside the banks
     - 420.5 to 472.7 ps
     - 464.4 to 510.2 ps
   * - port registers more than 60 ps from the mean (SS, TT, FF)
     - 0, 0, 0 of 522; worst 33.8, 31.9 and 30.5 ps (``held_push_data[19]_reg``)
     - 17 of 694 at SS (sign-off)
   * - clock pin slew at TT (limit 60 ps)
     - 722 of 8,822 pins over, worst 126.4 ps (``u_msg_arbiter.g_bank[0].u_buffer.g_entry[2].data_q[1]_reg/CLK``)
     - 197.8 ps, 1 pin (sign-off)

The C3 column is C3's final layout from runs/c3_clean_run.rst, so the comparison is of a first route with a finished layout.
K9 meets the insertion cap, the skew limit, the bank pin budget and the port register rule, and misses the skew target by 4 ps and the clock slew limit badly.
The slow pins are the leaves of the gate trees: about 360 message entry flops on leaves of 22 and 43 flops and about 360 AXI read ID flops on leaves of 22, each under one ``BUFx12``.

K10 and K11
~~~~~~~~~~~

K10 gives every gate tree leaves of at most about 12 flops without a deeper tree: a gate, or the end of a far half's run, drives as many first buffers as that takes (quarters for a message entry, halves for an AXI read ID).
Its tree stage came to M 465.3 ps with the bank pins at 222.1 to 222.7 ps: with the target at 216.3 ps, rounding put two delay buffers on the bank branch and left the pins 6 ps past it.
On the global-route estimate at TT, 40 clock pins read over 60 ps (K9 was not read that way); 39 are clock pins of gates on the gate taps' macro trees, which the builder clusters 16 to a leaf (up to 91.4 ps), and one is ``u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg``, a sink that the builder left off a leaf (97.2 ps).

K11 keeps the bank pins at or below their target (one buffer fewer, 202.4 to 203.0 ps at the tree stage) and clusters the gates 8 to a leaf.

.. list-table:: K10 and K11 at global routing (flat clock groups on the global-route estimate, C4's signed-off bank)
   :header-rows: 1

   * - Figure
     - K10
     - K11
   * - setup before repair (TNS), after
     - -75.7 ps (-1,289.7), met
     - -92.9 ps (-1,652.2), met
   * - top free flops
     - 451.1 to 506.7 ps
     - 438.3 to 496.0 ps
   * - AXI read ID gates
     - 464.8 to 501.4 ps
     - 459.2 to 499.3 ps
   * - message entry gates
     - 444.0 to 509.0 ps
     - 443.9 to 511.4 ps
   * - top SRAMs
     - 478.3 to 481.4 ps
     - 465.4 to 481.4 ps
   * - bank clock pins
     - 225.2 to 228.3 ps
     - 204.8 to 206.7 ps
   * - inside the banks
     - 447.0 to 501.3 ps
     - 426.7 to 479.8 ps
   * - all sinks, spread
     - 444.0 to 509.0 ps, 65.0 ps
     - 426.7 to 511.4 ps, 84.7 ps

The two show the trade that the 20 ps delay step forces at the bank branch: on its target the bank sits inside the top's window (65.0 ps over both levels) but its pins come about 20 ps later, which on K9's relation between this estimate and flat timing (204.6 to 206.5 against 184.0 to 185.1 ps) would put them just past the 200 ps budget; one buffer short, the pins keep their budget and the banks' earliest flops widen the spread to 84.7 ps.
A finer delay cell for the last step of the bank branch would give both; it is not tried yet.

K11's first route (0 markers, 83 minutes at 3 threads) read, on its extraction with C4's signed-off bank:

.. list-table:: K9 and K11 on their first route's extraction
   :header-rows: 1

   * - Figure
     - K9
     - K11
   * - flat setup at SS, hold at FF (func)
     - +9.2 ps, not read
     - +29.5 ps, -7.7 ps (``scan_in[8]`` into a message entry flop; the post-route round repairs hold on this extraction)
   * - clock insertion over both levels, flat skew
     - 419.4 to 503.3 ps, 84.0 ps
     - 415.1 to 516.5 ps, 101.4 ps
   * - bank pins, flat budget figure
     - 184.0 to 185.1 ps
     - 182.3 to 182.7 ps
   * - top free flops, AXI read IDs, message entries, SRAMs
     - 422.7 to 492.8, 433.2 to 486.0, 419.4 to 503.3, 438.4 to 461.8 ps
     - 415.1 to 470.6, 445.9 to 491.5, 438.8 to 516.5, 437.2 to 446.7 ps
   * - inside the banks
     - 420.5 to 472.7 ps
     - 418.7 to 470.3 ps
   * - clock pins over 60 ps at TT, worst
     - 722 of 8,822, 126.4 ps
     - 37 of 8,822, 109.2 ps (``u_axi_read.g_id[84].u_gate.u_icg/CLK``)
   * - port registers more than 60 ps from the mean (SS, TT, FF)
     - 0, 0, 0 of 522
     - 0, 0, 0 of 522

K11 takes the clock slew from 722 pins over the limit to 37, all but a few of them gate clock pins on the gate taps' macro trees, and keeps the bank pins within budget.
Its skew is 17 ps worse than K9's: the free flops came 22 ps earlier at their early end (``u_regs.bank_counts[101]_reg`` at 415.1 ps) and bank 0's message entries 13 ps later at their late end (``g_entry[2].data_q[78]`` at 516.5 ps).
The message entries of the west banks, with far halves more than 90 um from their gate, are the widest group in every trial; balancing each half on the global route's wires rather than the placement estimate, a finer last delay step and the gate taps' leaf slew are the next steps.
Neither K9 nor K11 went through a post-route round or a sign-off.

K11's extraction read again
~~~~~~~~~~~~~~~~~~~~~~~~~~~

K11's first route and its extraction were read once more, pin by pin, to find the causes behind its two misses.
The clock pins at TT were listed with their driver, fanout and net span, and every gate's flops at SS were grouped by the first buffer below the gate, so a far half, a near half and a local entry could be told apart.
The same groups were read on the tree stage's estimate (``4_cts.odb``, M4 across and M5 up and down) and on the global route's estimate (``5_1_grt.odb``).
Routing layers of the slow nets were not read.

.. list-table:: K11's clock pins over 60 ps at TT, by driver (extraction)
   :header-rows: 1

   * - Driver
     - Pins on its net
     - Net span (half perimeter)
     - Slew at the driver, at the pins
   * - ``clkbuf_4_15__f_clk_gates_east`` (``BUFx16f``)
     - 18 AXI read ID gates
     - 44.5 um
     - 32.3 ps, 62.1 to 109.2 ps
   * - ``clkbuf_4_14__f_clk_gates_east`` (``BUFx16f``)
     - 13 AXI read ID gates
     - 42.2 um
     - 31.0 ps, 62.0 to 95.5 ps
   * - ``clkbuf_4_12__f_clk_gates_east`` (``BUFx16f``)
     - 10 gates, bank 2's entry gates among them, about 70 um from the driver
     - 90.7 um
     - 28.0 ps, 82.0 to 83.8 ps
   * - ``clkbuf_4_13__f_clk_gates_east`` (``BUFx16f``)
     - 13 AXI read ID gates
     - 31.3 um
     - 32.5 ps, 61.2 to 61.3 ps
   * - ``clkbuf_leaf_177_clk_east`` (``BUFx8``)
     - 11 flops, ``u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg`` 90.1 um away
     - 97.6 um
     - 26.6 ps, 77.2 ps

Thirty-six of the 37 pins are gate clock pins on the gate taps' macro trees.
The builder ignored the macro clusters of 8 and hung up to 18 gates on one of the last buffers of its gate tree, and an ``ICGx4`` clock pin loads 2.3 fF, as much as five flops.
The 37th is the sink that the builder left on an upper net and the script joined to the nearest leaf, 90 um away.

.. list-table:: K11's message entries at SS by bank and half (extraction, and the shift of each group's middle from the tree stage's estimate)
   :header-rows: 1

   * - Bank
     - Entry gates
     - West strip halves
     - East strip halves
     - Shift from the estimate
   * - 0 (south-west)
     - central channel, 115 to 123 um from the west halves and 181 to 196 um from the east halves
     - 446.5 to 482.1 ps
     - 438.8 to 516.5 ps (bodies 464.9 to 516.5 ps)
     - west -5.5 to +13.4 ps, east -11.5 to +21.1 ps
   * - 1 (north-west)
     - central channel, 115 to 122 um and 186 to 193 um
     - 445.3 to 498.2 ps
     - 458.4 to 478.2 ps
     - west -3.7 to +13.2 ps, east +5.1 to +16.0 ps
   * - 2 (south-east)
     - beside their flops
     - local, 453.0 to 462.4 ps
     -
     - -5.7 to -8.8 ps
   * - 3 (north-east)
     - beside their flops
     - local, 448.6 to 468.3 ps
     -
     - -3.1 to -7.6 ps

The west banks' entries are the wide ones, and bank 0's east strip halves the widest.
Two causes stand out:

- In bank 0's entries one to three flops lie in the central channel between the halves, 13 to 66 um from the gate, and fell into a far half. The half's own tree gave them a branch of their own, and they came 20 to 40 ps before the rest (``g_entry[2]``: one flop at 472.2 ps, the other 33 at 511.7 to 516.5 ps). The balance took the half's middle with them, so the body of the half stood 26 to 29 ps after M on the estimate already (491.7 to 494.3 ps against M 465.3 ps).
- The runs of 86 to 90 um between the buffers of ``g_entry[2]``'s halves took 45 to 81 ps at SS on the extraction against 42 to 60 ps on the estimate. The far halves moved by -11.5 to +21.1 ps from the estimate, each by its own amount, while the local entries moved by -3 to -9 ps and the free regions by -11 (west), -19 (east) and -32 ps (south). The global route's estimate did not predict them better: the far halves lay -29 to +11 ps from it on the extraction.

The free flops' early end had a cause of its own.
The builder's leaves within one region spread 18 to 34 ps on the estimate (east 439.7 to 473.4 ps), and the region's single delay could not take that out: 531 of the east region's flops, the register block's counters at the north end, came at 415 to 420 ps on the extraction.

K12 to K17
~~~~~~~~~~

Each change was run as a trial on C4's placement (tree stage at 3 threads), with C4's routed bank views at the tree stage and global routing and C4's signed-off bank in ``make clock-branches``' script.

.. list-table:: Tree stage (flow estimate at SS)
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - K12
     - the gate taps' trees built by the script with leaves of at most 4 gates, five buffer levels below the east tap; near groups for a split gate's flops that lie nearer the gate than their half's centre (18 flops)
     - gate clock pins 183.5 / 363.3 / 394.1 ps against K11's 200.9 / 319.1 / 350.7 ps, so M rose to 498.1 ps and the bank pins to 242.4 ps, and the stage stopped on the bank limit (FLW-0129)
   * - K13
     - K12 with two levels below each gate tap and leaves of at most 6 gates
     - passed: M 441.7 ps, clock gate pins 206.1 / 311.6 / 339.0 ps, bank pins 182.6 to 183.2 ps, west 431.9 to 459.8, south 437.8 to 455.5, east 414.6 to 460.2 ps; 254 s
   * - K14
     - K13 with the free regions balanced leaf by leaf after their shared delay, and a copy of the nearest leaf buffer beside each sink that the builder leaves off a leaf
     - passed: M 441.7 ps, bank pins 182.6 to 183.2 ps, west 431.6 to 451.1, south 435.0 to 448.2, east 431.6 to 451.8 ps; 726 delay buffers against K13's 386; 282 s
   * - K15
     - K14 with a buffer every 45 um along the trunk and every branch
     - M 488.7 ps, clock gate pins 223.1 / 355.5 / 386.0 ps, bank pins 239.6 ps; stopped on the bank limit (FLW-0129)
   * - K16
     - K14 with 45 um runs only on the free regions' branches and the gated halves, and the bank's pin buffer trim
     - passed: M 468.8 ps, set by the copy beside the head register moved in the east region; bank pins 205.1 to 205.6 ps (``BUFx5``, 11.9 ps before their target); 344 s
   * - K17
     - K14 with the bank's pin buffer trim, and the delay buffers of the bank branch allowed 4 ps past the target that a stronger pin buffer takes back
     - passed: M 441.7 ps, bank pins 185.4 to 185.9 ps (``BUFx5``, 4.5 ps before their target against K14's 9.8 ps), regions as K14; 374 s

K12 and K15 were clearly worse at the tree stage and were not routed.
Both show where M comes from: the latest natural group is a local entry of bank 2 behind the east gate tap, so every buffer added on the way to the gates moves M, and the bank pins, which must stand at M - I, with it.

.. list-table:: Global routing (flat clock groups on the global route's estimate with C4's signed-off bank, and the top's clock pin slew at TT on the same estimate)
   :header-rows: 1

   * - Figure
     - K11
     - K14
     - K16
     - K17
   * - setup before repair (TNS), after
     - -92.9 ps (-1,652.2), met
     - -144.1 ps (-2,350.2), met
     - -81.2 ps (-898.5), met
     - -103.7 ps (-637.5), -0.5 ps (``scan_en`` into ``u_apb_bridge.state[1]_reg``)
   * - hold buffers at the tree stage, at global routing
     - not read
     - 1,257, 119
     - 1,314, 74
     - 1,257, 107
   * - top free flops
     - 438.3 to 496.0 ps
     - 435.7 to 463.4 ps
     - 465.3 to 493.1 ps
     - 432.6 to 462.6 ps
   * - AXI read ID gates
     - 459.2 to 499.3 ps
     - 440.2 to 475.5 ps
     - 465.0 to 501.9 ps
     - 435.3 to 471.4 ps
   * - message entry gates
     - 443.9 to 511.4 ps
     - 437.0 to 476.9 ps
     - 465.4 to 506.5 ps
     - 432.7 to 491.9 ps
   * - top SRAMs
     - 465.4 to 481.4 ps
     - 441.0 to 442.3 ps
     - 472.0 to 490.7 ps
     - 440.2 to 442.3 ps
   * - bank clock pins
     - 204.8 to 206.7 ps
     - 185.1 to 189.7 ps
     - 208.4 to 218.2 ps
     - 186.6 to 188.6 ps
   * - inside the banks
     - 426.7 to 479.8 ps
     - 407.0 to 462.9 ps
     - 433.2 to 494.6 ps
     - 411.4 to 464.7 ps
   * - all sinks, spread
     - 426.7 to 511.4 ps, 84.7 ps
     - 407.0 to 476.9 ps, 69.9 ps
     - 433.2 to 506.5 ps, 73.3 ps
     - 411.4 to 491.9 ps, 80.5 ps
   * - clock pins over 60 ps at TT, worst
     - 43, 102.5 ps (``u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg``)
     - 0, 41.1 ps
     - 0, 43.0 ps
     - 0, 41.5 ps

K17 was kept and routed.
It is K14's tree with the bank's flops 5 ps nearer M.
Its spread at global routing is 80.5 ps against K14's 69.9 ps because one far half, the west half of bank 0's ``g_entry[5]``, moved 38.7 ps from the tree stage's estimate to the global route's (491.9 ps), where the other far halves moved 2 to 27 ps and the local entries 7 to 10 ps.
The difference is one long run routed differently, not the trim.
K16's 45 um runs did not narrow the global route's spread (73.3 ps) and cost 27 ps of M, so they were dropped.

K17's first route and its extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K17's global-route database was routed with the flow's ``route.tcl`` (14 passes, 3 threads, 73 minutes) to 0 markers and 0 antenna violations, and extracted with ``extract.tcl``.
It was read as K11 was: flat timing's script and ``make clock-branches``' script on the top's routed netlist (fill and tap cells left out) and extraction with C4's signed-off bank, and ``flow/ccu_top/clock_figures.tcl`` on the top alone at each corner.

.. list-table:: K11 and K17 on their first route's extraction
   :header-rows: 1

   * - Figure
     - K11
     - K17
   * - flat setup at SS, hold at FF (func)
     - +29.5 ps, -7.7 ps
     - +12.3 ps, +3.4 ps
   * - clock insertion over both levels, flat skew (limit 100 ps, target 80 ps)
     - 415.1 to 516.5 ps, 101.4 ps
     - 399.7 to 472.9 ps, 73.1 ps
   * - earliest and latest sink
     - ``u_regs.bank_counts[101]_reg``, bank 0's ``g_entry[2].data_q[78]_reg``
     - ``u_held_queue.u_sram.u_mem/rclk``, bank 0's ``g_entry[5].data_q[15]_reg``
   * - bank pins, flat budget figure (budget 200 ps)
     - 182.3 to 182.7 ps
     - 167.2 to 169.3 ps
   * - top free flops, AXI read IDs, message entries, SRAMs
     - 415.1 to 470.6, 445.9 to 491.5, 438.8 to 516.5, 437.2 to 446.7 ps
     - 402.7 to 446.0, 423.7 to 460.4, 426.2 to 472.9, 399.7 to 426.1 ps
   * - inside the banks
     - 418.7 to 470.3 ps
     - 406.1 to 459.5 ps
   * - clock pins over 60 ps at TT, worst
     - 37 of 8,822, 109.2 ps (``u_axi_read.g_id[84].u_gate.u_icg/CLK``)
     - 0 of 8,822 (none over 50 ps), 42.5 ps (``u_axi_read.g_id[106].line_q[20]_reg/CLK``)
   * - port registers more than 60 ps from the mean (SS, TT, FF)
     - 0, 0, 0 of 522
     - 0, 0, 0 of 522; worst 33.7, 31.2 and 29.2 ps (``held_push_data[11]_reg``)

K17 meets every figure that this round set for the first route: no clock pin over 55 ps at TT, 73.1 ps of flat skew against the 80 ps target, the bank pins about 26 ps inside their 195 ps mark and the latest sink at 472.9 ps against 575 ps.
The latest sinks are still the far halves of bank 0's entries, and the earliest the south region: the held-return queue's SRAM and the return ingress came 34 ps before the tree stage's estimate (K11: 32 ps), where the other free regions came 12 to 14 ps before it.
The two ends are the next margin: the south branch runs about 150 um along the south edge on two long runs, and the far halves' runs move by up to 39 ps between the estimates, one run at a time.
Neither is taken out by the balance, which reads the placement's estimate.

K17 was run twice on the same inputs at 3 threads (K17 and K17r, the second with the script as committed, whose code is the same).
Both tree stages wrote the same 181 flow, builder and repair lines, and the listing of every clock buffer, gate, delay and hold buffer of the tree database and of the repaired ``4_cts.odb`` (7,169 and 8,492 cells) is the same byte for byte.

Not run for K12 to K17: a post-route round, sign-off, flat timing in the shift mode, and a reading of the routed clock nets' layers.
K12, K13 and K15 went no further than the tree stage, and K14 and K16 no further than global routing.
The flat setup and hold are the first route's, before the post-route round, and the 0.5 ps setup miss that K17's global routing left (``scan_en`` into the APB bridge, flow constraints) was not followed up.

K17f: K17 through the post-route round and sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

K17's first route was taken on through the flow's post-route rounds, final stage and GDS by hand, in the flow's own sessions and thread counts (``eco.tcl`` at 9 threads, the swap round and ``finish.tcl`` at 8), with C4's bank, and then through ``signoff run signoff/ccu_top.toml -j 10`` with C4's bank sign-off as the bank's level.
The machine carried about 30 threads on 15 cores while it ran.

The round changed 320 nets around 160 edited cells (9 repeaters, 26 hold buffers, 81 drivers over 288 ps of which 24 were sized up), routed them again with 5 nets cut on their own pins, and ended at 0 violations after 28.6 minutes of routing.
The swap round changed 11 cells from RVT to LVT, and its own session then read -946.0 ps of setup, where the final stage's session read the same layout as met with hold +9.7 ps; B2 showed the same kind of reading (runs/round5_bank_round.rst), and it was not traced.

.. list-table:: The top's sign-off, R10 (K11's tree) and K17f (C4's bank)
   :header-rows: 1

   * - Check
     - R10
     - K17f
   * - setup at SS (func)
     - +24.2 ps
     - -15.9 ps, 19 of 18,372 endpoints (-163.1 ps in all), ``m_axi_wready`` into ``m_axi_wdata[*]_reg``
   * - hold at FF
     - +0.02 ps
     - +9.7 ps
   * - clocks (clock slew at TT, port skew)
     - FAIL, 75.0 ps at ``u_msg_arbiter.g_bank[0].u_buffer.head[22]_reg/CLK``
     - PASS, 16 of 16 items: worst clock pin 42.5 ps, port skew 28.6 ps
   * - electrical, routing, LVS, IR drop
     - pass, 1.27%
     - pass, 1.27%
   * - DRC
     - 236 M4.W.3 markers ('tool:' row)
     - the same 236 M4.W.3 markers ('tool:' row)

The verdict was SIGNOFF FAIL with 27 items passed: levels failed because C4's bank report predates a change of ``rtl/ccu_bank_mshr.v`` (its own loop variable, which leaves the netlist unchanged), and slack and DRC were open on their rows.
K17 closes the top's clock checks at sign-off.
Its setup miss is an input path: ``m_axi_wready`` passes three hold buffers (about 95 ps) on its way to the write data registers, which the flow's hold repair put on the input's shared net for the later of its capture flops, and ``m_axi_wdata[6]_reg`` is clocked at 360 ps at SS, 73 ps before the register at the mean arrival from which sign-off counts the port's budget (``u_answer_merge.g_bank[2].u_buffer.store[32]_reg``, 434 ps).
About 40 ps of that is the 5% derate, early on the capture clock and late on the reference, and the rest is the distance of the two registers from the mean on the extraction (each within the 60 ps that the port registers are held to).
R10's final layout, on K11's tree, also starts this input with hold buffers (``hold7184``) and met setup by 24.2 ps over the whole top.
Where the hold buffers go, and the east region's place against the mean on the final layout, are the next step; neither was changed here.

Flat timing of K17f's final layout with C4's signed-off bank, run as ``make flat-timing`` runs it (four sessions, both netlists linked, each bank copy with its own SPEF):

.. list-table:: Flat timing, R10 (K11's tree) and K17f
   :header-rows: 1

   * - Figure
     - R10
     - K17f
   * - func setup at SS
     - +24.2 ps
     - -14.6 ps (TNS -139.5 ps), ``m_axi_wready`` into ``m_axi_wdata[6]_reg``, the path above
   * - hold at FF, func and shift
     - -12.4 ps, ``scan_in[8]`` into a message entry flop of bank 0
     - +6.0 ps
   * - clock insertion (cap 595 ps), flat skew (limit 100 ps, target 80 ps)
     - 418.0 to 516.6 ps, 98.6 ps
     - 399.7 to 472.7 ps, 73.0 ps
   * - bank pins (budget 200 ps)
     - 181.5 to 183.1 ps
     - 167.3 to 169.4 ps
   * - shift setup at SS
     - +332.3 ps
     - +328.7 ps

On the final layout K17 keeps the figures of its first route: 73.0 ps of flat skew, the latest sink at 472.7 ps and the bank pins 31 ps inside their budget, and flat hold is met, scan hops included.
