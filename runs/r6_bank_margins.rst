R6: bank with a slew margin before routing
==========================================

Run R6 rebuilt the bank from its floorplan with three changes:

- the clk pin drawn at the M5 minimum width (0.024 um) with no pin within 1 um of it, against M5.W.3 and the spacing markers of runs R4 and R5,
- an L of routing obstruction on M2 to M4 outside the north-east corner of each SRAM, and a soft blockage over the band north of it, against the shorts that R4 and R5 left there,
- slew and capacitance repaired to the limits less 20% at placement, after the tree and at global routing, against the 14 pins over 320 ps of R5.

The flow constraint also gives ``scan_en`` the whole cycle, as at the top.
A first try with the link's 700 ps on it read -114 ps at global routing on the scan enable tree, a path that neither sign-off mode has, and was stopped there.

The run closed timing early and then failed to route.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 (R4 layout)
     - R6
   * - setup WNS after placement
     - -27.1 ps
     - 0.0 ps
   * - buffers from repair_design at placement
     - 618
     - 1,083
   * - HPWL growth when the tree's 3,329 hold buffers are legalized
     - 8%
     - 13%
   * - global route wire length
     - 290,663 um
     - 316,265 um
   * - global route usage M4, M5
     - 38.7%, 15.6%
     - 43.8%, 21.5%
   * - setup WNS after global routing (flow constraints)
     - -7.7 ps
     - -33.7 ps
   * - router markers after the first route
     - 10 (14 passes)
     - 628 (14 passes)
   * - router markers after the post-route stage
     - 12
     - 2,467 after ten of eleven passes

The first route fell from 27,136 to 628 markers in fourteen passes, against 16,418 to 10 for R4.
Almost all of them lie in the top 18 um of the bank, between x = 20 and 30 um and between x = 60 and 90 um, under the operation and memory-side pins, on M2 to M4.
The post-route stage ripped up the nets of its repair and could not settle the area again.

To find the cause we ran placement, the tree and global routing again in a scratch folder from R6's global placement, with the same scripts and three threads, once without any margin (m0) and once with the slew margin alone (s20).

.. list-table::
   :header-rows: 1

   * - Variant
     - buffers at placement
     - HPWL growth at the tree
     - wire length
     - usage M4, M5
     - WNS at global route
   * - m0, no margin
     - 611
     - 9%
     - 298,457 um
     - 40.0%, 17.6%
     - 0.0 ps
   * - s20, slew margin 20%
     - 1,083
     - 13%
     - 316,265 um
     - 43.8%, 21.5%
     - -33.7 ps

s20 reproduced R6 exactly at every stage, so the capacitance margin did nothing and the thread count did not change the result.
The slew margin alone puts about 470 more buffers on long nets at placement, and legalizing the tree's hold buffers then spreads the logic by 13% instead of 9%.
The wires grow by 6% and move up to M4 and M5, and the router cannot finish the pin area.
A blanket slew margin is therefore not the fix for the few fanout buffer nets that broke the limit in R5.
The bank goes back to no margin (run R7), and its slew misses are left to the post-route repair and to a fix on those nets alone.
The top keeps the margin in run T3, where it has not been judged yet.

The floorplan changes were kept.
The clk pin and its clearance were checked in the floorplan (``make check-floorplan-bank`` passed).
After the first route R6 had no marker at the clk pin or at the tag SRAM's corner, but four at the north-east corner of data SRAM 2 (two shorts on M3 and M4 between nets and the SRAM, and a net's M4 wire across the corner of the new obstruction at (67.35, 35.14) um).
So the obstruction keeps the router off the corner only where the area is not crowded, and the corner needs more room than an L of 0.432 um.

Not run on R6: sign-off, since the layout does not route.
Its views (``views_final``, written with the bank's SPEF) were built to let the top's run T3 start, and are replaced by R7's.
