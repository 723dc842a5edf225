Release 1.1
===========

Release 1.1 hands chip integration the views of both levels from run C5, ``make -j3 signoff`` of commit 73f49df on a fresh clone with an empty build folder (runs/c5_clean_run.rst).
Neither level is signed off.
The bank's sign-off is OPEN on six router markers and the top's is OPEN on the DRC 'tool:' row and the bank's level, and both release runs fail, since nothing may be open there.
Every other sign-off check and every own check of ``make signoff`` passes at both levels, flat timing included; the hand-off read-back fails on one comparison (below).
Integration can place, route to and time the block from these views; the open items below are the ones it inherits.

What was built
--------------

- Layout: commit 73f49df, run C5, ``make -j3 signoff SIGNOFF_RECORD=--record`` from a fresh clone with an empty build folder, started at 19:47 UTC on the 15-core build machine. Every stage, both sign-offs and every own check ran in that checkout and build folder.
- Wall time: make ran for 2 h 56 min (176.4 minutes, 20 of them stopped while the bank's second sign-off ran). Each level's second sign-off on C5's own rows took 24.6 minutes (bank, inside make's run) and 59.1 minutes (top, after it), so C5 took 3 h 59 min (239.3 minutes) from its start to the top's second verdict.
- Hand-off: ``make handoff HANDOFF_RUN_ccu_bank=C5 HANDOFF_RUN_ccu_top=C5 HANDOFF_COMMIT_ccu_bank=73f49df HANDOFF_COMMIT_ccu_top=73f49df`` on C5's build folder, 3.8 minutes (230 s, four jobs at a time, beside the top's second sign-off); the manifest lists each file with its run, the commit and its checksum. The views are not committed; ``make`` rebuilds them from the committed files.

What integration receives
-------------------------

For each level, in build/handoff/LEVEL/ (doc/integration.rst, "Hand-off views"):

.. list-table::
   :header-rows: 1

   * - View
     - ``ccu_top``
     - ``ccu_bank``
   * - GDS
     - ``ccu_top.gds``, with the bank's GDS as cell ``ccu_bank``
     - ``ccu_bank.gds``
   * - abstract
     - ``ccu_top.lef``
     - ``ccu_bank.lef``
   * - timing models at SS, TT and FF
     - ``ccu_top_ss.lib``, ``_tt.lib``, ``_ff.lib``, tables over clock and data slews
     - ``ccu_bank_ss.lib``, ``_tt.lib``, ``_ff.lib``
   * - netlists
     - ``ccu_top.v`` (logic), ``ccu_top_physical.v`` (with fill, taps and decaps)
     - ``ccu_bank.v``, ``ccu_bank_physical.v``
   * - parasitics
     - ``ccu_top_ss.spef``, ``ccu_top_ff.spef``
     - ``ccu_bank_ss.spef``, ``ccu_bank_ff.spef``
   * - constraints by mode
     - ``ccu_top_func.sdc``, ``ccu_top_shift.sdc``
     - ``ccu_bank_func.sdc``, ``ccu_bank_shift.sdc``

The views are of the same kinds and names as in release 1.0. The kit's extraction rules define one corner, so the SS and FF parasitics of a level are the same extraction under two names.

Checks of the views
-------------------

``make handoff-check`` (7.2 minutes) reads the hand-off folder alone, as integration would (doc/integration.rst, "Read-back"): **FAIL**, on one comparison with the flat run.

- Every OpenSTA session of both levels (SS, TT and FF in the functional mode, SS in the shift mode) links every instance to a Liberty cell, finds the same signal pins in netlist, Liberty and LEF, annotates every loaded net, reads the constraints without a message and clocks every register.
- The GDS read-back of both levels passes: each top cell and outline matches its LEF, and the top's four ``ccu_bank`` placements match the bank's own GDS.
- The top's model against flat timing at every port, at SS and FF (868 check figures and 424 output arrivals a corner): every arc within the 5 ps tolerance, the largest difference 1.58 ps (hold at FF on ``scan_in[7]``). Release 1.0's miss on ``scan_in[7]`` (5.06 ps) is gone.
- The failing comparison: the ports session at SS must read flat timing's worst setup to 0.01 ps, and reads +18.51 against +21.11 ps on the same path from ``m_axi_wready``. The hand-off SDC counts the input budgets from the register that its constraint script found nearest the mean on the top with the bank's model (``u_axi_read.g_id[74].line_q[13]_reg``), and flat timing from one that it chooses among both levels' registers. In C2 the worst setup path ran between registers, where the reference does not count. The tolerance was not changed, and the miss is a row of signoff/pending.

``make handoff-check-case`` (27 s) refused all four spoilt inputs: a bank GDS whose top cell is renamed, a bank Liberty without the ``msg_victim`` pin (in the bank's session and where the top links it), a bank SPEF with the clock net alone, and a top model with one arc moved by 15 ps (read as +14.67 ps).

A reading of the models found one fault that no check looks at: the top's SS model gives ``clk`` a latest rising clock tree path of 183.2 ps below its earliest of 377.6 ps, and an earliest falling one of 190.3 ps; both low values are the arrival at the bank clock pins. The TT and FF models are in order. It was not traced, and doc/integration.rst tells integration to take the SS insertion from the read-back instead.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``ccu_bank``
     - ``ccu_top``
   * - ``signoff run`` (C5), first
     - SIGNOFF FAIL: 26 passed; failed routing and LVS, each only on a stale short row
     - SIGNOFF FAIL: 26 passed; failed slack, only on a stale setup row; open DRC, levels
   * - ``signoff run`` (C5), with C5's rows
     - SIGNOFF OPEN: 27 passed; open routing (6 markers)
     - SIGNOFF OPEN: 27 passed; open DRC (the 'tool:' row), levels
   * - ``signoff run --release`` (C5's build folder, ``--out build/release/LEVEL``)
     - SIGNOFF FAIL: 28 passed; failed routing
     - SIGNOFF FAIL: 28 passed; failed DRC (the 236 M4.W.3 markers, whose 'tool:' row a release run does not accept) and levels

The bank's release run took 64 minutes at 2 threads, beside make, and the top's 50.9 minutes at 10 threads, after its second sign-off.

Signed off, in the sense that only SIGNOFF PASS gives, is nothing.
Closed at both levels: function (bench, 15 of 15 tests at the bank and 16 of 16 at the top), coverage (100% of lines and branches), mutants (29 of 30 and 20 of 20 at each level), equivalence, gate-level simulation, crossings, constraints and exceptions, setup (bank +20.9 ps, top +18.3 ps) and hold (+6.7 and +9.6 ps) at every corner and mode, clock slew and port skew, signal slew and capacitance, power (50.3 mW for the bank and 237.2 mW for the top on the workload at TT), IR drop (2.19% on VDD and 1.83% on VSS summed, within 2.5%), LVS of both levels, DRC of the bank, routing of the top, the floorplans, the Vt mix (no SLVT), scan shift through every chain of the final netlists, and flat timing over both levels (setup +21.1 ps, hold +7.8 ps, insertion 399.7 to 468.1 ps, skew 68.5 ps).

Changes since release 1.0
-------------------------

Release 1.0 was built from commit 6584539 and release 1.1 from 73f49df, 111 commits later.

.. list-table:: Sign-off figures, release 1.0 (C2) and release 1.1 (C5)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup at SS, bank and top
     - -3.7 ps, -20.5 ps
     - +20.9 ps, +18.3 ps
   * - hold at FF, bank and top
     - -2.3 ps, -47.4 ps
     - +6.7 ps, +9.6 ps
   * - clock slew at TT, bank and top
     - 62.6 ps (3 pins over 60 ps), 33.8 ps
     - 44.3 ps, 42.7 ps
   * - flat clock insertion and skew
     - 464.4 to 588.5 ps, 124.0 ps
     - 399.7 to 468.1 ps, 68.5 ps
   * - signal pins over 320 ps, bank and top
     - 1, 7
     - none, none
   * - bank router markers, shorts
     - 6, 1
     - 6, none
   * - power at TT, bank and top
     - 50.4 mW, 235.3 mW
     - 50.3 mW, 237.2 mW

RTL:

- Each message buffer has a head register beside its entries, loaded on the buffer's own state and the arbiter's registered take, and its read select is a one-hot register, so no single-cycle path decodes a read pointer and crosses the die. The arbiter chooses its bank a cycle earlier and counts the queue room in its own registers.
- Ingress, skid and fill buffer registers load whenever they are free, and the AXI slices' spare entries follow their source, so a port valid enables only its own register and no longer the data flops behind it.
- The MSHR's replay pick has a loop variable of its own; the bank's netlist is unchanged by it (equivalence proven).

Layout:

- The top's clock is a structure built by flow/ccu_top/clock.tcl: a trunk from the clock port to a hub at the bank pins, a tap for each region, the gate taps' own two-level trees, free regions balanced leaf by leaf and the bank pins trimmed by their buffers' drive (doc/plan.rst, section Tree).
- Scan chains follow clock branches, so a chain steps through the flops behind one clock gate before it leaves it.
- The post-route round keeps every wire that repair left alone and routes again only the nets that repair changed and those that the first route cut on their own pins; a driver still over the slew limit on the extracted wires is sized up.
- The bank's repair takes a fanout limit of 48, and each level's layer capacitance is fitted to an earlier run's extraction.
- The bank floorplan is release 1.0's again (a routing L round each SRAM's north-east corner and a soft placement band there), after trials without the L and with a hard band.
- The timing views' data slew axis is on the kit's table points, and each model input carries its net's capacitance range.

Bench and checks:

- Directed cases for fenced messages, queue room, return and fill bursts, idle inputs, each port at full rate with its skid full and a clean behind fills.
- ``make hold-buffers``, ``make clock-branches`` and ``make rc-correlation`` report on a finished run, the flat clock figures count the register files' write clocks, and the scan shift check reads the final netlists.
- The hand-off manifest names the commit of each level's layout run.

Open items
----------

Each is a row of signoff/pending with C5's figure.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - C5
     - Attempts, and what comes next
   * - bank routing
     - 6 router markers after the post-route round (5 after the first route): M4 spacing and M3 and M4 shorts of single nets with the corner L or the tag SRAM at its north-east corner (x = 47.6 to 48.2 um, y = 33.6 to 35.2 um), and one M4 spacing marker at data SRAM 2's pin edge; no short between nets, LVS clean
     - R10 (no L) 12 markers and 4 shorts, M11 29, M12 (hard corner band) 4 but an n-well without a tap (runs/round5_markers.rst); chip DRC will report them in each of the four bank placements
   * - top DRC M4.W.3 ('tool:')
     - 236 markers on the M4 pads of the register file's supply vias inside the banks, which the top's run draws without the bars
     - the bank's own DRC on the same GDS passes and stands in; tried again in every run since T2 with signoff 1.6d, at the same pads (234 markers until C2, 236 since C3)
   * - top levels
     - open while the bank's sign-off is open
     -
   * - hand-off read-back
     - ``make handoff-check`` FAIL: the ports session at SS reads the top's worst setup 2.60 ps below flat timing, against a limit of 0.01 ps
     - the two count the input budgets from different reference registers; next: one reference for the hand-off SDC and flat timing, chosen as sign-off chooses it
   * - top SS model, clock tree path
     - latest rising path 183.2 ps below the earliest (377.6 ps), the bank pins' arrival; no check reads it
     - not traced; the SS insertion is to be taken from the read-back

Release 1.0
-----------

Release 1.0 handed integration the views of run C2 (commit 6584539): the bank's sign-off OPEN (23 passed) and the top's OPEN (25 passed), both release runs FAIL, and ``make handoff-check`` FAIL on one arc (setup at SS on ``scan_in[7]``, 5.06 ps below flat timing against a 5 ps tolerance). Its open items were setup and hold at both levels, the bank's clock slew, flat skew, signal slew, the bank's routing, the top's DRC 'tool:' row and the top's levels item; of these the last three remain open in 1.1.
