R2 to R4: the bank's SRAM row and pin channels
==============================================

Run R1 left 1,150 route violations in the two SRAM pin channels, each of which took two facing pin edges.
Three runs changed the row and the placement around it, each judged at global routing.

.. image:: img/ccu_bank_grt_r4.png
   :width: 400

R2 put all five SRAMs in one orientation (MY), so that every pin edge faces a 10.8 um channel of its own and the last one faces an 11.8 um strip at the core's east edge.
Global routing still overflowed (386), almost all of it horizontal and over the SRAMs themselves.
The congestion report named the read data of the two western SRAMs over the tag SRAM: the global placer had put their loads in other SRAMs' channels, and the row leaves only M5, a vertical layer, across an SRAM.

R3 added soft blockages over the four channels between SRAMs and doubled the M3 straps of the bank grid (see the IR note below).
Overflow fell to 197, now over the last SRAM: the strip east of the row, still open, held about 1,100 cells and 350 hold buffers.
Its setup before repair at global routing was -257 ps, on the tag read into the way select, through buffers with 300 ps slews.

R4 extends the soft blockages to the whole band beside the SRAMs, so the global placer keeps all logic above the row, and only repair and hold buffers go into the channels.
Global routing finished without overflow.

.. code-block:: text

   R2  Total  1026990  437237  42.57%  4 / 4 / 386
   R3  Total  1019571  435617  42.73%  1 / 5 / 197
   R4  Total  1019637  402572  39.48%  0 / 0 / 0

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
     - R3
     - R4
   * - global route overflow
     - 537
     - 386
     - 197
     - 0
   * - setup WNS after repair at global routing
     - not kept
     - not run (stopped on overflow)
     - not kept (stopped during repair)
     - -7.7 ps (on ``scan_en``, see below)
   * - hold buffers after the tree
     - 3,791
     - 3,747
     - 3,552
     - 3,245
   * - clock insertion at global routing (SS)
     - 214 to 290 ps
     - not run
     - not run
     - 209 to 291 ps

The worst setup endpoints at global routing start at ``scan_en``, which the flow constraints leave free for hold repair of the shift paths.
Both sign-off modes hold it constant, so those paths are not timed at sign-off.
The latest clock sinks are the SRAMs' clock pins (291 ps), 11 ps over the 280 ps budget inside a bank.

The IR check of run R1 read 1.86% on VDD and 1.63% on VSS against the bank's 1.0%, with the worst points at the SRAM clock buffers in the pin channels, where the short rows are fed by few M3 straps.
R3 and R4 have M3 straps at 5.4 um instead of 10.8 um; their drop comes from the sign-off run of R4.

Routing of R4
-------------

.. image:: img/ccu_bank_route_r4.png
   :width: 400

The router's first pass on R4 opened with 16,418 violations and got down to 819 after four iterations and 59 after twelve.
A run with the router's limit of 64 iterations reached 8 after twenty, at two to six minutes a pass, and was stopped, since it would have held the top back by another hour.
The database used is a second run of the same stage with 14 iterations, which repeats the first exactly at the same thread count and ended with 10 violations.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 16418.
   [INFO DRT-0199]   Number of violations = 4942.
   [INFO DRT-0199]   Number of violations = 4850.
   [INFO DRT-0199]   Number of violations = 819.
   ...
   [INFO DRT-0199]   Number of violations = 10.

The ten left are six shorts and four spacing markers, all at the north-east corner of the tag SRAM (x 47.5 to 47.8 um, y 34.0 to 34.7 um), where its top pins meet the corner of the obstruction.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R4
   * - route violations
     - 1,150 (6 iterations)
     - 10 (14 iterations)
   * - setup WNS at SS, extracted, flow's own report
     - -17.1 ps
     - -66.3 ps
   * - setup TNS at SS
     - -19.4 ps
     - -1,035 ps
   * - worst hold at FF (flow's report, 10 ps repair margin)
     - +2.2 ps
     - +4.6 ps
   * - clock insertion at SS, flow's report
     - 214 to 290 ps
     - 204 to 301 ps
   * - cell area, utilization
     - not kept, 58.9%
     - 5,480 um2, 58%

Setup lost 59 ps between global routing and extraction.
The worst paths start at ``replay_valid_reg`` and pass two fanout buffers from placement (BUFx2, 24 loads each, 237 and 296 ps slew) on the way to the replay registers.
Nothing repairs timing after detailed routing yet, so a post-route repair stage with incremental routing is the next change to the flow.
The sign-off figures of this database are in the README.
