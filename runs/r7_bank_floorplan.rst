R7: bank on the new floorplan without a slew margin
===================================================

Run R7 is R6 without the 20% slew and capacitance margin before routing, so it differs from R5 only in the floorplan (the clk pin at the M5 minimum width with 1 um clear on each side, and the routing obstructions and soft blockages at the SRAMs' north-east corners) and in the post-route router's ten passes.
Its placement, tree and global routing are the m0 variant of the R6 record, run in a scratch folder from R6's global placement with the same scripts at three threads and copied in.
R6's s20 variant showed that these stages give the same result at three and at eight threads.
Detailed routing, the post-route stage, the final stage and the views ran in the flow at six threads.

.. image:: img/ccu_bank_r7_clock.png
   :width: 400

The first route converged as R4's had: 17,847 markers in the first pass, 46 in the tenth and 4 after fourteen.
The post-route stage repaired 24 slew nets, 55 setup endpoints and 69 hold endpoints on the extracted wires, reaching +0.6 ps setup and +10.0 ps hold in its own reading, and ripped up 235 changed nets.
Its router then started from 4,380 markers and ended at 30 after eleven passes, and the rerouting cost the timing that the repair had won.

.. code-block:: text

   [INFO RSZ-0038] Inserted 36 buffers in 24 nets.
   [INFO RSZ-0032] Inserted 69 hold buffers.
   [INFO FLW-0081] 235 nets changed in repair and are routed again
   [INFO DRT-0199]   Number of violations = 4380.
   ...
   [INFO DRT-0199]   Number of violations = 30.

.. list-table:: Sign-off of the bank
   :header-rows: 1

   * - Figure
     - R5
     - R7
   * - setup WNS at SS (func)
     - +0.2 ps
     - -30.2 ps, 21 endpoints (replay_valid into replay_word)
   * - hold WNS at FF
     - +9.6 ps
     - -31.3 ps, 111 endpoints (scan inputs of the MSHR entries)
   * - signal slew over 320 ps at SS
     - 14 pins, 338.7 ps
     - 22 pins, 345.5 ps
   * - router markers
     - 12
     - 30 (19 at the corners of the tag SRAM and data SRAM 2, 7 under the pins at x = 81.6 and 84.7 um, the rest inside)
   * - shorts at LVS
     - 2
     - 6
   * - markers at the clk pin
     - 2 (M5 spacing) and 2 DRC (M5.W.3)
     - none in routing; DRC see below

The corner obstructions did not keep the router away: eight of the markers are nets routed into or beside them.
The corners need more room than an L of 0.432 um, or a pin channel that does not end at the corner.

The post-route stage is the weak point of this run.
Its repair is read on wire-load models for the nets it changes (EST-0027), and its router moves wires well beyond those nets, clock nets of the MSHR entries included, so the slack that it reports before routing does not survive.
A second extraction and repair after the router, or a router pass limited to the changed nets, is the next step for it.

Sign-off ran twice with ``signoff run signoff/ccu_bank.toml -j 6`` in the run's own build folder.
The first run was FAIL, because signoff/pending still described R5 (among others a row for M5.W.3, which no longer fails).
With the rows of R7 the second run (``--record``, which wrote runs/signoff.csv) is OPEN: routing, drc (M4.S.2 and V4.S.1-2-3 at one router marker under the pins), lvs, slack and electrical are open, the other 23 checks pass, among them ir (0.92%), clocks (skew 71 ps, TT clock slew 40.4 ps), bench, gatesim, equiv, coverage and mutants.
