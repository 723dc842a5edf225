R1: first clock tree and routing of the bank
============================================

The bank of run P2 went through the clock tree, global and detailed routing, fill, GDS and the routed views, so that every file of its sign-off exists.
The SRAM clock pins were taken off the tree builder and given their own leaf buffers from the register tree.
Setup and hold were repaired at SS and FF together.

.. image:: img/ccu_bank_route.png
   :width: 400

Global routing overflowed (537 on the first pass) across the pin channel between the tag SRAM and data SRAM 2 and over the SRAMs.
We routed with congestion allowed, against our own rule of starting detailed routing only with no overflow, because the bank's files were needed for the first sign-off run.
The router went from 11,781 violations to 1,138 in six iterations and was stopped there, at 2 to 4 minutes an iteration.

.. code-block:: text

   Completing 100% with 11781 violations.
   Completing 100% with 3663 violations.
   Completing 100% with 1329 violations.
   Completing 100% with 1138 violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2 (placed)
     - R1 (routed)
   * - setup WNS at SS
     - -13.7 ps (estimated wires)
     - -17.1 ps (extracted)
   * - setup TNS at SS
     - -24 ps
     - -19.4 ps
   * - worst hold at FF
     - not run
     - +2.2 ps
   * - clock insertion at SS, with port driver and derate
     - not run
     - 220 to 320 ps, skew 100 ps
   * - hold buffers
     - none
     - 3,791 after the tree, 164 more after global routing
   * - detailed route violations
     - not run
     - 1,150 (signoff's routing check)
   * - placed cells
     - 21,940
     - 27,036, at 58.9% utilization

Cause: each 10.8 um channel between facing SRAM pin edges carries about 420 pins plus their hold buffers, and those nets can leave only to the north on M3 and M5.
The violations are cut shorts, cut spacing and end-of-line rules, almost all in that channel (x 37 to 48 um, y 22 to 37 um).
The fix belongs in the floorplan: wider channels, or pin edges facing the logic area instead of each other.
The bank's insertion of up to 320 ps is also over the 280 ps budget inside a bank.

The top did not get past its clock tree: hold repair ran out of buffers (RSZ-0060) on a tree with about 340 ps of skew, caused by a repair buffer on the ``clk`` port net and deep subtrees behind the per-entry clock gates of the message buffers.

Not run: the bank's full sign-off, DRC, LVS, IR drop, and the flat insertion and skew over both levels.
