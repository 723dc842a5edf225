P2: bank placement with 32 miss-status entries
==============================================

``ccu_bank`` at 32 entries placed at 53% starting utilization on a 96.8 x 97.2 um core, with the five SRAMs in back-to-back pairs along the south edge and every pin on the north edge.
The floorplan check passed every item, and both scan chains hold 2,519 and 2,520 flops.

.. image:: img/ccu_bank_place.png
   :width: 400

The worst paths run from the B1 set index into the pseudo-LRU victim choice:

.. code-block:: text

   worst slack max -13.72
   tns max -24.19
   b2_lru_victim[3]_reg/D (SDFHx1_ASAP7_75t_L) 1141.30 1155.02  -13.72 (VIOLATED)
   b2_lru_victim[2]_reg/D (SDFHx1_ASAP7_75t_L) 1134.32 1143.46   -9.14 (VIOLATED)
   u_fill_buf.store[15]_reg/D (SDFHx1_ASAP7_75t_L) 1140.61 1141.60   -0.99 (VIOLATED)

The set index fans out to the 128-entry dirty and pseudo-LRU flop arrays through about eight buffer levels.
This is within 2% of the period, so we left the RTL alone for this pass.
Decoding the set at B0, or reading those arrays one stage earlier, is the fix if routing makes it worse.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1 (16 entries)
     - P2 (32 entries)
   * - synthesized cells
     - 16,718
     - 21,888
   * - WNS
     - -8.8 ps
     - -13.7 ps
   * - core
     - not kept
     - 96.8 x 97.2 um

Not run: clock tree, routing, hold, congestion.
