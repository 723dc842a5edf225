Release 1.0
===========

Release 1.0 hands chip integration the views of both levels from run C2, the first ``make -j3 signoff`` since T2 that built and signed off both levels in one checkout and one build folder (runs/c2_clean_run.rst).
Neither level is signed off: the bank's sign-off is OPEN and the top's is OPEN, and both release runs fail, since nothing may be open there.
Integration can place, route to and time the block from these views; the open items below are the ones it inherits.

What was built
--------------

- Layout: commit 6584539, run C2, ``make -j3 signoff SIGNOFF_RECORD=--record`` from a fresh clone with an empty build folder, started at 11:02 UTC on the 15-core build machine. The top's sign-off and the own checks ran at commit 16820d1, which adds the bank's final views to the prerequisites of the top's sign-off and changes no stage (runs/c2_clean_run.rst tells how the run went).
- Wall time of ``make signoff``: 4 h 40 min as run (279.6 minutes from the first start to the last end, with two pauses of make, a second sign-off of the bank and a restart of the top's sign-off; about 4 h 15 min for the same stages without them).
- Hand-off: ``make handoff HANDOFF_RUN_ccu_bank=C2 HANDOFF_RUN_ccu_top=C2 HANDOFF_COMMIT_ccu_bank=6584539 HANDOFF_COMMIT_ccu_top=6584539`` on C2's build folder, 17.4 minutes (1,045 s, beside the top's sign-off); the manifest lists each file with its run, the commit and its checksum. The views are not committed; ``make`` rebuilds them from the committed files.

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

The kit's extraction rules define one corner, so the SS and FF parasitics of a level are the same extraction under two names.

Checks of the views
-------------------

``make handoff-check`` (7.9 minutes) reads the hand-off folder alone, as integration would (doc/integration.rst, "Read-back"): **FAIL**, on one arc.

- Every OpenSTA session of both levels (SS, TT and FF in the functional mode, SS in the shift mode) links every instance to a Liberty cell, finds the same signal pins in netlist, Liberty and LEF, annotates every loaded net, reads the constraints without a message and clocks every register.
- The GDS read-back of both levels passes, and the top on the bank's hand-off model times as flat timing does.
- The top's model against flat timing at every port, at SS and FF (868 check figures and 424 output arrivals a corner): within the 5 ps tolerance on every arc but setup at SS on ``scan_in[7]`` (fall), where the model reads -98.9 ps against flat timing's -93.8 ps, 5.06 ps less. The arc enters a bank's scan chain behind one input buffer; in T7c with R9 the same group of ports read 3.4 to 4.8 ps. The tolerance was not changed, and the miss is a row of signoff/pending.

``make handoff-check-case`` (39 s) refused all four spoilt inputs: a bank GDS whose top cell is renamed, a bank Liberty without the ``msg_victim`` pin (in the bank's session and where the top links it), a bank SPEF with the clock net alone, and a top model with one arc moved by 15 ps (read as +14.83 ps).

``make handoff`` ran at commit 22c905e, whose hand-off scripts are those of 6584539 but for the manifest's commit column; the views themselves are read from C2's build folder.


Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Run
     - ``ccu_bank``
     - ``ccu_top``
   * - ``signoff run`` (C2)
     - SIGNOFF OPEN: 23 checks passed; open routing, LVS, slack, clocks, electrical (the first run of C2 was SIGNOFF FAIL, with hold and clock slew failing before their rows were written)
     - SIGNOFF OPEN: 25 checks passed; open DRC (the 'tool:' row), slack, electrical, levels
   * - ``signoff run --release`` (C2's build folder, ``--out build/release/LEVEL``)
     - SIGNOFF FAIL: 24 checks passed; failed routing, LVS, slack, clocks, electrical
     - SIGNOFF FAIL: 26 checks passed; failed DRC (the 234 M4.W.3 markers, whose 'tool:' row a release run does not accept), slack, electrical, levels

Signed off, in the sense that only SIGNOFF PASS gives, is nothing.
Closed at both levels: function (bench, 16 of 16 tests at the top), coverage (100% of lines and branches), mutants (28 of 30 and 20 of 20 in the bank, 29 of 30 and 20 of 20 at the top), equivalence, gate-level simulation, crossings, constraints and exceptions, power (sign-off's figure on the workload at TT: 50.4 mW for the bank, 235.3 mW for the top), IR drop (2.19% on VDD and 1.80% on VSS summed, within 2.5%), DRC of the bank, the floorplans and the Vt mix (no SLVT); at the top also routing, LVS, clock slew and port skew.


Open items
----------

Each is a row of signoff/pending, with C2's figure; runs/round3_trials.rst and the records named give the attempts.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - C2
     - Attempts, and what comes next
   * - top setup at SS
     - -20.5 ps, 22 endpoints, the message buffers' reads into the victim data
     - T6 (head register on the grant), T7b (region), T7c (reflection, kept), T8, T9, C1 (estimated nets); next: the head register with a registered take and without the reflection (runs/round3_trials.rst, M3: no message path failing at global routing)
   * - hold at FF, both levels
     - bank -2.3 ps (1 endpoint), top -47.4 ps (90 endpoints), flat -47.4 ps; scan hops between clock gates
     - caused by the post-route round routing the clock nets again; next: keep the clock wires in the round, and stitch the chains by clock branch (S1: the top's tree took 1,475 hold buffers instead of 10,625)
   * - bank clock slew at TT
     - 62.6 ps on 3 pins of one MSHR leaf
     - the same cause as the hold misses
   * - flat clock skew
     - 124.0 ps (limit 100), 464.4 to 588.5 ps (cap 595), both ends message buffer entries; bank pins at 245 ps (budget 200)
     - T7c 117.7 ps, C1's tree 156.8 ps; the bank's insertion read from its views, the orphan gate's join; next: the tree script balances early and late gated branches on the placement it is given
   * - bank setup at SS
     - -3.7 ps, 5 endpoints, the input ``fill_valid`` through two fanout buffers of 24 loads
     - R9 +12.4 ps, C1 -6.9 ps; next: the fill buffer's load enable or an input register
   * - signal slew
     - bank 1 pin (322.6 ps), top 7 pins (353.0 ps worst)
     - the bank's pin: repair judges the net on its wire estimate (E1 sizes the driver on the extraction, 189 ps); the top's: placement repeaters whose nets the round routed again
   * - bank routing
     - 6 router markers, 4 at SRAM pin edges; 1 short, which LVS also finds
     - R9 6, C1 4; next: read each marker's pin access at the SRAM edges
   * - top DRC M4.W.3 ('tool:')
     - 234 markers on M4 pads of the register file's supply vias inside the banks, which the top's run draws without the bars
     - the bank's own DRC on the same GDS passes and stands in; tried again in T2, T7c and C2 with signoff 1.6d, unchanged
   * - top levels
     - open while the bank's sign-off is open
     - 

