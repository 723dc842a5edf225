R8: bank with strong fanout buffers and two post-route rounds
=============================================================

Run R8 is R7 (same floorplan and netlist) with two changes:

- every buffer of two or three drive strengths with 12 or more loads gets the buffer of four after each repair before routing and in the post-route rounds (doc/plan.rst, "Slew and load"); R7's slew misses and its worst setup path were such nets,
- the post-route repair runs in two rounds, each on its own extraction (doc/plan.rst, "Post-route repair").

It ran from the floorplan at six threads in build folder ``build_r8`` (a copy of R7's), at commit 133a2fa to the first route and with the post-route stage of 4d2b204 (round 1, ten router passes) and 16ba9db (round 2, fourteen passes).

.. list-table:: R8 by stage against R7 (flow figures, flow constraints)
   :header-rows: 1

   * - Stage
     - R7
     - R8
   * - placement
     - 0.0 ps
     - 0.0 ps; 886 buffers given four drive strengths
   * - global route before repair, setup
     - -62.0 ps
     - -72.6 ps
   * - global route after repair
     - 0.0 ps, +10.0 ps hold, 80 hold buffers, 298,457 um
     - 0.0 ps, +10.0 ps hold, 160 hold buffers, 301,910 um, no overflow, 5,516 um2
   * - first route
     - 4 markers after 14 passes
     - 11 markers after 14 passes (at the corners of the tag SRAM and data SRAMs 0 and 2)
   * - first extraction, before repair
     - setup -57.7 ps, hold +4.8 ps, 24 slew nets
     - setup -36.5 ps, hold +4.3 ps, 15 slew nets
   * - round 1 repair
     - 36 buffers on 24 nets, 55 setup endpoints, 69 hold buffers; 235 nets routed again
     - 15 buffers on 15 nets, 38 setup endpoints, 97 hold buffers; 229 nets changed, every signal net routed again, 112 markers after ten passes
   * - second extraction, before repair
     - (no second round)
     - setup -6.5 ps (TNS -26.5 ps), hold +3.8 ps, 5 slew nets
   * - round 2 repair
     - 
     - 7 setup endpoints, 16 hold buffers; 32 nets changed, every signal net routed again

The first round first routed only the changed nets, as R7 had.
Its router stopped in its first pass on ``h2_record[13]_reg/SE`` and ``u_mshr.entry_data[1466]_reg/D`` (DRT-1231, no access point), pins of nets that repair had not changed, with their cells and neighbours where the first route had left them.
Routing the nets of every cell beside a new or resized cell again as well, and placing the fill before the router, still stopped on ``h2_record[13]_reg/SE`` (the second in a scratch session that wrote its database before the router).
The stage therefore routes every signal net again from its guides when a round changed any net, as the top's had since T2.
With ten passes that left 112 markers, so the second round got the first route's fourteen.

The second round ended at 16 markers after fourteen passes, every one at the SRAMs' memory-side pin edges and north-east corners (data SRAM 0 at x = 9.3 um, the SRAM at 28.5 um, the tag SRAM at 47.7 um, data SRAM 2 at 66.8 to 67.7 um), where the first route had left 11.
The final report reads setup -5.3 ps (TNS -12.6 ps) and hold +9.2 ps.

.. image:: img/ccu_bank_r8_clock.png
   :width: 400

Sign-off
--------

``signoff run signoff/ccu_bank.toml -j 6 --record`` in R8's worktree: SIGNOFF OPEN, 24 checks pass (DRC, IR, clocks, hold among them), and routing, LVS, slack and electrical are open, each on its row in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Check
     - R7
     - R8
   * - setup at SS (func)
     - -30.2 ps, 21 endpoints
     - -5.3 ps, 10 of 10,591 endpoints, -21.4 ps in all (``replay_valid_reg`` to ``replay_word[40]_reg``)
   * - hold
     - -31.3 ps at FF, 111 endpoints
     - met
   * - signal slew over 320 ps at SS
     - 22 pins, 345.5 ps
     - 1 pin, 326.1 ps (``_23466_/B``)
   * - router markers, LVS shorts
     - 30, 6
     - 16, 2
   * - DRC
     - M4.S.2 and V4.S.1-2-3 at one spot
     - met
   * - IR drop, clock skew, clock slew at TT, power
     - 0.92%, 71 ps, 40.4 ps, 50.4 mW
     - 0.92%, 39.6 ps, 38.9 ps, 50.4 mW
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The post-route rounds are the stage's weak point still: each round that changes a net routes the whole block again, which takes as long as the first route (about an hour at six threads) and moves every path by a few ps.
A last round that only swaps cells between LVT and RVT keeps every wire, and is the next step for the 5.3 ps.
The SRAM corners need their own fix before the first route (class 6 of the closure).
